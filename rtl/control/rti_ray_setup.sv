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

  // handshake, stage valids and the hold slot
  logic        transfer;
  logic        ready_q;
  logic [2:0]  spacing;
  logic [1:0]  waiting;
  logic [1:0]  waiting_next;
  logic [11:0] stage_valid;
  logic        complete;
  logic        hold_load;

  assign transfer = ray_valid & ray_ready;
  assign waiting_next = waiting + 2'(transfer) - 2'(ray_apply);

  // ray_pending falls on the edge after ray_apply, so the hold registers change no earlier than
  // the second edge after it, which is the last one at which the ray table reads them.
  assign hold_load = complete & ~ray_pending;

  // a new ray may follow 8 cycles after the last one while at most one other waits to be applied.
  // The second ray then stops in the stage registers, which nothing else overwrites meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      spacing <= 3'd0;
      waiting <= 2'd0;
      stage_valid <= 12'd0;
      complete <= 1'b0;
      ray_pending <= 1'b0;
    end else begin
      waiting <= waiting_next;
      if (transfer) begin
        ready_q <= 1'b0;
        spacing <= 3'd6;
      end else begin
        ready_q <= (spacing == 3'd0) & (waiting_next < 2'd2);
        if (spacing != 3'd0) begin
          spacing <= spacing - 3'd1;
        end
      end

      stage_valid <= {stage_valid[10:0], transfer};

      if (stage_valid[11]) begin
        complete <= 1'b1;
      end else if (hold_load) begin
        complete <= 1'b0;
      end

      if (hold_load) begin
        ray_pending <= 1'b1;
      end else if (ray_apply) begin
        ray_pending <= 1'b0;
      end
    end
  end

  // the reset term drops ready as soon as the domain enters reset
  assign ray_ready = ready_q & rst_n;
  assign ray_accept = stage_valid[0];

  // stage clocks
  logic input_clk;
  logic analyse_clk;
  logic align_clk;
  logic block_clk;
  logic rotate_clk;
  logic product_clk;
  logic low_clk;
  logic copy_clk;
  logic term_clk;
  logic [2:0] magnitude_clk;
  logic count_clk;
  logic normal_clk;
  logic round_clk;
  logic hold_clk;

  rti_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready_q),
    .scan_en(scan_en),
    .gclk(input_clk)
  );

  rti_clock_gate u_analyse_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .scan_en(scan_en),
    .gclk(analyse_clk)
  );

  rti_clock_gate u_align_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .scan_en(scan_en),
    .gclk(align_clk)
  );

  rti_clock_gate u_block_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .gclk(block_clk)
  );

  rti_clock_gate u_rotate_gate (
    .clk(clk),
    .enable(|stage_valid[5:2]),
    .scan_en(scan_en),
    .gclk(rotate_clk)
  );

  rti_clock_gate u_product_gate (
    .clk(clk),
    .enable(|stage_valid[5:3]),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  rti_clock_gate u_low_gate (
    .clk(clk),
    .enable(|stage_valid[6:4]),
    .scan_en(scan_en),
    .gclk(low_clk)
  );

  rti_clock_gate u_copy_gate (
    .clk(clk),
    .enable(stage_valid[6]),
    .scan_en(scan_en),
    .gclk(copy_clk)
  );

  rti_clock_gate u_term_gate (
    .clk(clk),
    .enable(|stage_valid[7:5]),
    .scan_en(scan_en),
    .gclk(term_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : magnitude_gate
    rti_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[6+k]),
      .scan_en(scan_en),
      .gclk(magnitude_clk[k])
    );
  end

  rti_clock_gate u_count_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  rti_clock_gate u_normal_gate (
    .clk(clk),
    .enable(stage_valid[10]),
    .scan_en(scan_en),
    .gclk(normal_clk)
  );

  rti_clock_gate u_round_gate (
    .clk(clk),
    .enable(stage_valid[11]),
    .scan_en(scan_en),
    .gclk(round_clk)
  );

  rti_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  // input registers
  logic [95:0] origin_q;
  logic [95:0] dir_q;
  logic [31:0] tmax_q;
  logic [2:0]  slot_q;

  always_ff @(posedge input_clk) begin
    origin_q <= ray_origin;
    dir_q <= ray_dir;
    tmax_q <= ray_tmax;
    slot_q <= ray_slot;
  end

  // block conversion of origin and direction
  logic [47:0] origin_mantissa;
  logic [7:0]  origin_exponent;
  logic        origin_infinite;
  logic [47:0] dir_mantissa;
  logic [7:0]  dir_exponent;
  logic        dir_infinite;
  logic        dir_zero;
  logic [1:0]  axis;

  rti_ray_setup_vector u_origin (
    .analyse_clk(analyse_clk),
    .align_clk(align_clk),
    .value(origin_q),
    .mantissa(origin_mantissa),
    .exponent(origin_exponent),
    .axis(),
    .infinite(origin_infinite),
    .zero()
  );

  rti_ray_setup_vector #(
    .TIE_AXIS(1'b1)
  ) u_dir (
    .analyse_clk(analyse_clk),
    .align_clk(align_clk),
    .value(dir_q),
    .mantissa(dir_mantissa),
    .exponent(dir_exponent),
    .axis(axis),
    .infinite(dir_infinite),
    .zero(dir_zero)
  );

  // block vectors, rotated by one component on each of the three product cycles
  // so that the multiplier always reads the same places; the third rotation restores the order.
  logic [15:0] origin_block [3];
  logic [15:0] dir_block [3];
  logic [7:0]  origin_block_exponent;
  logic [7:0]  dir_block_exponent;
  logic [1:0]  block_axis;
  logic        block_void;

  always_ff @(posedge rotate_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (stage_valid[2]) begin
        origin_block[k] <= origin_mantissa[16*k +: 16];
        dir_block[k] <= dir_mantissa[16*k +: 16];
      end else begin
        origin_block[k] <= origin_block[(k+1)%3];
        dir_block[k] <= dir_block[(k+1)%3];
      end
    end
  end

  always_ff @(posedge block_clk) begin
    origin_block_exponent <= origin_exponent;
    dir_block_exponent <= dir_exponent;
    block_axis <= axis;
    block_void <= ((&tmax_q[30:23]) & (|tmax_q[22:0])) | origin_infinite | dir_infinite | dir_zero;
  end

  // copy of the ray for the hold registers, taken before the next ray reaches the block stage
  logic [55:0] copy_origin;
  logic [55:0] copy_dir;
  logic [1:0]  copy_axis;
  logic [31:0] copy_tmax;
  logic [2:0]  copy_slot;
  logic        void_input;

  always_ff @(posedge copy_clk) begin
    copy_origin <= {origin_block_exponent, origin_block[2], origin_block[1], origin_block[0]};
    copy_dir <= {dir_block_exponent, dir_block[2], dir_block[1], dir_block[0]};
    copy_axis <= block_axis;
    copy_tmax <= tmax_q;
    copy_slot <= slot_q;
    void_input <= block_void;
  end

  // moment components I = o[k+1] d[k+2] - o[k+2] d[k+1], one per cycle
  logic [3:0][31:0] product_rows;
  logic [3:0][31:0] product_rows_q;
  logic [10:0]      exponent_base;

  rti_ray_setup_product u_product (
    .left_multiplicand(origin_block[1]),
    .left_multiplier(dir_block[2]),
    .right_multiplicand(origin_block[2]),
    .right_multiplier(dir_block[1]),
    .rows(product_rows)
  );

  always_ff @(posedge product_clk) begin
    product_rows_q <= product_rows;
    exponent_base <= 11'(origin_block_exponent) + 11'(dir_block_exponent) - 11'd125;
  end

  logic [15:0] term_low;
  logic        term_low_carry;
  logic [15:0] term_high_sum;
  logic [15:0] term_high_carry;
  logic [15:0] term_low_q;
  logic        term_low_carry_q;
  logic [15:0] term_high_sum_q;
  logic [15:0] term_high_carry_q;

  rti_ray_setup_term u_term (
    .rows(product_rows_q),
    .low(term_low),
    .low_carry(term_low_carry),
    .high_sum(term_high_sum),
    .high_carry(term_high_carry)
  );

  always_ff @(posedge low_clk) begin
    term_low_q <= term_low;
    term_low_carry_q <= term_low_carry;
    term_high_sum_q <= term_high_sum;
    term_high_carry_q <= term_high_carry;
  end

  logic [15:0] term_high;
  logic [31:0] term_q;

  rti_ray_setup_adder #(
    .WIDTH(16)
  ) u_high (
    .a(term_high_sum_q),
    .b(term_high_carry_q),
    .carry_in(term_low_carry_q),
    .sum(term_high)
  );

  always_ff @(posedge term_clk) begin
    term_q <= {term_high, term_low_q};
  end

  // magnitude and sign of each component
  logic [30:0] magnitude;
  logic [30:0] magnitude_q [3];
  logic [2:0]  term_sign;

  rti_ray_setup_adder #(
    .WIDTH(31)
  ) u_magnitude (
    .a(term_q[30:0] ^ {31{term_q[31]}}),
    .b(31'd0),
    .carry_in(term_q[31]),
    .sum(magnitude)
  );

  for (genvar k = 0; k < 3; k++) begin : component
    logic [30:0] stored;
    logic        stored_sign;

    always_ff @(posedge magnitude_clk[k]) begin
      stored <= magnitude;
      stored_sign <= term_q[31];
    end

    assign magnitude_q[k] = stored;
    assign term_sign[k] = stored_sign;
  end

  // leading zeros of the largest component
  logic [30:0] magnitude_any;
  logic [31:0] count_valid [6];
  logic [4:0]  count_value [6][32];
  logic [4:0]  leading_zeros;
  logic        moment_zero;

  assign magnitude_any = magnitude_q[0] | magnitude_q[1] | magnitude_q[2];

  // pairwise tree on the word padded with a zero at the bottom
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count_valid[0][i] = (i == 0) ? 1'b0 : magnitude_any[i-1];
      count_value[0][i] = 5'd0;
    end
    for (int s = 1; s < 6; s++) begin
      for (int i = 0; i < 32; i++) begin
        count_valid[s][i] = 1'b0;
        count_value[s][i] = 5'd0;
      end
      for (int i = 0; i < (32 >> s); i++) begin
        count_valid[s][i] = count_valid[s-1][2*i+1] | count_valid[s-1][2*i];
        if (count_valid[s-1][2*i+1]) begin
          count_value[s][i] = count_value[s-1][2*i+1];
        end else begin
          count_value[s][i] = count_value[s-1][2*i] | (5'd1 << (s - 1));
        end
      end
    end
  end

  always_ff @(posedge count_clk) begin
    leading_zeros <= count_value[5][0];
    moment_zero <= ~count_valid[5][0];
  end

  // normalize and form both roundings, at 15 bits and at 14 bits for a carry into 2^15
  logic [30:0] normal [3];
  logic [14:0] wide [3];
  logic [2:0]  wide_up;
  logic [2:0]  narrow_up;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      normal[k] = magnitude_q[k] << leading_zeros;
      wide[k] = normal[k][30:16];
      wide_up[k] = normal[k][15] & ((|normal[k][14:0]) | normal[k][16]);
      narrow_up[k] = normal[k][16] & ((|normal[k][15:0]) | normal[k][17]);
    end
  end

  logic [14:0] wide_q [3];
  logic [2:0]  wide_up_q;
  logic [2:0]  narrow_up_q;
  logic [2:0]  moment_sign;
  logic        moment_zero_q;
  logic [10:0] exponent_partial;

  always_ff @(posedge normal_clk) begin
    for (int k = 0; k < 3; k++) begin
      wide_q[k] <= wide[k];
    end
    wide_up_q <= wide_up;
    narrow_up_q <= narrow_up;
    moment_sign <= term_sign;
    moment_zero_q <= moment_zero;

    // exponent_base holds Eo + Ed - 125, and L is 31 less the leading zeros
    exponent_partial <= exponent_base - 11'(leading_zeros);
  end

  // pick the rounding, exponent and range of the moment
  logic        moment_carry;
  logic [10:0] moment_exponent;
  logic [14:0] kept [3];
  logic [2:0]  kept_up;

  always_comb begin
    // a wide rounding reaches 2^15 only from all ones
    moment_carry = 1'b0;
    for (int k = 0; k < 3; k++) begin
      moment_carry = moment_carry | ((&wide_q[k]) & wide_up_q[k]);
    end

    moment_exponent = exponent_partial + 11'(moment_carry);

    for (int k = 0; k < 3; k++) begin
      kept[k] = moment_carry ? {1'b0, wide_q[k][14:1]} : wide_q[k];
      kept_up[k] = moment_carry ? narrow_up_q[k] : wide_up_q[k];
    end
  end

  logic [14:0] kept_q [3];
  logic [2:0]  kept_up_q;
  logic [2:0]  kept_sign;
  logic [7:0]  moment_exponent_q;
  logic        moment_void;
  logic        moment_underflow;

  always_ff @(posedge round_clk) begin
    for (int k = 0; k < 3; k++) begin
      kept_q[k] <= kept[k];
    end
    kept_up_q <= kept_up;
    kept_sign <= moment_sign;
    moment_exponent_q <= moment_exponent[7:0];
    moment_void <= ~moment_zero_q & ~moment_exponent[10] & (moment_exponent[9] | moment_exponent[8]);
    moment_underflow <= moment_zero_q | moment_exponent[10] | (moment_exponent == 11'd0);
  end

  // signed moment mantissas
  logic [15:0] moment_signed [3];

  for (genvar k = 0; k < 3; k++) begin : moment
    rti_ray_setup_adder #(
      .WIDTH(16)
    ) u_signed (
      .a({1'b0, kept_q[k]} ^ {16{kept_sign[k]}}),
      .b(16'd0),
      .carry_in(kept_sign[k] ^ kept_up_q[k]),
      .sum(moment_signed[k])
    );
  end

  // converted ray, held until the sequencer applies it
  always_ff @(posedge hold_clk) begin
    hold_origin <= copy_origin;
    hold_dir <= copy_dir;
    hold_axis <= copy_axis;
    hold_tmax <= copy_tmax;
    hold_slot <= copy_slot;
    hold_moment <= moment_underflow ? 56'd0 : {moment_exponent_q, moment_signed[2], moment_signed[1], moment_signed[0]};
    hold_void <= void_input | moment_void;
  end

endmodule
