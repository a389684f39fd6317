module rti_broadcast (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               read_valid,
  input  logic               read_bank,
  input  logic [7:0][127:0]  sram_data,

  output logic [3:0]         tri_valid,
  output logic [3:0][227:0]  tri_in,
  output logic [479:0]       word_out
);

  logic [8:1]      stage_valid;
  logic [1:0]      array_select;
  logic            word_clk;
  logic [479:0]    word;
  logic [511:0]    bank_a;
  logic [511:0]    bank_b;
  logic [227:0]    reduced;
  logic            clone_clk;
  logic [9:3]      delay_clk;
  logic [9:3][479:0] delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], read_valid};
    end
  end

  // one select per bank, so that the bank multiplexer is a single AND-OR gate per bit
  always_ff @(posedge clk) begin
    array_select <= {read_bank, !read_bank};
  end

  // read word register, bank select
  assign bank_a = {sram_data[3], sram_data[2], sram_data[1], sram_data[0]};
  assign bank_b = {sram_data[7], sram_data[6], sram_data[5], sram_data[4]};

  rti_clock_gate u_word_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= (bank_a[479:0] & {480{array_select[0]}}) | (bank_b[479:0] & {480{array_select[1]}});
  end

  // reduced triangle
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    logic [55:0] direction;
    logic [55:0] moment;

    assign direction = word[112*edge_index +: 56];
    assign moment = word[112*edge_index + 56 +: 56];
    assign reduced[76*edge_index +: 76] = {moment[55:48], direction[55:48],
                                           moment[47:38], moment[31:22], moment[15:6],
                                           direction[47:38], direction[31:22], direction[15:6]};
  end

  // row clones
  // Each row keeps its own copy so that one register drives only the two
  // tiles of its row. The keep attribute stops synthesis from merging them.
  rti_clock_gate u_clone_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .gclk(clone_clk)
  );

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic         clone_valid;
    logic [227:0] clone_triangle;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        clone_valid <= 1'b0;
      end else begin
        clone_valid <= stage_valid[2];
      end
    end

    // held inverted, like the delay line below
    (* keep *) always_ff @(posedge clone_clk) begin
      clone_triangle <= ~reduced;
    end

    assign tri_valid[row] = clone_valid;
    assign tri_in[row] = ~clone_triangle;
  end

  // word delay line, cycles 3 to 9
  // Each stage stores the complement of the one before it. The flops have only an inverted
  // output, so a stage of the same polarity would cost an inverter on every bit.
  for (genvar stage = 3; stage <= 9; stage++) begin : g_delay
    rti_clock_gate u_delay_gate (
      .clk(clk),
      .enable(stage_valid[stage - 1]),
      .scan_en(scan_en),
      .gclk(delay_clk[stage])
    );

    logic [479:0] held;

    if (stage == 3) begin : g_first
      always_ff @(posedge delay_clk[stage]) begin
        held <= ~word;
      end
    end else begin : g_next
      always_ff @(posedge delay_clk[stage]) begin
        held <= ~delay[stage - 1];
      end
    end

    assign delay[stage] = held;
  end

  // stages 3, 5, 7 and 9 are inverted
  assign word_out = ~delay[9];

endmodule
