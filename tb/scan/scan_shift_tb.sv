// Scan shift bench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 20;
  localparam integer WALKING = 44;
  localparam integer PATTERN = WALKING + 160;
  localparam real PERIOD = 40.0;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP_LEVEL
  // Both clocks run at the shift period with aligned edges
  sayama_aa dut (
    .clk(clk), .axi_clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in[19:0]), .scan_out(scan_out[19:0])
  );
`else
  aa_slice dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0])
  );
  assign scan_out[CHAINS-1:4] = '0;
`endif

  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  reg [PATTERN-1:0] pattern [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  integer chain, cycle, bit_index, group, cycles, value, failed, tested;
  reg [15:0] lfsr;
  reg expected;

  initial begin
    // Read the traced chains
    cycles = 0;
    tested = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      invert[chain] = 1'b0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
        tested = tested + 1;
        if (value <= 0)
          $fatal(1, "chain %0d: length %0d", chain, value);
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value[0];
      if (length[chain] + PATTERN > cycles)
        cycles = length[chain] + PATTERN;
    end
    if (tested == 0)
      $fatal(1, "no chain given");

    // Build walking ones, then a pseudo-random run seeded per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      bit_index = 0;
      for (group = 1; group <= 8; group = group + 1) begin
        pattern[chain][bit_index] = 1'b1;
        bit_index = bit_index + 1;
        repeat (group) begin
          pattern[chain][bit_index] = 1'b0;
          bit_index = bit_index + 1;
        end
      end
      lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
      for (; bit_index < PATTERN; bit_index = bit_index + 1) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
    $display("scan shift: %0d chains, %0d pattern bits, %0d cycles", tested, PATTERN, cycles);

    // Shift, comparing what leaves each chain after its length
    // Inputs change and outputs are sampled at the falling edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad[chain] = cycle - length[chain];
              $display("scan shift: chain %0d bit %0d: got %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        scan_in[chain] = (length[chain] > 0 && cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      @(negedge clk);
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > 0) begin
        if (mismatches[chain] == 0)
          $display("CHAIN %0d length %0d PASS", chain, length[chain]);
        else begin
          $display("CHAIN %0d length %0d FAIL %0d of %0d bits wrong, first bit %0d", chain,
                   length[chain], mismatches[chain], PATTERN, first_bad[chain]);
          failed = failed + 1;
        end
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, tested);
      $error("scan shift failed");
    end else
      $display("SCAN SHIFT PASS %0d chains", tested);
    $finish;
  end

endmodule
