module rti_tile_compress #(
  parameter int Inputs = 16,
  localparam int Outputs = Inputs / 2
) (
  input  logic [Inputs-1:0][20:0]  rows_in,
  output logic [Outputs-1:0][20:0] rows_out
);

  // 4:2 compressors, word-wide
  for (genvar g = 0; g < Inputs / 4; g++) begin : compressor
    logic [20:0] a;
    logic [20:0] b;
    logic [20:0] c;
    logic [20:0] d;
    logic [20:0] partial_sum;
    logic [20:0] partial_carry;
    logic [20:0] late;

    assign a = rows_in[4*g];
    assign b = rows_in[4*g + 1];
    assign c = rows_in[4*g + 2];
    assign d = rows_in[4*g + 3];

    assign partial_sum = a ^ b ^ c;
    assign partial_carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};

    // d meets the first carry while the first sum settles
    assign late = d ^ partial_carry;
    assign rows_out[2*g] = partial_sum ^ late;
    assign rows_out[2*g + 1] = {(partial_sum[19:0] & d[19:0]) | (partial_sum[19:0] & partial_carry[19:0]) | (d[19:0] & partial_carry[19:0]), 1'b0};
  end

endmodule
