module rti_exact_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int reduce(int count);
    return (count > 2) ? count - count / 3 : count;
  endfunction

  function automatic int levels(int count);
    int n;
    n = 0;
    while (count > 2) begin
      count = reduce(count);
      n++;
    end
    return n;
  endfunction

  localparam int LEVELS = levels(ROWS);

  // wallace reduction, three rows into two per level
  if (ROWS == 1) begin : g_one
    assign sum = rows[0];
    assign carry = '0;
  end else if (LEVELS == 0) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_tree
    logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

    assign stage[0] = rows;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN = (level == 0) ? ROWS : reduce_n(level);
      localparam int GROUPS = IN / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_add
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = stage[level][3*g];
        assign y = stage[level][3*g+1];
        assign z = stage[level][3*g+2];
        assign stage[level+1][2*g] = x ^ y ^ z;
        assign stage[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign stage[level+1][r-GROUPS] = stage[level][r];
      end

      for (genvar r = IN - GROUPS; r < ROWS; r++) begin : g_zero
        assign stage[level+1][r] = '0;
      end
    end

    assign sum = stage[LEVELS][0];
    assign carry = stage[LEVELS][1];
  end

  function automatic int reduce_n(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduce(count);
    end
    return count;
  endfunction

endmodule
