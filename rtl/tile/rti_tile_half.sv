module rti_tile_half (
  input  logic [44:0] ray_recoded,
  input  logic [29:0] triangle_value,
  input  logic [9:0]  correction,
  output logic [20:0] sum_row,
  output logic [20:0] carry_row
);

  logic [15:0][20:0] level0;
  logic [7:0][20:0]  level1;
  logic [3:0][20:0]  level2;
  logic [1:0][20:0]  level3;

  // partial products
  for (genvar i = 0; i < 5; i++) begin : digit
    for (genvar c = 0; c < 3; c++) begin : product
      logic [9:0]  value;
      logic        negative;
      logic        one;
      logic        two;
      logic [10:0] selected;
      logic [10:0] partial;

      assign value = triangle_value[10*c +: 10];
      assign negative = ray_recoded[15*c + i];
      assign one = ray_recoded[15*c + 5 + i];
      assign two = ray_recoded[15*c + 10 + i];
      assign selected = ({11{one}} & {value[9], value}) | ({11{two}} & {value, 1'b0});
      assign partial = selected ^ {11{negative}};
      assign level0[3*i + c] = 21'({~partial[10], partial[9:0]}) << (2 * i);
    end
  end

  // every row carries its sign bit inverted, which adds 1024 at each row weight.
  // bits 20 and 10 take the total back (mod 2^21), and the low bits add the +1 of every negated digit
  assign level0[15] = {1'b1, 9'b0, 1'b1, correction};

  // carry-save reduction
  rti_tile_compress #(.Inputs(16)) u_level1 (.rows_in(level0), .rows_out(level1));
  rti_tile_compress #(.Inputs(8)) u_level2 (.rows_in(level1), .rows_out(level2));
  rti_tile_compress #(.Inputs(4)) u_level3 (.rows_in(level2), .rows_out(level3));

  assign sum_row = level3[0];
  assign carry_row = level3[1];

endmodule
