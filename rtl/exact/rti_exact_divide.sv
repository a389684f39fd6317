module rti_exact_divide (
  input  logic [33:0] divisor,
  input  logic [35:0] divisor_triple,
  input  logic [33:0] remainder_in,
  input  logic [27:0] quotient_in,
  input  logic [3:0]  count_in,
  output logic [33:0] remainder_out,
  output logic [27:0] quotient_out,
  output logic [3:0]  count_out
);

  // radix-4 restoring step: the three multiples are tried at once
  logic [35:0] partial;
  logic [36:0] less_one;
  logic [36:0] less_two;
  logic [36:0] less_three;
  logic [1:0]  digit;

  assign partial = {remainder_in, quotient_in[27:26]};
  assign less_one = {1'b0, partial} - {3'b000, divisor};
  assign less_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_three[36]) begin
      digit = 2'd3;
    end else if (!less_two[36]) begin
      digit = 2'd2;
    end else if (!less_one[36]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  // a step past the 14th changes nothing
  always_comb begin
    if (count_in < 4'd14) begin
      case (digit)
        2'd3:    remainder_out = less_three[33:0];
        2'd2:    remainder_out = less_two[33:0];
        2'd1:    remainder_out = less_one[33:0];
        default: remainder_out = partial[33:0];
      endcase
      quotient_out = {quotient_in[25:0], digit};
      count_out = count_in + 4'd1;
    end else begin
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      count_out = count_in;
    end
  end

endmodule
