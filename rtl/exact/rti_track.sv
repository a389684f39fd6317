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

  logic copy;
  logic busy_next;
  logic copy_next;
  logic last_accepted;

  assign last_accepted = res_valid & res_ready & (res_slot == 3'd7);
  assign busy_next = copy | (res_valid & ~last_accepted);
  assign copy_next = track_mark_next & ~busy_next;
  assign track_hold_next = track_mark_next & busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy <= 1'b0;
      track_hold <= 1'b0;
      leaf_done <= 1'b0;
    end else begin
      copy <= copy_next;
      track_hold <= track_hold_next;
      leaf_done <= copy;
    end
  end

  // acceptance and closest hit
  logic [7:0]       kept_hit;
  logic [7:0][31:0] kept_t;
  logic [7:0][31:0] kept_id;
  logic             accept;
  logic             closer;
  logic [31:0]      t_key;
  logic [31:0]      kept_key;
  logic             win;
  logic [2:0]       win_slot;
  logic [7:0]       slot_load;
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

  // output buffer, with the t and ID of a slot without a hit cleared on the way out
  logic             buffer_clk;
  logic [7:1]       buffer_hit;
  logic [7:1][31:0] buffer_id;
  logic [7:1][31:0] buffer_t;

  rti_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int s = 1; s < 8; s++) begin
      buffer_hit[s] <= kept_hit[s];
      buffer_id[s] <= kept_id[s];
      buffer_t[s] <= kept_t[s];
    end
  end

  logic [2:0] next_slot;
  logic [3:0][7:1] pick;
  logic [31:0] pick_id;
  logic [31:0] pick_t;
  logic        pick_hit;

  assign next_slot = res_slot + 3'd1;

  // the slot after res_slot as a one-hot register, in four copies for the fanout
  for (genvar c = 0; c < 4; c++) begin : g_pick
    logic [7:1] bits;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n || copy) begin
        bits <= 7'd1;
      end else if (res_valid && res_ready) begin
        bits <= {bits[6:1], 1'b0};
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_slot <= '0;
      res_hit <= 1'b0;
      res_id <= '0;
      res_t <= '0;
    end else if (copy) begin
      res_valid <= 1'b1;
      res_slot <= '0;
      res_hit <= kept_hit[0];
      res_id <= kept_hit[0] ? kept_id[0] : '0;
      res_t <= kept_hit[0] ? kept_t[0] : '0;
    end else if (res_valid && res_ready) begin
      if (res_slot == 3'd7) begin
        res_valid <= 1'b0;
        res_slot <= '0;
        res_hit <= 1'b0;
        res_id <= '0;
        res_t <= '0;
      end else begin
        res_slot <= next_slot;
        res_hit <= pick_hit;
        res_id <= pick_id;
        res_t <= pick_t;
      end
    end
  end

endmodule
