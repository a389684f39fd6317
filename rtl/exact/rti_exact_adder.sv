module rti_exact_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] carries;

  // sklansky prefix, each block takes the carry of the block below it
  always_comb begin
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i / span) % 2 == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / span) * span - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[(i / span) * span - 1];
        end
      end
    end
  end

  assign carries = {generate_bits[WIDTH-2:0], carry_in};
  assign sum = a ^ b ^ carries;
  assign carry_out = generate_bits[WIDTH-1];

endmodule
