module rti_exact_compound #(
  parameter int WIDTH = 61
) (
  input  logic [WIDTH-1:0] half_sum,
  input  logic [WIDTH-1:0] carry_bits,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus
);

  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;

  // One sklansky prefix gives a + b and a + b + 1, from the half sum a ^ b
  // and the carry bits a & b.
  always_comb begin
    generate_bits = carry_bits;
    propagate_bits = half_sum;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i / span) % 2 == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / span) * span - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[(i / span) * span - 1];
        end
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[WIDTH-2:0], 1'b0};
  assign sum_plus = half_sum ^ {generate_bits[WIDTH-2:0] | propagate_bits[WIDTH-2:0], 1'b1};

endmodule
