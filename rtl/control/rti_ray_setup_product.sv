module rti_ray_setup_product (
  input  logic [14:0] multiplicand,
  input  logic [14:0] multiplier,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int count;
    count = 15;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 6;

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [31:0] row [COUNT];

    if (l == 0) begin : partial
      for (genvar r = 0; r < COUNT; r++) begin : bit_row
        assign row[r] = multiplier[r] ? (32'(multiplicand) << r) : 32'd0;
      end
    end else begin : reduce
      localparam int GROUPS = rows_at(l - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < rows_at(l - 1); r++) begin : pass
        assign row[r-GROUPS] = level[l-1].row[r];
      end
    end
  end

  assign sum = level[LEVELS].row[0];
  assign carry = level[LEVELS].row[1];

endmodule
