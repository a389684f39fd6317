module rti_exact #(
  parameter int EXACT_MULTIPLIERS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [479:0] head_word,
  input  logic [7:0]   head_mask,
  input  logic         head_last,
  output logic         head_pop,

  output logic [2:0]   ray_rd_slot,
  input  logic [201:0] ray_rd_data,

  output logic         exact_idle,

  input  logic         track_hold,
  input  logic         track_hold_next,
  output logic         track_update,
  output logic         track_update_next,
  output logic         track_mark_next,
  output logic [2:0]   track_slot,
  output logic         track_hit,
  output logic [31:0]  track_t,
  output logic [31:0]  track_tmax,
  output logic [31:0]  track_id
);

  localparam int M = EXACT_MULTIPLIERS;
  localparam int CYCLES = (24 + M - 1) / M;
  localparam int TIE_UNITS = (6 + CYCLES - 1) / CYCLES;
  localparam int DIVIDE_STAGES = (14 + CYCLES - 1) / CYCLES;

  localparam int POS_E = 0;
  localparam int POS_F = 1;
  localparam int POS_G = 2;
  localparam int POS_N = 3;
  localparam int POS_DIVIDE = 4;
  localparam int POS_QUOTIENT = POS_DIVIDE + DIVIDE_STAGES * CYCLES;
  localparam int POS_ROUND = POS_QUOTIENT + 1;
  localparam int POS_TRACK = POS_ROUND + 1;
  localparam int POS_COPY = POS_TRACK + 2;
  localparam int LINE = POS_COPY + 1;

  // product p is component p % 3 of group p / 3, the groups being p1 and p2 of edges 0 to 2, n.o and n.d
  function automatic int triangle_offset(int p);
    int group;
    int component;
    group = p / 3;
    component = p % 3;
    if (group >= 6) begin
      return 336 + 16 * component;
    end else if (group % 2 == 0) begin
      return 112 * (group / 2) + 56 + 16 * component;
    end else begin
      return 112 * (group / 2) + 16 * component;
    end
  endfunction

  function automatic int ray_offset(int p);
    int group;
    int component;
    group = p / 3;
    component = p % 3;
    if (group == 6) begin
      return 16 * component;
    end else if (group == 7 || group % 2 == 0) begin
      return 56 + 16 * component;
    end else begin
      return 112 + 16 * component;
    end
  endfunction

  function automatic logic [2:0] lowest(logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  logic run;

  assign run = ~track_hold;

  // entry and plan

  logic         take;
  logic [7:0]   remaining;
  logic         entry_last;
  logic [479:0] entry_word;
  logic         entry_clk;

  logic         plan_valid;
  logic         plan_mark;
  logic         plan_final;
  logic         plan_capture;
  logic [2:0]   plan_phase;
  logic [2:0]   plan_slot;
  logic [2:0]   select_slot;

  logic         next_valid;
  logic         next_mark;
  logic         next_final;
  logic [2:0]   next_phase;
  logic [2:0]   next_slot;
  logic [7:0]   next_remaining;
  logic         next_entry_last;
  logic         next_take;

  assign head_pop = take & head_valid;

  always_comb begin
    next_valid = 1'b0;
    next_mark = 1'b0;
    next_final = 1'b0;
    next_phase = '0;
    next_slot = plan_slot;
    next_remaining = remaining;
    next_entry_last = entry_last;
    if (plan_valid && plan_phase != 3'(CYCLES - 1)) begin
      next_valid = 1'b1;
      next_phase = plan_phase + 3'd1;
      next_final = plan_final;
    end else if (remaining != '0) begin
      next_valid = 1'b1;
      next_slot = lowest(remaining);
      next_remaining = remaining & ~(8'd1 << lowest(remaining));
      next_final = (next_remaining == '0);
    end else if (head_pop) begin
      next_entry_last = head_last;
      if (head_mask != '0) begin
        next_valid = 1'b1;
        next_slot = lowest(head_mask);
        next_remaining = head_mask & ~(8'd1 << lowest(head_mask));
        next_final = (next_remaining == '0);
      end else begin
        next_mark = head_last;
      end
    end
    if (next_valid && next_phase == 3'(CYCLES - 1) && next_final && next_entry_last) begin
      next_mark = 1'b1;
    end
  end

  // the head is taken in the cycle after the last phase of an entry is planned
  always_comb begin
    if (!run) begin
      next_take = plan_valid ? (plan_phase == 3'(CYCLES - 1) && remaining == '0) : head_valid;
    end else begin
      next_take = next_valid ? (next_phase == 3'(CYCLES - 1) && next_remaining == '0) : head_valid;
    end
    next_take = next_take & ~track_hold_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      remaining <= '0;
      entry_last <= 1'b0;
      plan_valid <= 1'b0;
      plan_mark <= 1'b0;
      plan_final <= 1'b0;
      plan_capture <= 1'b0;
      plan_phase <= '0;
      plan_slot <= '0;
    end else begin
      take <= next_take;
      if (run) begin
        remaining <= next_remaining;
        entry_last <= next_entry_last;
        plan_valid <= next_valid;
        plan_mark <= next_mark;
        plan_final <= next_final;
        plan_capture <= next_valid && next_phase == 3'(CYCLES - 1);
        plan_phase <= next_phase;
        plan_slot <= next_slot;
      end
    end
  end

  // while held, keep reading the ray of the token waiting for its ray operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_rd_slot <= '0;
    end else if (track_hold_next) begin
      ray_rd_slot <= run ? plan_slot : select_slot;
    end else begin
      ray_rd_slot <= run ? next_slot : plan_slot;
    end
  end

  rti_clock_gate u_entry_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_word <= head_word;
  end

  // phase tokens
  logic [3:1]      phase_valid;
  logic [3:1]      phase_mark;
  logic            ray_capture;
  logic            triangle_load;
  logic            ray_load;
  logic [3:1][2:0] phase_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= '0;
      phase_mark <= '0;
      ray_capture <= 1'b0;
      triangle_load <= 1'b0;
      ray_load <= 1'b0;
    end else begin
      if (run) begin
        phase_valid <= {phase_valid[2:1], plan_valid};
        phase_mark <= {phase_mark[2:1], plan_mark};
        ray_capture <= plan_capture;
      end
      triangle_load <= (run ? (next_valid && next_phase == 3'(CYCLES - 1)) : plan_capture) & ~track_hold_next;
      ray_load <= (run ? plan_capture : ray_capture) & ~track_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      phase_index <= {phase_index[2:1], plan_phase};
      select_slot <= plan_slot;
    end
  end

  // ray operands are taken a cycle after the triangle operands, when the ray table read returns
  logic [M-1:0][15:0] triangle_operand;
  logic [M-1:0][15:0] triangle_delayed;
  logic [M-1:0][15:0] ray_operand;
  logic [M-1:0][33:0] product_sum;
  logic [M-1:0][33:0] product_carry;

  logic [M-1:0][15:0] triangle_next;
  logic [M-1:0][15:0] ray_next;
  logic [M-1:0][33:0] multiply_sum;
  logic [M-1:0][33:0] multiply_carry;

  for (genvar u = 0; u < M; u++) begin : g_multiplier
    always_comb begin
      triangle_next[u] = '0;
      ray_next[u] = '0;
      for (int k = 0; k < CYCLES; k++) begin
        if (k * M + u < 24) begin
          if (plan_phase == 3'(k)) begin
            triangle_next[u] = entry_word[triangle_offset(k * M + u) +: 16];
          end
          if (phase_index[1] == 3'(k)) begin
            ray_next[u] = ray_rd_data[ray_offset(k * M + u) +: 16];
          end
        end
      end
    end

    rti_exact_mul u_mul (
      .a(triangle_delayed[u]),
      .b(ray_operand[u]),
      .sum(multiply_sum[u]),
      .carry(multiply_carry[u])
    );
  end

  always_ff @(posedge clk) begin
    if (run) begin
      triangle_operand <= triangle_next;
      triangle_delayed <= triangle_operand;
      ray_operand <= ray_next;
      product_sum <= multiply_sum;
      product_carry <= multiply_carry;
    end
  end

  // dot product accumulators
  logic [7:0][33:0] dot;
  logic [7:0][33:0] dot_next;
  logic [7:0]       dot_active;

  for (genvar g = 0; g < 8; g++) begin : g_group
    localparam int FIRST_PHASE = (3 * g) / M;
    localparam int LAST_PHASE = (3 * g + 2) / M;

    logic [6:0][33:0] rows;
    logic [33:0]      sum;
    logic [33:0]      carry;

    always_comb begin
      rows = '0;
      for (int a = 0; a < 3; a++) begin
        if (phase_index[3] == 3'((3 * g + a) / M)) begin
          rows[2*a] = product_sum[(3 * g + a) % M];
          rows[2*a+1] = product_carry[(3 * g + a) % M];
        end
      end
      if (phase_index[3] != 3'(FIRST_PHASE)) begin
        rows[6] = dot[g];
      end
    end

    rti_exact_csa_tree #(
      .ROWS(7),
      .WIDTH(34)
    ) u_tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    assign dot_next[g] = sum + carry;
    assign dot_active[g] = phase_valid[3] && (phase_index[3] == 3'(FIRST_PHASE) ||
                                              phase_index[3] == 3'((3 * g + 1) / M) ||
                                              phase_index[3] == 3'(LAST_PHASE));
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (run && dot_active[g]) begin
        dot[g] <= dot_next[g];
      end
    end
  end

  // tie rule products
  logic [5:0]           cross_pos;
  logic [5:0]           cross_neg;
  logic [TIE_UNITS-1:0] unit_pos;
  logic [TIE_UNITS-1:0] unit_neg;

  for (genvar v = 0; v < TIE_UNITS; v++) begin : g_tie
    logic [47:0]      edge_next;
    logic [47:0]      edge_direction;
    logic [3:0][15:0] operand;
    logic [3:0][15:0] operand_next;
    logic [3:0][33:0] rows;
    logic [33:0]      first_sum;
    logic [33:0]      first_carry;
    logic [33:0]      second_sum;
    logic [33:0]      second_carry;
    logic [33:0]      difference;

    always_comb begin
      edge_next = '0;
      for (int k = 0; k < CYCLES; k++) begin
        if (k * TIE_UNITS + v < 6 && plan_phase == 3'(k)) begin
          edge_next = entry_word[112 * ((k * TIE_UNITS + v) / 2) +: 48];
        end
      end
    end

    // rotate to the tie axis
    always_comb begin
      logic [2:0][15:0] d;
      logic [2:0][15:0] e;
      logic [2:0][15:0] d_rotated;
      logic [2:0][15:0] e_rotated;
      logic             second;
      d = ray_rd_data[56 +: 48];
      e = edge_direction;
      case (ray_rd_data[169:168])
        2'd1: begin
          d_rotated = {d[0], d[2], d[1]};
          e_rotated = {e[0], e[2], e[1]};
        end
        2'd2: begin
          d_rotated = {d[1], d[0], d[2]};
          e_rotated = {e[1], e[0], e[2]};
        end
        default: begin
          d_rotated = d;
          e_rotated = e;
        end
      endcase
      second = 1'b0;
      for (int k = 0; k < CYCLES; k++) begin
        if (phase_index[1] == 3'(k)) begin
          second = ((k * TIE_UNITS + v) % 2) == 1;
        end
      end
      if (second) begin
        operand_next = {e_rotated[0], d_rotated[1], e_rotated[1], d_rotated[0]};
      end else begin
        operand_next = {e_rotated[2], d_rotated[0], e_rotated[0], d_rotated[2]};
      end
    end

    rti_exact_mul u_first (
      .a(operand[0]),
      .b(operand[1]),
      .sum(first_sum),
      .carry(first_carry)
    );

    rti_exact_mul u_second (
      .a(operand[2]),
      .b(operand[3]),
      .sum(second_sum),
      .carry(second_carry)
    );

    always_ff @(posedge clk) begin
      if (run) begin
        edge_direction <= edge_next;
        operand <= operand_next;
        rows <= {~second_carry, ~second_sum, first_carry, first_sum};
      end
    end

    assign difference = rows[0] + rows[1] + rows[2] + rows[3] + 34'd2;

    assign unit_pos[v] = ~difference[33] & (difference != '0);
    assign unit_neg[v] = difference[33];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CYCLES; k++) begin
      for (int v = 0; v < TIE_UNITS; v++) begin
        if (k * TIE_UNITS + v < 6 && run && phase_valid[3] && phase_index[3] == 3'(k)) begin
          cross_pos[k*TIE_UNITS+v] <= unit_pos[v];
          cross_neg[k*TIE_UNITS+v] <= unit_neg[v];
        end
      end
    end
  end

  // candidate side data
  logic         triangle_clk;
  logic         ray_clk;
  logic [2:0][7:0] candidate_edge_exponent;
  logic [2:0][7:0] candidate_moment_exponent;
  logic [7:0]   candidate_normal_exponent;
  logic [7:0]   candidate_offset_exponent;
  logic [47:0]  candidate_offset;
  logic [31:0]  candidate_id;

  rti_clock_gate u_triangle_gate (
    .clk(clk),
    .enable(triangle_load),
    .scan_en(scan_en),
    .gclk(triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    for (int k = 0; k < 3; k++) begin
      candidate_edge_exponent[k] <= entry_word[112 * k + 48 +: 8];
      candidate_moment_exponent[k] <= entry_word[112 * k + 104 +: 8];
    end
    candidate_normal_exponent <= entry_word[391:384];
    candidate_offset_exponent <= entry_word[447:440];
    candidate_offset <= entry_word[439:392];
    candidate_id <= entry_word[479:448];
  end

  logic [2:0]         edge_swap_next;
  logic [2:0][5:0]    edge_shift_next;
  logic               offset_zero_next;
  logic               cap_offset_next;
  logic               cap_origin_next;
  logic [6:0]         shift_offset_next;
  logic [6:0]         shift_origin_next;
  logic signed [11:0] exponent_main_next;
  logic signed [11:0] exponent_offset_next;

  // edge and numerator scales
  always_comb begin
    logic [7:0]         origin_exponent;
    logic [7:0]         direction_exponent;
    logic [7:0]         ray_moment_exponent;
    logic signed [11:0] delta;
    logic signed [11:0] direction_from_origin;
    origin_exponent = ray_rd_data[55:48];
    direction_exponent = ray_rd_data[111:104];
    ray_moment_exponent = ray_rd_data[167:160];
    for (int k = 0; k < 3; k++) begin
      logic signed [11:0] scale_difference;
      logic [11:0]        magnitude;
      scale_difference = 12'(direction_exponent) + 12'(candidate_moment_exponent[k])
                       - 12'(candidate_edge_exponent[k]) - 12'(ray_moment_exponent);
      edge_swap_next[k] = scale_difference < 0;
      magnitude = edge_swap_next[k] ? -scale_difference : scale_difference;
      edge_shift_next[k] = (magnitude > 12'd34) ? 6'd34 : magnitude[5:0];
    end

    delta = 12'(candidate_offset_exponent) - 12'(candidate_normal_exponent) - 12'(origin_exponent) + 12'sd109;
    direction_from_origin = 12'(origin_exponent) - 12'(direction_exponent);
    exponent_offset_next = 12'(candidate_offset_exponent) - 12'(candidate_normal_exponent)
                         - 12'(direction_exponent) + 12'sd109;
    offset_zero_next = (candidate_offset == '0);
    cap_offset_next = 1'b0;
    cap_origin_next = 1'b0;
    shift_offset_next = '0;
    shift_origin_next = '0;
    exponent_main_next = direction_from_origin;
    if (offset_zero_next) begin
      exponent_main_next = direction_from_origin;
    end else if (delta >= 0) begin
      if (delta > 12'sd93) begin
        shift_offset_next = 7'd93;
        cap_offset_next = 1'b1;
        exponent_main_next = exponent_offset_next - 12'sd93;
      end else begin
        shift_offset_next = delta[6:0];
      end
    end else begin
      if (delta < -12'sd108) begin
        shift_origin_next = 7'd108;
        cap_origin_next = 1'b1;
        exponent_main_next = direction_from_origin - 12'sd108;
      end else begin
        shift_origin_next = 7'(-delta);
        exponent_main_next = exponent_offset_next;
      end
    end
  end

  logic [2:0]         candidate_edge_swap;
  logic [2:0][5:0]    candidate_edge_shift;
  logic               candidate_cap_offset;
  logic               candidate_cap_origin;
  logic [6:0]         candidate_shift_offset;
  logic [6:0]         candidate_shift_origin;
  logic signed [11:0] candidate_exponent_main;
  logic signed [11:0] candidate_exponent_offset;
  logic [31:0]        candidate_tmax;
  logic [2:0]         candidate_slot;

  rti_clock_gate u_ray_gate (
    .clk(clk),
    .enable(ray_load),
    .scan_en(scan_en),
    .gclk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    candidate_edge_swap <= edge_swap_next;
    candidate_edge_shift <= edge_shift_next;
    candidate_cap_offset <= cap_offset_next;
    candidate_cap_origin <= cap_origin_next;
    candidate_shift_offset <= shift_offset_next;
    candidate_shift_origin <= shift_origin_next;
    candidate_exponent_main <= exponent_main_next;
    candidate_exponent_offset <= exponent_offset_next;
    candidate_tmax <= ray_rd_data[201:170];
    candidate_slot <= select_slot;
  end

  // candidate line
  // a stage loads only while the line moves, so a held line never copies one candidate twice
  logic [LINE-1:0] line_cand;
  logic [LINE-1:0] line_mark;
  logic [LINE-1:0] line_load;
  logic [LINE-1:0] line_cand_next;

  assign line_cand_next = run ? {line_cand[LINE-2:0], phase_valid[3] & phase_index[3] == 3'(CYCLES - 1)}
                              : line_cand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_cand <= '0;
      line_mark <= '0;
      line_load <= '0;
    end else begin
      line_cand <= line_cand_next;
      line_load <= line_cand_next & {LINE{~track_hold_next}};
      if (run) begin
        line_mark <= {line_mark[LINE-2:0], phase_mark[3]};
      end
    end
  end

  // edge sums and numerator
  logic                e_clk;
  logic [2:0][68:0]    e_edge_sum;
  logic [5:0]          e_cross_pos;
  logic [5:0]          e_cross_neg;
  logic signed [141:0] e_numerator;
  logic signed [11:0]  e_exponent;
  logic [33:0]         e_denominator;
  logic [31:0]         e_tmax;
  logic [31:0]         e_id;
  logic [2:0]          e_slot;

  logic [2:0][68:0]    edge_sum;
  logic signed [141:0] numerator_next;
  logic signed [11:0]  exponent_next;

  // align edge halves
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic signed [68:0] larger;
      logic signed [68:0] smaller;
      larger = candidate_edge_swap[k] ? 69'(signed'(dot[2*k+1])) : 69'(signed'(dot[2*k]));
      smaller = candidate_edge_swap[k] ? 69'(signed'(dot[2*k])) : 69'(signed'(dot[2*k+1]));
      edge_sum[k] = (larger <<< candidate_edge_shift[k]) + smaller;
    end
  end

  // a term far below the other keeps only its sign, which lands in the sticky bit
  always_comb begin
    logic signed [47:0]  offset_term;
    logic signed [33:0]  origin_term;
    logic signed [141:0] offset_shifted;
    logic signed [141:0] origin_shifted;
    offset_term = candidate_offset;
    origin_term = dot[6];
    offset_shifted = '0;
    origin_shifted = '0;
    if (candidate_cap_origin) begin
      offset_term = candidate_offset[47] ? -48'sd1 : 48'sd1;
    end
    if (candidate_cap_offset) begin
      origin_term = dot[6][33] ? -34'sd1 : 34'sd1;
    end
    if (dot[6] == '0) begin
      numerator_next = 142'(signed'(candidate_offset));
      exponent_next = candidate_exponent_offset;
    end else begin
      offset_shifted = 142'(offset_term) <<< candidate_shift_offset;
      origin_shifted = 142'(origin_term) <<< candidate_shift_origin;
      numerator_next = offset_shifted - origin_shifted;
      exponent_next = candidate_exponent_main;
    end
  end

  rti_clock_gate u_e_gate (
    .clk(clk),
    .enable(line_load[POS_E]),
    .scan_en(scan_en),
    .gclk(e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_edge_sum <= edge_sum;
    e_cross_pos <= cross_pos;
    e_cross_neg <= cross_neg;
    e_numerator <= numerator_next;
    e_exponent <= exponent_next;
    e_denominator <= dot[7];
    e_tmax <= candidate_tmax;
    e_id <= candidate_id;
    e_slot <= candidate_slot;
  end

  // edge signs and magnitudes
  logic               f_clk;
  logic               f_hit;
  logic [140:0]       f_numerator;
  logic               f_numerator_zero;
  logic [31:0]        f_denominator;
  logic               f_denominator_zero;
  logic               f_sign;
  logic signed [11:0] f_exponent;
  logic [31:0]        f_tmax;
  logic [31:0]        f_id;
  logic [2:0]         f_slot;

  logic [2:0]   edge_pos;
  logic [2:0]   edge_neg;
  logic [140:0] numerator_magnitude;
  logic [31:0]  denominator_magnitude;

  for (genvar k = 0; k < 3; k++) begin : g_edge
    rti_exact_edge u_edge (
      .total(e_edge_sum[k]),
      .cross_i_pos(e_cross_pos[2*k]),
      .cross_i_neg(e_cross_neg[2*k]),
      .cross_j_pos(e_cross_pos[2*k+1]),
      .cross_j_neg(e_cross_neg[2*k+1]),
      .pos(edge_pos[k]),
      .neg(edge_neg[k])
    );
  end

  assign numerator_magnitude = 141'(e_numerator[141] ? -e_numerator : e_numerator);
  assign denominator_magnitude = 32'(e_denominator[33] ? -e_denominator : e_denominator);

  rti_clock_gate u_f_gate (
    .clk(clk),
    .enable(line_load[POS_F]),
    .scan_en(scan_en),
    .gclk(f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_hit <= (&edge_pos) | (&edge_neg);
    f_numerator <= numerator_magnitude;
    f_numerator_zero <= (e_numerator == '0);
    f_denominator <= denominator_magnitude;
    f_denominator_zero <= (e_denominator == '0);
    f_sign <= e_numerator[141] ^ e_denominator[33];
    f_exponent <= e_exponent;
    f_tmax <= e_tmax;
    f_id <= e_id;
    f_slot <= e_slot;
  end

  // coarse normalization
  logic               g_clk;
  logic               g_hit;
  logic [75:0]        g_coarse;
  logic [3:0]         g_fine_shift;
  logic [33:0]        g_divisor;
  logic               g_sticky;
  logic               g_zero;
  logic               g_sign;
  logic signed [11:0] g_exponent;
  logic [31:0]        g_tmax;
  logic [31:0]        g_id;
  logic [2:0]         g_slot;

  logic [7:0]   numerator_zeros;
  logic [5:0]   denominator_zeros;
  logic [140:0] numerator_coarse;
  logic [33:0]  denominator_normal;

  rti_exact_lzc #(
    .WIDTH(141),
    .COUNT_WIDTH(8)
  ) u_numerator_lzc (
    .value(f_numerator),
    .count(numerator_zeros)
  );

  rti_exact_lzc #(
    .WIDTH(34),
    .COUNT_WIDTH(6)
  ) u_denominator_lzc (
    .value({2'b00, f_denominator}),
    .count(denominator_zeros)
  );

  assign numerator_coarse = f_numerator << {numerator_zeros[7:4], 4'b0000};
  assign denominator_normal = {2'b00, f_denominator} << denominator_zeros;

  rti_clock_gate u_g_gate (
    .clk(clk),
    .enable(line_load[POS_G]),
    .scan_en(scan_en),
    .gclk(g_clk)
  );

  // 107 is 141 - 34, the difference of the two field widths
  always_ff @(posedge g_clk) begin
    g_hit <= f_hit & ~f_denominator_zero;
    g_coarse <= numerator_coarse[140:65];
    g_fine_shift <= numerator_zeros[3:0];
    g_divisor <= denominator_normal;
    g_sticky <= |numerator_coarse[64:0];
    g_zero <= f_numerator_zero;
    g_sign <= f_sign;
    g_exponent <= f_exponent + 12'sd107 - 12'(numerator_zeros) + 12'(denominator_zeros);
    g_tmax <= f_tmax;
    g_id <= f_id;
    g_slot <= f_slot;
  end

  // fine normalization
  logic               n_clk;
  logic [59:0]        n_dividend;
  logic               n_hit;
  logic [33:0]        n_divisor;
  logic [35:0]        n_divisor_triple;
  logic               n_sticky;
  logic               n_zero;
  logic               n_sign;
  logic signed [11:0] n_exponent;
  logic [31:0]        n_tmax;
  logic [31:0]        n_id;
  logic [2:0]         n_slot;

  logic [75:0] numerator_fine;

  assign numerator_fine = g_coarse << g_fine_shift;

  rti_clock_gate u_n_gate (
    .clk(clk),
    .enable(line_load[POS_N]),
    .scan_en(scan_en),
    .gclk(n_clk)
  );

  always_ff @(posedge n_clk) begin
    n_dividend <= numerator_fine[75:16];
    n_hit <= g_hit;
    n_divisor <= g_divisor;
    n_divisor_triple <= {2'b00, g_divisor} + {1'b0, g_divisor, 1'b0};
    n_sticky <= g_sticky | (|numerator_fine[15:0]);
    n_zero <= g_zero;
    n_sign <= g_sign;
    n_exponent <= g_exponent;
    n_tmax <= g_tmax;
    n_id <= g_id;
    n_slot <= g_slot;
  end

  // divider stages
  logic [DIVIDE_STAGES:0][33:0] divide_remainder;
  logic [DIVIDE_STAGES:0][27:0] divide_quotient;
  logic [DIVIDE_STAGES:0][3:0]  divide_count;

  logic [DIVIDE_STAGES:0]             side_hit;
  logic [DIVIDE_STAGES:0][33:0]       side_divisor;
  logic [DIVIDE_STAGES:0][35:0]       side_divisor_triple;
  logic [DIVIDE_STAGES:0]             side_sticky;
  logic [DIVIDE_STAGES:0]             side_zero;
  logic [DIVIDE_STAGES:0]             side_sign;
  logic [DIVIDE_STAGES:0][11:0]       side_exponent;
  logic [DIVIDE_STAGES:0][31:0]       side_tmax;
  logic [DIVIDE_STAGES:0][31:0]       side_id;
  logic [DIVIDE_STAGES:0][2:0]        side_slot;

  logic [DIVIDE_STAGES-1:0][33:0] load_remainder;
  logic [DIVIDE_STAGES-1:0][27:0] load_quotient;
  logic [DIVIDE_STAGES-1:0][3:0]  load_count;
  logic [DIVIDE_STAGES-1:0][33:0] step_remainder;
  logic [DIVIDE_STAGES-1:0][27:0] step_quotient;
  logic [DIVIDE_STAGES-1:0][3:0]  step_count;

  assign side_hit[0] = n_hit;
  assign side_divisor[0] = n_divisor;
  assign side_divisor_triple[0] = n_divisor_triple;
  assign side_sticky[0] = n_sticky;
  assign side_zero[0] = n_zero;
  assign side_sign[0] = n_sign;
  assign side_exponent[0] = n_exponent;
  assign side_tmax[0] = n_tmax;
  assign side_id[0] = n_id;
  assign side_slot[0] = n_slot;

  for (genvar j = 0; j < DIVIDE_STAGES; j++) begin : g_divide
    localparam int LOAD = POS_DIVIDE + j * CYCLES;

    logic        stage_clk;
    logic        stage_hit;
    logic [33:0] stage_divisor;
    logic [35:0] stage_divisor_triple;
    logic        stage_sticky;
    logic        stage_zero;
    logic        stage_sign;
    logic [11:0] stage_exponent;
    logic [31:0] stage_tmax;
    logic [31:0] stage_id;
    logic [2:0]  stage_slot;

    // the top quotient bit is always zero, so 14 steps give 27 bits
    if (j == 0) begin : g_first
      assign load_remainder[j] = {2'b00, n_dividend[59:28]};
      assign load_quotient[j] = n_dividend[27:0];
      assign load_count[j] = '0;
    end else begin : g_next
      rti_exact_divide u_handoff (
        .divisor(side_divisor[j]),
        .divisor_triple(side_divisor_triple[j]),
        .remainder_in(divide_remainder[j]),
        .quotient_in(divide_quotient[j]),
        .count_in(divide_count[j]),
        .remainder_out(load_remainder[j]),
        .quotient_out(load_quotient[j]),
        .count_out(load_count[j])
      );
    end

    rti_exact_divide u_step (
      .divisor(side_divisor[j+1]),
      .divisor_triple(side_divisor_triple[j+1]),
      .remainder_in(divide_remainder[j+1]),
      .quotient_in(divide_quotient[j+1]),
      .count_in(divide_count[j+1]),
      .remainder_out(step_remainder[j]),
      .quotient_out(step_quotient[j]),
      .count_out(step_count[j])
    );

    rti_clock_gate u_side_gate (
      .clk(clk),
      .enable(line_load[LOAD]),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_hit <= side_hit[j];
      stage_divisor <= side_divisor[j];
      stage_divisor_triple <= side_divisor_triple[j];
      stage_sticky <= side_sticky[j];
      stage_zero <= side_zero[j];
      stage_sign <= side_sign[j];
      stage_exponent <= side_exponent[j];
      stage_tmax <= side_tmax[j];
      stage_id <= side_id[j];
      stage_slot <= side_slot[j];
    end

    assign side_hit[j+1] = stage_hit;
    assign side_divisor[j+1] = stage_divisor;
    assign side_divisor_triple[j+1] = stage_divisor_triple;
    assign side_sticky[j+1] = stage_sticky;
    assign side_zero[j+1] = stage_zero;
    assign side_sign[j+1] = stage_sign;
    assign side_exponent[j+1] = stage_exponent;
    assign side_tmax[j+1] = stage_tmax;
    assign side_id[j+1] = stage_id;
    assign side_slot[j+1] = stage_slot;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DIVIDE_STAGES; j++) begin
      if (line_load[POS_DIVIDE+j*CYCLES]) begin
        divide_remainder[j+1] <= load_remainder[j];
        divide_quotient[j+1] <= load_quotient[j];
        divide_count[j+1] <= load_count[j];
      end else if (run) begin
        divide_remainder[j+1] <= step_remainder[j];
        divide_quotient[j+1] <= step_quotient[j];
        divide_count[j+1] <= step_count[j];
      end
    end
  end

  // quotient register
  logic               quotient_clk;
  logic [33:0]        last_remainder;
  logic [27:0]        last_quotient;
  logic [26:0]        q_quotient;
  logic [33:0]        q_remainder;
  logic               q_sticky;
  logic               q_hit;
  logic               q_zero;
  logic               q_sign;
  logic signed [11:0] q_exponent;
  logic [31:0]        q_tmax;
  logic [31:0]        q_id;
  logic [2:0]         q_slot;

  rti_exact_divide u_last (
    .divisor(side_divisor[DIVIDE_STAGES]),
    .divisor_triple(side_divisor_triple[DIVIDE_STAGES]),
    .remainder_in(divide_remainder[DIVIDE_STAGES]),
    .quotient_in(divide_quotient[DIVIDE_STAGES]),
    .count_in(divide_count[DIVIDE_STAGES]),
    .remainder_out(last_remainder),
    .quotient_out(last_quotient),
    .count_out()
  );

  rti_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(line_load[POS_QUOTIENT]),
    .scan_en(scan_en),
    .gclk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    q_quotient <= last_quotient[26:0];
    q_remainder <= last_remainder;
    q_sticky <= side_sticky[DIVIDE_STAGES];
    q_hit <= side_hit[DIVIDE_STAGES];
    q_zero <= side_zero[DIVIDE_STAGES];
    q_sign <= side_sign[DIVIDE_STAGES];
    q_exponent <= side_exponent[DIVIDE_STAGES];
    q_tmax <= side_tmax[DIVIDE_STAGES];
    q_id <= side_id[DIVIDE_STAGES];
    q_slot <= side_slot[DIVIDE_STAGES];
  end

  // rounding
  logic        round_clk;
  logic [31:0] t_next;
  logic        overflow;

  rti_exact_round u_round (
    .quotient(q_quotient),
    .sticky(q_sticky | (q_remainder != '0)),
    .exponent(q_exponent),
    .sign(q_sign),
    .zero(q_zero),
    .t(t_next),
    .overflow(overflow)
  );

  rti_clock_gate u_round_gate (
    .clk(clk),
    .enable(line_load[POS_ROUND]),
    .scan_en(scan_en),
    .gclk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    track_hit <= q_hit & ~overflow;
    track_t <= t_next;
    track_tmax <= q_tmax;
    track_id <= q_id;
    track_slot <= q_slot;
  end

  assign track_update = line_cand[POS_TRACK];
  assign track_update_next = run ? line_cand[POS_TRACK-1] : line_cand[POS_TRACK];
  assign track_mark_next = run ? line_mark[POS_COPY-1] : line_mark[POS_COPY];

  // idle flag
  logic idle_next;

  always_comb begin
    if (!run) begin
      idle_next = 1'b0;
    end else begin
      idle_next = !next_valid && !next_mark && next_remaining == '0 &&
                  !plan_valid && !plan_mark &&
                  phase_valid[2:1] == '0 && phase_mark[2:1] == '0 &&
                  !(phase_valid[3] && phase_index[3] == 3'(CYCLES - 1)) && !phase_mark[3] &&
                  line_cand[LINE-2:0] == '0 && line_mark[LINE-2:0] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exact_idle <= 1'b1;
    end else begin
      exact_idle <= idle_next;
    end
  end

endmodule
