module rti_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_first,
  input  logic        leaf_start,
  input  logic        stream_idle,
  input  logic        exact_idle,
  input  logic        leaf_done,

  input  logic        ray_accept,
  input  logic        ray_pending,
  output logic        ray_apply,
  input  logic [7:0]  slot_ray,

  input  logic        settings_pending,
  input  logic        copy_enable,
  input  logic [7:0]  copy_tile_enable,
  input  logic [31:0] copy_tmin,
  output logic        settings_apply,

  output logic        start_allow,
  output logic        start_limited,
  output logic [5:0]  start_limit,
  output logic [7:0]  slot_mask,
  output logic [7:0]  tile_enable,
  output logic [31:0] tmin
);

  // leaf counts by first fill, start and finish
  logic [5:0] fill_count;
  logic [5:0] start_count;
  logic [5:0] done_count;
  logic [5:0] first_mark;
  logic [5:0] second_mark;
  logic [1:0] ray_count;
  logic       settings_valid;
  logic       enable;
  logic [2:0] quiet;

  logic [5:0] start_seen;
  logic [5:0] done_seen;
  logic       drained;
  logic [5:0] ray_mark_now;
  logic [5:0] older_leaves;
  logic       ray_hold;
  logic       apply_ray;
  logic       apply_settings;
  logic [1:0] ray_count_next;

  always_comb begin
    // starts up to this edge, seen one edge late
    start_seen = start_count + 6'(leaf_start);
    done_seen = done_count + 6'(leaf_done);

    // with start_allow low no leaf starts at this edge, so the counts are complete
    drained = (start_seen == done_seen) & ~start_allow & stream_idle & exact_idle;

    // A ray waits for every leaf whose first fill came before it, and no younger leaf may start.
    // Up to two rays wait, and the older one holds back the starts. The read issue stops at the
    // older ray's mark by itself, so start_allow may fall an edge after the last older start.
    ray_mark_now = (ray_count == 2'd0) ? fill_count : first_mark;
    older_leaves = ray_mark_now - start_seen;
    ray_hold = ((ray_count != 2'd0) | ray_accept) & (older_leaves == 6'd0);

    // the ray in the setup's hold registers is always the older one
    apply_ray = (ray_count != 2'd0) & ray_pending & ~ray_apply & (done_seen == first_mark) & drained;
    apply_settings = settings_pending & ~settings_apply & drained;

    ray_count_next = ray_count + 2'(ray_accept) - 2'(apply_ray);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 6'd0;
      start_count <= 6'd0;
      done_count <= 6'd0;
      first_mark <= 6'd0;
      second_mark <= 6'd0;
      ray_count <= 2'd0;
      ray_apply <= 1'b0;
      settings_apply <= 1'b0;
      settings_valid <= 1'b0;
      enable <= 1'b0;
      tile_enable <= 8'd0;
      quiet <= 3'd0;
      start_allow <= 1'b0;
      slot_mask <= 8'd0;
    end else begin
      fill_count <= fill_count + 6'(fill_first);
      start_count <= start_seen;
      done_count <= done_seen;

      // marks in acceptance order, the older one first
      ray_count <= ray_count_next;
      if (ray_accept && ray_count_next == 2'd1) begin
        first_mark <= fill_count;
      end else if (apply_ray) begin
        first_mark <= second_mark;
      end
      if (ray_accept && ray_count_next == 2'd2) begin
        second_mark <= fill_count;
      end

      ray_apply <= apply_ray;
      settings_apply <= apply_settings;

      if (settings_apply) begin
        settings_valid <= 1'b1;
        enable <= copy_enable;
        tile_enable <= copy_tile_enable;
      end

      // hold starts while a ray load or a new slot mask settles
      if (apply_ray || apply_settings) begin
        quiet <= 3'd4;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end

      start_allow <= settings_valid & enable & ~settings_pending & ~ray_hold & ~apply_ray & ~apply_settings & ~ray_apply & ~settings_apply & (quiet == 3'd0);

      slot_mask <= tile_enable & slot_ray;
    end
  end

  assign start_limited = ray_count != 2'd0;
  assign start_limit = first_mark;

  // t-min in force
  logic tmin_clk;

  rti_clock_gate u_tmin_gate (
    .clk(clk),
    .enable(settings_apply),
    .scan_en(scan_en),
    .gclk(tmin_clk)
  );

  always_ff @(posedge tmin_clk) begin
    tmin <= copy_tmin;
  end

endmodule
