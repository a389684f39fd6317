`timescale 1ps / 1fs

module rti_control_unit_tb;

  // clocks, with hclk started at an irrational offset
  localparam real CLK_HALF = 471.5;
  localparam real HCLK_HALF = 1250.0;
  localparam real HCLK_PHASE = 1414.2135623731;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // device under test
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_sync_n;

  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [95:0]  ray_origin = '0;
  logic [95:0]  ray_dir = '0;
  logic [31:0]  ray_tmax = '0;
  logic [2:0]   ray_slot = '0;

  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         fill_first;
  logic         leaf_start;
  logic         start_limited;
  logic [5:0]   start_limit;
  logic         stream_idle;
  logic         exact_idle;
  logic         leaf_done;
  logic         count_valid;
  logic [3:0]   count_tests;
  logic [3:0]   count_ambig;
  logic [2:0]   ray_rd_slot = '0;
  logic [201:0] ray_rd_data;

  logic         start_allow;
  logic [7:0]   slot_mask;
  logic [7:0]   tile_enable;
  logic [31:0]  tmin;
  logic [7:0]   ray_load;
  logic [75:0]  ray_in;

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
  logic [7:0]   slot_ray;
  logic [40:0]  settings;
  logic         settings_write;
  logic         settings_busy;
  logic         compute_reset;
  logic         count_start;
  logic         count_cancel;
  logic         count_done;
  logic [40:0]  copy;
  logic         settings_pending;
  logic         settings_apply;
  logic         count_snapshot;
  logic [31:0]  test_snapshot;
  logic [31:0]  ambig_snapshot;

  rti_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(rst_sync_n)
  );

  rti_ray_setup u_ray_setup (
    .clk(clk),
    .rst_n(rst_sync_n),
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
    .rst_n(rst_sync_n),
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

  rti_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_sync_n),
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

  rti_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hreadyout),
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
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .copy(copy),
    .settings_pending(settings_pending),
    .settings_apply(settings_apply),
    .count_snapshot(count_snapshot)
  );

  rti_counters u_counters (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .count_valid(count_valid),
    .count_tests(count_tests),
    .count_ambig(count_ambig),
    .count_snapshot(count_snapshot),
    .test_snapshot(test_snapshot),
    .ambig_snapshot(ambig_snapshot)
  );

  // reference conversion
  int cover_input_tie = 0;
  int cover_input_carry = 0;
  int cover_exponent_255 = 0;
  int cover_moment_tie = 0;
  int cover_moment_carry = 0;
  int cover_moment_void = 0;
  int cover_moment_underflow = 0;
  int cover_void_input = 0;
  int cover_denormal = 0;
  int cover_good = 0;

  function automatic longint unsigned round_even(input longint unsigned value, input int shift);
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    if (shift <= 0) begin
      return value << (-shift);
    end
    if (shift >= 62) begin
      return 0;
    end
    quotient = value >> shift;
    remainder = value & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic int bit_length(input longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // FP32 3-vector to block format; returns the infinite or NaN flag
  function automatic bit block_vector(input logic [95:0] value, output int exponent, output longint mantissa [3]);
    int biased [3];
    longint unsigned significand [3];
    longint unsigned magnitude [3];
    int largest;
    bit special;
    bit again;
    special = 0;
    largest = 0;
    for (int k = 0; k < 3; k++) begin
      biased[k] = int'(value[32*k+23 +: 8]);
      significand[k] = (biased[k] == 0) ? 0 : {40'd1, value[32*k +: 23]};
      if (biased[k] == 0 && value[32*k +: 23] != 0) begin
        cover_denormal++;
      end
      if (biased[k] == 255) begin
        special = 1;
      end
      if (biased[k] > largest) begin
        largest = biased[k];
      end
    end
    exponent = largest;
    for (int attempt = 0; attempt < 2; attempt++) begin
      again = 0;
      for (int k = 0; k < 3; k++) begin
        magnitude[k] = round_even(significand[k], exponent + 9 - biased[k]);
        if (significand[k] != 0 && exponent + 9 - biased[k] < 40) begin
          if ((significand[k] & ((64'd1 << (exponent + 9 - biased[k])) - 1)) == (64'd1 << (exponent + 8 - biased[k]))) begin
            cover_input_tie++;
          end
        end
        if (magnitude[k] >= 32768) begin
          again = 1;
        end
      end
      if (!again) begin
        break;
      end
      exponent++;
      cover_input_carry++;
    end
    if (largest == 0) begin
      exponent = 0;
    end
    for (int k = 0; k < 3; k++) begin
      mantissa[k] = value[32*k+31] ? -longint'(magnitude[k]) : longint'(magnitude[k]);
    end
    return special;
  endfunction

  function automatic logic [55:0] pack_block(input int exponent, input longint mantissa [3]);
    return {exponent[7:0], mantissa[2][15:0], mantissa[1][15:0], mantissa[0][15:0]};
  endfunction

  // full reference: table entry and void flag
  function automatic logic [202:0] reference_ray(input logic [95:0] origin, input logic [95:0] dir, input logic [31:0] tmax);
    int origin_exponent;
    int dir_exponent;
    longint origin_mantissa [3];
    longint dir_mantissa [3];
    longint term [3];
    longint unsigned term_magnitude [3];
    longint unsigned largest_magnitude;
    longint unsigned moment_magnitude [3];
    longint moment_mantissa [3];
    int moment_exponent;
    int length;
    int axis;
    bit void_ray;
    bit carry;
    longint unsigned dir_magnitude [3];

    void_ray = block_vector(origin, origin_exponent, origin_mantissa);
    void_ray |= block_vector(dir, dir_exponent, dir_mantissa);
    if (dir_exponent == 0) begin
      void_ray = 1;
    end
    if (tmax[30:23] == 8'hff && tmax[22:0] != 0) begin
      void_ray = 1;
    end
    if (void_ray) begin
      cover_void_input++;
    end

    for (int k = 0; k < 3; k++) begin
      term[k] = origin_mantissa[(k+1)%3] * dir_mantissa[(k+2)%3] - origin_mantissa[(k+2)%3] * dir_mantissa[(k+1)%3];
      term_magnitude[k] = (term[k] < 0) ? longint'(-term[k]) : longint'(term[k]);
    end
    largest_magnitude = term_magnitude[0];
    for (int k = 1; k < 3; k++) begin
      if (term_magnitude[k] > largest_magnitude) begin
        largest_magnitude = term_magnitude[k];
      end
    end

    if (largest_magnitude == 0) begin
      moment_exponent = 0;
      for (int k = 0; k < 3; k++) begin
        moment_mantissa[k] = 0;
      end
    end else begin
      length = bit_length(largest_magnitude);
      moment_exponent = origin_exponent + dir_exponent + length - 156;
      carry = 0;
      for (int k = 0; k < 3; k++) begin
        moment_magnitude[k] = round_even(term_magnitude[k], length - 15);
        if (length > 15 && (term_magnitude[k] & ((64'd1 << (length - 15)) - 1)) == (64'd1 << (length - 16)) && !void_ray) begin
          cover_moment_tie++;
        end
        if (moment_magnitude[k] >= 32768) begin
          carry = 1;
        end
      end
      if (carry) begin
        moment_exponent++;
        if (!void_ray) begin
          cover_moment_carry++;
        end
        for (int k = 0; k < 3; k++) begin
          moment_magnitude[k] = round_even(term_magnitude[k], length - 14);
        end
      end
      if (moment_exponent > 255) begin
        if (!void_ray) begin
          cover_moment_void++;
        end
        void_ray = 1;
      end else if (moment_exponent < 1) begin
        if (!void_ray) begin
          cover_moment_underflow++;
        end
        moment_exponent = 0;
        for (int k = 0; k < 3; k++) begin
          moment_magnitude[k] = 0;
        end
      end
      for (int k = 0; k < 3; k++) begin
        moment_mantissa[k] = (term[k] < 0) ? -longint'(moment_magnitude[k]) : longint'(moment_magnitude[k]);
      end
    end

    for (int k = 0; k < 3; k++) begin
      dir_magnitude[k] = (dir_mantissa[k] < 0) ? longint'(-dir_mantissa[k]) : longint'(dir_mantissa[k]);
    end
    axis = 0;
    if (dir_magnitude[1] > dir_magnitude[axis]) begin
      axis = 1;
    end
    if (dir_magnitude[2] > dir_magnitude[axis]) begin
      axis = 2;
    end

    if (!void_ray) begin
      cover_good++;
      if (origin_exponent == 255 || dir_exponent == 255 || moment_exponent == 255) begin
        cover_exponent_255++;
      end
    end

    return {void_ray, tmax, 2'(axis), pack_block(moment_exponent, moment_mantissa),
            pack_block(dir_exponent, dir_mantissa), pack_block(origin_exponent, origin_mantissa)};
  endfunction

  function automatic logic [75:0] reduce(input logic [201:0] entry);
    return {entry[167:160], entry[111:104],
            entry[159:150], entry[143:134], entry[127:118],
            entry[103:94], entry[87:78], entry[71:62]};
  endfunction

  // FP32 stimulus
  function automatic logic [31:0] random_float(input int base);
    logic [31:0] value;
    int kind;
    int exponent;
    value = $urandom;
    kind = $urandom_range(0, 19);
    exponent = base + $urandom_range(0, 6) - 3;
    if (exponent < 1) begin
      exponent = 1;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    case (kind)
      0: value[30:0] = 31'd0;
      1: value[30:23] = 8'd0;
      2: value[30:0] = {8'hff, 23'd0};
      3: value[30:23] = 8'hff;
      4: value[30:0] = {exponent[7:0], 15'h7fff, value[7:0]};
      5: value[30:0] = {exponent[7:0], 15'h7fff, 8'h80};
      6: value[30:0] = {exponent[7:0], value[22:9], 9'h100};
      7: value[30:0] = {exponent[7:0], value[22:20], 20'd0};
      8: value[30:0] = {exponent[7:0], value[22:18], 18'd0};
      9: value[30:0] = {8'd254, value[22:0]};
      10: value[30:0] = {8'd254, 15'h7fff, 8'hff};
      11: value[30:0] = {exponent[7:0], value[22:19], 19'h40000 >> value[1:0]};
      default: value[30:23] = exponent[7:0];
    endcase
    return value;
  endfunction

  function automatic logic [31:0] integer_float(input int value, input bit negative);
    int length;
    length = bit_length(longint'(value));
    if (value == 0) begin
      return 32'd0;
    end
    return {negative, 8'(126 + length), 23'((longint'(value) << (24 - length)) & 64'h7fffff)};
  endfunction

  function automatic logic [95:0] random_vector();
    int base;
    int choice;
    choice = $urandom_range(0, 5);
    case (choice)
      0: base = $urandom_range(1, 20);
      1: base = $urandom_range(200, 254);
      2: base = $urandom_range(110, 140);
      3: base = 127;
      default: base = $urandom_range(1, 254);
    endcase
    return {random_float(base), random_float(base), random_float(base)};
  endfunction

  // ray port driver
  int ray_transfers = 0;
  longint last_transfer_cycle = -100;
  longint clk_cycle = 0;

  // with rate_check set, rays are offered back to back and no leaf is in flight
  bit     rate_check = 0;
  int     rate_transfers = 0;
  longint rate_largest = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (ray_valid && ray_ready) begin
      if (clk_cycle - last_transfer_cycle < 8) begin
        fail($sformatf("two ray transfers %0d cycles apart", clk_cycle - last_transfer_cycle));
      end
      if (rate_check) begin
        if (rate_transfers != 0) begin
          if (clk_cycle - last_transfer_cycle > 8) begin
            fail($sformatf("back-to-back ray transfers %0d cycles apart, at most 8 allowed", clk_cycle - last_transfer_cycle));
          end
          if (clk_cycle - last_transfer_cycle > rate_largest) begin
            rate_largest = clk_cycle - last_transfer_cycle;
          end
        end
        rate_transfers++;
      end
      last_transfer_cycle <= clk_cycle;
      ray_transfers <= ray_transfers + 1;
    end
  end

  task automatic send_ray(input logic [95:0] origin, input logic [95:0] dir, input logic [31:0] tmax, input logic [2:0] slot);
    @(posedge clk);
    #10;
    ray_valid = 1'b1;
    ray_origin = origin;
    ray_dir = dir;
    ray_tmax = tmax;
    ray_slot = slot;
    forever begin
      @(posedge clk);
      if (ray_ready) begin
        break;
      end
    end
    #10;
    ray_valid = 1'b0;
    ray_origin = $urandom;
  endtask

  // a converted ray that waits while the hold registers are full
  int cover_ray_behind = 0;

  always @(posedge clk) begin
    if (u_ray_setup.complete && u_ray_setup.ray_pending) begin
      cover_ray_behind++;
    end
  end

  // rays with a known entry, in acceptance order
  typedef struct {
    int           slot;
    logic [202:0] entry;
  } expected_ray_t;

  expected_ray_t expected_rays [$];
  logic [202:0]  expected_entry [8];
  bit            expected_known [8];
  int            readback_slot = 0;
  int            readback_wait = 0;
  int            rays_checked = 0;

  // each load must carry the next expected ray and the reduced ray of its slot.
  // The table entry is read back two edges after the load is seen.
  always @(posedge clk) begin
    expected_ray_t item;
    int slot;

    if (readback_wait != 0) begin
      readback_wait--;
      if (readback_wait == 0) begin
        if (expected_entry[readback_slot][202]) begin
          if (slot_ray[readback_slot]) begin
            fail($sformatf("slot %0d should hold a void ray", readback_slot));
          end
        end else begin
          if (!slot_ray[readback_slot]) begin
            fail($sformatf("slot %0d marked void", readback_slot));
          end
          if (ray_rd_data != expected_entry[readback_slot][201:0]) begin
            fail($sformatf("slot %0d entry %h, expected %h", readback_slot, ray_rd_data, expected_entry[readback_slot][201:0]));
          end
        end
      end
    end

    if (ray_load != 8'd0 && rst_sync_n) begin
      if ($countones(ray_load) != 1) begin
        fail("ray_load is not one-hot");
      end
      slot = 0;
      for (int i = 0; i < 8; i++) begin
        if (ray_load[i]) begin
          slot = i;
        end
      end
      if (expected_rays.size() != 0) begin
        item = expected_rays.pop_front();
        if (item.slot != slot) begin
          fail($sformatf("ray for slot %0d loaded into slot %0d", item.slot, slot));
        end
        expected_entry[slot] = item.entry;
        expected_known[slot] = 1;
        ray_rd_slot <= 3'(slot);
        readback_slot = slot;
        readback_wait = 2;
        rays_checked++;
      end
      if (expected_known[slot] && !expected_entry[slot][202] && ray_in != reduce(expected_entry[slot][201:0])) begin
        fail($sformatf("slot %0d ray_in %h, expected %h", slot, ray_in, reduce(expected_entry[slot][201:0])));
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic conversion_test(input logic [95:0] origin, input logic [95:0] dir, input logic [31:0] tmax);
    expected_ray_t item;
    item.slot = $urandom_range(0, 7);
    item.entry = reference_ray(origin, dir, tmax);
    expected_rays.push_back(item);
    send_ray(origin, dir, tmax, 3'(item.slot));
  endtask

  // AHB-Lite master
  logic [31:0] model_tmin;
  logic [7:0]  model_tile_enable;
  logic        model_enable;
  logic        model_zeroed;
  bit          check_status_reset;

  task automatic model_reset_registers();
    model_tmin = 32'd0;
    model_tile_enable = 8'hff;
    model_enable = 1'b1;
    model_zeroed = 1'b0;
  endtask

  // counter history on clk
  localparam int HISTORY = 512;
  realtime     history_time [HISTORY];
  logic [31:0] history_test [HISTORY];
  logic [31:0] history_ambig [HISTORY];
  int          history_next = 0;
  logic [31:0] model_test = 0;
  logic [31:0] model_ambig = 0;

  function automatic bit in_history(input realtime from, input realtime upto, input bit use_test, input logic [31:0] test, input bit use_ambig, input logic [31:0] ambig);
    for (int i = 0; i < HISTORY; i++) begin
      if (history_time[i] >= from && history_time[i] <= upto) begin
        if ((!use_test || history_test[i] == test) && (!use_ambig || history_ambig[i] == ambig)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  transfer_t   queue [$];
  logic [31:0] last_test_read;
  realtime     last_test_from;
  realtime     last_test_until;
  bit          last_was_test;
  int          count_reads = 0;
  int          count_zero_reads = 0;
  int          count_shared_reads = 0;
  bit          clk_reset_long = 0;
  realtime     reset_rise_time = 0;

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
  end

  task automatic check_read(input transfer_t item, input logic [31:0] data, input realtime from, input int waits, input bit previous_test);
    logic [31:0] expected;
    logic [5:0]  offset;
    offset = item.address[7:2];
    case (offset)
      6'h00: expected = {31'd0, model_enable};
      6'h01: expected = {24'd0, model_tile_enable};
      6'h02: expected = model_tmin;
      default: expected = 32'd0;
    endcase
    if (offset <= 6'h02 || offset > 6'h05) begin
      if (data !== expected) begin
        fail($sformatf("read of 0x%02h gave %h, expected %h", item.address, data, expected));
      end
      if (waits != 0) begin
        fail("wait state on a register read");
      end
    end else if (offset == 6'h03) begin
      if (data[31:3] != 0 || data[2] != model_zeroed) begin
        fail($sformatf("STATUS %h, COUNT_ZEROED expected %0d", data, model_zeroed));
      end
      if (clk_reset_long && !data[1]) begin
        fail("STATUS does not show the compute reset");
      end
      if (check_status_reset && data[1]) begin
        fail("STATUS shows a compute reset outside one");
      end
    end else begin
      count_reads++;
      if (clk_reset_long) begin
        count_zero_reads++;
        if (data != 0 || waits != 0) begin
          fail($sformatf("counter read during compute reset gave %h after %0d waits", data, waits));
        end
        model_zeroed = 1;
      end else if (offset == 6'h05 && previous_test) begin
        count_shared_reads++;
        if (waits != 0) begin
          fail("AMBIG_COUNT after TEST_COUNT waited");
        end
        if (!in_history(last_test_from, last_test_until, 1, last_test_read, 1, data)) begin
          fail($sformatf("AMBIG_COUNT %0d is not from the snapshot of TEST_COUNT %0d", data, last_test_read));
        end
      end else if (!rst_n || reset_rise_time + 12000.0 > from) begin
        // a clk reset close to the read: either outcome is allowed
        model_zeroed = u_ahb.count_zeroed;
      end else begin
        if (waits == 0) begin
          fail("counter read without wait states");
        end
        if (!in_history(from, $realtime, offset == 6'h04, data, offset == 6'h05, data)) begin
          fail($sformatf("counter read 0x%02h gave %0d, not a value of the read window", item.address, data));
        end else if (data[31:17] != 0) begin
          cover_count_high++;
        end
        model_zeroed = 0;
      end
    end
    if (offset == 6'h04) begin
      last_test_read = data;
      last_test_from = from;
      last_test_until = $realtime;
    end
  endtask

  // Runs the queue back to back; transfers of the data phase are checked when they end.
  task automatic ahb_run();
    transfer_t current;
    transfer_t previous;
    bit        have_previous;
    bit        have_current;
    realtime   from;
    int        waits;
    logic      ready;
    logic [31:0] data;
    have_previous = 0;
    waits = 0;
    from = 0;
    while (queue.size() != 0 || have_previous) begin
      have_current = queue.size() != 0;
      if (have_current) begin
        current = queue.pop_front();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = current.address;
        ahb_hwrite = current.write;
        ahb_hsize = current.size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = $urandom;
      end
      forever begin
        @(negedge hclk);
        ready = ahb_hreadyout;
        data = ahb_hrdata;
        @(posedge hclk);
        #20;
        if (ready) begin
          break;
        end
        waits++;
      end
      if (have_previous) begin
        if (previous.write) begin
          if (previous.size == 3'd2 && previous.address[1:0] == 2'd0) begin
            case (previous.address[7:2])
              6'h00: model_enable = previous.data[0];
              6'h01: model_tile_enable = previous.data[7:0];
              6'h02: model_tmin = previous.data;
              default: ;
            endcase
          end
          last_was_test = 0;
        end else begin
          check_read(previous, data, from, waits, last_was_test);
          last_was_test = previous.address[7:2] == 6'h04;
        end
      end
      have_previous = have_current;
      previous = current;
      waits = 0;
      from = $realtime;
      if (have_current) begin
        ahb_hwdata = current.data;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  function automatic transfer_t make_transfer(input bit write, input logic [7:0] address, input logic [31:0] data);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.size = 3'd2;
    item.data = data;
    return item;
  endfunction

  function automatic transfer_t random_transfer(input bit settings_only);
    transfer_t item;
    int choice;
    item.write = $urandom_range(0, 1);
    choice = $urandom_range(0, 9);
    case (choice)
      0, 1: item.address = 8'h00;
      2, 3: item.address = 8'h04;
      4: item.address = 8'h08;
      5: item.address = 8'h0c;
      6: item.address = settings_only ? 8'h04 : 8'h10;
      7: item.address = settings_only ? 8'h08 : 8'h14;
      8: item.address = 8'h18 + 8'($urandom_range(0, 59) * 4);
      default: item.address = 8'($urandom_range(0, 23));
    endcase
    item.size = ($urandom_range(0, 5) == 0) ? 3'($urandom_range(0, 1)) : 3'd2;
    item.data = $urandom;
    if (item.address == 8'h00 && $urandom_range(0, 3) != 0) begin
      item.data[0] = 1'b1;
    end
    return item;
  endfunction

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    queue.push_back(make_transfer(1, address, data));
    ahb_run();
  endtask

  task automatic ahb_read(input logic [7:0] address);
    queue.push_back(make_transfer(0, address, 32'd0));
    ahb_run();
  endtask

  task automatic wait_settings_idle();
    int guard;
    logic [31:0] status;
    guard = 0;
    forever begin
      @(negedge hclk);
      if (!settings_busy) begin
        break;
      end
      guard++;
      if (guard > 400) begin
        fail("settings copy never completes");
        break;
      end
    end
    @(posedge hclk);
    #20;
  endtask

  task automatic check_applied(input string where);
    if (tile_enable != model_tile_enable || tmin != model_tmin || u_sequencer.enable != model_enable) begin
      fail($sformatf("%s: applied %h %h %0d, AHB holds %h %h %0d", where, tile_enable, tmin, u_sequencer.enable,
                     model_tile_enable, model_tmin, model_enable));
    end
  endtask

  // fake stream and exact unit
  bit          traffic = 0;
  int          fill_left;
  bit          filling;
  int          filled_waiting;
  int          stream_left;
  int          fill_total;
  int          start_total;
  int          done_total;
  longint      done_at [$];
  longint      last_drain;
  int          leaf_length [$];
  bit          settings_seen;
  bit          enable_off;

  logic        fill_first_q;
  logic        leaf_waiting_q;
  logic        leaf_start_q;
  logic        stream_idle_q;
  logic        exact_idle_q;
  logic        leaf_done_q;
  logic        count_valid_q;
  logic [3:0]  count_tests_q;
  logic [3:0]  count_ambig_q;

  assign fill_first = fill_first_q;
  assign leaf_start = leaf_start_q;
  assign stream_idle = stream_idle_q;
  assign exact_idle = exact_idle_q;
  assign leaf_done = leaf_done_q;
  assign count_valid = count_valid_q;
  assign count_tests = count_tests_q;
  assign count_ambig = count_ambig_q;

  int          ray_marks [$];
  bit          count_burst = 0;
  int          cover_count_high = 0;
  int          leaves_started = 0;
  int          rays_ordered = 0;
  int          settings_applied = 0;
  logic [7:0]  last_slot_mask;
  logic [7:0]  last_tile_enable;
  logic [31:0] last_tmin;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_first_q <= 1'b0;
      leaf_waiting_q <= 1'b0;
      leaf_start_q <= 1'b0;
      stream_idle_q <= 1'b1;
      exact_idle_q <= 1'b1;
      leaf_done_q <= 1'b0;
      count_valid_q <= 1'b0;
      count_tests_q <= 4'd0;
      count_ambig_q <= 4'd0;
      filling = 0;
      filled_waiting = 0;
      stream_left = 0;
      fill_total = 0;
      start_total = 0;
      done_total = 0;
      done_at.delete();
      leaf_length.delete();
      last_drain = 0;
      ray_marks.delete();
      settings_seen = 0;
      model_test <= 0;
      model_ambig <= 0;
    end else begin
      // order checks on the values before this edge
      if (ray_valid && ray_ready) begin
        ray_marks.push_back(fill_total);
      end
      if (ray_apply) begin
        if (ray_marks.size() == 0) begin
          fail("ray applied without an accepted ray");
        end else begin
          if (start_total != ray_marks[0] || done_total != ray_marks[0] || stream_left != 0 || done_at.size() != 0) begin
            fail($sformatf("ray applied with %0d leaves started and %0d done, mark %0d", start_total, done_total, ray_marks[0]));
          end
          void'(ray_marks.pop_front());
        end
        rays_ordered++;
      end
      if (settings_apply) begin
        settings_seen = 1;
        settings_applied++;
      end
      if (slot_mask != last_slot_mask || tile_enable != last_tile_enable || tmin !== last_tmin) begin
        if (start_total != done_total || stream_left != 0 || done_at.size() != 0) begin
          fail("slot mask or settings changed with a leaf in flight");
        end
      end
      last_slot_mask = slot_mask;
      last_tile_enable = tile_enable;
      last_tmin = tmin;

      // leaf_done of the oldest finished leaf
      leaf_done_q <= 1'b0;
      if (done_at.size() != 0 && done_at[0] <= clk_cycle) begin
        void'(done_at.pop_front());
        leaf_done_q <= 1'b1;
        done_total++;
      end

      // start, on the registered waiting flag and start_allow, up to the limit of a waiting ray
      leaf_start_q <= 1'b0;
      if (leaf_waiting_q && start_allow && stream_left == 0 && !(start_limited && 6'(start_total) == start_limit)) begin
        if (!settings_seen) begin
          fail("leaf started before the settings copy was applied");
        end
        if (enable_off) begin
          fail("leaf started with CONTROL.ENABLE clear");
        end
        if (ray_marks.size() != 0 && start_total >= ray_marks[0]) begin
          fail("leaf younger than a pending ray started");
        end
        leaf_start_q <= 1'b1;
        stream_left = leaf_length.pop_front();
        filled_waiting--;
        start_total++;
        leaves_started++;
      end

      // streaming, verdicts and the exact unit
      count_valid_q <= 1'b0;
      if (stream_left != 0) begin
        stream_left--;
        count_valid_q <= count_burst || $urandom_range(0, 3) != 0;
        count_tests_q <= count_burst ? 4'd8 : 4'($urandom_range(0, 8));
        count_ambig_q <= count_burst ? 4'd8 : 4'($urandom_range(0, 8));
        if (stream_left == 0) begin
          last_drain = clk_cycle + 10;
          done_at.push_back((done_at.size() != 0 ? done_at[$] : clk_cycle) + 10 + $urandom_range(1, 30));
        end
      end
      if (count_valid_q) begin
        model_test <= model_test + 32'(count_tests_q);
        model_ambig <= model_ambig + 32'(count_ambig_q);
      end


      // fill
      fill_first_q <= 1'b0;
      if (filling) begin
        fill_left--;
        if (fill_left == 0) begin
          filling = 0;
          filled_waiting++;
        end
      end else if (traffic && filled_waiting < 2 && $urandom_range(0, 5) == 0) begin
        fill_first_q <= 1'b1;
        fill_total++;
        leaf_length.push_back($urandom_range(1, 40));
        fill_left = $urandom_range(1, 40);
        filling = 1;
      end

      leaf_waiting_q <= filled_waiting != 0;
      stream_idle_q <= stream_left == 0 && clk_cycle >= last_drain;
      exact_idle_q <= done_at.size() == 0;
    end
  end

  // counter history, after each edge
  always @(negedge clk) begin
    history_time[history_next] = $realtime - CLK_HALF;
    history_test[history_next] = model_test;
    history_ambig[history_next] = model_ambig;
    history_next = (history_next + 1) % HISTORY;
  end

  // reset tasks
  task automatic pulse_clk_reset(input int cycles);
    #($urandom_range(1, 900));
    rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      expected_known[i] = 0;
    end
    expected_rays.delete();
    repeat (cycles) @(posedge clk);
    #($urandom_range(1, 900));
    rst_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset(input int cycles);
    @(posedge hclk);
    #20;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #20;
    hresetn = 1'b1;
    model_reset_registers();
    last_was_test = 0;
  endtask

  // random ray traffic without checks of the entry
  bit ray_traffic = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (ray_traffic && $urandom_range(0, 30) == 0) begin
        send_ray(random_vector(), random_vector(), $urandom, 3'($urandom_range(0, 7)));
      end
    end
  end

  // random AHB traffic of the settings
  task automatic random_settings(input int count);
    for (int i = 0; i < count; i++) begin
      queue.push_back(random_transfer(1));
    end
    ahb_run();
  endtask

  task automatic expect_leaves(input int earlier, input string where);
    if (leaves_started == earlier) begin
      fail($sformatf("no leaf started %s", where));
    end
  endtask

  int leaves_before;

  initial begin
    logic [95:0] origin;
    logic [95:0] dir;
    int count;

    model_reset_registers();
    check_status_reset = 0;
    last_test_read = 0;
    for (int i = 0; i < 8; i++) begin
      expected_known[i] = 0;
    end

    // release of both resets, with an access in the first hclk cycle
    #20000;
    rst_n = 1'b1;
    @(posedge hclk);
    #20;
    hresetn = 1'b1;
    queue.push_back(make_transfer(1, 8'h08, 32'h3f80_0000));
    queue.push_back(make_transfer(0, 8'h08, 32'd0));
    ahb_run();
    wait_settings_idle();
    wait_clk(10);
    check_applied("after power-on");

    // ray conversion against the reference, rays back to back
    tests_conversion: begin
      rate_check = 1;
      for (int n = 0; n < 3000; n++) begin
        origin = random_vector();
        dir = random_vector();
        case (n % 10)
          0: conversion_test(origin, dir, {$urandom_range(0, 1) == 0 ? 9'h1ff : 9'h0ff, 23'($urandom_range(1, 100))});
          1: conversion_test(origin, dir, 32'h7f80_0000);
          default: conversion_test(origin, dir, $urandom);
        endcase
      end
      // directed cases: zero, unit axes, largest finite values
      conversion_test(96'd0, {32'h3f80_0000, 32'd0, 32'd0}, 32'h4000_0000);
      conversion_test({32'h3f80_0000, 32'h3f80_0000, 32'h3f80_0000}, 96'd0, 32'h4000_0000);
      conversion_test({32'h7f7f_ffff, 32'h7f7f_ffff, 32'h7f7f_ffff}, {32'h7f7f_ffff, 32'hff7f_ffff, 32'h7f7f_ffff}, 32'h7f7f_ffff);
      conversion_test({32'h0080_0000, 32'h0080_0001, 32'h8080_0000}, {32'h0080_0000, 32'h0090_0000, 32'h0080_0003}, 32'h0000_0001);
      conversion_test({32'h3f80_0000, 32'h4000_0000, 32'h4040_0000}, {32'h3fff_ff80, 32'h3f80_0000, 32'h3f80_0000}, 32'h4000_0000);
      // moment terms just below a power of two, which round up into 2^15
      for (int length = 17; length <= 29; length++) begin
        for (int a = 16384; a < 32768; a++) begin
          longint low;
          longint high;
          int b;
          low = (64'd1 << length) - (64'd1 << (length - 16));
          high = 64'd1 << length;
          b = int'((low + a - 1) / a);
          if (b <= 32767 && longint'(a) * b < high) begin
            count = $urandom_range(0, 3);
            conversion_test({32'd0, integer_float(a, count[0]), 32'd0},
                            {integer_float(b, count[1]), integer_float(16384, 0), 32'd0}, 32'h4000_0000);
            break;
          end
        end
      end
      rate_check = 0;
      wait_clk(40);
      if (expected_rays.size() != 0 || rays_checked < 3000) begin
        fail($sformatf("%0d converted rays checked, %0d never loaded", rays_checked, expected_rays.size()));
      end
      if (rate_transfers < 3000 || rate_largest == 0) begin
        fail($sformatf("ray rate measured on %0d transfers only", rate_transfers));
      end
      $display("ray rate: %0d rays back to back, at most %0d cycles apart", rate_transfers, rate_largest);
      $display("conversion: ties %0d, carries %0d, E=255 %0d, moment ties %0d, moment carries %0d, moment void %0d, underflow %0d, void inputs %0d, denormals %0d, good %0d",
               cover_input_tie, cover_input_carry, cover_exponent_255, cover_moment_tie, cover_moment_carry,
               cover_moment_void, cover_moment_underflow, cover_void_input, cover_denormal, cover_good);
    end

    // registers, back to back
    check_status_reset = 1;
    for (int n = 0; n < 400; n++) begin
      queue.push_back(random_transfer(0));
    end
    queue.push_back(make_transfer(0, 8'h10, 0));
    queue.push_back(make_transfer(0, 8'h14, 0));
    queue.push_back(make_transfer(1, 8'h04, 32'h0000_00a5));
    queue.push_back(make_transfer(0, 8'h04, 0));
    ahb_run();
    wait_settings_idle();
    wait_clk(10);
    check_applied("after register traffic");

    // leaves, rays and settings together
    for (int i = 0; i < 8; i++) begin
      expected_known[i] = 0;
    end
    // full counts at first, so that both counters carry twice into their high halves
    traffic = 1;
    ray_traffic = 1;
    count_burst = 1;
    queue.push_back(make_transfer(1, 8'h00, 32'd1));
    ahb_run();
    for (int round = 0; round < 40; round++) begin
      random_settings(3);
      queue.push_back(make_transfer(1, 8'h00, 32'd1));
      queue.push_back(make_transfer(0, 8'h10, 0));
      queue.push_back(make_transfer(0, 8'h14, 0));
      ahb_run();
      repeat ($urandom_range(20, 200)) @(posedge hclk);
    end
    for (int round = 0; round < 150 && cover_count_high < 4; round++) begin
      queue.push_back(make_transfer(0, 8'h10, 0));
      queue.push_back(make_transfer(0, 8'h00, 0));
      queue.push_back(make_transfer(0, 8'h14, 0));
      ahb_run();
      repeat (200) @(posedge hclk);
    end
    count_burst = 0;
    wait_settings_idle();
    wait_clk(400);
    check_applied("during traffic");
    expect_leaves(0, "in traffic");

    // rays back to back while leaves run, so that a converted ray waits behind the held one
    ray_traffic = 0;
    wait_clk(2);
    while (ray_valid || ray_marks.size() != 0) begin
      @(posedge clk);
    end
    wait_clk(4);
    count = rays_checked;
    for (int n = 0; n < 300; n++) begin
      conversion_test(random_vector(), random_vector(), $urandom);
    end
    wait_clk(2000);
    if (expected_rays.size() != 0 || rays_checked != count + 300) begin
      fail($sformatf("%0d rays checked behind leaves, %0d never loaded", rays_checked - count, expected_rays.size()));
    end
    if (cover_ray_behind == 0) begin
      fail("no converted ray waited behind a held ray");
    end
    for (int i = 0; i < 8; i++) begin
      expected_known[i] = 0;
    end
    ray_traffic = 1;

    // enable held low stops leaf starts
    ahb_write(8'h00, 32'd0);
    wait_settings_idle();
    wait_clk(300);
    enable_off = 1;
    leaves_before = leaves_started;
    wait_clk(600);
    enable_off = 0;
    ahb_write(8'h00, 32'd1);
    wait_settings_idle();
    wait_clk(600);
    expect_leaves(leaves_before, "after ENABLE was set again");

    // clk reset alone, in mid-traffic, with settings that differ from the reset values
    check_status_reset = 0;
    ahb_write(8'h04, 32'h0000_005a);
    ahb_write(8'h08, 32'h3a83_126f);
    wait_settings_idle();
    wait_clk(100);
    for (int n = 0; n < 6; n++) begin
      fork
        pulse_clk_reset($urandom_range(1, 12));
        begin
          queue.push_back(make_transfer(0, 8'h0c, 0));
          queue.push_back(make_transfer(1, 8'h08, $urandom));
          ahb_run();
        end
      join
      wait_settings_idle();
      wait_clk(200);
      check_applied("after a clk reset");
      if (slot_ray != 8'd0 && !ray_traffic) begin
        fail("slots kept their rays over a clk reset");
      end
      wait_clk(300);
    end
    leaves_before = leaves_started;
    wait_clk(1000);
    expect_leaves(leaves_before, "after clk resets");

    // clk reset alone without AHB traffic, with either phase of the request toggle
    for (int n = 0; n < 2; n++) begin
      if (u_settings_cdc.copy_request != 1'(n)) begin
        ahb_write(8'h08, $urandom);
        wait_settings_idle();
      end
      wait_clk(100);
      pulse_clk_reset($urandom_range(1, 12));
      wait_clk(300);
      check_applied("after a clk reset without AHB traffic");
      leaves_before = leaves_started;
      wait_clk(600);
      expect_leaves(leaves_before, "after a clk reset without AHB traffic");
    end

    // long clk reset: counter reads complete at once with zero
    ray_traffic = 0;
    wait_clk(100);
    rst_n = 1'b0;
    wait_clk(20);
    repeat (4) @(posedge hclk);
    clk_reset_long = 1;
    queue.push_back(make_transfer(0, 8'h0c, 0));
    queue.push_back(make_transfer(0, 8'h10, 0));
    queue.push_back(make_transfer(0, 8'h14, 0));
    queue.push_back(make_transfer(0, 8'h0c, 0));
    queue.push_back(make_transfer(1, 8'h04, 32'h0000_0033));
    ahb_run();
    clk_reset_long = 0;
    if (slot_ray != 8'd0) begin
      fail("slots kept their rays over a clk reset");
    end
    #300;
    rst_n = 1'b1;
    wait_settings_idle();
    wait_clk(200);
    check_applied("after a long clk reset");
    queue.push_back(make_transfer(0, 8'h10, 0));
    queue.push_back(make_transfer(0, 8'h0c, 0));
    ahb_run();
    ray_traffic = 1;

    // a counter read caught by a clk reset
    for (int n = 0; n < 4; n++) begin
      fork
        begin
          queue.push_back(make_transfer(0, 8'h10, 0));
          ahb_run();
        end
        begin
          #($urandom_range(100, 3000));
          rst_n = 1'b0;
          #($urandom_range(3000, 9000));
          rst_n = 1'b1;
        end
      join
      queue.push_back(make_transfer(0, 8'h14, 0));
      queue.push_back(make_transfer(0, 8'h10, 0));
      queue.push_back(make_transfer(0, 8'h0c, 0));
      ahb_run();
      wait_settings_idle();
      wait_clk(100);
    end

    // hclk reset alone, in mid-traffic, then an access in its first cycle
    for (int n = 0; n < 4; n++) begin
      ahb_write(8'h04, 32'h0000_0011 << n);
      wait_clk($urandom_range(0, 40));
      pulse_hclk_reset($urandom_range(1, 6));
      queue.push_back(make_transfer(0, 8'h04, 0));
      queue.push_back(make_transfer(0, 8'h0c, 0));
      ahb_run();
      wait_settings_idle();
      wait_clk(300);
      check_applied("after an hclk reset");
    end
    leaves_before = leaves_started;
    wait_clk(1000);
    expect_leaves(leaves_before, "after hclk resets");

    // clk reset while hresetn is low: the reset values apply
    ahb_write(8'h04, 32'h0000_000f);
    wait_settings_idle();
    wait_clk(200);
    @(posedge hclk);
    #20;
    hresetn = 1'b0;
    model_reset_registers();
    wait_clk(10);
    pulse_clk_reset(5);
    wait_clk(200);
    if (tile_enable != 8'hff || tmin != 32'd0 || u_sequencer.enable != 1'b1) begin
      fail("reset values not applied after a clk reset during an hclk reset");
    end
    leaves_before = leaves_started;
    wait_clk(1000);
    expect_leaves(leaves_before, "during an hclk reset");
    @(posedge hclk);
    #20;
    hresetn = 1'b1;
    queue.push_back(make_transfer(0, 8'h00, 0));
    ahb_run();
    wait_settings_idle();
    wait_clk(300);
    check_applied("after both resets");

    // drain
    traffic = 0;
    ray_traffic = 0;
    wait_clk(3000);
    if (!ray_ready) begin
      fail("ray port stuck");
    end

    if (cover_count_high < 4) begin
      fail("the counters never carried twice into their high halves");
    end
    if (cover_input_tie == 0 || cover_input_carry == 0 || cover_exponent_255 == 0 || cover_moment_tie == 0 ||
        cover_moment_carry == 0 || cover_moment_void == 0 || cover_moment_underflow == 0 || cover_denormal == 0) begin
      fail("a conversion case was never reached");
    end
    if (rays_ordered < 50 || leaves_started < 100 || count_reads < 50 || count_zero_reads == 0 || count_shared_reads == 0) begin
      fail($sformatf("too little traffic: %0d rays, %0d leaves, %0d counter reads", rays_ordered, leaves_started, count_reads));
    end
    $display("rays behind a held ray: %0d cycles", cover_ray_behind);
    $display("traffic: %0d rays applied in order, %0d leaves, %0d settings applied, %0d counter reads, %0d zero, %0d shared",
             rays_ordered, leaves_started, settings_applied, count_reads, count_zero_reads, count_shared_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
