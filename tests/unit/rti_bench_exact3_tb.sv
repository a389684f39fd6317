module rti_bench_exact3_tb;

  timeunit 1ns;
  timeprecision 1ps;

  rti_tb bench ();

  initial begin
    bench.cycles_per_candidate = (24 + bench.dut.EXACT_MULTIPLIERS - 1) / bench.dut.EXACT_MULTIPLIERS;
    $display("exact unit with %0d multipliers, %0d cycles per candidate", bench.dut.EXACT_MULTIPLIERS, bench.cycles_per_candidate);
  end

endmodule
