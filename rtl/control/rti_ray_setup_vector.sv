module rti_ray_setup_vector (
  input  logic        analyse_clk,
  input  logic        round_clk,
  input  logic [95:0] value,
  output logic [44:0] magnitude,
  output logic [2:0]  sign,
  output logic [7:0]  exponent,
  output logic        infinite
);

  logic [7:0]  biased [3];
  logic [2:0]  nonzero;
  logic [2:0]  largest;
  logic [2:0]  all_ones;
  logic [7:0]  exponent_max;
  logic        carry;
  logic [7:0]  distance [3];
  logic [4:0]  shift [3];

  logic [23:0] significand_q [3];
  logic [4:0]  shift_q [3];
  logic [2:0]  sign_q;
  logic [7:0]  exponent_q;
  logic        infinite_q;

  // exponent analysis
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

    for (int k = 0; k < 3; k++) begin
      distance[k] = exponent_max - biased[k];
      if (distance[k] > 8'd18) begin
        shift[k] = 5'd27 + 5'(carry);
      end else begin
        shift[k] = 5'(distance[k]) + 5'd9 + 5'(carry);
      end
    end
  end

  always_ff @(posedge analyse_clk) begin
    for (int k = 0; k < 3; k++) begin
      significand_q[k] <= nonzero[k] ? {1'b1, value[32*k +: 23]} : 24'd0;
      shift_q[k] <= shift[k];
      sign_q[k] <= value[32*k+31];
    end
    exponent_q <= exponent_max + 8'(carry);
    infinite_q <= (&biased[0]) | (&biased[1]) | (&biased[2]);
  end

  // mantissa rounding
  logic [49:0] aligned [3];
  logic [14:0] truncated [3];
  logic [2:0]  round_up;
  logic [44:0] rounded;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      aligned[k] = {significand_q[k], 26'd0} >> shift_q[k];
      truncated[k] = aligned[k][40:26];
      round_up[k] = aligned[k][25] & ((|aligned[k][24:0]) | aligned[k][26]);
      rounded[15*k +: 15] = truncated[k] + 15'(round_up[k]);
    end
  end

  always_ff @(posedge round_clk) begin
    magnitude <= rounded;
    sign <= sign_q;
    exponent <= exponent_q;
    infinite <= infinite_q;
  end

endmodule
