module rti_exact_round (
  input  logic [26:0]        quotient,
  input  logic               sticky,
  input  logic signed [11:0] exponent,
  input  logic               sign,
  input  logic               zero,
  output logic [31:0]        t,
  output logic               overflow
);

  logic [23:0]        mantissa;
  logic               guard;
  logic               rest;
  logic               increment;
  logic [24:0]        rounded;
  logic signed [12:0] biased;

  // round to nearest even
  always_comb begin
    if (quotient[26]) begin
      mantissa = quotient[26:3];
      guard = quotient[2];
      rest = |quotient[1:0] | sticky;
    end else begin
      mantissa = quotient[25:2];
      guard = quotient[1];
      rest = quotient[0] | sticky;
    end
  end

  assign increment = guard & (rest | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, increment};
  assign biased = 13'(exponent) + 13'sd127 - 13'(!quotient[26]) + 13'(rounded[24]);

  // below 2^-126 flushes to zero of its sign
  always_comb begin
    overflow = 1'b0;
    if (zero) begin
      t = 32'h0000_0000;
    end else if (biased >= 13'sd255) begin
      t = {sign, 8'hff, 23'h0};
      overflow = 1'b1;
    end else if (biased <= 13'sd0) begin
      t = {sign, 31'h0};
    end else if (rounded[24]) begin
      t = {sign, biased[7:0], rounded[23:1]};
    end else begin
      t = {sign, biased[7:0], rounded[22:0]};
    end
  end

endmodule
