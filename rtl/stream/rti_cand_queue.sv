module rti_cand_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          arriving,
  input  logic          push,
  input  logic [479:0]  push_word,
  input  logic [7:0]    push_mask,
  input  logic          push_last,

  output logic          head_valid,
  output logic [479:0]  head_word,
  output logic [7:0]    head_mask,
  output logic          head_last,
  input  logic          head_pop,

  output logic          queue_full,
  output logic          queue_empty
);

  localparam int DEPTH = 20;

  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [4:0]  remaining;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic        pop;

  logic [DEPTH-1:0] second_select;
  logic [DEPTH-1:0] head_select;
  logic [479:0]     head_word_inverted;
  logic [7:0]       second_mask;
  logic             second_last;

  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][479:0] entry_word;
  logic [DEPTH-1:0][7:0]   entry_mask;
  logic [DEPTH-1:0]        entry_last;

  assign pop = head_pop & head_valid;
  assign remaining = count - {4'd0, pop};
  assign count_next = remaining + {4'd0, push};
  assign write_pointer_next = !push ? write_pointer : (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
  assign read_pointer_next = !pop ? read_pointer : (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      queue_full <= 1'b0;
      queue_empty <= 1'b1;
      head_valid <= 1'b0;
      entry_enable <= '0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      queue_full <= count_next == 5'(DEPTH);
      queue_empty <= count_next == 5'd0;
      head_valid <= count_next != 5'd0;
      for (int index = 0; index < DEPTH; index++) begin
        entry_enable[index] <= arriving & (write_pointer_next == 5'(index)) & (count_next != 5'(DEPTH));
      end
    end
  end

  // entries
  // The tail entry is opened one cycle ahead for any triangle that reaches
  // the merge stage. A triangle that is not pushed leaves only a free entry
  // overwritten.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rti_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[index]),
      .scan_en(scan_en),
      .gclk(entry_clk[index])
    );

    logic [479:0] word;
    logic [7:0]   mask;
    logic         last;

    always_ff @(posedge entry_clk[index]) begin
      word <= push_word;
      mask <= push_mask;
      last <= push_last;
    end

    assign entry_word[index] = word;
    assign entry_mask[index] = mask;
    assign entry_last[index] = last;
  end

  // head
  // The entry behind the head is selected by a registered one-hot vector, so head_pop only
  // steers the last multiplexer in front of the mask and leaf-end registers. The word has no
  // head register, because the exact unit registers it on the pop. It is read from the head
  // entry through the flops' inverted output, which maps to fewer gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_select <= DEPTH'(2);
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        second_select[index] <= read_pointer_next == ((index == 0) ? 5'(DEPTH - 1) : 5'(index - 1));
      end
    end
  end

  assign head_select = {second_select[0], second_select[DEPTH-1:1]};

  always_comb begin
    head_word_inverted = '0;
    second_mask = '0;
    second_last = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word_inverted = head_word_inverted | (~entry_word[index] & {480{head_select[index]}});
      second_mask = second_mask | (entry_mask[index] & {8{second_select[index]}});
      second_last = second_last | (entry_last[index] & second_select[index]);
    end
  end

  assign head_word = ~head_word_inverted;

  always_ff @(posedge clk) begin
    if (pop & (count > 5'd1)) begin
      head_mask <= second_mask;
      head_last <= second_last;
    end else if (push & (remaining == 5'd0)) begin
      head_mask <= push_mask;
      head_last <= push_last;
    end
  end

endmodule
