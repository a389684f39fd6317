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

  logic [31:0] test_count;
  logic [31:0] ambig_count;
  logic [31:0] test_next;
  logic [31:0] ambig_next;

  assign test_next = test_count + (count_valid ? 32'(count_tests) : 32'd0);
  assign ambig_next = ambig_count + (count_valid ? 32'(count_ambig) : 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_count <= 32'd0;
      ambig_count <= 32'd0;
    end else begin
      test_count <= test_next;
      ambig_count <= ambig_next;
    end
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
    test_snapshot <= test_next;
    ambig_snapshot <= ambig_next;
  end

endmodule
