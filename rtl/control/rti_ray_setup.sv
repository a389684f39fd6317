module rti_ray_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [95:0]  ray_origin,
  input  logic [95:0]  ray_dir,
  input  logic [31:0]  ray_tmax,
  input  logic [2:0]   ray_slot,

  output logic         ray_accept,
  output logic         ray_pending,
  input  logic         ray_apply,

  output logic [55:0]  hold_origin,
  output logic [55:0]  hold_dir,
  output logic [55:0]  hold_moment,
  output logic [1:0]   hold_axis,
  output logic [31:0]  hold_tmax,
  output logic [2:0]   hold_slot,
  output logic         hold_void
);

  // handshake and stage valids
  logic       ready_q;
  logic [6:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      stage_valid <= 7'd0;
      ray_pending <= 1'b0;
    end else begin
      if (ray_valid && ray_ready) begin
        ready_q <= 1'b0;
      end else if (ray_apply) begin
        ready_q <= 1'b1;
      end
      stage_valid <= {stage_valid[5:0], ray_valid & ray_ready};
      if (stage_valid[6]) begin
        ray_pending <= 1'b1;
      end else if (ray_apply) begin
        ray_pending <= 1'b0;
      end
    end
  end

  // the reset term drops ready as soon as the domain enters reset
  assign ray_ready = ready_q & rst_n;
  assign ray_accept = stage_valid[0];

  // one ray is in flight at a time, so every stage keeps its result until the next ray and the
  // held ray is read straight from the stage that formed each part. Each stage has its own gate,
  // opened by the valid of the stage before.
  logic       input_clk;
  logic [6:0] stage_clk;

  rti_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready_q),
    .scan_en(scan_en),
    .gclk(input_clk)
  );

  for (genvar s = 0; s < 7; s++) begin : gate
    rti_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[s]),
      .scan_en(scan_en),
      .gclk(stage_clk[s])
    );
  end

  // input registers
  logic [95:0] origin_q;
  logic [95:0] dir_q;

  always_ff @(posedge input_clk) begin
    origin_q <= ray_origin;
    dir_q <= ray_dir;
    hold_tmax <= ray_tmax;
    hold_slot <= ray_slot;
  end

  // block conversion of origin and direction
  logic [44:0] origin_magnitude;
  logic [2:0]  origin_sign;
  logic [7:0]  origin_exponent;
  logic        origin_infinite;
  logic [44:0] dir_magnitude;
  logic [2:0]  dir_sign;
  logic [7:0]  dir_exponent;
  logic        dir_infinite;

  rti_ray_setup_vector u_origin (
    .analyse_clk(stage_clk[0]),
    .round_clk(stage_clk[1]),
    .value(origin_q),
    .magnitude(origin_magnitude),
    .sign(origin_sign),
    .exponent(origin_exponent),
    .infinite(origin_infinite)
  );

  rti_ray_setup_vector u_dir (
    .analyse_clk(stage_clk[0]),
    .round_clk(stage_clk[1]),
    .value(dir_q),
    .magnitude(dir_magnitude),
    .sign(dir_sign),
    .exponent(dir_exponent),
    .infinite(dir_infinite)
  );

  logic [14:0] origin_part [3];
  logic [14:0] dir_part [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      origin_part[k] = origin_magnitude[15*k +: 15];
      dir_part[k] = dir_magnitude[15*k +: 15];
    end
  end

  // signed mantissas and tie axis
  logic [15:0] origin_signed [3];
  logic [15:0] dir_signed [3];
  logic [1:0]  axis;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      origin_signed[k] = origin_sign[k] ? -{1'b0, origin_part[k]} : {1'b0, origin_part[k]};
      dir_signed[k] = dir_sign[k] ? -{1'b0, dir_part[k]} : {1'b0, dir_part[k]};
    end

    if ((dir_part[0] >= dir_part[1]) && (dir_part[0] >= dir_part[2])) begin
      axis = 2'd0;
    end else if (dir_part[1] >= dir_part[2]) begin
      axis = 2'd1;
    end else begin
      axis = 2'd2;
    end
  end

  logic        void_input;
  logic [10:0] exponent_base;

  always_ff @(posedge stage_clk[2]) begin
    hold_origin <= {origin_exponent, origin_signed[2], origin_signed[1], origin_signed[0]};
    hold_dir <= {dir_exponent, dir_signed[2], dir_signed[1], dir_signed[0]};
    hold_axis <= axis;
    void_input <= ((&hold_tmax[30:23]) & (|hold_tmax[22:0])) | origin_infinite | dir_infinite | (dir_exponent == 8'd0);
    exponent_base <= 11'(origin_exponent) + 11'(dir_exponent) - 11'd125;
  end

  // moment products on magnitudes, three carry-save multipliers used in two cycles
  // the first cycle forms o[k+1] d[k+2] and the second o[k+2] d[k+1].
  logic [14:0] multiplicand [3];
  logic [14:0] multiplier [3];
  logic [31:0] product_sum [3];
  logic [31:0] product_carry [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (stage_valid[3]) begin
        multiplicand[k] = origin_part[(k+2)%3];
        multiplier[k] = dir_part[(k+1)%3];
      end else begin
        multiplicand[k] = origin_part[(k+1)%3];
        multiplier[k] = dir_part[(k+2)%3];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : product
    rti_ray_setup_product u_product (
      .multiplicand(multiplicand[k]),
      .multiplier(multiplier[k]),
      .sum(product_sum[k]),
      .carry(product_carry[k])
    );
  end

  logic [31:0] left_sum [3];
  logic [31:0] left_carry [3];
  logic [31:0] right_sum [3];
  logic [31:0] right_carry [3];
  logic [2:0]  left_sign;
  logic [2:0]  right_sign;

  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < 3; k++) begin
      left_sum[k] <= product_sum[k];
      left_carry[k] <= product_carry[k];
      left_sign[k] <= origin_sign[(k+1)%3] ^ dir_sign[(k+2)%3];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    for (int k = 0; k < 3; k++) begin
      right_sum[k] <= product_sum[k];
      right_carry[k] <= product_carry[k];
      right_sign[k] <= origin_sign[(k+2)%3] ^ dir_sign[(k+1)%3];
    end
  end

  // moment components as magnitude and sign
  logic [30:0] term_magnitude [3];
  logic [2:0]  term_sign;

  for (genvar k = 0; k < 3; k++) begin : term
    rti_ray_setup_term u_term (
      .left_sum(left_sum[k]),
      .left_carry(left_carry[k]),
      .left_sign(left_sign[k]),
      .right_sum(right_sum[k]),
      .right_carry(right_carry[k]),
      .right_sign(right_sign[k]),
      .magnitude(term_magnitude[k]),
      .sign(term_sign[k])
    );
  end

  logic [30:0] term_magnitude_q [3];
  logic [2:0]  term_sign_q;

  always_ff @(posedge stage_clk[4]) begin
    for (int k = 0; k < 3; k++) begin
      term_magnitude_q[k] <= term_magnitude[k];
    end
    term_sign_q <= term_sign;
  end

  // normalize the three terms by the leading one of the largest
  logic [30:0] level_value [6][3];
  logic [30:0] level_any [6];
  logic [4:0]  leading_zeros;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level_value[0][k] = term_magnitude_q[k];
    end
    level_any[0] = term_magnitude_q[0] | term_magnitude_q[1] | term_magnitude_q[2];

    for (int s = 0; s < 5; s++) begin
      if ((level_any[s] >> (31 - (16 >> s))) == 31'd0) begin
        leading_zeros[4-s] = 1'b1;
        level_any[s+1] = level_any[s] << (16 >> s);
        for (int k = 0; k < 3; k++) begin
          level_value[s+1][k] = level_value[s][k] << (16 >> s);
        end
      end else begin
        leading_zeros[4-s] = 1'b0;
        level_any[s+1] = level_any[s];
        for (int k = 0; k < 3; k++) begin
          level_value[s+1][k] = level_value[s][k];
        end
      end
    end
  end

  logic [30:0] normal [3];
  logic        moment_zero;
  logic [4:0]  leading_zeros_q;

  always_ff @(posedge stage_clk[5]) begin
    for (int k = 0; k < 3; k++) begin
      normal[k] <= level_value[5][k];
    end
    moment_zero <= ~level_any[5][30];
    leading_zeros_q <= leading_zeros;
  end

  // round the moment, once at 15 bits and once at 14 bits for a carry into 2^15
  logic [15:0] rounded_wide [3];
  logic [14:0] rounded_narrow [3];
  logic        moment_carry;
  logic [10:0] moment_exponent;
  logic [14:0] moment_magnitude [3];
  logic [15:0] moment_signed [3];
  logic        moment_void;
  logic        moment_underflow;

  logic [2:0]  wide_up;
  logic [2:0]  narrow_up;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      wide_up[k] = normal[k][15] & ((|normal[k][14:0]) | normal[k][16]);
      narrow_up[k] = normal[k][16] & ((|normal[k][15:0]) | normal[k][17]);
      rounded_wide[k] = {1'b0, normal[k][30:16]} + {15'd0, wide_up[k]};
      rounded_narrow[k] = {1'b0, normal[k][30:17]} + {14'd0, narrow_up[k]};
    end
    moment_carry = rounded_wide[0][15] | rounded_wide[1][15] | rounded_wide[2][15];

    // exponent_base holds Eo + Ed - 125, and L is 31 less the leading zeros
    moment_exponent = exponent_base - 11'(leading_zeros_q) + 11'(moment_carry);
    moment_void = ~moment_zero & ~moment_exponent[10] & (moment_exponent > 11'd255);
    moment_underflow = moment_zero | moment_exponent[10] | (moment_exponent == 11'd0);

    for (int k = 0; k < 3; k++) begin
      moment_magnitude[k] = moment_carry ? rounded_narrow[k] : rounded_wide[k][14:0];
      if (moment_underflow) begin
        moment_signed[k] = 16'd0;
      end else if (term_sign_q[k]) begin
        moment_signed[k] = -{1'b0, moment_magnitude[k]};
      end else begin
        moment_signed[k] = {1'b0, moment_magnitude[k]};
      end
    end
  end

  // moment and void flag, held until the sequencer applies the ray
  always_ff @(posedge stage_clk[6]) begin
    hold_moment <= {moment_underflow ? 8'd0 : moment_exponent[7:0], moment_signed[2], moment_signed[1], moment_signed[0]};
    hold_void <= void_input | moment_void;
  end

endmodule
