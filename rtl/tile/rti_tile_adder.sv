module rti_tile_adder #(
  parameter int Width = 21
) (
  input  logic [Width-1:0] a,
  input  logic [Width-1:0] b,
  input  logic             carry_in,
  output logic [Width-1:0] sum
);

  logic [Width-1:0] generate_bits;
  logic [Width-1:0] propagate_bits;
  logic [Width-1:0] carries;

  // kogge-stone prefix
  always_comb begin
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = (a[0] & b[0]) | ((a[0] | b[0]) & carry_in);
    for (int distance = 1; distance < Width; distance = distance * 2) begin
      for (int i = Width - 1; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
  end

  assign carries = {generate_bits[Width-2:0], carry_in};
  assign sum = a ^ b ^ carries;

endmodule
