module rti_exact_dot #(
  parameter int TERMS = 3,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter int EXTRA = 0,
  parameter int WIDTH = 33
) (
  input  logic [TERMS-1:0][15:0]          multiplicand,
  input  logic [TERMS-1:0][15:0]          multiplier,
  input  logic [1:0][WIDTH-1:0]           extra,
  output logic [WIDTH-1:0]                sum,
  output logic [WIDTH-1:0]                carry
);

  localparam int ROWS = 9 * TERMS + EXTRA;

  function automatic int reduce(int count);
    return (count > 2) ? count - count / 3 : count;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  function automatic int levels();
    int n;
    n = 0;
    while (count_at(n) > 2) begin
      n++;
    end
    return n;
  endfunction

  localparam int LEVELS = levels();

  // The booth rows and the tree share one module, so that the constant
  // bits of the rows are folded before the full adders are mapped.
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    rti_exact_booth #(
      .WIDTH(WIDTH)
    ) u_booth (
      .multiplicand(multiplicand[t]),
      .multiplier(multiplier[t]),
      .negate(NEGATE[t]),
      .rows(stage[0][9*t +: 9])
    );
  end

  if (EXTRA > 0) begin : g_extra
    assign stage[0][ROWS-1 -: EXTRA] = extra[EXTRA-1:0];
  end

  // wallace reduction, three rows into two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = count_at(level);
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

endmodule
