// Top-level testbench at a chosen sample width
`timescale 1ns / 1ps

module sayama_aa_samples_tb;
  parameter int SAMPLES_PER_CYCLE = 16;

  sayama_aa_tb bench ();

  // Build every slice at the chosen width
  // The design's own testbench keeps the planned width and overrides no parameter, so the override
  // stands in this wrapper, which only the runs at other widths build.
  defparam bench.dut.u_slice0.SAMPLES_PER_CYCLE = SAMPLES_PER_CYCLE;
  defparam bench.dut.u_slice1.SAMPLES_PER_CYCLE = SAMPLES_PER_CYCLE;
  defparam bench.dut.u_slice2.SAMPLES_PER_CYCLE = SAMPLES_PER_CYCLE;
  defparam bench.dut.u_slice3.SAMPLES_PER_CYCLE = SAMPLES_PER_CYCLE;

  // Stop before the run when the width is not accepted or did not reach the depth tests
  initial begin
    int built [4];
    built[0] = bench.dut.u_slice0.insertion.sample_test.SAMPLES_PER_CYCLE;
    built[1] = bench.dut.u_slice1.insertion.sample_test.SAMPLES_PER_CYCLE;
    built[2] = bench.dut.u_slice2.insertion.sample_test.SAMPLES_PER_CYCLE;
    built[3] = bench.dut.u_slice3.insertion.sample_test.SAMPLES_PER_CYCLE;
    if (SAMPLES_PER_CYCLE < 8 || SAMPLES_PER_CYCLE > 16)
      $fatal(1, "SAMPLES_PER_CYCLE %0d is outside the accepted 8 to 16", SAMPLES_PER_CYCLE);
    foreach (built[k])
      if (built[k] != SAMPLES_PER_CYCLE)
        $fatal(1, "slice %0d was built with SAMPLES_PER_CYCLE %0d, not %0d", k, built[k], SAMPLES_PER_CYCLE);
    $display("[0] slices built with SAMPLES_PER_CYCLE %0d", SAMPLES_PER_CYCLE);
  end
endmodule
