module rti_ray_setup_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] carry;

  // kogge-stone carries, since a plain add maps to a ripple chain
  always_comb begin
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
  end

  assign carry = {generate_bits[WIDTH-2:0], carry_in};
  assign sum = a ^ b ^ carry;

endmodule
