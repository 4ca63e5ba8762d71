// Slice feedthrough testbench
`timescale 1ns / 1ps

module aa_slice_feed_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 8.4;
  longint cycle = 0;

  // Slice pins
  logic [127:0] frag_in_data = '0;
  logic [3:0]   frag_in_sel = '0;
  logic [127:0] frag_out_data;
  logic [3:0]   frag_out_sel;
  logic         pix_in_valid = 1'b0;
  logic [127:0] pix_in_data = '0;
  logic         pix_in_ready;
  logic         pix_out_valid;
  logic [127:0] pix_out_data;
  logic         pix_out_ready = 1'b0;
  logic [20:0]  ret_in = '0;
  logic [27:0]  ret_out;
  logic [3:0]   scan_out;

  aa_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .frag_in_data  (frag_in_data),
    .frag_in_sel   (frag_in_sel),
    .frag_out_data (frag_out_data),
    .frag_out_sel  (frag_out_sel),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (pix_out_ready),
    .ret_in        (ret_in),
    .ret_out       (ret_out)
  );

  // Generate clk
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Error reporting
  int errors = 0;
  longint checks = 0;
  string phase_name = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s: %s", cycle, phase_name, message);
    else if (errors == 41)
      $display("[%0d] ERROR further errors not printed", cycle);
  endfunction

  function automatic void expect_equal(string what, logic [127:0] seen, logic [127:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
  endfunction

  // Stop a run that hangs
  longint watchdog_cycles = 20000;
  initial begin
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Random draws
  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom() % 100) < percent;
  endfunction

  // Traffic settings of the current phase
  int fragment_back_to_back_percent = 50;
  int fragment_gap_max = 8;
  int beat_back_to_back_percent = 50;
  int beat_gap_max = 8;
  typedef enum {READY_HIGH, READY_STRETCHES, READY_TOGGLE} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  bit beats_enabled = 1'b0;

  // Reset windows
  // Outputs are judged from the third edge after rst_n falls, and again from the third edge after
  // it rises, because the slice synchronizes rst_n with two flops. Held values are learnt afresh
  // after every reset, since the data registers need not be cleared.
  logic rst_drive = 1'b0;
  longint assert_cycle = 0;
  longint release_cycle = -1;
  int resets = 0;

  // Fragment station model
  logic [3:0]   sel_driven = '0;
  logic [127:0] frag_data_driven = '0;
  logic [127:0] frag_out_seen = '0;
  bit           frag_known = 1'b0;
  int           fragment_gap = 0;
  int           fragments [4] = '{default: 0};

  // Pixel path model
  logic [127:0] beats_expected [$];
  longint       beats_taken_cycle [$];
  logic         pix_in_ready_seen = 1'b0;
  logic         pix_out_valid_seen = 1'b0;
  logic [127:0] pix_out_data_seen = '0;
  bit           pix_known = 1'b0;
  bit           beat_taken = 1'b0;
  int           beat_gap = 0;
  int           ready_stretch = 0;
  longint       beats_resume_cycle = 0;
  int           beats_in = 0;
  int           beats_out = 0;
  int           beats_lost = 0;
  int           longest_wait = 0;
  int           beat_wait = 0;

  // Own lane model
  // The slice waits 256 cycles after reset and then grants 32 credits, the first of which must
  // reach the block's pin by cycle 300. Its lane is otherwise idle while it holds no tile.
  localparam int CREDITS = 32;
  localparam int CREDIT_FIRST_MIN = 256;
  localparam int CREDIT_FIRST_MAX = 300;
  int     credits_seen = 0;
  longint credit_first_cycle = -1;
  bit     credit_window_open = 1'b0;
  int     credit_delays [$];

  // Judge by reset window
  typedef enum {JUDGE_NONE, JUDGE_RESET, JUDGE_NORMAL} judge_t;

  function automatic judge_t judgement();
    if (rst_n == 1'b0)
      return (cycle >= assert_cycle + 3) ? JUDGE_RESET : JUDGE_NONE;
    if (cycle <= release_cycle + 1)
      return JUDGE_RESET;
    if (cycle == release_cycle + 2)
      return JUDGE_NONE;
    return JUDGE_NORMAL;
  endfunction

  // Check the outputs of one cycle against the inputs of the cycle before
  task automatic judge_cycle();
    judge_t judge = judgement();
    bit left = pix_out_valid_seen && pix_out_ready;

    beat_taken = pix_in_valid && pix_in_ready_seen;

    // Hold the slice to its reset state
    if (judge == JUDGE_RESET) begin
      expect_equal("pix_out_valid in reset", 128'(pix_out_valid), 128'(0));
      expect_equal("pix_in_ready in reset", 128'(pix_in_ready), 128'(0));
      expect_equal("frag_out_sel in reset", 128'(frag_out_sel), 128'(0));
      expect_equal("ret_out[6:0] in reset", 128'(ret_out[6:0]), 128'(0));
    end

    if (judge == JUDGE_NORMAL) begin
      // Check the fragment station
      if (frag_known) begin
        expect_equal("frag_out_sel", 128'(frag_out_sel), 128'({1'b0, sel_driven[3:1]}));
        if (|sel_driven)
          expect_equal("frag_out_data after a fragment", frag_out_data, frag_data_driven);
        else
          expect_equal("frag_out_data after a cycle without a select bit", frag_out_data, frag_out_seen);
      end

      // Account for the beats moved at the last edge
      if (left) begin
        if (beats_expected.size() == 0) begin
          fail("a beat left that was never taken");
        end else begin
          if (beats_taken_cycle[0] >= cycle)
            fail("a beat left in the cycle in which it was taken");
          void'(beats_expected.pop_front());
          void'(beats_taken_cycle.pop_front());
          beats_out++;
        end
      end
      if (beat_taken) begin
        beats_expected.push_back(pix_in_data);
        beats_taken_cycle.push_back(cycle);
        beats_in++;
      end

      // Check the pixel output register
      if (pix_known) begin
        if (pix_out_valid_seen && !pix_out_ready) begin
          expect_equal("pix_out_valid held without ready", 128'(pix_out_valid), 128'(1));
          expect_equal("pix_out_data held without ready", pix_out_data, pix_out_data_seen);
        end
        if (!pix_out_valid)
          expect_equal("pix_out_data while pix_out_valid is low", pix_out_data, pix_out_data_seen);
      end
      if (pix_out_valid) begin
        checks++;
        if (beats_expected.size() == 0)
          fail($sformatf("pix_out_valid with no beat taken, data %h", pix_out_data));
        else
          expect_equal("pix_out_data against the oldest beat", pix_out_data, beats_expected[0]);
      end

      // Check the own lane
      expect_equal("ret_out[6:1]", 128'(ret_out[6:1]), 128'(0));
      checks++;
      if (ret_out[0]) begin
        if (!credit_window_open || credits_seen >= CREDITS) begin
          fail("credit on ret_out[0] from a slice without a tile");
        end else begin
          if (credits_seen == 0) begin
            credit_first_cycle = cycle - release_cycle;
            credit_delays.push_back(int'(credit_first_cycle));
            if (credit_first_cycle < CREDIT_FIRST_MIN || credit_first_cycle > CREDIT_FIRST_MAX)
              fail($sformatf("first credit %0d cycles after release, expected %0d to %0d",
                             credit_first_cycle, CREDIT_FIRST_MIN, CREDIT_FIRST_MAX));
          end
          credits_seen++;
        end
      end
      if (credit_window_open && cycle == release_cycle + CREDIT_FIRST_MAX + CREDITS) begin
        expect_equal("credits granted after reset", 128'(credits_seen), 128'(CREDITS));
        credit_window_open = 1'b0;
      end
    end

    // Remember this cycle's outputs
    frag_out_seen = frag_out_data;
    pix_out_data_seen = pix_out_data;
    pix_out_valid_seen = pix_out_valid;
    pix_in_ready_seen = pix_in_ready;
    frag_known = (judge == JUDGE_NORMAL);
    pix_known = (judge == JUDGE_NORMAL);
  endtask

  // Choose the inputs of the next cycle
  task automatic drive_cycle();
    // Apply the reset request
    if (rst_drive != rst_n) begin
      if (!rst_drive) begin
        int in_flight = beats_expected.size();
        assert_cycle = cycle;
        beats_lost += in_flight;
        beats_expected.delete();
        beats_taken_cycle.delete();
        credit_window_open = 1'b0;
        resets++;
        $display("[%0d] %s: rst_n asserted with %0d beats in flight", cycle, phase_name, in_flight);
      end else begin
        release_cycle = cycle;
        credits_seen = 0;
        credit_window_open = 1'b1;
        beats_resume_cycle = cycle + 4 + random_range(0, 6);
        $display("[%0d] %s: rst_n released", cycle, phase_name);
      end
      rst_n = rst_drive;
    end

    // Send a fragment or a gap with random data
    frag_in_data = random_word();
    if (fragment_gap > 0) begin
      frag_in_sel = 4'd0;
      fragment_gap--;
    end else begin
      int bit_index = random_range(1, 3);
      frag_in_sel = 4'(1 << bit_index);
      fragments[bit_index]++;
      fragment_gap = chance(fragment_back_to_back_percent) ? 0 : random_range(1, fragment_gap_max);
    end
    sel_driven = frag_in_sel;
    frag_data_driven = frag_in_data;

    // Offer an upstream beat, holding it until pix_in_ready takes it
    if (!rst_n) begin
      pix_in_valid = 1'b0;
      pix_in_data = random_word();
    end else if (pix_in_valid && !beat_taken) begin
      beat_wait++;
      if (beat_wait > longest_wait)
        longest_wait = beat_wait;
    end else if (beats_enabled && cycle >= beats_resume_cycle && beat_gap == 0) begin
      pix_in_valid = 1'b1;
      pix_in_data = random_word();
      beat_wait = 0;
      beat_gap = chance(beat_back_to_back_percent) ? 0 : random_range(1, beat_gap_max);
    end else begin
      pix_in_valid = 1'b0;
      pix_in_data = random_word();
      if (beat_gap > 0)
        beat_gap--;
    end

    // Drive pix_out_ready as the phase asks
    case (ready_mode)
      READY_HIGH:
        pix_out_ready = 1'b1;
      READY_STRETCHES: begin
        if (ready_stretch == 0) begin
          pix_out_ready = !pix_out_ready;
          ready_stretch = pix_out_ready ? random_range(2, 40) : random_range(20, 200);
        end
        ready_stretch--;
      end
      default:
        pix_out_ready = chance(50);
    endcase

    // Drive the eastern lanes
    ret_in = 21'($urandom());
  endtask

  // Run one cycle: judge at the falling edge, then drive
  task automatic step();
    @(negedge clk);
    expect_equal("ret_out[27:7] before the edge", 128'(ret_out[27:7]), 128'(ret_in));
    judge_cycle();
    drive_cycle();
    #(period_ns / 8.0);
    expect_equal("ret_out[27:7] in the cycle of ret_in", 128'(ret_out[27:7]), 128'(ret_in));
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic start_phase(string name);
    phase_name = name;
    $display("[%0d] phase %s: %0d fragments, %0d beats out, %0d checks, %0d errors so far",
             cycle, name, fragments[1] + fragments[2] + fragments[3], beats_out, checks, errors);
  endtask

  task automatic pulse_reset(int cycles);
    rst_drive = 1'b0;
    run(cycles);
    rst_drive = 1'b1;
  endtask

  // Test sequence
  initial begin
    int seed = 1;
    int stall_end;
    string delays;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    $display("[%0d] slice feedthrough bench, seed %0d", cycle, seed);

    // Reset from a random start
    start_phase("reset");
    pulse_reset(random_range(10, 14));
    run(1);

    // Stream fragments and beats back to back
    start_phase("streaming");
    fragment_back_to_back_percent = 85;
    fragment_gap_max = 3;
    beats_enabled = 1'b1;
    beat_back_to_back_percent = 85;
    beat_gap_max = 3;
    ready_mode = READY_HIGH;
    run(1000);

    // Hold pix_out_ready low for long stretches
    start_phase("stalls");
    fragment_back_to_back_percent = 40;
    fragment_gap_max = 12;
    beat_back_to_back_percent = 50;
    beat_gap_max = 10;
    ready_mode = READY_STRETCHES;
    run(2500);

    // Toggle pix_out_ready at random
    start_phase("toggle");
    fragment_back_to_back_percent = 30;
    fragment_gap_max = 20;
    beat_back_to_back_percent = 70;
    beat_gap_max = 4;
    ready_mode = READY_TOGGLE;
    run(1500);

    // Reset in the middle of traffic, with beats held by a stall
    start_phase("reset in traffic");
    ready_mode = READY_STRETCHES;
    stall_end = random_range(40, 160);
    run(stall_end);
    pulse_reset(random_range(8, 16));

    // Reset again just before or during the credit grant
    start_phase("reset during credits");
    ready_mode = READY_TOGGLE;
    fragment_back_to_back_percent = 50;
    fragment_gap_max = 8;
    run(random_range(250, 280));
    pulse_reset(random_range(8, 12));

    // Resume traffic through the credit grant
    start_phase("after reset");
    run(1500);
    ready_mode = READY_STRETCHES;
    run(2000);
    ready_mode = READY_HIGH;
    run(500);

    // Drain the beats and idle the fragment bus
    start_phase("drain");
    beats_enabled = 1'b0;
    ready_mode = READY_HIGH;
    fragment_back_to_back_percent = 0;
    fragment_gap_max = 60;
    run(80);
    checks++;
    if (beats_expected.size() != 0 || pix_in_valid)
      fail($sformatf("%0d beats still in the slice and %0d offered after the drain",
                     beats_expected.size(), pix_in_valid));
    checks++;
    if (credit_window_open)
      fail("the run ended before the credit grant was judged");

    // Summarize
    phase_name = "summary";
    $display("[%0d] fragments with select bit 1, 2, 3: %0d, %0d, %0d", cycle,
             fragments[1], fragments[2], fragments[3]);
    $display("[%0d] beats taken %0d, left %0d, lost in reset %0d, longest wait for pix_in_ready %0d cycles",
             cycle, beats_in, beats_out, beats_lost, longest_wait);
    delays = "";
    foreach (credit_delays[k])
      delays = {delays, $sformatf(" %0d", credit_delays[k])};
    $display("[%0d] resets in traffic %0d, first credit after each release at cycle%s", cycle, resets, delays);
    $display("[%0d] %0d checks, %0d errors", cycle, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
