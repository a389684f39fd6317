module rti_ray_setup_term (
  input  logic [31:0] left_sum,
  input  logic [31:0] left_carry,
  input  logic        left_sign,
  input  logic [31:0] right_sum,
  input  logic [31:0] right_carry,
  input  logic        right_sign,
  output logic [30:0] magnitude,
  output logic        sign
);

  // left + right
  logic [31:0] total_partial;
  logic [31:0] total_partial_carry;
  logic [31:0] total_sum;
  logic [31:0] total_carry;
  logic [30:0] total;

  assign total_partial = left_sum ^ left_carry ^ right_sum;
  assign total_partial_carry = ((left_sum & left_carry) | (left_sum & right_sum) | (left_carry & right_sum)) << 1;
  assign total_sum = total_partial ^ total_partial_carry ^ right_carry;
  assign total_carry = ((total_partial & total_partial_carry) | (total_partial & right_carry) | (total_partial_carry & right_carry)) << 1;
  rti_ray_setup_adder #(
    .WIDTH(31)
  ) u_total (
    .a(total_sum[30:0]),
    .b(total_carry[30:0]),
    .carry_in(1'b0),
    .sum(total)
  );

  // left - right, with the two's complement ones entered as carry-ins of the two levels
  logic [31:0] forward_partial;
  logic [31:0] forward_partial_carry;
  logic [31:0] forward_sum;
  logic [31:0] forward_carry;
  logic [31:0] forward;

  assign forward_partial = left_sum ^ left_carry ^ ~right_sum;
  assign forward_partial_carry = {((left_sum[30:0] & left_carry[30:0]) | (left_sum[30:0] & ~right_sum[30:0]) | (left_carry[30:0] & ~right_sum[30:0])), 1'b1};
  assign forward_sum = forward_partial ^ forward_partial_carry ^ ~right_carry;
  assign forward_carry = {((forward_partial[30:0] & forward_partial_carry[30:0]) | (forward_partial[30:0] & ~right_carry[30:0]) | (forward_partial_carry[30:0] & ~right_carry[30:0])), 1'b1};
  rti_ray_setup_adder #(
    .WIDTH(32)
  ) u_forward (
    .a(forward_sum),
    .b(forward_carry),
    .carry_in(1'b0),
    .sum(forward)
  );

  // right - left
  logic [31:0] backward_partial;
  logic [31:0] backward_partial_carry;
  logic [31:0] backward_sum;
  logic [31:0] backward_carry;
  logic [30:0] backward;

  assign backward_partial = right_sum ^ right_carry ^ ~left_sum;
  assign backward_partial_carry = {((right_sum[30:0] & right_carry[30:0]) | (right_sum[30:0] & ~left_sum[30:0]) | (right_carry[30:0] & ~left_sum[30:0])), 1'b1};
  assign backward_sum = backward_partial ^ backward_partial_carry ^ ~left_carry;
  assign backward_carry = {((backward_partial[30:0] & backward_partial_carry[30:0]) | (backward_partial[30:0] & ~left_carry[30:0]) | (backward_partial_carry[30:0] & ~left_carry[30:0])), 1'b1};
  rti_ray_setup_adder #(
    .WIDTH(31)
  ) u_backward (
    .a(backward_sum[30:0]),
    .b(backward_carry[30:0]),
    .carry_in(1'b0),
    .sum(backward)
  );

  // products of equal sign cancel, opposite signs add
  always_comb begin
    if (left_sign != right_sign) begin
      magnitude = total;
      sign = left_sign;
    end else if (forward[31]) begin
      magnitude = backward;
      sign = ~left_sign;
    end else begin
      magnitude = forward[30:0];
      sign = left_sign;
    end
  end

endmodule
