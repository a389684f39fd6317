module rti_exact_lzc #(
  parameter int WIDTH = 141,
  parameter int COUNT_WIDTH = 8
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  function automatic int ceil_log2(int n);
    int bits;
    bits = 0;
    while ((1 << bits) < n) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int LEVELS = ceil_log2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // leaves, msb of value first
  logic [PADDED-1:0] leaf;

  for (genvar i = 0; i < PADDED; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign leaf[i] = value[WIDTH-1-i];
    end else begin : g_pad
      assign leaf[i] = 1'b1;
    end
  end

  // pairwise merge, left half first
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0]                  found;
    logic [NODES-1:0][LEVELS-1:0]      zeros;

    if (level == 0) begin : g_leaves
      assign found = leaf;
      assign zeros = '0;
    end else begin : g_merge
      for (genvar n = 0; n < NODES; n++) begin : g_node
        logic left;
        assign left = g_level[level-1].found[2*n];
        assign found[n] = left | g_level[level-1].found[2*n+1];
        assign zeros[n] = left ? g_level[level-1].zeros[2*n]
                               : (g_level[level-1].zeros[2*n+1] | (LEVELS'(1) << (level - 1)));
      end
    end
  end

  assign count = COUNT_WIDTH'(g_level[LEVELS].zeros[0]);

endmodule
