module rti_top #(
  parameter int EXACT_MULTIPLIERS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [95:0]  ray_origin,
  input  logic [95:0]  ray_dir,
  input  logic [31:0]  ray_tmax,
  input  logic [2:0]   ray_slot,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [2:0]   res_slot,
  output logic         res_hit,
  output logic [31:0]  res_id,
  output logic [31:0]  res_t,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,
  input  logic         fill_last,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [95:0]  scan_in,
  output logic [95:0]  scan_out
);

  // compute reset
  logic compute_rst_n;

  rti_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(compute_rst_n)
  );

  // unit resets
  // Each unit and port handshake takes the synchronized reset from a register of its own, so no
  // reset net crosses the die. The tile rows take theirs at the same depth, so the whole domain
  // leaves reset on one edge. The keep attribute stops synthesis from merging the copies.
  logic setup_rst_n;
  logic table_rst_n;
  logic sequencer_rst_n;
  logic crossing_rst_n;
  logic counter_rst_n;
  logic buffer_rst_n;
  logic issue_rst_n;
  logic broadcast_rst_n;
  logic verdict_rst_n;
  logic queue_rst_n;
  logic exact_rst_n;
  logic track_rst_n;
  logic fill_port_rst_n;
  logic result_port_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    setup_rst_n <= compute_rst_n;
    table_rst_n <= compute_rst_n;
    sequencer_rst_n <= compute_rst_n;
    crossing_rst_n <= compute_rst_n;
    counter_rst_n <= compute_rst_n;
    buffer_rst_n <= compute_rst_n;
    issue_rst_n <= compute_rst_n;
    broadcast_rst_n <= compute_rst_n;
    verdict_rst_n <= compute_rst_n;
    queue_rst_n <= compute_rst_n;
    exact_rst_n <= compute_rst_n;
    track_rst_n <= compute_rst_n;
    fill_port_rst_n <= compute_rst_n;
    result_port_rst_n <= compute_rst_n;
  end

  // ray setup and table
  logic         ray_accept;
  logic         ray_pending;
  logic         ray_apply;
  logic [55:0]  hold_origin;
  logic [55:0]  hold_dir;
  logic [55:0]  hold_moment;
  logic [1:0]   hold_axis;
  logic [31:0]  hold_tmax;
  logic [2:0]   hold_slot;
  logic         hold_void;
  logic [2:0]   ray_rd_slot;
  logic [201:0] ray_rd_data;
  logic [7:0]   ray_load;
  logic [75:0]  ray_in;
  logic [7:0]   slot_ray;

  rti_ray_setup u_ray_setup (
    .clk(clk),
    .rst_n(setup_rst_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_origin(ray_origin),
    .ray_dir(ray_dir),
    .ray_tmax(ray_tmax),
    .ray_slot(ray_slot),
    .ray_accept(ray_accept),
    .ray_pending(ray_pending),
    .ray_apply(ray_apply),
    .hold_origin(hold_origin),
    .hold_dir(hold_dir),
    .hold_moment(hold_moment),
    .hold_axis(hold_axis),
    .hold_tmax(hold_tmax),
    .hold_slot(hold_slot),
    .hold_void(hold_void)
  );

  rti_ray_table u_ray_table (
    .clk(clk),
    .rst_n(table_rst_n),
    .scan_en(scan_en),
    .ray_apply(ray_apply),
    .hold_origin(hold_origin),
    .hold_dir(hold_dir),
    .hold_moment(hold_moment),
    .hold_axis(hold_axis),
    .hold_tmax(hold_tmax),
    .hold_slot(hold_slot),
    .hold_void(hold_void),
    .ray_rd_slot(ray_rd_slot),
    .ray_rd_data(ray_rd_data),
    .ray_load(ray_load),
    .ray_in(ray_in),
    .slot_ray(slot_ray)
  );

  // sequencer
  logic        fill_first;
  logic        leaf_start;
  logic        stream_idle;
  logic        exact_idle;
  logic        leaf_done;
  logic        start_allow;
  logic        start_limited;
  logic [5:0]  start_limit;
  logic [7:0]  slot_mask;
  logic [7:0]  tile_enable;
  logic [31:0] tmin;
  logic [40:0] copy;
  logic        settings_pending;
  logic        settings_apply;

  rti_sequencer u_sequencer (
    .clk(clk),
    .rst_n(sequencer_rst_n),
    .scan_en(scan_en),
    .fill_first(fill_first),
    .leaf_start(leaf_start),
    .stream_idle(stream_idle),
    .exact_idle(exact_idle),
    .leaf_done(leaf_done),
    .ray_accept(ray_accept),
    .ray_pending(ray_pending),
    .ray_apply(ray_apply),
    .slot_ray(slot_ray),
    .settings_pending(settings_pending),
    .copy_enable(copy[0]),
    .copy_tile_enable(copy[8:1]),
    .copy_tmin(copy[40:9]),
    .settings_apply(settings_apply),
    .start_allow(start_allow),
    .start_limited(start_limited),
    .start_limit(start_limit),
    .slot_mask(slot_mask),
    .tile_enable(tile_enable),
    .tmin(tmin)
  );

  // AHB-Lite slave and crossings
  logic [40:0] settings;
  logic        settings_write;
  logic        settings_busy;
  logic        compute_reset;
  logic        count_start;
  logic        count_cancel;
  logic        count_done;
  logic        count_snapshot;
  logic [31:0] test_snapshot;
  logic [31:0] ambig_snapshot;

  rti_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .settings(settings),
    .settings_write(settings_write),
    .settings_busy(settings_busy),
    .compute_reset(compute_reset),
    .count_start(count_start),
    .count_cancel(count_cancel),
    .count_done(count_done),
    .test_snapshot(test_snapshot),
    .ambig_snapshot(ambig_snapshot)
  );

  rti_settings_cdc u_settings_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .settings(settings),
    .settings_write(settings_write),
    .settings_busy(settings_busy),
    .compute_reset(compute_reset),
    .count_start(count_start),
    .count_cancel(count_cancel),
    .count_done(count_done),
    .clk(clk),
    .rst_n(crossing_rst_n),
    .scan_en(scan_en),
    .copy(copy),
    .settings_pending(settings_pending),
    .settings_apply(settings_apply),
    .count_snapshot(count_snapshot)
  );

  // counters
  logic       count_valid;
  logic [3:0] count_tests;
  logic [3:0] count_ambig;

  rti_counters u_counters (
    .clk(clk),
    .rst_n(counter_rst_n),
    .scan_en(scan_en),
    .count_valid(count_valid),
    .count_tests(count_tests),
    .count_ambig(count_ambig),
    .count_snapshot(count_snapshot),
    .test_snapshot(test_snapshot),
    .ambig_snapshot(ambig_snapshot)
  );

  // triangle buffer and read issue
  logic                buffer_fill_ready;
  logic                read_valid;
  logic                read_bank;
  logic [7:0]          read_address;
  logic                read_start;
  logic [1:0][8:0]     write_limit;
  logic [1:0]          leaf_full;
  logic [1:0][7:0]     leaf_length;
  logic [1:0]          leaf_closing;
  logic [7:0]          closing_length;
  logic [7:0][127:0]   sram_data;
  logic                tag_valid;
  logic [1:0]          tag_leaf;
  logic [7:0]          tag_address;
  logic                tag_last;
  logic                tag_epoch;
  logic                rewind_valid;
  logic [1:0]          rewind_leaf;
  logic [7:0]          rewind_address;
  logic [1:0]          accept_leaf;
  logic [7:0]          accept_address;
  logic                queue_full;
  logic                queue_empty;
  logic                issue_busy;

  rti_tri_buffer u_tri_buffer (
    .clk(clk),
    .rst_n(buffer_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(buffer_fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .fill_first(fill_first),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_start(read_start),
    .write_limit(write_limit),
    .leaf_full(leaf_full),
    .leaf_length(leaf_length),
    .leaf_closing(leaf_closing),
    .closing_length(closing_length),
    .sram_data(sram_data)
  );

  rti_read_issue u_read_issue (
    .clk(clk),
    .rst_n(issue_rst_n),
    .start_allow(start_allow),
    .start_limited(start_limited),
    .start_limit(start_limit),
    .leaf_start(leaf_start),
    .leaf_full(leaf_full),
    .leaf_length(leaf_length),
    .leaf_closing(leaf_closing),
    .closing_length(closing_length),
    .write_limit(write_limit),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_start(read_start),
    .tag_valid(tag_valid),
    .tag_leaf(tag_leaf),
    .tag_address(tag_address),
    .tag_last(tag_last),
    .tag_epoch(tag_epoch),
    .rewind_valid(rewind_valid),
    .rewind_leaf(rewind_leaf),
    .rewind_address(rewind_address),
    .accept_leaf(accept_leaf),
    .accept_address(accept_address),
    .queue_full(queue_full),
    .issue_busy(issue_busy)
  );

  // broadcast to the tile rows and word delay line
  logic [3:0]         tri_valid;
  logic [3:0][227:0]  tri_in;
  logic [479:0]       word_out;

  rti_broadcast u_broadcast (
    .clk(clk),
    .rst_n(broadcast_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .sram_data(sram_data),
    .tri_valid(tri_valid),
    .tri_in(tri_in),
    .word_out(word_out)
  );

  // tile row registers
  // Each tile row takes its reset, loads, enables and ray from registers of its own in the spine
  // channel beside its triangle clone, so no tile pin is driven from the south region. They
  // delay each net by one cycle, which the sequencer's settle time covers.
  logic [3:0]       row_rst_n;
  logic [3:0][1:0]  row_tile_enable;
  logic [3:0][1:0]  row_ray_load;
  logic [3:0][75:0] row_ray_in;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic        row_rst_n_q;
    logic [1:0]  row_tile_enable_q;
    logic [1:0]  row_ray_load_q;
    logic [75:0] row_ray_in_q;

    // The keep attribute stops synthesis from merging the rows. The ray is held inverted to
    // save an inverter per bit at the flop output.
    (* keep *) always_ff @(posedge clk) begin
      row_rst_n_q <= compute_rst_n;
      row_tile_enable_q <= {tile_enable[row + 4], tile_enable[row]};
      row_ray_load_q <= {ray_load[row + 4], ray_load[row]};
      row_ray_in_q <= ~ray_in;
    end

    assign row_rst_n[row] = row_rst_n_q;
    assign row_tile_enable[row] = row_tile_enable_q;
    assign row_ray_load[row] = row_ray_load_q;
    assign row_ray_in[row] = ~row_ray_in_q;
  end

  // tiles, row i holds tiles i and i + 4
  logic [7:0][1:0] verdict;

  rti_tile u_tile0 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .tile_enable(row_tile_enable[0][0]),
    .ray_load(row_ray_load[0][0]),
    .ray_in(row_ray_in[0]),
    .tri_valid(tri_valid[0]),
    .tri_in(tri_in[0]),
    .verdict(verdict[0])
  );

  rti_tile u_tile1 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .tile_enable(row_tile_enable[1][0]),
    .ray_load(row_ray_load[1][0]),
    .ray_in(row_ray_in[1]),
    .tri_valid(tri_valid[1]),
    .tri_in(tri_in[1]),
    .verdict(verdict[1])
  );

  rti_tile u_tile2 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .tile_enable(row_tile_enable[2][0]),
    .ray_load(row_ray_load[2][0]),
    .ray_in(row_ray_in[2]),
    .tri_valid(tri_valid[2]),
    .tri_in(tri_in[2]),
    .verdict(verdict[2])
  );

  rti_tile u_tile3 (
    .clk(clk),
    .rst_n(row_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .tile_enable(row_tile_enable[3][0]),
    .ray_load(row_ray_load[3][0]),
    .ray_in(row_ray_in[3]),
    .tri_valid(tri_valid[3]),
    .tri_in(tri_in[3]),
    .verdict(verdict[3])
  );

  rti_tile u_tile4 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .tile_enable(row_tile_enable[0][1]),
    .ray_load(row_ray_load[0][1]),
    .ray_in(row_ray_in[0]),
    .tri_valid(tri_valid[0]),
    .tri_in(tri_in[0]),
    .verdict(verdict[4])
  );

  rti_tile u_tile5 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .tile_enable(row_tile_enable[1][1]),
    .ray_load(row_ray_load[1][1]),
    .ray_in(row_ray_in[1]),
    .tri_valid(tri_valid[1]),
    .tri_in(tri_in[1]),
    .verdict(verdict[5])
  );

  rti_tile u_tile6 (
    .clk(clk),
    .rst_n(row_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .tile_enable(row_tile_enable[2][1]),
    .ray_load(row_ray_load[2][1]),
    .ray_in(row_ray_in[2]),
    .tri_valid(tri_valid[2]),
    .tri_in(tri_in[2]),
    .verdict(verdict[6])
  );

  rti_tile u_tile7 (
    .clk(clk),
    .rst_n(row_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .tile_enable(row_tile_enable[3][1]),
    .ray_load(row_ray_load[3][1]),
    .ray_in(row_ray_in[3]),
    .tri_valid(tri_valid[3]),
    .tri_in(tri_in[3]),
    .verdict(verdict[7])
  );

  // verdicts and candidate queue
  logic         push;
  logic [7:0]   push_mask;
  logic         push_last;
  logic         head_valid;
  logic [479:0] head_word;
  logic [7:0]   head_mask;
  logic         head_last;
  logic         head_pop;

  rti_verdict u_verdict (
    .clk(clk),
    .rst_n(verdict_rst_n),
    .slot_mask(slot_mask),
    .verdict(verdict),
    .tag_valid(tag_valid),
    .tag_leaf(tag_leaf),
    .tag_address(tag_address),
    .tag_last(tag_last),
    .tag_epoch(tag_epoch),
    .queue_full(queue_full),
    .queue_empty(queue_empty),
    .issue_busy(issue_busy),
    .push(push),
    .push_mask(push_mask),
    .push_last(push_last),
    .rewind_valid(rewind_valid),
    .rewind_leaf(rewind_leaf),
    .rewind_address(rewind_address),
    .accept_leaf(accept_leaf),
    .accept_address(accept_address),
    .count_valid(count_valid),
    .count_tests(count_tests),
    .count_ambig(count_ambig),
    .stream_idle(stream_idle)
  );

  // the tail entry opens for every tag that reaches the merge stage
  rti_cand_queue u_cand_queue (
    .clk(clk),
    .rst_n(queue_rst_n),
    .scan_en(scan_en),
    .arriving(tag_valid),
    .push(push),
    .push_word(word_out),
    .push_mask(push_mask),
    .push_last(push_last),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_mask(head_mask),
    .head_last(head_last),
    .head_pop(head_pop),
    .queue_full(queue_full),
    .queue_empty(queue_empty)
  );

  // exact unit and closest-hit tracking
  logic        track_hold;
  logic        track_hold_next;
  logic        track_update;
  logic        track_update_next;
  logic        track_mark_next;
  logic [2:0]  track_slot;
  logic        track_hit;
  logic [31:0] track_t;
  logic [31:0] track_tmax;
  logic [31:0] track_id;
  logic        track_res_valid;

  rti_exact #(
    .EXACT_MULTIPLIERS(EXACT_MULTIPLIERS)
  ) u_exact (
    .clk(clk),
    .rst_n(exact_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_mask(head_mask),
    .head_last(head_last),
    .head_pop(head_pop),
    .ray_rd_slot(ray_rd_slot),
    .ray_rd_data(ray_rd_data),
    .exact_idle(exact_idle),
    .track_hold(track_hold),
    .track_hold_next(track_hold_next),
    .track_update(track_update),
    .track_update_next(track_update_next),
    .track_mark_next(track_mark_next),
    .track_slot(track_slot),
    .track_hit(track_hit),
    .track_t(track_t),
    .track_tmax(track_tmax),
    .track_id(track_id)
  );

  rti_track u_track (
    .clk(clk),
    .rst_n(track_rst_n),
    .scan_en(scan_en),
    .tmin(tmin),
    .track_update(track_update),
    .track_update_next(track_update_next),
    .track_mark_next(track_mark_next),
    .track_slot(track_slot),
    .track_hit(track_hit),
    .track_t(track_t),
    .track_tmax(track_tmax),
    .track_id(track_id),
    .track_hold(track_hold),
    .track_hold_next(track_hold_next),
    .leaf_done(leaf_done),
    .res_valid(track_res_valid),
    .res_ready(res_ready),
    .res_slot(res_slot),
    .res_hit(res_hit),
    .res_id(res_id),
    .res_t(res_t)
  );

  // the port handshakes are cut by reset copies at the units' depth, so no transfer is offered
  // or taken while the registers behind them are held in reset
  assign fill_ready = buffer_fill_ready & fill_port_rst_n;
  assign res_valid = track_res_valid & result_port_rst_n;

  // top-level chains are stitched by the flow
  assign scan_out[95:32] = 64'd0;

endmodule
