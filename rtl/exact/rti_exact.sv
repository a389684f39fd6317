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
  localparam int TIE_UNITS = (6 + CYCLES - 2) / (CYCLES - 1);
  localparam int DIVIDE_STAGES = (12 + CYCLES - 1) / CYCLES;
  localparam int SUM = 33;

  // line positions, counted from the last phase of a candidate
  localparam int POS_ALIGN = 1;
  localparam int POS_ADD = 2;
  localparam int POS_COARSE = 3;
  localparam int POS_FINE = 4;
  localparam int POS_COMPARE = 5;
  localparam int POS_DIVIDE = 6;
  localparam int POS_QUOTIENT = POS_DIVIDE + 12;
  localparam int POS_CORRECT = POS_QUOTIENT + 1;
  localparam int POS_ROUND = POS_CORRECT + 1;
  localparam int POS_PACK = POS_ROUND + 1;
  localparam int POS_TRACK = POS_PACK + 1;
  // tracking writes a win two cycles after its update, so the copy waits three
  localparam int POS_COPY = POS_TRACK + 3;
  localparam int LINE = POS_COPY + 1;

  // side data is written three cycles before position 0 and read at POS_PACK
  localparam int SIDE_DEPTH = (POS_PACK + 3) / CYCLES + 1;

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

  // phase in which the last product of a group is formed
  function automatic int finish_phase(int group);
    return (3 * group + 2) / M;
  endfunction

  function automatic int start_phase(int group);
    return (3 * group) / M;
  endfunction

  // the first group to finish in a phase goes to sum unit A, a second one to unit B
  function automatic int first_group(int phase);
    for (int g = 0; g < 8; g++) begin
      if (finish_phase(g) == phase) begin
        return g;
      end
    end
    return -1;
  endfunction

  // 0 unit A, 1 unit B, 2 partial sum, 3 idle
  function automatic int lane_unit(int phase, int lane);
    int p;
    int g;
    p = phase * M + lane;
    if (phase >= CYCLES || p >= 24) begin
      return 3;
    end
    g = p / 3;
    if (finish_phase(g) != phase) begin
      return 2;
    end
    return (g == first_group(phase)) ? 0 : 1;
  endfunction

  function automatic logic lane_reaches(int lane, int unit);
    for (int k = 0; k < CYCLES; k++) begin
      if (lane_unit(k, lane) == unit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a lane that feeds one unit in every phase needs no gating
  function automatic logic lane_fixed(int lane, int unit);
    for (int k = 0; k < CYCLES; k++) begin
      if (lane_unit(k, lane) != unit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int lane_index(int lane, int unit);
    int count;
    count = 0;
    for (int u = 0; u < lane; u++) begin
      if (lane_reaches(u, unit)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int lane_count(int unit);
    return lane_index(M, unit);
  endfunction

  function automatic logic takes_partial(int phase);
    int g;
    g = first_group(phase);
    return g >= 0 && start_phase(g) < phase;
  endfunction

  localparam logic HAS_PARTIAL = (M % 3) != 0;

  // edge k is tested in the phase that finishes its p2
  function automatic int edge_at(int phase);
    for (int k = 0; k < 3; k++) begin
      if (finish_phase(2 * k + 1) == phase) begin
        return k;
      end
    end
    return -1;
  endfunction

  // where the edge stage reads a group value: 0 unit A, 1 unit B, 2 held
  function automatic int group_source(int group, int phase);
    if (finish_phase(group) != phase) begin
      return 2;
    end
    return (group == first_group(phase)) ? 0 : 1;
  endfunction

  // a p1 or n.o whose partner finishes later is held for one phase
  function automatic int held_group(int phase);
    for (int g = 0; g < 8; g += 2) begin
      if (finish_phase(g) == phase && finish_phase(g + 1) > phase) begin
        return g;
      end
    end
    return -1;
  endfunction

  function automatic logic needs_held();
    for (int k = 0; k < CYCLES; k++) begin
      if (held_group(k) >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  localparam logic HAS_HELD = needs_held();

  // The edge direction of a tie unit can be read from the triangle operands
  // when the three products of that edge's p2 share the tie's phase.
  function automatic logic ties_from_lanes();
    int tie_units;
    int k;
    int g;
    tie_units = (6 + CYCLES - 2) / (CYCLES - 1);
    for (int x = 0; x < 6; x++) begin
      k = x / tie_units;
      g = 2 * (x / 2) + 1;
      for (int i = 0; i < 3; i++) begin
        if ((3 * g + i) / M != k) begin
          return 1'b0;
        end
      end
    end
    for (int x = 0; x < 6; x++) begin
      if ((3 * (2 * (x / 2) + 1)) % M != (3 * (2 * (x % tie_units / 2) + 1)) % M) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam logic TIES_FROM_LANES = ties_from_lanes();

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

  // The entry is copied when it is taken, because the queue moves on at
  // once while its candidates need the word for c cycles each.
  rti_clock_gate u_entry_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_word <= head_word;
  end

  // phase tokens: 1 multiply, 2 carry-propagate add, 3 edge test
  logic [3:1]      phase_valid;
  logic [3:1]      phase_mark;
  logic [3:1][2:0] phase_index;
  logic            capture_load;
  logic            capture_next;

  assign capture_next = run ? (plan_valid && plan_phase == 3'(CYCLES - 2))
                            : (phase_valid[1] && phase_index[1] == 3'(CYCLES - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= '0;
      phase_mark <= '0;
      capture_load <= 1'b0;
    end else begin
      if (run) begin
        phase_valid <= {phase_valid[2:1], plan_valid};
        phase_mark <= {phase_mark[2:1], plan_mark};
      end
      capture_load <= capture_next & ~track_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      phase_index <= {phase_index[2:1], plan_phase};
      select_slot <= plan_slot;
    end
  end

  // datapath registers of the phase pipeline move only while the unit runs
  logic running;
  logic run_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b1;
    end else begin
      running <= ~track_hold_next;
    end
  end

  rti_clock_gate u_run_gate (
    .clk(clk),
    .enable(running),
    .scan_en(scan_en),
    .gclk(run_clk)
  );

  // triangle operands, taken from the entry in the plan cycle
  logic [M-1:0][15:0] triangle_operand;
  logic [M-1:0][15:0] triangle_next;
  logic [M-1:0][15:0] ray_operand;

  // Each lane keeps a one-hot copy of plan_phase, so that no select net
  // drives the whole row of operands.
  logic [M-1:0][CYCLES-1:0] fetch_phase;

  for (genvar u = 0; u < M; u++) begin : g_fetch
    logic [CYCLES-1:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= CYCLES'(1);
      end else if (run) begin
        for (int k = 0; k < CYCLES; k++) begin
          copy[k] <= next_phase == 3'(k);
        end
      end
    end

    assign fetch_phase[u] = copy;
  end

  always_comb begin
    for (int u = 0; u < M; u++) begin
      triangle_next[u] = '0;
      for (int k = 0; k < CYCLES; k++) begin
        if (k * M + u < 24 && fetch_phase[u][k]) begin
          triangle_next[u] = triangle_next[u] | entry_word[triangle_offset(k * M + u) +: 16];
        end
      end
    end
  end

  always_ff @(posedge run_clk) begin
    triangle_operand <= triangle_next;
  end

  // ray operands, steered by a phase copy of each lane's own
  for (genvar u = 0; u < M; u++) begin : g_operand
    logic [CYCLES-1:0] lane_phase;

    (* keep *) always_ff @(posedge run_clk) begin
      for (int k = 0; k < CYCLES; k++) begin
        lane_phase[k] <= fetch_phase[u][k];
      end
    end

    always_comb begin
      ray_operand[u] = '0;
      for (int k = 0; k < CYCLES; k++) begin
        if (k * M + u < 24 && lane_phase[k]) begin
          ray_operand[u] = ray_operand[u] | ray_rd_data[ray_offset(k * M + u) +: 16];
        end
      end
    end
  end

  // stage 1: products reduced to one carry-save pair per group

  function automatic logic lane_in(logic [2:0] phase, int lane, int unit);
    logic result;
    result = 1'b0;
    for (int k = 0; k < CYCLES; k++) begin
      if (phase == 3'(k) && lane_unit(k, lane) == unit) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  logic [SUM-1:0] unit_sum_a;
  logic [SUM-1:0] unit_carry_a;
  logic [SUM-1:0] unit_sum_b;
  logic [SUM-1:0] unit_carry_b;
  logic [SUM-1:0] sum_a;
  logic [SUM-1:0] carry_a;
  logic [SUM-1:0] sum_b;
  logic [SUM-1:0] carry_b;
  logic [1:0][SUM-1:0] partial_rows;

  // a lane outside a unit in this phase gives that unit a zero multiplier
  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    localparam int LANES = lane_count(unit);

    if (LANES > 0) begin : g_used
      logic [LANES-1:0][15:0] multiplicand;
      logic [LANES-1:0][15:0] multiplier;
      logic [SUM-1:0]         tree_sum;
      logic [SUM-1:0]         tree_carry;

      for (genvar u = 0; u < M; u++) begin : g_lane
        if (lane_reaches(u, unit)) begin : g_in
          assign multiplicand[lane_index(u, unit)] = ray_operand[u];
          if (lane_fixed(u, unit)) begin : g_fixed
            assign multiplier[lane_index(u, unit)] = triangle_operand[u];
          end else begin : g_gated
            assign multiplier[lane_index(u, unit)] = lane_in(phase_index[1], u, unit) ? triangle_operand[u] : '0;
          end
        end
      end

      rti_exact_dot #(
        .TERMS(LANES),
        .NEGATE('0),
        .EXTRA((unit == 0 && HAS_PARTIAL) ? 2 : 0),
        .WIDTH(SUM)
      ) u_dot (
        .multiplicand(multiplicand),
        .multiplier(multiplier),
        .extra(partial_rows),
        .sum(tree_sum),
        .carry(tree_carry)
      );

      if (unit == 0) begin : g_a
        assign unit_sum_a = tree_sum;
        assign unit_carry_a = tree_carry;
      end else if (unit == 1) begin : g_b
        assign unit_sum_b = tree_sum;
        assign unit_carry_b = tree_carry;
      end else begin : g_p
        logic [SUM-1:0] partial_sum;
        logic [SUM-1:0] partial_carry;
        logic           partial_used;

        always_ff @(posedge run_clk) begin
          partial_sum <= tree_sum;
          partial_carry <= tree_carry;
        end

        always_comb begin
          partial_used = 1'b0;
          for (int k = 0; k < CYCLES; k++) begin
            if (phase_index[1] == 3'(k) && takes_partial(k)) begin
              partial_used = 1'b1;
            end
          end
        end

        assign partial_rows[0] = partial_used ? partial_sum : '0;
        assign partial_rows[1] = partial_used ? partial_carry : '0;
      end
    end else if (unit == 1) begin : g_no_b
      assign unit_sum_b = '0;
      assign unit_carry_b = '0;
    end else if (unit == 2) begin : g_no_p
      assign partial_rows = '0;
    end
  end

  always_ff @(posedge run_clk) begin
    sum_a <= unit_sum_a;
    carry_a <= unit_carry_a;
    sum_b <= unit_sum_b;
    carry_b <= unit_carry_b;
  end

  // edge scale difference, s1 - s2 = (d.e + f.e) - (e.e + m.e)
  logic       edge_swap_next;
  logic [5:0] edge_shift_next;
  logic       edge_swap_early;
  logic [5:0] edge_shift_early;
  logic [3:0]      edge_swap;
  logic [1:0][5:0] edge_shift;

  always_comb begin
    logic [7:0]        moment_exponent;
    logic [7:0]        direction_exponent;
    logic signed [9:0] difference;
    logic signed [9:0] opposite;
    moment_exponent = '0;
    direction_exponent = '0;
    for (int k = 0; k < CYCLES; k++) begin
      if (phase_index[1] == 3'(k) && edge_at(k) >= 0) begin
        moment_exponent = entry_word[112 * edge_at(k) + 104 +: 8];
        direction_exponent = entry_word[112 * edge_at(k) + 48 +: 8];
      end
    end
    difference = (10'(ray_rd_data[111:104]) - 10'(ray_rd_data[167:160]))
               + (10'(moment_exponent) - 10'(direction_exponent));
    opposite = (10'(ray_rd_data[167:160]) - 10'(ray_rd_data[111:104]))
             + (10'(direction_exponent) - 10'(moment_exponent));
    edge_swap_next = difference[9];
    if (difference[9]) begin
      edge_shift_next = (opposite > 10'sd33) ? 6'd33 : opposite[5:0];
    end else begin
      edge_shift_next = (difference > 10'sd33) ? 6'd33 : difference[5:0];
    end
  end

  always_ff @(posedge run_clk) begin
    edge_swap_early <= edge_swap_next;
    edge_shift_early <= edge_shift_next;
  end

  // the swap and shift are copied for the fanout of the edge stage
  for (genvar i = 0; i < 4; i++) begin : g_edge_swap
    logic copy;

    (* keep *) always_ff @(posedge run_clk) begin
      copy <= edge_swap_early;
    end

    assign edge_swap[i] = copy;
  end

  for (genvar i = 0; i < 2; i++) begin : g_edge_shift
    logic [5:0] copy;

    (* keep *) always_ff @(posedge run_clk) begin
      copy <= edge_shift_early;
    end

    assign edge_shift[i] = copy;
  end

  // tie products (d x e)_i and (d x e)_j, one cross product per unit and phase
  //
  // When the edge directions are among the triangle operands, the crosses
  // of edge k are formed one phase after its p2, from a delayed copy of
  // those lanes. The tie axis is then read from a register rather than from
  // the ray table port, whose select net would drive every operand.
  localparam int TIE_SHIFT = TIES_FROM_LANES ? 1 : 0;

  logic [TIE_UNITS-1:0][SUM-1:0] tie_sum;
  logic [TIE_UNITS-1:0][SUM-1:0] tie_carry;
  logic [5:0]                    cross_pos;
  logic [5:0]                    cross_neg;
  logic [2:0][15:0]              edge_delayed;

  if (TIES_FROM_LANES) begin : g_edge_delay
    always_ff @(posedge run_clk) begin
      for (int i = 0; i < 3; i++) begin
        edge_delayed[i] <= triangle_operand[(3 + i) % M];
      end
    end
  end else begin : g_no_edge_delay
    assign edge_delayed = '0;
  end

  function automatic logic [2:0][15:0] rotate(logic [2:0] axis, logic [2:0][15:0] value);
    logic [2:0][15:0] result;
    for (int j = 0; j < 3; j++) begin
      result[j] = ({16{axis[0]}} & value[j]) | ({16{axis[1]}} & value[(j + 1) % 3]) |
                  ({16{axis[2]}} & value[(j + 2) % 3]);
    end
    return result;
  endfunction

  for (genvar v = 0; v < TIE_UNITS; v++) begin : g_tie
    logic [3:0][15:0]  operand;
    logic [SUM-1:0]    tree_sum;
    logic [SUM-1:0]    tree_carry;
    logic              negative;
    logic              zero;
    logic [CYCLES-1:0] tie_phase;
    logic [7:0][2:0]   tie_axis;

    (* keep *) always_ff @(posedge run_clk) begin
      for (int k = 0; k < CYCLES; k++) begin
        tie_phase[k] <= fetch_phase[v % M][k];
      end
    end

    for (genvar c = 0; c < 8; c++) begin : g_axis
      logic [2:0] copy;

      (* keep *) always_ff @(posedge run_clk) begin
        for (int a = 0; a < 3; a++) begin
          copy[a] <= ray_rd_data[169:168] == 2'(a);
        end
      end

      assign tie_axis[c] = copy;
    end

    always_comb begin
      logic [2:0][15:0] d;
      logic [2:0][15:0] e;
      logic [2:0][15:0] d_rotated;
      logic [2:0][15:0] e_rotated;
      logic             second;
      d = ray_rd_data[56 +: 48];
      e = '0;
      second = 1'b0;
      for (int k = 0; k < CYCLES - 1; k++) begin
        if (tie_phase[k + TIE_SHIFT] && k * TIE_UNITS + v < 6) begin
          if (!TIES_FROM_LANES) begin
            e = e | entry_word[112 * ((k * TIE_UNITS + v) / 2) +: 48];
          end
          second = second | (((k * TIE_UNITS + v) % 2) == 1);
        end
      end
      // with an even number of units each unit forms one kind of cross only
      if (TIE_UNITS % 2 == 0) begin
        second = (v % 2) == 1;
      end
      if (TIES_FROM_LANES) begin
        e = edge_delayed;
        for (int c = 0; c < 4; c++) begin
          logic [2:0][15:0] d_part;
          logic [2:0][15:0] e_part;
          d_part = rotate(tie_axis[c], d);
          e_part = rotate(tie_axis[4 + c], e);
          for (int j = 0; j < 3; j++) begin
            d_rotated[j][4*c +: 4] = d_part[j][4*c +: 4];
            e_rotated[j][4*c +: 4] = e_part[j][4*c +: 4];
          end
        end
      end else begin
        d_rotated = rotate({ray_rd_data[169:168] == 2'd2, ray_rd_data[169:168] == 2'd1,
                            ray_rd_data[169:168] == 2'd0}, d);
        e_rotated = rotate({ray_rd_data[169:168] == 2'd2, ray_rd_data[169:168] == 2'd1,
                            ray_rd_data[169:168] == 2'd0}, e);
      end
      if (second) begin
        operand = {d_rotated[1], e_rotated[0], d_rotated[0], e_rotated[1]};
      end else begin
        operand = {d_rotated[0], e_rotated[2], d_rotated[2], e_rotated[0]};
      end
    end

    rti_exact_dot #(
      .TERMS(2),
      .NEGATE(2'b10),
      .EXTRA(0),
      .WIDTH(SUM)
    ) u_cross (
      .multiplicand({operand[2], operand[0]}),
      .multiplier({operand[3], operand[1]}),
      .extra('0),
      .sum(tree_sum),
      .carry(tree_carry)
    );

    always_ff @(posedge run_clk) begin
      tie_sum[v] <= tree_sum;
      tie_carry[v] <= tree_carry;
    end

    rti_exact_sign #(
      .WIDTH(SUM)
    ) u_sign (
      .a(tie_sum[v]),
      .b(tie_carry[v]),
      .negative(negative),
      .zero(zero)
    );

    always_ff @(posedge clk) begin
      for (int k = 0; k < CYCLES - 1; k++) begin
        if (k * TIE_UNITS + v < 6 && run && phase_valid[2] && phase_index[2] == 3'(k + TIE_SHIFT)) begin
          cross_pos[k*TIE_UNITS+v] <= ~negative & ~zero;
          cross_neg[k*TIE_UNITS+v] <= negative;
        end
      end
    end
  end

  // stage 2: group values
  logic [SUM-1:0] value_a;
  logic [SUM-1:0] value_b;
  logic [SUM-1:0] add_a;
  logic [SUM-1:0] add_b;
  logic           unused_carry_a;
  logic           unused_carry_b;

  rti_exact_adder #(
    .WIDTH(SUM)
  ) u_add_a (
    .a(sum_a),
    .b(carry_a),
    .carry_in(1'b0),
    .sum(add_a),
    .carry_out(unused_carry_a)
  );

  rti_exact_adder #(
    .WIDTH(SUM)
  ) u_add_b (
    .a(sum_b),
    .b(carry_b),
    .carry_in(1'b0),
    .sum(add_b),
    .carry_out(unused_carry_b)
  );

  always_ff @(posedge run_clk) begin
    value_a <= add_a;
    value_b <= add_b;
  end

  // stage 3: edge signs
  logic [SUM-1:0] held;

  function automatic logic [SUM-1:0] pick(int source, logic [SUM-1:0] a, logic [SUM-1:0] b, logic [SUM-1:0] h);
    case (source)
      0:       return a;
      1:       return b;
      default: return h;
    endcase
  endfunction

  if (HAS_HELD) begin : g_held
    always_ff @(posedge clk) begin
      for (int k = 0; k < CYCLES; k++) begin
        if (run && phase_index[3] == 3'(k) && held_group(k) >= 0) begin
          held <= (group_source(held_group(k), k) == 0) ? value_a : value_b;
        end
      end
    end
  end else begin : g_no_held
    assign held = '0;
  end

  logic [SUM-1:0] first_value;
  logic [SUM-1:0] second_value;
  logic [2:0]     edge_pos;
  logic [2:0]     edge_neg;
  logic           test_pos;
  logic           test_neg;

  always_comb begin
    first_value = value_a;
    second_value = value_b;
    for (int k = 0; k < CYCLES; k++) begin
      if (phase_index[3] == 3'(k) && edge_at(k) >= 0) begin
        first_value = pick(group_source(2 * edge_at(k), k), value_a, value_b, held);
        second_value = pick(group_source(2 * edge_at(k) + 1, k), value_a, value_b, held);
      end
    end
  end

  logic [SUM-1:0] high_value;
  logic [SUM-1:0] low_value;

  always_comb begin
    for (int i = 0; i < SUM; i++) begin
      high_value[i] = edge_swap[i % 2] ? second_value[i] : first_value[i];
      low_value[i] = edge_swap[2 + i % 2] ? first_value[i] : second_value[i];
    end
  end

  rti_exact_edge u_edge (
    .high(high_value),
    .low(low_value),
    .shift(edge_shift[0]),
    .mask_shift(edge_shift[1]),
    .positive(test_pos),
    .negative(test_neg)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < CYCLES; k++) begin
      if (run && phase_valid[3] && phase_index[3] == 3'(k) && edge_at(k) >= 0) begin
        edge_pos[edge_at(k)] <= test_pos;
        edge_neg[edge_at(k)] <= test_neg;
      end
    end
  end

  // candidate capture, in the last phase that still sees the entry
  logic               capture_clk;
  logic [47:0]        offset_normal;
  logic               offset_zero;
  logic signed [11:0] offset_term;
  logic signed [11:0] origin_term;
  logic signed [11:0] offset_lead;
  logic               lead_high;
  logic               lead_low;

  // The offset's leading sign bits are counted in every cycle, so that the
  // capture only shifts by a registered count. The entry is the same one in
  // the cycle before a capture.
  logic [5:0]      offset_count;
  logic [46:0]     offset_change;
  logic [1:0][5:0] offset_shift;

  assign offset_change = entry_word[439:393] ^ entry_word[438:392];

  rti_exact_lzc #(
    .WIDTH(47),
    .COUNT_WIDTH(6)
  ) u_offset_lzc (
    .value(offset_change),
    .count(offset_count)
  );

  for (genvar i = 0; i < 2; i++) begin : g_offset_shift
    logic [5:0] copy;

    (* keep *) always_ff @(posedge run_clk) begin
      copy <= offset_count;
    end

    assign offset_shift[i] = copy;
  end

  rti_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  // x_a = e_off + 155 - ls_a and x_b = e_n + e_o + 31 - ls_b place the top
  // bits of offset and n.o. The exponent terms are relative to e_n + e_d
  // with the 29 of the quotient position folded in, and the lead of the
  // offset over n.o is x_a - x_b without ls_b.
  always_ff @(posedge capture_clk) begin
    logic signed [11:0] offset_exponent;
    logic signed [11:0] normal_exponent;
    logic signed [11:0] origin_exponent;
    logic signed [11:0] direction_exponent;
    logic signed [11:0] lead;
    offset_exponent = 12'(entry_word[447:440]);
    normal_exponent = 12'(entry_word[391:384]);
    origin_exponent = 12'(ray_rd_data[55:48]);
    direction_exponent = 12'(ray_rd_data[111:104]);
    lead = offset_exponent - normal_exponent - origin_exponent - 12'(offset_shift[1]) + 12'sd124;
    offset_normal <= entry_word[439:392] << offset_shift[0];
    offset_zero <= entry_word[439:392] == '0;
    offset_term <= offset_exponent - normal_exponent - direction_exponent - 12'(offset_shift[1]) + 12'sd126;
    origin_term <= origin_exponent - direction_exponent + 12'sd2;
    offset_lead <= lead;
    lead_high <= lead > 12'sd62;
    lead_low <= lead < -12'sd95;
  end

  // side data, written once per candidate
  logic [SIDE_DEPTH-1:0]       side_load;
  logic [$clog2(SIDE_DEPTH)-1:0] side_write;
  logic [$clog2(SIDE_DEPTH)-1:0] side_write_next;
  logic [SIDE_DEPTH-1:0][66:0] side_entry;
  logic [66:0]                 side_word;

  assign side_write_next = !(capture_load) ? side_write
                         : (side_write == $clog2(SIDE_DEPTH)'(SIDE_DEPTH - 1)) ? '0 : side_write + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write <= '0;
      side_load <= '0;
    end else begin
      side_write <= side_write_next;
      for (int i = 0; i < SIDE_DEPTH; i++) begin
        side_load[i] <= capture_next & ~track_hold_next & (side_write_next == $clog2(SIDE_DEPTH)'(i));
      end
    end
  end

  for (genvar i = 0; i < SIDE_DEPTH; i++) begin : g_side
    logic side_clk;

    rti_clock_gate u_side_gate (
      .clk(clk),
      .enable(side_load[i]),
      .scan_en(scan_en),
      .gclk(side_clk)
    );

    logic [66:0] entry;

    always_ff @(posedge side_clk) begin
      entry <= {select_slot, ray_rd_data[201:170], entry_word[479:448]};
    end

    assign side_entry[i] = entry;
  end

  // candidate line
  // a stage loads only while the line moves, so a held line never copies one candidate twice
  logic [LINE-1:0] line_cand;
  logic [LINE-1:0] line_mark;
  logic [LINE-1:0] line_load;
  logic [LINE-1:0] line_cand_next;

  assign line_cand_next = run ? {line_cand[LINE-2:0], phase_valid[2] & phase_index[2] == 3'(CYCLES - 1)}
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
        line_mark <= {line_mark[LINE-2:0], phase_mark[2]};
      end
    end
  end

  // position 0: distance of the two numerator terms
  logic [SUM-1:0] origin_value;
  logic [SUM-1:0] denominator_value;
  logic [5:0]     origin_shift;
  logic [31:0]    origin_change;
  logic [2:0]     final_pos;
  logic [2:0]     final_neg;

  assign origin_value = pick(group_source(6, CYCLES - 1), value_a, value_b, held);
  assign denominator_value = pick(group_source(7, CYCLES - 1), value_a, value_b, held);
  assign origin_change = origin_value[32:1] ^ origin_value[31:0];

  rti_exact_lzc #(
    .WIDTH(32),
    .COUNT_WIDTH(6)
  ) u_origin_lzc (
    .value(origin_change),
    .count(origin_shift)
  );

  // tie rule on a zero product
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (edge_pos[k] | edge_neg[k]) begin
        final_pos[k] = edge_pos[k];
        final_neg[k] = edge_neg[k];
      end else if (cross_pos[2*k] | cross_neg[2*k]) begin
        final_pos[k] = cross_pos[2*k];
        final_neg[k] = cross_neg[2*k];
      end else begin
        final_pos[k] = cross_pos[2*k+1];
        final_neg[k] = cross_neg[2*k+1];
      end
    end
  end

  // The lead of the offset is x_a - x_b = offset_lead + ls_b, with ls_b at
  // most 32. An offset_lead above 62 or below -95 gives a distance of 63 on
  // its own, so eight bits cover the rest.
  logic             origin_zero;
  logic             origin_top;
  logic [7:0]       ahead;
  logic [7:0]       behind;
  logic [5:0]       distance;

  assign origin_zero = origin_value == '0;
  assign ahead = offset_lead[7:0] + 8'(origin_shift);
  assign behind = 8'(-offset_lead) - 8'(origin_shift);
  assign origin_top = offset_zero | (~origin_zero & (lead_low | (~lead_high & ahead[7])));

  always_comb begin
    if (origin_top) begin
      distance = (lead_low || behind > 8'd63) ? 6'd63 : behind[5:0];
    end else begin
      distance = (lead_high || ahead > 8'd63) ? 6'd63 : ahead[5:0];
    end
  end

  // denominator magnitude
  logic [31:0]        divisor_magnitude;
  logic               unused_divisor_carry;
  logic               start_clk;
  logic               start_hit;
  logic [59:0]        start_offset;
  logic [59:0]        start_origin;
  logic [SUM-1:0]     start_denominator;
  logic [6:0][5:0]    start_count;
  logic [15:0]        start_origin_top;
  logic [1:0][5:0]    start_distance;

  rti_clock_gate u_start_gate (
    .clk(clk),
    .enable(line_load[0]),
    .scan_en(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_hit <= (&final_pos) | (&final_neg);
    start_denominator <= {denominator_value[32], divisor_magnitude};
  end

  // The two numerator terms are taken at position 0, n.o still raw, and
  // replaced by their aligned forms at position 1, so that position 2 adds
  // two registers.
  logic           origin_clk;
  logic           origin_load;
  logic [SUM-1:0] origin_normal;
  logic [7:0]     term_first;
  logic [59:0]    offset_next;
  logic [59:0]    origin_next;

  for (genvar i = 0; i < 8; i++) begin : g_term_first
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= line_cand_next[0];
    end

    assign term_first[i] = copy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_load <= 1'b0;
    end else begin
      origin_load <= (line_cand_next[0] | line_cand_next[POS_ALIGN]) & ~track_hold_next;
    end
  end

  rti_clock_gate u_origin_gate (
    .clk(clk),
    .enable(origin_load),
    .scan_en(scan_en),
    .gclk(origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    for (int i = 0; i < 60; i++) begin
      start_offset[i] <= term_first[i % 4] ? ((i >= 12) ? offset_normal[i - 12] : 1'b0) : offset_next[i];
      start_origin[i] <= term_first[4 + i % 4] ? ((i >= 27) ? origin_value[i - 27] : 1'b0) : origin_next[i];
    end
  end

  // copies for the alignment selects
  for (genvar i = 0; i < 16; i++) begin : g_start_origin_top
    logic copy;

    (* keep *) always_ff @(posedge start_clk) begin
      copy <= origin_top;
    end

    assign start_origin_top[i] = copy;
  end

  for (genvar i = 0; i < 2; i++) begin : g_start_distance
    logic [5:0] copy;

    (* keep *) always_ff @(posedge start_clk) begin
      copy <= distance;
    end

    assign start_distance[i] = copy;
  end

  for (genvar i = 0; i < 7; i++) begin : g_start_count
    logic [5:0] copy;

    (* keep *) always_ff @(posedge start_clk) begin
      copy <= origin_shift;
    end

    assign start_count[i] = copy;
  end

  // Position 1: the lower term is shifted into a 61-bit window. A cut part
  // of either term lies below the window and moves the numerator by less
  // than one unit, so the window keeps its floor and the sticky bit the rest.
  // A cut needs a distance of 13 or more below the normalized upper term, so
  // at most one leading bit cancels and 58 bits remain, as many as a 27-bit
  // quotient of a 32-bit divisor needs.
  logic [59:0] offset_window;
  logic [59:0] origin_window;
  logic [59:0] lower;
  logic [59:0] lower_shifted;
  logic [59:0] lower_mask;
  logic        cut;
  logic        level_negative;
  logic [60:0] level_difference;
  logic        unused_level_carry;
  logic        numerator_sign;

  logic [5:0][SUM-1:0] origin_shifted;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      origin_shifted[c] = start_origin[59:27] << start_count[c];
    end
    for (int i = 0; i < SUM; i++) begin
      origin_normal[i] = origin_shifted[i % 6][i];
    end
  end

  assign offset_window = start_offset;
  assign origin_window = {origin_normal, 27'd0};

  always_comb begin
    for (int i = 0; i < 60; i++) begin
      lower[i] = start_origin_top[i % 4] ? offset_window[i] : origin_window[i];
      lower_mask[i] = start_distance[1] > 6'(i);
    end
  end

  assign lower_shifted = $signed(lower) >>> start_distance[0];

  always_comb begin
    for (int i = 0; i < 60; i++) begin
      offset_next[i] = start_origin_top[4 + i % 6] ? lower_shifted[i] : start_offset[i];
      origin_next[i] = start_origin_top[10 + i % 6] ? origin_window[i] : lower_shifted[i];
    end
  end
  assign cut = |(lower & lower_mask);

  // terms with the same top bit need a comparison for the sign, any other
  // numerator takes the sign of its upper term
  rti_exact_adder #(
    .WIDTH(61)
  ) u_level (
    .a({offset_window[59], offset_window}),
    .b(~{origin_window[59], origin_window}),
    .carry_in(1'b1),
    .sum(level_difference),
    .carry_out(unused_level_carry)
  );

  assign level_negative = level_difference[60];
  assign numerator_sign = (start_distance[1] == '0) ? level_negative
                        : (start_origin_top[0] ? ~start_origin[59] : start_offset[59]);

  logic               align_clk;
  logic               numerator_sticky;
  logic               aligned_hit;
  logic               aligned_negative;
  logic signed [11:0] aligned_exponent;
  logic [7:0]         numerator_negative;
  logic [3:0]         below_origin;
  logic [3:0]         below_offset;

  rti_clock_gate u_align_gate (
    .clk(clk),
    .enable(line_load[POS_ALIGN]),
    .scan_en(scan_en),
    .gclk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    numerator_sticky <= cut;
    aligned_hit <= start_hit;
    aligned_negative <= start_denominator[32] ^ numerator_sign;
    aligned_exponent <= start_origin_top[0] ? origin_term - 12'(start_count[6]) : offset_term;
  end

  for (genvar i = 0; i < 8; i++) begin : g_numerator_negative
    logic copy;

    (* keep *) always_ff @(posedge align_clk) begin
      copy <= numerator_sign;
    end

    assign numerator_negative[i] = copy;
  end

  for (genvar i = 0; i < 4; i++) begin : g_below_origin
    logic copy;

    (* keep *) always_ff @(posedge align_clk) begin
      copy <= cut & ~start_origin_top[1];
    end

    assign below_origin[i] = copy;
  end

  for (genvar i = 0; i < 4; i++) begin : g_below_offset
    logic copy;

    (* keep *) always_ff @(posedge align_clk) begin
      copy <= cut & start_origin_top[1];
    end

    assign below_offset[i] = copy;
  end

  // position 2: numerator magnitude, from a + ~b and a + ~b + 1
  logic [60:0] floor_sum;
  logic [60:0] floor_plus;
  logic [60:0] magnitude;

  rti_exact_compound #(
    .WIDTH(61)
  ) u_window (
    .half_sum({start_offset[59], start_offset} ^ ~{start_origin[59], start_origin}),
    .carry_bits({start_offset[59], start_offset} & ~{start_origin[59], start_origin}),
    .sum(floor_sum),
    .sum_plus(floor_plus)
  );

  // A cut part of n.o leaves a + ~b as the floor, a cut part of the offset
  // a + ~b + 1. A negative floor with a fraction is complemented, without a
  // fraction negated.
  always_comb begin
    for (int i = 0; i < 61; i++) begin
      if (numerator_negative[i % 8]) begin
        magnitude[i] = below_offset[i % 4] ? ~floor_plus[i] : ~floor_sum[i];
      end else begin
        magnitude[i] = below_origin[i % 4] ? floor_sum[i] : floor_plus[i];
      end
    end
  end

  logic        add_clk;
  logic [60:0] numerator_magnitude;

  rti_clock_gate u_add_gate (
    .clk(clk),
    .enable(line_load[POS_ADD]),
    .scan_en(scan_en),
    .gclk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    numerator_magnitude <= magnitude;
  end


  rti_exact_adder #(
    .WIDTH(32)
  ) u_divisor (
    .a(denominator_value[31:0] ^ {32{denominator_value[32]}}),
    .b('0),
    .carry_in(denominator_value[32]),
    .sum(divisor_magnitude),
    .carry_out(unused_divisor_carry)
  );

  // positions 3 and 4: both normalized, by 16s and then by 0 to 15
  logic        normal_clk;
  logic        normal_load;
  logic [2:0]  normal_fine;
  logic [60:0] numerator;
  logic [60:0] numerator_coarse;
  logic [60:0] numerator_fine;
  logic [1:0]  numerator_coarse_count;
  logic [3:0]  numerator_fine_count;
  logic [31:0] divisor;
  logic [31:0] divisor_coarse;
  logic [31:0] divisor_fine;
  logic [1:0]  divisor_coarse_count;
  logic [3:0]  divisor_fine_count;
  logic [5:0]  numerator_count;
  logic [5:0]  divisor_count;
  logic        numerator_zero;
  logic        divisor_zero;

  rti_exact_normal #(
    .WIDTH(61)
  ) u_numerator_coarse (
    .value(numerator_magnitude),
    .fine(1'b0),
    .shifted(numerator_coarse),
    .coarse_count(numerator_coarse_count),
    .fine_count()
  );

  rti_exact_normal #(
    .WIDTH(61)
  ) u_numerator_fine (
    .value(numerator),
    .fine(1'b1),
    .shifted(numerator_fine),
    .coarse_count(),
    .fine_count(numerator_fine_count)
  );

  rti_exact_normal #(
    .WIDTH(32)
  ) u_divisor_coarse (
    .value(divisor),
    .fine(1'b0),
    .shifted(divisor_coarse),
    .coarse_count(divisor_coarse_count),
    .fine_count()
  );

  rti_exact_normal #(
    .WIDTH(32)
  ) u_divisor_fine (
    .value(divisor),
    .fine(1'b1),
    .shifted(divisor_fine),
    .coarse_count(),
    .fine_count(divisor_fine_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_load <= 1'b0;
    end else begin
      normal_load <= (line_cand_next[POS_ADD] | line_cand_next[POS_COARSE] | line_cand_next[POS_FINE])
                   & ~track_hold_next;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_normal_fine
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= line_cand_next[POS_FINE];
    end

    assign normal_fine[i] = copy;
  end

  rti_clock_gate u_normal_gate (
    .clk(clk),
    .enable(normal_load),
    .scan_en(scan_en),
    .gclk(normal_clk)
  );

  // the divisor is taken at position 2, the numerator at position 3
  always_ff @(posedge normal_clk) begin
    if (line_cand[POS_ADD]) begin
      divisor <= start_denominator[31:0];
    end else begin
      for (int i = 0; i < 32; i++) begin
        divisor[i] <= normal_fine[i % 2] ? divisor_fine[i] : divisor_coarse[i];
      end
    end
    for (int i = 0; i < 61; i++) begin
      numerator[i] <= normal_fine[i % 3] ? numerator_fine[i] : numerator_coarse[i];
    end
    if (line_cand[POS_COARSE]) begin
      numerator_count[5:4] <= numerator_coarse_count;
      divisor_count[5:4] <= divisor_coarse_count;
      numerator_zero <= numerator_magnitude == '0;
      divisor_zero <= divisor == '0;
    end else begin
      numerator_count[3:0] <= numerator_fine_count;
      divisor_count[3:0] <= divisor_fine_count;
    end
  end

  // position 5: is the leading quotient bit at 26 with this alignment
  logic               compare_clk;
  logic               compare_hit;
  logic               compare_negative;
  logic               compare_sticky;
  logic [3:0]         leading_fits;
  logic [31:0]        unused_leading;
  logic               fits;
  logic signed [11:0] compare_exponent;

  rti_exact_adder #(
    .WIDTH(32)
  ) u_leading (
    .a(numerator[60:29]),
    .b(~divisor),
    .carry_in(1'b1),
    .sum(unused_leading),
    .carry_out(fits)
  );

  rti_clock_gate u_compare_gate (
    .clk(clk),
    .enable(line_load[POS_COMPARE]),
    .scan_en(scan_en),
    .gclk(compare_clk)
  );

  // the position 1 registers are taken over here, before the next candidate reloads them
  always_ff @(posedge compare_clk) begin
    compare_exponent <= aligned_exponent + 12'(divisor_count) - 12'(numerator_count);
    compare_hit <= aligned_hit & ~divisor_zero;
    compare_negative <= aligned_negative;
    compare_sticky <= numerator_sticky;
  end

  for (genvar i = 0; i < 4; i++) begin : g_leading_fits
    logic copy;

    (* keep *) always_ff @(posedge compare_clk) begin
      copy <= fits;
    end

    assign leading_fits[i] = copy;
  end

  // position 6: w0 = partial - d as a carry-save pair, partial in [d, 2d)
  logic [34:0] start_partial;
  logic [34:0] start_row;
  logic [25:0] start_bits;

  always_comb begin
    for (int i = 0; i < 35; i++) begin
      logic kept;
      logic moved;
      kept = (i < 32) ? numerator[29 + i] : 1'b0;
      moved = (i < 33) ? numerator[28 + i] : 1'b0;
      start_partial[i] = leading_fits[i % 2] ? kept : moved;
    end
    for (int i = 0; i < 26; i++) begin
      logic moved;
      moved = (i == 0) ? 1'b0 : numerator[2 + i];
      start_bits[i] = leading_fits[2 + i % 2] ? numerator[3 + i] : moved;
    end
  end

  assign start_row = ~{3'b000, divisor};

  // divider stages, two steps per cycle, each stage holding one candidate for c cycles
  logic [DIVIDE_STAGES:1][34:0]       divide_sum;
  logic [DIVIDE_STAGES:1][34:0]       divide_carry;
  logic [DIVIDE_STAGES:1][25:0]       divide_bits;
  logic [DIVIDE_STAGES:1][23:0]       divide_minus;
  logic [DIVIDE_STAGES:1][31:0]       divide_divisor;
  logic [DIVIDE_STAGES:1][11:0]       divide_exponent;
  logic [DIVIDE_STAGES:1]             divide_negative;
  logic [DIVIDE_STAGES:1]             divide_sticky;
  logic [DIVIDE_STAGES:1]             divide_hit;
  logic [DIVIDE_STAGES:1]             divide_zero;
  logic [DIVIDE_STAGES:1][34:0]       step_sum;
  logic [DIVIDE_STAGES:1][34:0]       step_carry;
  logic [DIVIDE_STAGES:1][25:0]       step_bits;
  logic [DIVIDE_STAGES:1][23:0]       step_minus;

  for (genvar j = 1; j <= DIVIDE_STAGES; j++) begin : g_divide
    localparam int LOAD = POS_DIVIDE + (j - 1) * CYCLES;

    logic stage_clk;

    rti_exact_divide u_step (
      .divisor(divide_divisor[j]),
      .sum_in(divide_sum[j]),
      .carry_in(divide_carry[j]),
      .bits_in(divide_bits[j]),
      .minus_in(divide_minus[j]),
      .sum_out(step_sum[j]),
      .carry_out(step_carry[j]),
      .bits_out(step_bits[j]),
      .minus_out(step_minus[j])
    );

    rti_clock_gate u_stage_gate (
      .clk(clk),
      .enable(line_load[LOAD]),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    if (j == 1) begin : g_first
      always_ff @(posedge stage_clk) begin
        divide_divisor[j] <= divisor;
        divide_exponent[j] <= compare_exponent - {11'd0, ~leading_fits[0]};
        divide_negative[j] <= compare_negative;
        divide_sticky[j] <= compare_sticky | (|numerator[2:0]);
        divide_hit[j] <= compare_hit;
        divide_zero[j] <= numerator_zero;
      end

      always_ff @(posedge run_clk) begin
        if (line_load[LOAD]) begin
          divide_sum[j] <= start_partial ^ start_row;
          divide_carry[j] <= {start_partial[33:0] & start_row[33:0], 1'b1};
          divide_bits[j] <= start_bits;
          divide_minus[j] <= '0;
        end else begin
          divide_sum[j] <= step_sum[j];
          divide_carry[j] <= step_carry[j];
          divide_bits[j] <= step_bits[j];
          divide_minus[j] <= step_minus[j];
        end
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        divide_divisor[j] <= divide_divisor[j-1];
        divide_exponent[j] <= divide_exponent[j-1];
        divide_negative[j] <= divide_negative[j-1];
        divide_sticky[j] <= divide_sticky[j-1];
        divide_hit[j] <= divide_hit[j-1];
        divide_zero[j] <= divide_zero[j-1];
      end

      always_ff @(posedge run_clk) begin
        if (line_load[LOAD]) begin
          divide_sum[j] <= step_sum[j-1];
          divide_carry[j] <= step_carry[j-1];
          divide_bits[j] <= step_bits[j-1];
          divide_minus[j] <= step_minus[j-1];
        end else begin
          divide_sum[j] <= step_sum[j];
          divide_carry[j] <= step_carry[j];
          divide_bits[j] <= step_bits[j];
          divide_minus[j] <= step_minus[j];
        end
      end
    end
  end

  // final remainder
  logic               quotient_clk;
  logic [34:0]        q_sum;
  logic [34:0]        q_carry;
  logic [25:0]        q_bits;
  logic [23:0]        q_minus;
  logic [31:0]        q_divisor;
  logic               q_sticky;
  logic               q_hit;
  logic               q_zero;
  logic               q_negative;
  logic signed [11:0] q_exponent;

  rti_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(line_load[POS_QUOTIENT]),
    .scan_en(scan_en),
    .gclk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    q_sum <= step_sum[DIVIDE_STAGES];
    q_carry <= step_carry[DIVIDE_STAGES];
    q_bits <= step_bits[DIVIDE_STAGES];
    q_minus <= step_minus[DIVIDE_STAGES];
    q_divisor <= divide_divisor[DIVIDE_STAGES];
    q_sticky <= divide_sticky[DIVIDE_STAGES];
    q_hit <= divide_hit[DIVIDE_STAGES];
    q_zero <= divide_zero[DIVIDE_STAGES];
    q_negative <= divide_negative[DIVIDE_STAGES];
    q_exponent <= divide_exponent[DIVIDE_STAGES];
  end

  // A negative remainder takes one unit off the quotient and d back into the
  // remainder, so a remainder of -d is an exact quotient.
  logic        remainder_negative;
  logic        remainder_zero;
  logic        restored_zero;
  logic [34:0] restored_sum;
  logic [34:0] restored_carry;
  logic [23:0] quotient_less;
  logic [23:0] quotient_digits;
  logic [11:0] biased;
  logic        unused_biased_carry;

  rti_exact_sign #(
    .WIDTH(35)
  ) u_remainder (
    .a(q_sum),
    .b(q_carry),
    .negative(remainder_negative),
    .zero(remainder_zero)
  );

  assign restored_sum = q_sum ^ q_carry ^ {3'b000, q_divisor};
  assign restored_carry = {(q_sum[33:0] & q_carry[33:0]) | (q_sum[33:0] & {2'b00, q_divisor}) |
                           (q_carry[33:0] & {2'b00, q_divisor}), 1'b0};
  assign restored_zero = ((restored_sum ^ restored_carry) == {restored_sum[33:0] | restored_carry[33:0], 1'b0});

  rti_exact_compound #(
    .WIDTH(24)
  ) u_digits (
    .half_sum(q_bits[23:0] ^ ~q_minus),
    .carry_bits(q_bits[23:0] & ~q_minus),
    .sum(quotient_less),
    .sum_plus(quotient_digits)
  );

  rti_exact_adder #(
    .WIDTH(12)
  ) u_biased (
    .a(q_exponent),
    .b(12'd127),
    .carry_in(1'b0),
    .sum(biased),
    .carry_out(unused_biased_carry)
  );

  logic               correct_clk;
  logic [23:0]        c_less;
  logic [23:0]        c_digits;
  logic [3:0]         c_borrow;
  logic               c_sticky;
  logic               c_hit;
  logic               c_zero;
  logic               c_negative;
  logic [7:0]         c_biased;
  logic [1:0]         c_over;
  logic [1:0]         c_under;

  rti_clock_gate u_correct_gate (
    .clk(clk),
    .enable(line_load[POS_CORRECT]),
    .scan_en(scan_en),
    .gclk(correct_clk)
  );

  // Bits past the guard bit are the two dividend bits left over. The
  // exponent limits are taken for a rounding carry of 0 and of 1.
  always_ff @(posedge correct_clk) begin
    c_less <= quotient_less;
    c_digits <= quotient_digits;
    c_sticky <= q_sticky | (|q_bits[25:24]) | ~(remainder_negative ? restored_zero : remainder_zero);
    c_hit <= q_hit;
    c_zero <= q_zero;
    c_negative <= q_negative;
    c_biased <= biased[7:0];
    c_over <= {~biased[11] & (biased[10:8] != '0 || biased[7:0] >= 8'd254),
               ~biased[11] & (biased[10:8] != '0 || biased[7:0] == 8'd255)};
    c_under <= {biased[11], biased[11] | (biased == '0)};
  end

  for (genvar i = 0; i < 4; i++) begin : g_c_borrow
    logic copy;

    (* keep *) always_ff @(posedge correct_clk) begin
      copy <= remainder_negative;
    end

    assign c_borrow[i] = copy;
  end

  // rounding
  logic        round_clk;
  logic [23:0] quotient;
  logic [23:0] rounded;
  logic        rounded_carry;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      quotient[i] = c_borrow[i % 4] ? c_less[i] : c_digits[i];
    end
  end

  rti_exact_round u_round (
    .quotient(quotient),
    .sticky(c_sticky),
    .rounded(rounded),
    .carry(rounded_carry)
  );

  rti_clock_gate u_round_gate (
    .clk(clk),
    .enable(line_load[POS_ROUND]),
    .scan_en(scan_en),
    .gclk(round_clk)
  );

  logic [22:0] r_mantissa;
  logic        r_carry;
  logic        r_hit;
  logic        r_zero;
  logic        r_negative;
  logic [7:0]  r_biased;
  logic [1:0]  r_over;
  logic [1:0]  r_under;

  always_ff @(posedge round_clk) begin
    r_mantissa <= rounded[22:0];
    r_carry <= rounded_carry;
    r_hit <= c_hit;
    r_zero <= c_zero;
    r_negative <= c_negative;
    r_biased <= c_biased;
    r_over <= c_over;
    r_under <= c_under;
  end

  // result word; over and under are the exponent limits for a carry of 0 and of 1
  logic        pack_clk;
  logic [7:0]  exponent;
  logic        unused_exponent_carry;
  logic        overflow;
  logic        underflow;
  logic [31:0] t_next;

  rti_exact_adder #(
    .WIDTH(8)
  ) u_exponent (
    .a(r_biased),
    .b(8'd0),
    .carry_in(r_carry),
    .sum(exponent),
    .carry_out(unused_exponent_carry)
  );

  assign overflow = r_carry ? r_over[1] : r_over[0];
  assign underflow = r_carry ? r_under[1] : r_under[0];

  // below 2^-126 flushes to zero of its sign
  always_comb begin
    if (r_zero) begin
      t_next = 32'h0000_0000;
    end else if (overflow) begin
      t_next = {r_negative, 8'hff, 23'h0};
    end else if (underflow) begin
      t_next = {r_negative, 31'h0};
    end else begin
      t_next = {r_negative, exponent, r_mantissa};
    end
  end

  rti_clock_gate u_pack_gate (
    .clk(clk),
    .enable(line_load[POS_PACK]),
    .scan_en(scan_en),
    .gclk(pack_clk)
  );

  // a zero quotient keeps the exponent of its terms, so it is never judged against the limits
  always_ff @(posedge pack_clk) begin
    track_hit <= r_hit & (r_zero | ~overflow);
    track_t <= t_next;
    {track_slot, track_tmax, track_id} <= side_word;
  end

  // the read side is a rotating one-hot pointer, kept in four copies for the fanout
  logic [3:0][SIDE_DEPTH-1:0] side_pick;

  for (genvar i = 0; i < 4; i++) begin : g_side_pick
    logic [SIDE_DEPTH-1:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= SIDE_DEPTH'(1);
      end else if (line_load[POS_PACK]) begin
        copy <= {copy[SIDE_DEPTH-2:0], copy[SIDE_DEPTH-1]};
      end
    end

    assign side_pick[i] = copy;
  end

  always_comb begin
    side_word = '0;
    for (int b = 0; b < 67; b++) begin
      for (int i = 0; i < SIDE_DEPTH; i++) begin
        side_word[b] = side_word[b] | (side_pick[b % 4][i] & side_entry[i][b]);
      end
    end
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
                  line_cand[LINE-2:0] == '0 && line_mark == '0;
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
