module rti_exact_sign #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             negative,
  output logic             zero
);

  logic [WIDTH-2:0] unused_sum;
  logic             carry;

  rti_exact_adder #(
    .WIDTH(WIDTH - 1)
  ) u_carry (
    .a(a[WIDTH-2:0]),
    .b(b[WIDTH-2:0]),
    .carry_in(1'b0),
    .sum(unused_sum),
    .carry_out(carry)
  );

  assign negative = a[WIDTH-1] ^ b[WIDTH-1] ^ carry;

  // a zero sum has a carry of a | b into every bit, so no carry chain is needed
  assign zero = ((a ^ b) == {a[WIDTH-2:0] | b[WIDTH-2:0], 1'b0});

endmodule
