module rti_ray_setup_vector #(
  parameter bit TIE_AXIS = 1'b0
) (
  input  logic        analyse_clk,
  input  logic        align_clk,
  input  logic [95:0] value,
  output logic [47:0] mantissa,
  output logic [7:0]  exponent,
  output logic [1:0]  axis,
  output logic        infinite,
  output logic        zero
);

  // exponent analysis
  logic [7:0] biased [3];
  logic [2:0] nonzero;
  logic [2:0] all_ones;
  logic [2:0] largest;
  logic [7:0] exponent_max;
  logic       carry;
  logic [7:0] gap [3][3];
  logic [4:0] gap_limited [3][3];
  logic [4:0] distance [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      biased[k] = value[32*k+23 +: 8];
      nonzero[k] = |biased[k];
      all_ones[k] = &value[32*k+8 +: 15];
    end

    largest[0] = (biased[0] >= biased[1]) & (biased[0] >= biased[2]);
    largest[1] = (biased[1] >= biased[0]) & (biased[1] >= biased[2]);
    largest[2] = (biased[2] >= biased[0]) & (biased[2] >= biased[1]);

    if (largest[0]) begin
      exponent_max = biased[0];
    end else if (largest[1]) begin
      exponent_max = biased[1];
    end else begin
      exponent_max = biased[2];
    end

    // a leading component of 0x7fff.8 or more rounds up to 2^15, so the exponent is raised at once
    carry = |(largest & nonzero & all_ones);

    // distances to every candidate maximum in parallel, so the compare only selects.
    // A distance above 18 rounds the component to zero like 18 does.
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        gap[k][j] = biased[j] - biased[k];
        gap_limited[k][j] = (gap[k][j] > 8'd18) ? 5'd18 : gap[k][j][4:0];
      end
      if (largest[0]) begin
        distance[k] = gap_limited[k][0];
      end else if (largest[1]) begin
        distance[k] = gap_limited[k][1];
      end else begin
        distance[k] = gap_limited[k][2];
      end
    end
  end

  logic [4:0] distance_q [3];
  logic       carry_q;
  logic [7:0] exponent_max_q;
  logic       infinite_q;

  always_ff @(posedge analyse_clk) begin
    for (int k = 0; k < 3; k++) begin
      distance_q[k] <= distance[k];
    end
    carry_q <= carry;
    exponent_max_q <= exponent_max;
    infinite_q <= (&biased[0]) | (&biased[1]) | (&biased[2]);
  end

  // alignment, read from the input register, which holds until the next ray
  logic [23:0] significand [3];
  logic [42:0] aligned [3];
  logic [23:0] low_mask [3];
  logic [2:0]  guard;
  logic [2:0]  sticky;
  logic [14:0] truncated [3];
  logic [2:0]  round_up;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      significand[k] = nonzero[k] ? {1'b1, value[32*k +: 23]} : 24'd0;
      aligned[k] = {significand[k], 19'd0} >> distance_q[k];
      low_mask[k] = ~(24'hffffff << (5'd8 + distance_q[k]));
      guard[k] = aligned[k][27];
      sticky[k] = |(significand[k] & low_mask[k]);

      // the exponent carry moves every component down one more place
      if (carry_q) begin
        truncated[k] = {1'b0, aligned[k][42:29]};
        round_up[k] = aligned[k][28] & (guard[k] | sticky[k] | aligned[k][29]);
      end else begin
        truncated[k] = aligned[k][42:28];
        round_up[k] = guard[k] & (sticky[k] | aligned[k][28]);
      end
    end
  end

  logic [14:0] truncated_q [3];
  logic [2:0]  round_q;
  logic [2:0]  sign_q;

  always_ff @(posedge align_clk) begin
    for (int k = 0; k < 3; k++) begin
      truncated_q[k] <= truncated[k];
      round_q[k] <= round_up[k];
      sign_q[k] <= value[32*k+31];
    end
    exponent <= exponent_max_q + 8'(carry_q);
    infinite <= infinite_q;
    zero <= exponent_max_q == 8'd0;
  end

  // signed mantissas, with the rounding increment and the negation in one adder
  for (genvar k = 0; k < 3; k++) begin : round
    rti_ray_setup_adder #(
      .WIDTH(16)
    ) u_signed (
      .a({1'b0, truncated_q[k]} ^ {16{sign_q[k]}}),
      .b(16'd0),
      .carry_in(sign_q[k] ^ round_q[k]),
      .sum(mantissa[16*k +: 16])
    );
  end

  // tie axis on rounded magnitudes, x before y before z
  if (TIE_AXIS) begin : tie
    logic [14:0] magnitude [3];
    logic [15:0] difference [3];
    logic        first_ge_second;
    logic        first_ge_third;
    logic        second_ge_third;

    for (genvar k = 0; k < 3; k++) begin : rounded
      rti_ray_setup_adder #(
        .WIDTH(15)
      ) u_magnitude (
        .a(truncated_q[k]),
        .b(15'd0),
        .carry_in(round_q[k]),
        .sum(magnitude[k])
      );
    end

    for (genvar p = 0; p < 3; p++) begin : compare
      rti_ray_setup_adder #(
        .WIDTH(16)
      ) u_compare (
        .a({1'b0, magnitude[p == 2 ? 1 : 0]}),
        .b({1'b1, ~magnitude[p == 0 ? 1 : 2]}),
        .carry_in(1'b1),
        .sum(difference[p])
      );
    end

    assign first_ge_second = ~difference[0][15];
    assign first_ge_third = ~difference[1][15];
    assign second_ge_third = ~difference[2][15];

    always_comb begin
      if (first_ge_second && first_ge_third) begin
        axis = 2'd0;
      end else if (second_ge_third) begin
        axis = 2'd1;
      end else begin
        axis = 2'd2;
      end
    end
  end else begin : no_tie
    assign axis = 2'd0;
  end

endmodule
