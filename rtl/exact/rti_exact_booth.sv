module rti_exact_booth #(
  parameter int WIDTH = 33
) (
  input  logic [15:0]            multiplicand,
  input  logic [15:0]            multiplier,
  input  logic                   negate,
  output logic [8:0][WIDTH-1:0]  rows
);

  logic [16:0]     extended;
  logic [7:0]      one;
  logic [7:0]      two;
  logic [7:0]      negative;
  logic [7:0][16:0] selected;

  assign extended = {multiplier, 1'b0};

  // radix-4 digits, negated as a whole when the product is subtracted
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] digit;
      digit = extended[2*i +: 3];
      one[i] = digit[0] ^ digit[1];
      two[i] = (digit == 3'b011) || (digit == 3'b100);
      negative[i] = (one[i] | two[i]) & (digit[2] ^ negate);
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 17; j++) begin
        logic high;
        logic low;
        high = (j < 16) ? multiplicand[j] : multiplicand[15];
        low = (j == 0) ? 1'b0 : multiplicand[j-1];
        selected[i][j] = ((one[i] & high) | (two[i] & low)) ^ negative[i];
      end
    end
  end

  // Each row keeps 17 bits with its sign bit inverted, and the row below
  // takes the +1 of a negative digit. The constant row restores the sign
  // extension: -2^16 for every row, modulo 2^WIDTH.
  always_comb begin
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int i = 0; i < 8; i++) begin
      constant = constant - (WIDTH'(1) << (2 * i + 16));
    end
    for (int i = 0; i < 9; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 17; j++) begin
        if (2 * i + j < WIDTH) begin
          rows[i][2*i+j] = (j == 16) ? ~selected[i][j] : selected[i][j];
        end
      end
      if (i < 7) begin
        rows[i+1][2*i] = negative[i];
      end
    end
    rows[8] = constant;
    rows[8][14] = negative[7];
  end

endmodule
