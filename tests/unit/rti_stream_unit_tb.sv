`timescale 1ns / 1ps

module rti_stream_unit_tb;

  localparam int MAX_TRIANGLES = 16384;
  localparam int MAX_TRANSFERS = 16384;
  localparam int LATENCY = 10;
  localparam int HISTORY = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // ports of the group
  logic              fill_valid;
  logic              fill_ready;
  logic              port_ready;
  logic [511:0]      fill_data;
  logic              fill_last;
  logic              fill_first;
  logic              leaf_start;
  logic              stream_idle;
  logic              count_valid;
  logic [3:0]        count_tests;
  logic [3:0]        count_ambig;
  logic              start_allow;
  logic [7:0]        slot_mask;
  logic              head_valid;
  logic [479:0]      head_word;
  logic [7:0]        head_mask;
  logic              head_last;
  logic              head_pop;
  logic [3:0]        tri_valid;
  logic [3:0][227:0] tri_in;
  logic [7:0][1:0]   verdict;

  // internal wiring
  logic              read_valid;
  logic              read_bank;
  logic [7:0]        read_address;
  logic              read_start;
  logic [1:0][8:0]   write_limit;
  logic [1:0]        leaf_full;
  logic [1:0][7:0]   leaf_length;
  logic [1:0]        leaf_closing;
  logic [7:0]        closing_length;
  logic [7:0][127:0] sram_data;
  logic              tag_valid;
  logic [1:0]        tag_leaf;
  logic [7:0]        tag_address;
  logic              tag_last;
  logic              tag_epoch;
  logic              rewind_valid;
  logic [1:0]        rewind_leaf;
  logic [7:0]        rewind_address;
  logic [1:0]        accept_leaf;
  logic [7:0]        accept_address;
  logic              queue_full;
  logic              queue_empty;
  logic              issue_busy;
  logic              push;
  logic [7:0]        push_mask;
  logic              push_last;
  logic [479:0]      word_out;

  // the top masks the port's ready with the reset
  assign port_ready = fill_ready & rst_n;

  rti_tri_buffer u_tri_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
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
    .rst_n(rst_n),
    .start_allow(start_allow),
    .start_limited(1'b0),
    .start_limit(6'd0),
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

  rti_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .sram_data(sram_data),
    .tri_valid(tri_valid),
    .tri_in(tri_in),
    .word_out(word_out)
  );

  rti_verdict u_verdict (
    .clk(clk),
    .rst_n(rst_n),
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

  rti_cand_queue u_cand_queue (
    .clk(clk),
    .rst_n(rst_n),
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

  // random numbers, xorshift64
  longint unsigned seed = 64'h9e3779b97f4a7c15;

  function automatic longint unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // reduced triangle, written out bit by bit from the word layout
  function automatic logic [227:0] reduce(logic [479:0] word);
    logic [227:0] result;
    for (int line = 0; line < 3; line++) begin
      int base = 112 * line;
      result[76 * line +: 10] = word[base + 6 +: 10];
      result[76 * line + 10 +: 10] = word[base + 22 +: 10];
      result[76 * line + 20 +: 10] = word[base + 38 +: 10];
      result[76 * line + 30 +: 10] = word[base + 62 +: 10];
      result[76 * line + 40 +: 10] = word[base + 78 +: 10];
      result[76 * line + 50 +: 10] = word[base + 94 +: 10];
      result[76 * line + 60 +: 8] = word[base + 48 +: 8];
      result[76 * line + 68 +: 8] = word[base + 104 +: 8];
    end
    return result;
  endfunction

  // behavioural tile: the verdict of tile i is bits 2i+1:2i of tri_in, with 11 read as a miss
  function automatic logic [1:0] tile_verdict(logic [227:0] triangle, int tile);
    logic [1:0] code;
    code = triangle[2 * tile +: 2];
    return (code == 2'b11) ? 2'b00 : code;
  endfunction

  // place a verdict code for tile i into the word bits behind tri_in bits 2i+1:2i
  function automatic logic [511:0] set_code(logic [511:0] word, int tile, logic [1:0] code);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      int position = 2 * tile + bit_index;
      if (position < 10) begin
        word[6 + position] = code[bit_index];
      end else begin
        word[22 + position - 10] = code[bit_index];
      end
    end
    return word;
  endfunction

  // tiles
  logic [7:0]        tile_valid;
  logic [7:0][227:0] tile_input;
  logic [7:0][1:0]   tile_stage1;
  logic [7:0][1:0]   tile_stage2;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_valid[tile] <= tri_valid[tile % 4];
      tile_input[tile] <= tri_in[tile % 4];
      tile_stage1[tile] <= tile_valid[tile] ? tile_verdict(tile_input[tile], tile) : 2'b00;
      tile_stage2[tile] <= tile_stage1[tile];
      verdict[tile] <= tile_stage2[tile];
    end
  end

  // SRAM write
  // The platform's model ORs a write into the old word, which the macro does not do. The word
  // is cleared just ahead of every write so that the model stores the written word alone.
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_fix
    for (genvar part = 0; part < 4; part++) begin : g_part
      always @(negedge clk) begin
        if (u_tri_buffer.bank_write[bank]) begin
          u_tri_buffer.g_bank[bank].g_part[part].u_sram.u_ram.mem[u_tri_buffer.bank_address[bank]] = '0;
        end
      end
    end
  end

  // expected stream
  logic [511:0] triangle_word [MAX_TRIANGLES];
  bit           triangle_bank [MAX_TRIANGLES];
  int           triangle_address [MAX_TRIANGLES];
  bit           triangle_last [MAX_TRIANGLES];
  bit           triangle_needed [MAX_TRIANGLES];
  logic [7:0]   triangle_mask [MAX_TRIANGLES];
  int           triangle_count;
  int           leaf_count;
  int           leaf_first_triangle [MAX_TRIANGLES];

  logic [511:0] transfer_data [MAX_TRANSFERS];
  bit           transfer_last [MAX_TRANSFERS];
  bit           transfer_first [MAX_TRANSFERS];
  int           transfer_count;
  int           leaf_position;

  task automatic add_transfers(int length, bit mark_last, int candidate_percent);
    for (int index = 0; index < length; index++) begin
      logic [511:0] word;
      bit port_last;
      bit leaf_end;
      for (int part = 0; part < 8; part++) begin
        word[64 * part +: 64] = next_random();
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (chance(candidate_percent)) begin
          word = set_code(word, tile, chance(30) ? 2'b10 : 2'b01);
        end else begin
          word = set_code(word, tile, chance(50) ? 2'b11 : 2'b00);
        end
      end
      port_last = mark_last && (index == length - 1);
      leaf_end = port_last || (leaf_position == 255);
      transfer_data[transfer_count] = word;
      transfer_last[transfer_count] = port_last;
      transfer_first[transfer_count] = leaf_position == 0;
      transfer_count++;
      if (leaf_position == 0) begin
        leaf_first_triangle[leaf_count] = triangle_count;
      end
      triangle_word[triangle_count] = word;
      triangle_bank[triangle_count] = leaf_count[0];
      triangle_address[triangle_count] = leaf_position;
      triangle_last[triangle_count] = leaf_end;
      triangle_count++;
      if (leaf_end) begin
        leaf_position = 0;
        leaf_count++;
      end else begin
        leaf_position++;
      end
    end
  endtask

  // fill driver
  int  transfer_index = 0;
  int  fill_gap_percent;

  // the next word is offered in reset as well, where it must not be taken
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= transfer_count != 0;
      fill_data <= transfer_data[0];
      fill_last <= transfer_last[0];
      transfer_index <= 0;
    end else begin
      automatic int index = transfer_index;
      if (fill_valid && port_ready) begin
        index++;
        transfer_index <= index;
      end
      if (fill_valid && !port_ready) begin
        fill_valid <= 1'b1;
      end else if (index < transfer_count && !chance(fill_gap_percent)) begin
        fill_valid <= 1'b1;
        fill_data <= transfer_data[index];
        fill_last <= transfer_last[index];
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // exact unit model
  int  exact_cost;
  bit  exact_fast;
  bit  exact_hold;
  bit  exact_started;
  int  exact_left;
  logic pop_register;

  function automatic int popcount(logic [7:0] value);
    int total = 0;
    for (int index = 0; index < 8; index++) begin
      total += int'(value[index]);
    end
    return total;
  endfunction

  assign head_pop = exact_fast ? (head_valid && !exact_hold) : pop_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_register <= 1'b0;
      exact_started <= 1'b0;
    end else begin
      pop_register <= 1'b0;
      if (pop_register || exact_fast) begin
        exact_started <= 1'b0;
      end else if (head_valid && !exact_hold) begin
        if (!exact_started) begin
          exact_started <= 1'b1;
          exact_left <= (head_mask == 8'd0) ? 1 : exact_cost * popcount(head_mask);
        end else if (exact_left <= 1) begin
          pop_register <= 1'b1;
        end else begin
          exact_left <= exact_left - 1;
        end
      end
    end
  end

  // scoreboard
  int          errors;
  int          cycle = 0;
  bit          history_valid [HISTORY];
  bit          history_bank [HISTORY];
  int          history_address [HISTORY];
  logic [479:0] history_word [HISTORY];
  logic [479:0] shadow [2][256];
  int          accepted;
  int          entry_scan;
  int          entries_popped;
  int          drops;
  int          leaf_rewinds;
  int          deep_rewinds;
  bit          refill_blocked [2];
  int          newest_last [2];
  int          leaf_starts;
  int          fill_firsts;
  int          fill_transfers;
  bit          first_expected;
  int          read_gaps;
  bit          gap_watch;
  int          reads_seen;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  bit reset_seen = 1'b0;

  // The SRAM output is undefined after a cycle without a read, so the read word register may
  // take a bank's output only at the edge after that bank was read.
  bit bank_was_read [2];

  always @(posedge clk) begin
    if (rst_n && u_broadcast.u_word_gate.enable) begin
      if (u_broadcast.array_select != 2'b01 && u_broadcast.array_select != 2'b10) begin
        fail($sformatf("bank select %b at the read word register", u_broadcast.array_select));
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (u_broadcast.array_select[bank] && !bank_was_read[bank]) begin
          fail($sformatf("read word register takes bank %0d, which was not read", bank));
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_was_read[bank] = u_tri_buffer.bank_read[bank];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
  end

  always @(posedge clk) begin
    automatic int now = cycle % HISTORY;
    automatic int three_back = (cycle - 3 + HISTORY) % HISTORY;
    automatic int latency_back = (cycle - LATENCY + HISTORY) % HISTORY;

    if (!rst_n) begin
      if (reset_seen && port_ready) begin
        fail("fill_ready high in reset");
      end
      history_valid[now] = 1'b0;
    end else begin
      // reads reach the array at this edge, ahead of any write
      history_valid[now] = read_valid;
      history_bank[now] = read_bank;
      history_address[now] = read_address;
      history_word[now] = shadow[read_bank][read_address];
      if (read_valid) begin
        reads_seen++;
      end
      if (gap_watch && !read_valid) begin
        read_gaps++;
      end
      // a bank is refilled only after the last read of its newest leaf
      if (read_valid && leaf_start) begin
        newest_last[read_bank] = leaf_length_of(leaf_starts) - 1;
        refill_blocked[read_bank] = newest_last[read_bank] != 0;
      end else if (read_valid && read_address == newest_last[read_bank]) begin
        refill_blocked[read_bank] = 1'b0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (u_tri_buffer.bank_write[bank] && refill_blocked[bank]) begin
          fail($sformatf("bank %0d refilled before the last read of its leaf", bank));
        end
        if (u_tri_buffer.bank_enable[bank] && u_tri_buffer.bank_write[bank]) begin
          shadow[bank][u_tri_buffer.bank_address[bank]] = u_tri_buffer.write_word[479:0];
        end
        if (u_tri_buffer.bank_read[bank] && u_tri_buffer.bank_write[bank]) begin
          fail("read and write on one bank");
        end
      end

      // broadcast three cycles after the read address
      for (int row = 0; row < 4; row++) begin
        if (tri_valid[row] !== history_valid[three_back]) begin
          fail($sformatf("tri_valid of row %0d", row));
        end else if (tri_valid[row] && tri_in[row] !== reduce(history_word[three_back])) begin
          fail($sformatf("tri_in of row %0d", row));
        end
      end

      // fill port
      if (fill_first !== first_expected) begin
        fail("fill_first");
      end
      first_expected = 1'b0;
      if (fill_valid && port_ready) begin
        first_expected = transfer_first[transfer_index];
        if (fill_data !== transfer_data[transfer_index] || fill_last !== transfer_last[transfer_index]) begin
          fail("fill driver");
        end
        fill_transfers++;
      end
      if (fill_first) begin
        fill_firsts++;
      end

      // accepted triangles, in order, exactly LATENCY cycles after their read
      if (count_valid) begin
        if (accepted >= triangle_count) begin
          fail("triangle accepted beyond the filled ones");
        end else begin
          automatic int index = accepted;
          automatic logic [227:0] reduced = reduce(triangle_word[index][479:0]);
          automatic logic [7:0] mask = 8'd0;
          automatic int ambiguous = 0;
          for (int tile = 0; tile < 8; tile++) begin
            automatic logic [1:0] code = tile_verdict(reduced, tile);
            if (slot_mask[tile] && code != 2'b00) begin
              mask[tile] = 1'b1;
            end
            if (slot_mask[tile] && code == 2'b10) begin
              ambiguous++;
            end
          end
          triangle_mask[index] = mask;
          triangle_needed[index] = (mask != 8'd0) || triangle_last[index];
          if (!history_valid[latency_back] || history_bank[latency_back] != triangle_bank[index]
              || history_address[latency_back] != triangle_address[index]) begin
            fail($sformatf("triangle %0d not read %0d cycles before acceptance", index, LATENCY));
          end else if (history_word[latency_back] !== triangle_word[index][479:0]) begin
            fail($sformatf("triangle %0d read overwritten data", index));
          end
          if (int'(count_tests) != popcount(slot_mask)) begin
            fail("count_tests");
          end
          if (int'(count_ambig) != ambiguous) begin
            fail("count_ambig");
          end
          accepted++;
        end
      end

      // queue entries at the exact unit
      if (head_pop && head_valid) begin
        while (entry_scan < accepted && !triangle_needed[entry_scan]) begin
          entry_scan++;
        end
        if (entry_scan >= accepted) begin
          fail("entry without an accepted triangle");
        end else begin
          if (head_word !== triangle_word[entry_scan][479:0]) begin
            fail($sformatf("entry word of triangle %0d", entry_scan));
          end
          if (head_mask !== triangle_mask[entry_scan]) begin
            fail($sformatf("entry mask of triangle %0d: %h, expected %h", entry_scan, head_mask, triangle_mask[entry_scan]));
          end
          if (head_last !== triangle_last[entry_scan]) begin
            fail($sformatf("entry leaf end of triangle %0d", entry_scan));
          end
          entry_scan++;
          entries_popped++;
        end
      end

      // drops, and whether the rewind crosses back into an earlier leaf
      if (rewind_valid) begin
        drops++;
        if (u_read_issue.next_leaf != rewind_leaf + 2'd1) begin
          leaf_rewinds++;
        end
        if (u_read_issue.next_leaf == rewind_leaf + 2'd3) begin
          deep_rewinds++;
        end
      end

      if (leaf_start) begin
        leaf_starts++;
        if (leaf_starts > leaf_count) begin
          fail("leaf_start without a filled leaf");
        end
      end

      // idle means nothing of a started leaf is left
      if (stream_idle) begin
        if (head_valid || (leaf_starts > 0 && accepted != leaf_first_triangle[leaf_starts - 1] + leaf_length_of(leaf_starts - 1))) begin
          fail("stream_idle while work is left");
        end
      end
    end
  end

  function automatic int leaf_length_of(int leaf);
    int index = leaf_first_triangle[leaf];
    int length = 1;
    while (!triangle_last[index]) begin
      index++;
      length++;
    end
    return length;
  endfunction

  // phases
  task automatic clear_model();
    triangle_count = 0;
    leaf_count = 0;
    transfer_count = 0;
    leaf_position = 0;
    accepted = 0;
    entry_scan = 0;
    leaf_starts = 0;
    fill_firsts = 0;
    fill_transfers = 0;
    first_expected = 1'b0;
    refill_blocked[0] = 1'b0;
    refill_blocked[1] = 1'b0;
  endtask

  task automatic drain(string name, int limit);
    int waited = 0;
    while (!(transfer_index == transfer_count && accepted == triangle_count && !head_valid && stream_idle
             && leaf_starts == leaf_count)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no progress, %0d of %0d transfers, %0d of %0d triangles accepted",
                       name, transfer_index, transfer_count, accepted, triangle_count));
        return;
      end
    end
    if (fill_firsts != leaf_count) begin
      fail($sformatf("%s: %0d fill_first pulses for %0d leaves", name, fill_firsts, leaf_count));
    end
    $display("phase %s: %0d leaves, %0d triangles, %0d drops so far, %0d rewinds into an earlier leaf so far, cycle %0d",
             name, leaf_count, triangle_count, drops, leaf_rewinds, cycle);
  endtask

  // a one-triangle leaf is offered during the reset and must be taken in the first cycle after it
  task automatic reset_group(int length);
    @(negedge clk);
    rst_n = 1'b0;
    clear_model();
    add_transfers(1, 1'b1, 50);
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (port_ready !== 1'b1 || fill_valid !== 1'b1) begin
      fail("no transfer offered and allowed in the cycle after a reset");
    end
    if (head_valid !== 1'b0 || leaf_full !== 2'b00 || count_valid !== 1'b0) begin
      fail("state left over after reset");
    end
    @(posedge clk);
    #0.1;
    if (transfer_index != 1) begin
      fail("first transfer after a reset not taken");
    end
  endtask

  int stalled_transfers;
  int idle_before;
  int idle_after;

  initial begin
    longint unsigned seed_argument;
    if ($value$plusargs("seed=%d", seed_argument)) begin
      seed = seed ^ (seed_argument * 64'h2545f4914f6cdd1d);
    end
    errors = 0;
    deep_rewinds = 0;
    drops = 0;
    leaf_rewinds = 0;
    read_gaps = 0;
    gap_watch = 1'b0;
    reads_seen = 0;
    fill_gap_percent = 0;
    exact_cost = 4;
    exact_fast = 1'b0;
    exact_hold = 1'b0;
    start_allow = 1'b1;
    slot_mask = 8'hff;
    clear_model();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        shadow[bank][address] = 'x;
      end
    end

    // reset, then a transfer in the first cycle that fill_ready allows
    add_transfers(1, 1'b1, 50);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (port_ready !== 1'b1 || fill_valid !== 1'b1) begin
      fail("no transfer offered and allowed in the first cycle after reset");
    end
    @(posedge clk);
    #0.1;
    if (transfer_index != 1) begin
      fail("first transfer after reset not taken");
    end
    drain("reset", 200);

    // leaf lengths of the port, 257 transfers making leaves of 256 and 1
    add_transfers(2, 1'b1, 50);
    add_transfers(13, 1'b1, 30);
    add_transfers(64, 1'b1, 10);
    add_transfers(256, 1'b1, 5);
    add_transfers(257, 1'b1, 5);
    add_transfers(1, 1'b1, 50);
    drain("lengths", 20000);
    if (leaf_count != 8) begin
      fail($sformatf("leaf count %0d after the length phase", leaf_count));
    end

    // fill_ready with both banks full and no leaf allowed to start
    start_allow = 1'b0;
    add_transfers(5, 1'b1, 20);
    add_transfers(7, 1'b1, 20);
    add_transfers(9, 1'b1, 20);
    stalled_transfers = fill_transfers;
    repeat (100) @(posedge clk);
    stalled_transfers = fill_transfers - stalled_transfers;
    if (stalled_transfers != 5 + 7 + 1) begin
      fail($sformatf("%0d transfers taken with both banks full, expected %0d", stalled_transfers, 5 + 7 + 1));
    end
    if (port_ready || leaf_full != 2'b11) begin
      fail("fill_ready, or a bank not full, with both banks filled");
    end
    start_allow = 1'b1;
    drain("stall", 2000);

    // back-to-back leaves of 64 with few candidates: no read gap after the second leaf
    exact_fast = 1'b1;
    for (int leaf = 0; leaf < 12; leaf++) begin
      add_transfers(64, 1'b1, 1);
    end
    wait (leaf_starts == leaf_count - 10);
    gap_watch = 1'b1;
    wait (leaf_starts == leaf_count);
    gap_watch = 1'b0;
    if (read_gaps != 0) begin
      fail($sformatf("%0d read gaps between leaves of 64", read_gaps));
    end
    drain("throughput", 5000);

    // the same at the shortest leaf that streams without a gap
    read_gaps = 0;
    for (int leaf = 0; leaf < 12; leaf++) begin
      add_transfers(12, 1'b1, 1);
    end
    wait (leaf_starts == leaf_count - 10);
    gap_watch = 1'b1;
    wait (leaf_starts == leaf_count);
    gap_watch = 1'b0;
    if (read_gaps != 0) begin
      fail($sformatf("%0d read gaps between leaves of 12", read_gaps));
    end
    drain("short throughput", 5000);

    // leaves of 8 are reported only
    read_gaps = 0;
    for (int leaf = 0; leaf < 12; leaf++) begin
      add_transfers(8, 1'b1, 1);
    end
    wait (leaf_starts == leaf_count - 10);
    gap_watch = 1'b1;
    wait (leaf_starts == leaf_count);
    gap_watch = 1'b0;
    $display("read gaps over 9 boundaries between leaves of 8: %0d", read_gaps);
    drain("leaves of 8", 5000);

    // overload: short leaves, many candidates, slow exact unit
    exact_fast = 1'b0;
    exact_cost = 4;
    for (int leaf = 0; leaf < 150; leaf++) begin
      add_transfers(chance(70) ? pick(1, 16) : pick(17, 60), 1'b1, pick(5, 60));
    end
    drain("overload", 200000);
    if (drops == 0 || leaf_rewinds == 0 || deep_rewinds == 0) begin
      fail("overload phase made no drop, or no rewind into an earlier leaf, or none across two leaves");
    end

    // slot masks
    slot_mask = 8'h00;
    for (int leaf = 0; leaf < 40; leaf++) begin
      add_transfers(pick(1, 20), 1'b1, 50);
    end
    drain("empty mask", 50000);
    slot_mask = 8'ha5;
    exact_cost = 6;
    for (int leaf = 0; leaf < 60; leaf++) begin
      add_transfers(pick(1, 30), 1'b1, 60);
    end
    drain("mask a5", 100000);
    slot_mask = 8'hff;

    // random fill gaps, exact rates and leaf lengths up to 256
    fill_gap_percent = 30;
    for (int leaf = 0; leaf < 60; leaf++) begin
      add_transfers(chance(20) ? pick(100, 300) : pick(1, 24), chance(90), pick(0, 40));
      if (transfer_count > MAX_TRANSFERS - 400) begin
        break;
      end
    end
    if (leaf_position != 0) begin
      add_transfers(1, 1'b1, 10);
    end
    exact_cost = 3;
    fork
      begin
        repeat (6) begin
          repeat (pick(200, 600)) @(posedge clk);
          exact_hold = 1'b1;
          repeat (pick(20, 80)) @(posedge clk);
          exact_hold = 1'b0;
        end
      end
      drain("random", 400000);
    join
    fill_gap_percent = 0;

    // reset in mid traffic
    for (int leaf = 0; leaf < 20; leaf++) begin
      add_transfers(pick(1, 40), 1'b1, 40);
    end
    repeat (150) @(posedge clk);
    reset_group(3);
    for (int leaf = 0; leaf < 30; leaf++) begin
      add_transfers(pick(1, 40), 1'b1, 40);
    end
    drain("after reset", 100000);

    $display("reads %0d, drops %0d, rewinds into an earlier leaf %0d, of them across two boundaries %0d, entries popped %0d",
             reads_seen, drops, leaf_rewinds, deep_rewinds, entries_popped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: time limit");
    $finish;
  end

endmodule
