module rti_exact_edge (
  input  logic [32:0] high,
  input  logic [32:0] low,
  input  logic [5:0]  shift,
  input  logic [5:0]  mask_shift,
  output logic        positive,
  output logic        negative
);

  // high * 2^shift + low = (high + q) * 2^shift + rest, with q = low >>> shift
  // and 0 <= rest < 2^shift. The sign is that of high + q, or of rest when
  // that is zero. A shift of 33 stands for any larger one, since |low| < 2^32.
  logic [32:0] quotient;
  logic [32:0] mask;
  logic        rest;
  logic        sum_negative;
  logic        sum_zero;

  assign quotient = $signed(low) >>> shift;
  always_comb begin
    for (int i = 0; i < 33; i++) begin
      mask[i] = mask_shift > 6'(i);
    end
  end

  assign rest = |(low & mask);

  rti_exact_sign #(
    .WIDTH(34)
  ) u_sign (
    .a({high[32], high}),
    .b({quotient[32], quotient}),
    .negative(sum_negative),
    .zero(sum_zero)
  );

  assign positive = ~sum_negative & (~sum_zero | rest);
  assign negative = sum_negative;

endmodule
