module rti_exact_normal #(
  parameter int WIDTH = 61
) (
  input  logic [WIDTH-1:0] value,
  input  logic             fine,
  output logic [WIDTH-1:0] shifted,
  output logic [1:0]       coarse_count,
  output logic [3:0]       fine_count
);

  // Normalization is split over two cycles: a shift by a multiple of 16
  // and then a shift by 0 to 15, each from a count found in that cycle.
  logic [WIDTH+47:0] padded;
  logic [15:0]       top;
  logic [4:0]        leading;

  assign padded = {value, 48'd0};

  always_comb begin
    coarse_count = 2'd3;
    for (int g = 2; g >= 0; g--) begin
      if (padded[WIDTH+47-16*g -: 16] != '0) begin
        coarse_count = 2'(g);
      end
    end
  end

  assign top = value[WIDTH-1 -: 16];

  rti_exact_lzc #(
    .WIDTH(16),
    .COUNT_WIDTH(5)
  ) u_lzc (
    .value(top),
    .count(leading)
  );

  assign fine_count = leading[3:0];
  assign shifted = fine ? (value << leading[3:0]) : (value << {coarse_count, 4'd0});

endmodule
