module rti_exact_divide (
  input  logic [31:0] divisor,
  input  logic [34:0] sum_in,
  input  logic [34:0] carry_in,
  input  logic [25:0] bits_in,
  input  logic [23:0] minus_in,
  output logic [34:0] sum_out,
  output logic [34:0] carry_out,
  output logic [25:0] bits_out,
  output logic [23:0] minus_out
);

  // Two radix-2 srt steps on a carry-save remainder w, with |w| <= d and
  // d in [2^31, 2^32). A digit is chosen from the top four bits of 2w in
  // units of 2^31: +1 from 0 up, 0 at -1, -1 from -2 down. bits holds the
  // dividend bits still to come above the +1 digits, minus the -1 digits.
  function automatic logic [1:0] choose(logic [3:0] estimate);
    // {plus, minus}
    return {~estimate[3], estimate[3] & (estimate != 4'b1111)};
  endfunction

  logic [34:0] positive_row;
  logic [34:0] negative_row;

  assign positive_row = ~{3'b000, divisor};
  assign negative_row = {3'b000, divisor};

  // first step
  logic [1:0]  first_digit;
  logic [34:0] first_a;
  logic [34:0] first_b;
  logic [34:0] first_row;
  logic [34:0] first_sum;
  logic [34:0] first_carry;

  assign first_digit = choose(sum_in[33:30] + carry_in[33:30]);
  assign first_a = {sum_in[33:0], bits_in[25]};
  assign first_b = {carry_in[33:0], first_digit[1]};
  assign first_row = first_digit[1] ? positive_row : (first_digit[0] ? negative_row : '0);
  assign first_sum = first_a ^ first_b ^ first_row;
  assign first_carry = {(first_a[33:0] & first_b[33:0]) | (first_a[33:0] & first_row[33:0]) |
                        (first_b[33:0] & first_row[33:0]), 1'b0};

  // second digit for each first digit, from the top bits alone
  function automatic logic [1:0] look_ahead(logic [4:0] a, logic [4:0] b, logic [4:0] row);
    logic [3:0] top_sum;
    logic [3:0] top_carry;
    top_sum = a[4:1] ^ b[4:1] ^ row[4:1];
    top_carry = (a[3:0] & b[3:0]) | (a[3:0] & row[3:0]) | (b[3:0] & row[3:0]);
    return choose(top_sum + top_carry);
  endfunction

  logic [1:0] ahead_plus;
  logic [1:0] ahead_zero;
  logic [1:0] ahead_minus;
  logic [1:0] second_digit;

  assign ahead_plus = look_ahead(first_a[33:29], first_b[33:29], positive_row[33:29]);
  assign ahead_zero = look_ahead(first_a[33:29], first_b[33:29], 5'd0);
  assign ahead_minus = look_ahead(first_a[33:29], first_b[33:29], negative_row[33:29]);
  assign second_digit = first_digit[1] ? ahead_plus : (first_digit[0] ? ahead_minus : ahead_zero);

  // second step
  logic [34:0] second_a;
  logic [34:0] second_b;
  logic [34:0] second_row;

  assign second_a = {first_sum[33:0], bits_in[24]};
  assign second_b = {first_carry[33:0], second_digit[1]};
  assign second_row = second_digit[1] ? positive_row : (second_digit[0] ? negative_row : '0);
  assign sum_out = second_a ^ second_b ^ second_row;
  assign carry_out = {(second_a[33:0] & second_b[33:0]) | (second_a[33:0] & second_row[33:0]) |
                      (second_b[33:0] & second_row[33:0]), 1'b0};

  assign bits_out = {bits_in[23:0], first_digit[1], second_digit[1]};
  assign minus_out = {minus_in[21:0], first_digit[0], second_digit[0]};

endmodule
