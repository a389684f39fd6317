module rti_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_valid,
  input  logic [3:0]  count_tests,
  input  logic [3:0]  count_ambig,
  input  logic        count_snapshot,
  output logic [31:0] test_snapshot,
  output logic [31:0] ambig_snapshot
);

  // each counter is split into halves. A carry out of the low half is registered and moves the
  // high half to its ready successor one edge later, so that no carry chain exceeds 16 bits.
  // The low half gains at most 8 per edge, so two carries never follow each other.
  logic [3:0]  step [2];
  logic [31:0] count_next [2];

  assign step[0] = count_tests & {4{count_valid}};
  assign step[1] = count_ambig & {4{count_valid}};

  for (genvar c = 0; c < 2; c++) begin : counter
    logic [15:0] low;
    logic        low_carry;
    logic [15:0] high;
    logic [15:0] high_up;
    logic [16:0] low_next;
    logic [15:0] high_up_next;

    rti_ray_setup_adder #(
      .WIDTH(17)
    ) u_low (
      .a({1'b0, low}),
      .b({13'd0, step[c]}),
      .carry_in(1'b0),
      .sum(low_next)
    );

    rti_ray_setup_adder #(
      .WIDTH(16)
    ) u_high (
      .a(high_up),
      .b(16'd0),
      .carry_in(1'b1),
      .sum(high_up_next)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low <= 16'd0;
        low_carry <= 1'b0;
        high <= 16'd0;
        high_up <= 16'd1;
      end else begin
        low <= low_next[15:0];
        low_carry <= low_next[16];
        if (low_carry) begin
          high <= high_up;
          high_up <= high_up_next;
        end
      end
    end

    assign count_next[c] = {(low_carry | low_next[16]) ? high_up : high, low_next[15:0]};
  end

  // the snapshot takes the increment of its own edge
  logic snapshot_clk;

  rti_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(count_snapshot),
    .scan_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    test_snapshot <= count_next[0];
    ambig_snapshot <= count_next[1];
  end

endmodule
