module rti_tile_edge (
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic [44:0] direction_recoded,
  input  logic [44:0] moment_recoded,
  input  logic [9:0]  direction_correction,
  input  logic [9:0]  moment_correction,
  input  logic [8:0]  scale_difference,
  input  logic [75:0] line,
  output logic        positive,
  output logic        negative
);

  logic [20:0] first_sum;
  logic [20:0] first_carry;
  logic [20:0] second_sum;
  logic [20:0] second_carry;
  logic [9:0]  ray_part;
  logic [9:0]  edge_moment;
  logic [9:0]  edge_direction;
  logic [9:0]  forward_sum;
  logic [9:0]  forward_carry;
  logic [9:0]  difference;

  logic [20:0] first_sum_q;
  logic [20:0] first_carry_q;
  logic [20:0] second_sum_q;
  logic [20:0] second_carry_q;
  logic [9:0]  difference_q;

  logic [20:0] first_half;
  logic [20:0] second_half;
  logic [20:0] kept;
  logic [20:0] other;
  logic [9:0]  negated;
  logic [9:0]  magnitude;
  logic [4:0]  shift;
  logic        first_kept;
  logic [20:0] coarse;
  logic [12:0] bound;

  logic [20:0] kept_q;
  logic [20:0] coarse_q;
  logic [1:0]  fine_shift_q;
  logic [12:0] bound_q;

  logic [20:0] aligned;

  logic [22:0] kept_wide;
  logic [22:0] aligned_wide;
  logic [22:0] bound_wide;
  logic [22:0] upper_sum;
  logic [22:0] upper_carry;
  logic [22:0] upper_total;
  logic [22:0] lower_sum;
  logic [22:0] lower_carry;
  logic [22:0] lower_total;

  // products d.f and e.m to two rows each
  rti_tile_half u_first (
    .ray_recoded(direction_recoded),
    .triangle_value(line[59:30]),
    .correction(direction_correction),
    .sum_row(first_sum),
    .carry_row(first_carry)
  );

  rti_tile_half u_second (
    .ray_recoded(moment_recoded),
    .triangle_value(line[29:0]),
    .correction(moment_correction),
    .sum_row(second_sum),
    .carry_row(second_carry)
  );

  // scale difference
  assign ray_part = {scale_difference[8], scale_difference};
  assign edge_moment = {2'b00, line[75:68]};
  assign edge_direction = {2'b00, line[67:60]};

  assign forward_sum = ray_part ^ edge_moment ^ ~edge_direction;
  assign forward_carry = {(ray_part[8:0] & edge_moment[8:0]) | ((ray_part[8:0] | edge_moment[8:0]) & ~edge_direction[8:0]), 1'b0};

  rti_tile_adder #(.Width(10)) u_difference (
    .a(forward_sum),
    .b(forward_carry),
    .carry_in(1'b1),
    .sum(difference)
  );

  always_ff @(posedge stage1_clk) begin
    first_sum_q <= first_sum;
    first_carry_q <= first_carry;
    second_sum_q <= second_sum;
    second_carry_q <= second_carry;
    difference_q <= difference;
  end

  // add and align halves
  rti_tile_adder #(.Width(21)) u_first_add (
    .a(first_sum_q),
    .b(first_carry_q),
    .carry_in(1'b0),
    .sum(first_half)
  );

  rti_tile_adder #(.Width(21)) u_second_add (
    .a(second_sum_q),
    .b(second_carry_q),
    .carry_in(1'b0),
    .sum(second_half)
  );

  // shift amount, off the adder path
  rti_tile_adder #(.Width(10)) u_negate (
    .a(~difference_q),
    .b(10'd0),
    .carry_in(1'b1),
    .sum(negated)
  );

  assign first_kept = ~difference_q[9];
  assign magnitude = difference_q[9] ? negated : difference_q;

  // any shift of 21 or more leaves only the sign, and the bound term is zero from 12 on
  assign shift = (magnitude > 10'd31) ? 5'd31 : magnitude[4:0];

  // the last two shift steps are left to stage 3 to balance the stages
  assign kept = first_kept ? first_half : second_half;
  assign other = first_kept ? second_half : first_half;
  assign coarse = $signed(other) >>> {shift[4:2], 2'b00};

  // holds T - 1 so that both tests below are three-input sums without a carry-in
  assign bound = 13'd3073 + (13'd3072 >> shift);

  always_ff @(posedge stage2_clk) begin
    kept_q <= kept;
    coarse_q <= coarse;
    fine_shift_q <= shift[1:0];
    bound_q <= bound;
  end

  assign aligned = $signed(coarse_q) >>> fine_shift_q;

  // compare with the bound
  assign kept_wide = {{2{kept_q[20]}}, kept_q};
  assign aligned_wide = {{2{aligned[20]}}, aligned};
  assign bound_wide = {10'b0, bound_q};

  assign upper_sum = kept_wide ^ aligned_wide ^ ~bound_wide;
  assign upper_carry = {(kept_wide[21:0] & aligned_wide[21:0]) | ((kept_wide[21:0] | aligned_wide[21:0]) & ~bound_wide[21:0]), 1'b0};

  rti_tile_adder #(.Width(23)) u_upper (
    .a(upper_sum),
    .b(upper_carry),
    .carry_in(1'b0),
    .sum(upper_total)
  );

  assign positive = ~upper_total[22];

  assign lower_sum = kept_wide ^ aligned_wide ^ bound_wide;
  assign lower_carry = {(kept_wide[21:0] & aligned_wide[21:0]) | ((kept_wide[21:0] | aligned_wide[21:0]) & bound_wide[21:0]), 1'b0};

  rti_tile_adder #(.Width(23)) u_lower (
    .a(lower_sum),
    .b(lower_carry),
    .carry_in(1'b0),
    .sum(lower_total)
  );

  assign negative = lower_total[22];

endmodule
