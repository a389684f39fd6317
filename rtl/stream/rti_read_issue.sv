module rti_read_issue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start_allow,
  input  logic             start_limited,
  input  logic [5:0]       start_limit,
  output logic             leaf_start,

  input  logic [1:0]       leaf_full,
  input  logic [1:0][7:0]  leaf_length,
  input  logic [1:0]       leaf_closing,
  input  logic [7:0]       closing_length,
  output logic [1:0][8:0]  write_limit,

  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  output logic             read_start,

  output logic             tag_valid,
  output logic [1:0]       tag_leaf,
  output logic [7:0]       tag_address,
  output logic             tag_last,
  output logic             tag_epoch,

  input  logic             rewind_valid,
  input  logic [1:0]       rewind_leaf,
  input  logic [7:0]       rewind_address,
  input  logic [1:0]       accept_leaf,
  input  logic [7:0]       accept_address,
  input  logic             queue_full,

  output logic             issue_busy
);

  logic            active;
  logic [1:0]      current_leaf;
  logic [7:0]      current_address;
  logic [7:0]      current_end;
  logic [1:0]      next_leaf;
  logic [3:0][7:0] leaf_end;
  logic [1:0]      busy;
  logic [1:0]      busy_next;
  logic [1:0]      next_leaf_next;
  logic            epoch;

  logic            rewind_seen;
  logic [1:0]      rewind_seen_leaf;
  logic [7:0]      rewind_seen_address;
  logic            rewind_pending;
  logic [1:0]      target_leaf;
  logic [7:0]      target_address;
  logic            queue_space;

  logic [1:0]      read_leaf;
  logic            read_last;
  logic            read_epoch;
  logic [8:1]      stage_valid;
  logic [8:1][1:0] stage_leaf;
  logic [8:1][7:0] stage_address;
  logic [8:1]      stage_last;
  logic [8:1]      stage_epoch;

  logic            start_now;
  logic [5:0]      start_total;
  logic [5:2]      start_upper;
  logic            start_stop;
  logic            issue_now;
  logic            resume;
  logic            current_last;
  logic [1:0]      follow_leaf;
  logic [1:0]      leaf_distance;
  logic            start_bank;
  logic            start_ready;
  logic [7:0]      start_end;
  logic [1:0]      outstanding;

  assign start_bank = next_leaf[0];
  assign start_ready = leaf_full[start_bank] | leaf_closing[start_bank];
  assign start_end = leaf_full[start_bank] ? leaf_length[start_bank] : closing_length;
  assign start_stop = start_limited & (start_total == start_limit);
  assign start_now = !active & !rewind_pending & !rewind_seen & start_ready & start_allow & !start_stop;
  assign issue_now = active & !rewind_seen;
  assign resume = rewind_pending & queue_space;
  assign current_last = current_address == current_end;
  assign follow_leaf = current_leaf + 2'd1;
  assign leaf_distance = next_leaf - current_leaf;

  // rewind and queue status, north end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_seen <= 1'b0;
      queue_space <= 1'b0;
    end else begin
      rewind_seen <= rewind_valid;
      queue_space <= !queue_full;
    end
  end

  always_ff @(posedge clk) begin
    rewind_seen_leaf <= rewind_leaf;
    rewind_seen_address <= rewind_address;
  end

  // issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_leaf <= 2'd0;
      current_address <= 8'd0;
      current_end <= 8'd0;
      next_leaf <= 2'd0;
      epoch <= 1'b0;
      rewind_pending <= 1'b0;
      target_leaf <= 2'd0;
      target_address <= 8'd0;
    end else if (rewind_seen) begin
      epoch <= !epoch;
      rewind_pending <= 1'b1;
      target_leaf <= rewind_seen_leaf;
      target_address <= rewind_seen_address;
      active <= 1'b0;
    end else if (resume) begin
      rewind_pending <= 1'b0;
      active <= 1'b1;
      current_leaf <= target_leaf;
      current_address <= target_address;
      current_end <= leaf_end[target_leaf];
    end else if (active) begin
      if (!current_last) begin
        current_address <= current_address + 8'd1;
      end else if (follow_leaf != next_leaf) begin
        current_leaf <= follow_leaf;
        current_address <= 8'd0;
        current_end <= leaf_end[follow_leaf];
      end else begin
        active <= 1'b0;
      end
    end else if (start_now) begin
      next_leaf <= next_leaf + 2'd1;
      current_leaf <= next_leaf;
      current_address <= 8'd1;
      current_end <= start_end;
      active <= start_end != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      leaf_end[next_leaf] <= start_end;
    end
  end

  // Starts counted here as in the sequencer. A waiting ray sets the limit, so that no younger
  // leaf starts on the edge before the sequencer sees the last older start and drops start_allow.
  // The leaf pointer counts the starts too, so it gives the low bits.
  assign start_total = {start_upper, next_leaf};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_upper <= 4'd0;
    end else if (start_now && next_leaf == 2'd3) begin
      start_upper <= start_upper + 4'd1;
    end
  end

  // last read of each bank's newest leaf releases the bank for refill
  always_comb begin
    busy_next = busy;
    if (start_now) begin
      busy_next[start_bank] = start_end != 8'd0;
    end
    if (issue_now & current_last & (leaf_distance != 2'd3)) begin
      busy_next[current_leaf[0]] = 1'b0;
    end
  end

  assign next_leaf_next = start_now ? next_leaf + 2'd1 : next_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
    end else begin
      busy <= busy_next;
    end
  end

  // refill limit per bank
  // A bank holding unaccepted reads of an older leaf than the accepted one may
  // still be replayed from address 0, so its limit is 0 then.
  assign outstanding = next_leaf_next - accept_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_limit <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (busy_next[bank]) begin
          write_limit[bank] <= 9'd0;
        end else if (outstanding == 2'd0) begin
          write_limit[bank] <= 9'd256;
        end else if (accept_leaf[0] == bank[0]) begin
          write_limit[bank] <= (outstanding == 2'd3) ? 9'd0 : {1'b0, accept_address};
        end else begin
          write_limit[bank] <= outstanding[1] ? 9'd0 : 9'd256;
        end
      end
    end
  end

  // read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
    end else begin
      read_valid <= issue_now | start_now;
      read_start <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      read_leaf <= next_leaf;
      read_address <= 8'd0;
      read_last <= start_end == 8'd0;
    end else begin
      read_leaf <= current_leaf;
      read_address <= current_address;
      read_last <= current_last;
    end
    read_epoch <= epoch;
  end

  assign read_bank = read_leaf[0];
  assign leaf_start = read_start;

  // read tags, cycles 1 to 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], read_valid};
    end
  end

  // Each stage stores the complement of the one before, so that no inverter sits between the
  // flops, which have only an inverted output. Odd stages hold the complement.
  always_ff @(posedge clk) begin
    stage_leaf <= ~{stage_leaf[7:1], read_leaf};
    stage_address <= ~{stage_address[7:1], read_address};
    stage_last <= ~{stage_last[7:1], read_last};
    stage_epoch <= ~{stage_epoch[7:1], read_epoch};
  end

  assign tag_valid = stage_valid[8];
  assign tag_leaf = stage_leaf[8];
  assign tag_address = stage_address[8];
  assign tag_last = stage_last[8];
  assign tag_epoch = stage_epoch[8];

  assign issue_busy = active | rewind_pending | rewind_seen | start_now | read_valid | (|stage_valid);

endmodule
