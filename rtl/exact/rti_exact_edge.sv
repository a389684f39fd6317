module rti_exact_edge (
  input  logic [68:0] total,
  input  logic        cross_i_pos,
  input  logic        cross_i_neg,
  input  logic        cross_j_pos,
  input  logic        cross_j_neg,
  output logic        pos,
  output logic        neg
);

  // tie rule on a zero product
  always_comb begin
    if (total != '0) begin
      pos = ~total[68];
      neg = total[68];
    end else if (cross_i_pos | cross_i_neg) begin
      pos = cross_i_pos;
      neg = cross_i_neg;
    end else begin
      pos = cross_j_pos;
      neg = cross_j_neg;
    end
  end

endmodule
