module rti_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] tmin,

  input  logic        track_update,
  input  logic        track_update_next,
  input  logic        track_mark_next,
  input  logic [2:0]  track_slot,
  input  logic        track_hit,
  input  logic [31:0] track_t,
  input  logic [31:0] track_tmax,
  input  logic [31:0] track_id,
  output logic        track_hold,
  output logic        track_hold_next,

  output logic        leaf_done,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [2:0]  res_slot,
  output logic        res_hit,
  output logic [31:0] res_id,
  output logic [31:0] res_t
);

  // order key of an fp32 value, with -0 taken as +0
  function automatic logic [31:0] order_key(logic [31:0] value);
    if (value[30:0] == '0) begin
      return 32'h8000_0000;
    end else if (value[31]) begin
      return ~value;
    end else begin
      return {1'b1, value[30:0]};
    end
  endfunction

  function automatic logic is_nan(logic [30:0] magnitude);
    return magnitude[30:23] == 8'hff && magnitude[22:0] != '0;
  endfunction

  // Results wait in a queue of leaves behind the one being sent. A leaf without a hit keeps
  // only its tag, so that leaf ends bunched behind a burst of candidates pass the exact unit
  // one a cycle; leaves with a hit also take one of the waiting buffers.
  localparam int WAITING = 2;
  localparam int QUEUED = 8;

  logic                      copy;
  logic                      copy_next;
  logic                      copy_data;
  logic                      data_next;
  logic                      current_free;
  logic                      direct;
  logic                      push;
  logic                      push_data;
  logic                      pop;
  logic                      pop_data;
  logic                      load_current;
  logic                      room;
  logic [QUEUED-1:0]         queue_tag;
  logic [$clog2(QUEUED)-1:0] tag_write;
  logic [$clog2(QUEUED)-1:0] tag_read;
  logic [$clog2(QUEUED):0]   queue_count;
  logic [$clog2(QUEUED):0]   queue_count_next;
  logic                      waiting_write;
  logic                      waiting_read;
  logic                      waiting_write_next;
  logic [1:0]                waiting_count;
  logic [1:0]                waiting_count_next;
  logic [7:0]                kept_hit;
  logic [7:0]                slot_load;

  // res_ready arrives late and fans out to the whole result register, so each use of it is
  // formed for both of its values first (index 0: low, 1: high) and picked by it last.
  logic [1:0]                     free_if;
  logic [1:0]                     load_if;
  logic [1:0]                     push_if;
  logic [1:0]                     pop_if;
  logic [1:0][$clog2(QUEUED):0]   queue_count_if;

  assign free_if[0] = ~res_valid;
  assign free_if[1] = ~res_valid | (res_slot == 3'd7);

  for (genvar r = 0; r < 2; r++) begin : g_ready
    assign load_if[r] = (copy | (queue_count != '0)) & free_if[r];
    assign push_if[r] = copy & ~((queue_count == '0) & free_if[r]);
    assign pop_if[r] = (queue_count != '0) & free_if[r];
    assign queue_count_if[r] = queue_count + ($clog2(QUEUED) + 1)'(push_if[r]) - ($clog2(QUEUED) + 1)'(pop_if[r]);
  end

  assign current_free = res_ready ? free_if[1] : free_if[0];
  assign copy_data = |kept_hit;
  assign direct = copy & (queue_count == '0) & current_free;
  assign push = copy & ~direct;
  assign push_data = push & copy_data;
  assign pop = (queue_count != '0) & current_free;
  assign pop_data = pop & queue_tag[tag_read];
  assign load_current = direct | pop;

  assign queue_count_next = res_ready ? queue_count_if[1] : queue_count_if[0];
  assign waiting_count_next = waiting_count + 2'(push_data) - 2'(pop_data);
  assign waiting_write_next = waiting_write ^ push_data;

  // A leaf end passes when the queue has room after this edge, and a waiting buffer if it has a
  // hit; track_hold_next stalls the whole exact unit.
  logic                    busy_room;
  logic                    free_room;
  logic                    queued;
  logic [$clog2(QUEUED):0] busy_queue;
  logic [$clog2(QUEUED):0] free_queue;
  logic [1:0]              busy_waiting;
  logic [1:0]              free_waiting;

  assign data_next = |((copy ? 8'd0 : kept_hit) | slot_load);
  assign queued = queue_count != '0;

  assign busy_queue = queue_count + ($clog2(QUEUED) + 1)'(copy);
  assign busy_waiting = waiting_count + 2'(copy & copy_data);
  assign busy_room = (busy_queue != ($clog2(QUEUED) + 1)'(QUEUED)) &
                     (~data_next | (busy_waiting != 2'(WAITING)));

  assign free_queue = busy_queue - ($clog2(QUEUED) + 1)'(queued);
  assign free_waiting = waiting_count + 2'(copy & queued & copy_data) - 2'(queued & queue_tag[tag_read]);
  assign free_room = (free_queue != ($clog2(QUEUED) + 1)'(QUEUED)) &
                     (~data_next | (free_waiting != 2'(WAITING)));

  assign room = res_ready ? (free_if[1] ? free_room : busy_room) : (free_if[0] ? free_room : busy_room);
  assign copy_next = track_mark_next & room;
  assign track_hold_next = track_mark_next & ~room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy <= 1'b0;
      track_hold <= 1'b0;
      leaf_done <= 1'b0;
      queue_count <= '0;
      tag_write <= '0;
      tag_read <= '0;
      waiting_count <= '0;
      waiting_write <= 1'b0;
      waiting_read <= 1'b0;
    end else begin
      copy <= copy_next;
      track_hold <= track_hold_next;
      leaf_done <= copy;
      queue_count <= queue_count_next;
      waiting_count <= waiting_count_next;
      waiting_write <= waiting_write_next;
      if (push) begin
        tag_write <= tag_write + 1'b1;
      end
      if (pop) begin
        tag_read <= tag_read + 1'b1;
      end
      if (pop_data) begin
        waiting_read <= ~waiting_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_tag[tag_write] <= copy_data;
    end
  end

  // acceptance and closest hit
  logic [7:0][31:0] kept_t;
  logic [7:0][31:0] kept_id;
  logic             accept;
  logic             closer;
  logic [31:0]      t_key;
  logic [31:0]      kept_key;
  logic             win;
  logic [2:0]       win_slot;
  logic             win_clk;
  logic [31:0]      win_t;
  logic [31:0]      win_id;
  logic             compare_gate;

  assign t_key = order_key(track_t);
  assign kept_key = order_key(kept_t[track_slot]);

  assign accept = track_hit && !is_nan(tmin[30:0]) && !is_nan(track_tmax[30:0]) &&
                  order_key(tmin) <= t_key && t_key <= order_key(track_tmax);
  assign closer = !kept_hit[track_slot] || t_key < kept_key ||
                  (t_key == kept_key && track_id < kept_id[track_slot]);

  // A win is written one cycle later through the clock gate of its slot,
  // whose enable is decoded into a register of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_gate <= 1'b0;
      win <= 1'b0;
      slot_load <= '0;
    end else begin
      compare_gate <= track_update_next & ~track_hold_next;
      win <= track_update & ~track_hold & accept & closer;
      for (int s = 0; s < 8; s++) begin
        slot_load[s] <= win & (win_slot == 3'(s));
      end
    end
  end

  rti_clock_gate u_win_gate (
    .clk(clk),
    .enable(compare_gate),
    .scan_en(scan_en),
    .gclk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_slot <= track_slot;
    win_t <= track_t;
    win_id <= track_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_hit <= '0;
    end else begin
      kept_hit <= (copy ? '0 : kept_hit) | slot_load;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_t;
    logic [31:0] slot_id;

    rti_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_t <= win_t;
      slot_id <= win_id;
    end

    assign kept_t[s] = slot_t;
    assign kept_id[s] = slot_id;
  end

  // waiting buffers, written at a leaf end into the free one whether or not the leaf is queued
  logic [WAITING-1:0]            waiting_open;
  logic [WAITING-1:0][7:0]       waiting_hit;
  logic [WAITING-1:0][7:0][31:0] waiting_t;
  logic [WAITING-1:0][7:0][31:0] waiting_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_open <= '0;
    end else begin
      for (int w = 0; w < WAITING; w++) begin
        waiting_open[w] <= copy_next & (waiting_count_next != 2'(WAITING)) & (waiting_write_next == w[0]);
      end
    end
  end

  for (genvar w = 0; w < WAITING; w++) begin : g_waiting
    logic             waiting_clk;
    logic [7:0]       leaf_hit;
    logic [7:0][31:0] leaf_t;
    logic [7:0][31:0] leaf_id;

    rti_clock_gate u_waiting_gate (
      .clk(clk),
      .enable(waiting_open[w]),
      .scan_en(scan_en),
      .gclk(waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      leaf_hit <= kept_hit;
      leaf_t <= kept_t;
      leaf_id <= kept_id;
    end

    assign waiting_hit[w] = leaf_hit;
    assign waiting_t[w] = leaf_t;
    assign waiting_id[w] = leaf_id;
  end

  // the leaf to send next: the head of the queue, or the leaf ending now
  logic             from_queue;
  logic [7:0]       source_hit;
  logic [7:0][31:0] source_t;
  logic [7:0][31:0] source_id;

  assign from_queue = queue_count != '0;

  always_comb begin
    if (from_queue) begin
      source_hit = queue_tag[tag_read] ? waiting_hit[waiting_read] : 8'd0;
      source_t = waiting_t[waiting_read];
      source_id = waiting_id[waiting_read];
    end else begin
      source_hit = kept_hit;
      source_t = kept_t;
      source_id = kept_id;
    end
  end

  // result register, next state for each value of res_ready
  logic        res_valid_next;
  logic [2:0]  res_slot_next;
  logic        res_hit_next;
  logic [31:0] res_id_next;
  logic [31:0] res_t_next;
  logic [1:0]        valid_if;
  logic [1:0][2:0]   slot_if;
  logic [1:0]        hit_if;
  logic [1:0][31:0]  id_if;
  logic [1:0][31:0]  t_if;
  logic [2:0]  next_slot;
  logic [31:0] pick_id;
  logic [31:0] pick_t;
  logic        pick_hit;

  assign next_slot = res_slot + 3'd1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      valid_if[r] = res_valid;
      slot_if[r] = res_slot;
      hit_if[r] = res_hit;
      id_if[r] = res_id;
      t_if[r] = res_t;
      if (load_if[r]) begin
        valid_if[r] = 1'b1;
        slot_if[r] = '0;
        hit_if[r] = source_hit[0];
        id_if[r] = source_hit[0] ? source_id[0] : '0;
        t_if[r] = source_hit[0] ? source_t[0] : '0;
      end else if (r == 1 && res_valid) begin
        if (res_slot == 3'd7) begin
          valid_if[r] = 1'b0;
          slot_if[r] = '0;
          hit_if[r] = 1'b0;
          id_if[r] = '0;
          t_if[r] = '0;
        end else begin
          slot_if[r] = next_slot;
          hit_if[r] = pick_hit;
          id_if[r] = pick_id;
          t_if[r] = pick_t;
        end
      end
    end
  end

  assign res_valid_next = res_ready ? valid_if[1] : valid_if[0];
  assign res_slot_next = res_ready ? slot_if[1] : slot_if[0];
  assign res_hit_next = res_ready ? hit_if[1] : hit_if[0];
  assign res_id_next = res_ready ? id_if[1] : id_if[0];
  assign res_t_next = res_ready ? t_if[1] : t_if[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_slot <= '0;
      res_hit <= 1'b0;
      res_id <= '0;
      res_t <= '0;
    end else begin
      res_valid <= res_valid_next;
      res_slot <= res_slot_next;
      res_hit <= res_hit_next;
      res_id <= res_id_next;
      res_t <= res_t_next;
    end
  end

  // Output buffer, with the t and ID of a slot without a hit cleared on the way out. Once the
  // last slot is in the result register the buffer is free, so it takes the next leaf at every
  // edge until that leaf is sent, and the gate enable stays a register.
  logic             buffer_open;
  logic             buffer_clk;
  logic [7:1]       buffer_hit;
  logic [7:1][31:0] buffer_id;
  logic [7:1][31:0] buffer_t;
  logic [1:0]       buffer_open_if;

  for (genvar r = 0; r < 2; r++) begin : g_open
    assign buffer_open_if[r] = (~valid_if[r] | (slot_if[r] == 3'd7)) &
                               ((track_mark_next & (free_if[r] ? free_room : busy_room)) | (queue_count_if[r] != '0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_open <= 1'b0;
    end else begin
      buffer_open <= res_ready ? buffer_open_if[1] : buffer_open_if[0];
    end
  end

  rti_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_open),
    .scan_en(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int s = 1; s < 8; s++) begin
      buffer_hit[s] <= source_hit[s];
      buffer_id[s] <= source_id[s];
      buffer_t[s] <= source_t[s];
    end
  end

  logic [3:0][7:1] pick;

  // the slot after res_slot as a one-hot register, in four copies for the fanout
  for (genvar c = 0; c < 4; c++) begin : g_pick
    logic [7:1] bits;

    logic [1:0][7:1] bits_if;

    assign bits_if[0] = load_if[0] ? 7'd1 : bits;
    assign bits_if[1] = load_if[1] ? 7'd1 : res_valid ? {bits[6:1], 1'b0} : bits;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        bits <= 7'd1;
      end else begin
        bits <= res_ready ? bits_if[1] : bits_if[0];
      end
    end

    assign pick[c] = bits;
  end

  always_comb begin
    pick_hit = 1'b0;
    pick_id = '0;
    pick_t = '0;
    for (int s = 1; s < 8; s++) begin
      pick_hit = pick_hit | (pick[0][s] & buffer_hit[s]);
      for (int b = 0; b < 32; b++) begin
        pick_id[b] = pick_id[b] | (pick[1 + b % 3][s] & buffer_hit[s] & buffer_id[s][b]);
        pick_t[b] = pick_t[b] | (pick[1 + (b + 1) % 3][s] & buffer_hit[s] & buffer_t[s][b]);
      end
    end
  end

endmodule
