module rti_exact_round (
  input  logic [23:0] quotient,
  input  logic        sticky,
  output logic [23:0] rounded,
  output logic        carry
);

  // quotient holds the bits below the leading one, the last being the guard
  // bit; a carry leaves the mantissa all zero below the hidden bit
  logic [23:0] mantissa;
  logic        increment;

  assign mantissa = {1'b1, quotient[23:1]};
  assign increment = quotient[0] & (sticky | mantissa[0]);

  rti_exact_adder #(
    .WIDTH(24)
  ) u_increment (
    .a(mantissa),
    .b(24'd0),
    .carry_in(increment),
    .sum(rounded),
    .carry_out(carry)
  );

endmodule
