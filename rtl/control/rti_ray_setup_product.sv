module rti_ray_setup_product (
  input  logic [15:0]      left_multiplicand,
  input  logic [15:0]      left_multiplier,
  input  logic [15:0]      right_multiplicand,
  input  logic [15:0]      right_multiplier,
  output logic [3:0][31:0] rows
);

  // rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int count;
    count = 17;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 4;

  // sign extension of the sixteen rows folded into one constant, modulo 2^32
  localparam logic [31:0] SIGN_OFFSET = 32'haaac0000;

  logic [15:0] multiplicand [2];
  logic [15:0] multiplier [2];
  logic [7:0]  negative [2];

  assign multiplicand[0] = left_multiplicand;
  assign multiplier[0] = left_multiplier;
  assign multiplicand[1] = right_multiplicand;
  assign multiplier[1] = right_multiplier;

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [31:0] row [COUNT];

    if (l == 0) begin : partial
      // radix-4 booth rows, the right product with negated digits so that it is subtracted
      for (genvar p = 0; p < 2; p++) begin : product
        for (genvar i = 0; i < 8; i++) begin : digit
          logic        low;
          logic        one;
          logic        two;
          logic [17:0] selected;
          logic [17:0] bits;
          logic [31:0] shifted;

          if (i == 0) begin : first
            assign low = 1'b0;
          end else begin : next
            assign low = multiplier[p][2*i-1];
          end

          assign one = multiplier[p][2*i] ^ low;
          assign two = (multiplier[p][2*i+1] & ~multiplier[p][2*i] & ~low) | (~multiplier[p][2*i+1] & multiplier[p][2*i] & low);
          assign negative[p][i] = multiplier[p][2*i+1] ^ 1'(p);
          assign selected = one ? {{2{multiplicand[p][15]}}, multiplicand[p]} : (two ? {multiplicand[p][15], multiplicand[p], 1'b0} : 18'd0);
          assign bits = selected ^ {18{negative[p][i]}};
          assign shifted = 32'({~bits[17], bits[16:0]}) << (2 * i);

          // the previous digit's two's complement one sits in the free place below this row
          if (i == 0) begin : bare
            assign row[8*p+i] = shifted;
          end else begin : with_one
            assign row[8*p+i] = shifted | (32'(negative[p][i-1]) << (2 * i - 2));
          end
        end
      end

      assign row[16] = SIGN_OFFSET | (32'(negative[0][7] & negative[1][7]) << 15) | (32'(negative[0][7] ^ negative[1][7]) << 14);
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

  for (genvar r = 0; r < 4; r++) begin : result
    assign rows[r] = level[LEVELS].row[r];
  end

endmodule
