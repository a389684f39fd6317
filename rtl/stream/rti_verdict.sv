module rti_verdict (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       slot_mask,
  input  logic [7:0][1:0]  verdict,

  input  logic             tag_valid,
  input  logic [1:0]       tag_leaf,
  input  logic [7:0]       tag_address,
  input  logic             tag_last,
  input  logic             tag_epoch,

  input  logic             queue_full,
  input  logic             queue_empty,
  input  logic             issue_busy,

  output logic             push,
  output logic [7:0]       push_mask,
  output logic             push_last,

  output logic             rewind_valid,
  output logic [1:0]       rewind_leaf,
  output logic [7:0]       rewind_address,
  output logic [1:0]       accept_leaf,
  output logic [7:0]       accept_address,

  output logic             count_valid,
  output logic [3:0]       count_tests,
  output logic [3:0]       count_ambig,
  output logic             stream_idle
);

  logic [3:0][3:0] row_capture;
  logic [7:0][1:0] captured;
  logic [7:0]      candidate;
  logic [7:0]      ambiguous;
  logic [3:0]      ambiguous_count;
  logic [3:0]      slot_count;
  logic [3:0]      test_count;

  logic            merge_valid;
  logic [1:0]      merge_leaf;
  logic [7:0]      merge_address;
  logic            merge_last;
  logic            merge_epoch;
  logic            merge_needed;
  logic [3:0]      merge_ambig;

  logic            epoch;
  logic            current;
  logic            drop;
  logic            accept;

  // verdict capture, one register per row
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      row_capture[row] <= {verdict[row + 4], verdict[row]};
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign captured[row] = row_capture[row][1:0];
    assign captured[row + 4] = row_capture[row][3:2];
  end

  // masked verdicts
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign candidate[tile] = slot_mask[tile] & ((captured[tile] == 2'b01) | (captured[tile] == 2'b10));
    assign ambiguous[tile] = slot_mask[tile] & (captured[tile] == 2'b10);
  end

  always_comb begin
    ambiguous_count = 4'd0;
    for (int tile = 0; tile < 8; tile++) begin
      ambiguous_count = ambiguous_count + {3'd0, ambiguous[tile]};
    end
  end

  always_comb begin
    slot_count = 4'd0;
    for (int tile = 0; tile < 8; tile++) begin
      slot_count = slot_count + {3'd0, slot_mask[tile]};
    end
  end

  always_ff @(posedge clk) begin
    test_count <= slot_count;
  end

  // merge with the read tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_leaf <= tag_leaf;
    merge_address <= tag_address;
    merge_last <= tag_last;
    merge_epoch <= tag_epoch;
    merge_needed <= (|candidate) | tag_last;
    merge_ambig <= ambiguous_count;
    push_mask <= candidate;
    push_last <= tag_last;
  end

  // drop decision
  assign current = merge_valid & (merge_epoch == epoch);
  assign drop = current & merge_needed & queue_full;
  assign accept = current & !drop;
  assign push = accept & merge_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      rewind_valid <= 1'b0;
      accept_leaf <= 2'd0;
      accept_address <= 8'd0;
      count_valid <= 1'b0;
      count_tests <= 4'd0;
      count_ambig <= 4'd0;
      stream_idle <= 1'b0;
    end else begin
      rewind_valid <= drop;
      count_valid <= accept;
      count_tests <= accept ? test_count : 4'd0;
      count_ambig <= accept ? merge_ambig : 4'd0;
      stream_idle <= !issue_busy & !merge_valid & !rewind_valid & queue_empty;
      if (drop) begin
        epoch <= !epoch;
      end
      if (accept) begin
        accept_leaf <= merge_last ? merge_leaf + 2'd1 : merge_leaf;
        accept_address <= merge_last ? 8'd0 : merge_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      rewind_leaf <= merge_leaf;
      rewind_address <= merge_address;
    end
  end

endmodule
