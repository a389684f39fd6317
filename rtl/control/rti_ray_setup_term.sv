module rti_ray_setup_term (
  input  logic [3:0][31:0] rows,
  output logic [15:0]      low,
  output logic             low_carry,
  output logic [15:0]      high_sum,
  output logic [15:0]      high_carry
);

  // last two levels of 3:2 compression
  logic [31:0] first_sum;
  logic [31:0] first_carry;
  logic [31:0] second_sum;
  logic [31:0] second_carry;

  assign first_sum = rows[0] ^ rows[1] ^ rows[2];
  assign first_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ rows[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & rows[3]) | (first_carry & rows[3])) << 1;

  // low half of the carry-propagate add; the high half is added in the next stage
  logic [16:0] low_sum;

  rti_ray_setup_adder #(
    .WIDTH(17)
  ) u_low (
    .a({1'b0, second_sum[15:0]}),
    .b({1'b0, second_carry[15:0]}),
    .carry_in(1'b0),
    .sum(low_sum)
  );

  assign low = low_sum[15:0];
  assign low_carry = low_sum[16];
  assign high_sum = second_sum[31:16];
  assign high_carry = second_carry[31:16];

endmodule
