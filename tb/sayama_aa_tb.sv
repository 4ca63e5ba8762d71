// Sayama-AA top-level testbench
`timescale 1ns / 1ps

module sayama_aa_tb;
  import aa_ref_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 8.4;
  longint cycle = 0;

  // Fragment link
  logic         frag_valid = 1'b0;
  logic [127:0] frag_data = '0;
  logic [3:0]   frag_credit;

  // Pixel link
  logic         pix_valid;
  logic [127:0] pix_data;
  logic         pix_ready = 1'b0;

  // Register port
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;

  // Test pins
  logic [19:0] scan_out;

  sayama_aa dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_credit   (frag_credit),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Generate clk, and axi_clk toggling on every rising edge of clk
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      count_reset_edges(!axi_clk);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Error reporting
  int errors = 0;
  string test_name = "workload";

  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0)
      first_error = $sformatf("[%0d] %s", cycle, message);
    errors++;
    if (errors <= 60)
      $display("[%0d] ERROR %s", cycle, message);
    else if (errors == 61)
      $display("[%0d] ERROR further errors not printed", cycle);
  endfunction

  task automatic finish_run();
    if (tb_fault_pkg::bad_writes != 0)
      fail($sformatf("%0d SRAM writes were not clean codewords", tb_fault_pkg::bad_writes));
    if (errors == 0) begin
      $display("[%0d] run %s finished without errors", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] run %s finished with %0d errors, the first: %s", cycle, test_name, errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  longint watchdog_cycles = 400000;
  initial begin
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
    report_outstanding();
    report_rasterizer();
    finish_run();
  end

  // ------------------------------------------------------------------
  // Reset windows seen at the pins. The slices and strips synchronize rst_n with two flops on clk, so
  // frag_credit and pix_valid must be low from the second clk edge that samples rst_n low until the
  // second edge that samples it high. The counters and the AXI readys follow their own two-flop copy
  // of rst_n on axi_clk. The synchronizers start in a random state, so no output is judged before the
  // first reset has acted.
  int  core_low_edges = 0;
  int  core_high_edges = 1000;
  int  axi_low_edges = 0;
  int  axi_high_edges = 1000;
  longint core_release_cycle = 0;
  bit  core_quiet = 1'b0;
  bit  axi_quiet = 1'b0;
  bit  core_reset_acted = 1'b0;
  bit  axi_reset_acted = 1'b0;

  // Count the edges that sample each reset pin just before the clock rises, so every block at that edge
  // sees the same reset state whatever order the simulator runs them in
  function automatic void count_reset_edges(bit axi_edge);
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 3) begin
        core_high_edges = 0;
        core_reset_acted = 1'b1;
        tb_fault_pkg::writes_checked = 1'b1;
      end
    end else begin
      if (core_low_edges > 0) begin
        core_release_cycle = cycle;
        if (core_low_edges < 8)
          fail($sformatf("bench: rst_n released after %0d clk edges, below the minimum of 8", core_low_edges));
      end
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    core_quiet = core_low_edges >= 3 || core_high_edges <= 2;

    if (axi_edge) begin
      if (!axi_rst_n) begin
        axi_low_edges++;
        if (axi_low_edges >= 3) begin
          axi_high_edges = 0;
          axi_reset_acted = 1'b1;
        end
      end else begin
        if (axi_low_edges > 0 && axi_low_edges < 4)
          fail($sformatf("bench: axi_rst_n released after %0d axi_clk edges, below the minimum of 4", axi_low_edges));
        axi_low_edges = 0;
        if (axi_high_edges < 1000)
          axi_high_edges++;
      end
      axi_quiet = axi_low_edges >= 3 || axi_high_edges <= 2;
    end
  endfunction

  always @(posedge clk) begin : core_reset_monitor
    if (core_quiet) begin
      if (frag_credit !== 4'b0000)
        fail($sformatf("frag_credit %b while the core is in reset", frag_credit));
      if (pix_valid !== 1'b0)
        fail("pix_valid high while the core is in reset");
    end
  end

  // Copy of rst_n on axi_clk as the counters and the AXI readys take it. It starts released, so
  // nothing is judged before two axi_clk edges have seen the first reset.
  bit     counter_sync_first = 1'b1;
  bit     counter_sync = 1'b1;
  longint counter_reset_cycle = -1;
  int     counter_reset_edges = 0;

  always @(posedge axi_clk) begin : counter_reset_monitor
    // Check the cycle before this edge: with the copy low no ready may be high, so nothing is accepted
    if (!counter_sync) begin
      counter_reset_edges++;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready outputs aw %b w %b ar %b while the counters are in reset (axi_clk edge %0d after the copy of rst_n fell at cycle %0d; rst_n %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, counter_reset_edges, counter_reset_cycle, rst_n));
    end else begin
      counter_reset_edges = 0;
    end

    // Shift the two flops
    if (counter_sync && !counter_sync_first)
      counter_reset_cycle = cycle;
    counter_sync = counter_sync_first;
    counter_sync_first = rst_n;
  end

  always @(posedge axi_clk) begin : axi_reset_monitor
    if (axi_quiet && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI outputs aw %b w %b b %b ar %b r %b while the AXI side is in reset",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  end

  // ------------------------------------------------------------------
  // Expected counters: 24 error counters, then the protocol-error counter
  int expected_counter [25] = '{default: 0};
  int expected_protocol = 0;

  // Expected interrupt registers. The bench books events and completed writes into the model and compares
  // it at quiet points. In exact mode the interrupt monitor steps it at every clk edge from the pins instead.
  irq_model interrupt = new();
  bit       irq_exact = 1'b0;

  function automatic void note_events(logic [2:0] classes);
    if (!irq_exact)
      interrupt.update(classes, '0);
  endfunction

  function automatic void add_events(int slice, int events [6]);
    for (int k = 0; k < 6; k++) begin
      expected_counter[slice * 6 + k] += events[k];
      if (expected_counter[slice * 6 + k] > 16'hFFFF)
        expected_counter[slice * 6 + k] = 16'hFFFF;
    end
    note_events(event_classes(events));
  endfunction

  function automatic void count_protocol(int count);
    expected_protocol += count;
    if (expected_protocol > 16'hFFFF)
      expected_protocol = 16'hFFFF;
    if (count > 0)
      note_events(PROTOCOL);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard of pixel beats, one queue per open tag
  logic [127:0] expected_beats [int][$];
  int           expected_index [int];
  string        expected_name [int];
  int           tiles_completed = 0;
  longint       beats_received = 0;
  int           beat_errors_printed = 0;

  function automatic void expect_tile(tile_plan plan);
    int tag = int'(plan.tag);
    if (expected_beats.exists(tag))
      fail($sformatf("bench: tag %0d reused while its beats are outstanding", tag));
    expected_beats[tag] = plan.beats;
    expected_index[tag] = 0;
    expected_name[tag] = plan.name;
  endfunction

  function automatic void flush_expected();
    expected_beats.delete();
    expected_index.delete();
    expected_name.delete();
  endfunction

  function automatic int outstanding_tiles();
    return expected_beats.num();
  endfunction

  function automatic void report_outstanding();
    foreach (expected_index[tag])
      $display("[%0d] tile tag %0d (%s): %0d of 64 beats received", cycle, tag, expected_name[tag], expected_index[tag]);
  endfunction

  function automatic void check_beat(logic [127:0] beat);
    int tag = int'(beat[108:96]);
    int index = int'(beat[114:109]);
    logic [127:0] want;
    beats_received++;
    if (!expected_beats.exists(tag)) begin
      fail($sformatf("beat for tag %0d (index %0d) that no open tile expects: %h", tag, index, beat));
      return;
    end
    want = expected_beats[tag][expected_index[tag]];
    if (beat !== want) begin
      string detail = "";
      if (index != expected_index[tag])
        detail = $sformatf(" beat index %0d where %0d was due;", index, expected_index[tag]);
      if (beat[115] !== want[115])
        detail = {detail, $sformatf(" last %b where %b was due;", beat[115], want[115])};
      if (beat[127:116] !== 12'd0)
        detail = {detail, " reserved bits set;"};
      for (int p = 0; p < 4; p++)
        if (beat[24 * p +: 24] !== want[24 * p +: 24])
          detail = {detail, $sformatf(" pixel (%0d,%0d) %h where %h was due;", 4 * (expected_index[tag] % 4) + p,
                                      expected_index[tag] / 4, beat[24 * p +: 24], want[24 * p +: 24])};
      fail($sformatf("tile tag %0d (%s) beat %0d:%s", tag, expected_name[tag], expected_index[tag], detail));
    end
    expected_index[tag]++;
    if (expected_index[tag] == 64) begin
      expected_beats.delete(tag);
      expected_index.delete(tag);
      expected_name.delete(tag);
      tiles_completed++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Frame-buffer writer: 0 always ready, 1 held low, 2 toggling, 3 random, 4 ready after valid, 5 pattern 1,1,0
  int  ready_mode = 0;
  int  ready_percent = 50;
  int  ready_phase = 0;
  bit  held_valid = 1'b0;
  logic [127:0] held_data = '0;

  always @(posedge clk) begin : frame_buffer_writer
    // Check the held beat stays put under back-pressure
    if (held_valid && rst_n && !core_quiet) begin
      if (pix_valid !== 1'b1)
        fail("pix_valid dropped before its beat was taken");
      else if (pix_data !== held_data)
        fail($sformatf("pix_data changed under back-pressure: %h then %h", held_data, pix_data));
    end
    held_valid = core_reset_acted && pix_valid === 1'b1 && pix_ready !== 1'b1;
    held_data = pix_data;

    // Take beats only once the first reset has cleared the pixel path
    if (core_reset_acted && pix_valid === 1'b1 && pix_ready === 1'b1)
      check_beat(pix_data);
    else if (core_reset_acted && pix_valid !== 1'b0 && pix_valid !== 1'b1 && rst_n && !core_quiet)
      fail("pix_valid unknown");

    ready_phase++;
    case (ready_mode)
      0: pix_ready <= 1'b1;
      1: pix_ready <= 1'b0;
      2: pix_ready <= ready_phase % 2;
      3: pix_ready <= ($urandom_range(99, 0) < ready_percent);
      4: pix_ready <= pix_valid === 1'b1;
      5: pix_ready <= (ready_phase % 3) != 2;
      default: pix_ready <= 1'b1;
    endcase
  end

  // ------------------------------------------------------------------
  // Rasterizer: opens tiles on its free-slice queue and sends the oldest open tile with a credit
  localparam int CREDITS = 32;

  // A slice whose credits stay at 0 for this many cycles holds every fragment it granted in its FIFO,
  // because the window is longer than the credit loop measured by the latency run (at most 11 cycles)
  localparam int FULL_WINDOW = 16;
  int       credits [4] = '{default: 0};
  int       credit_level [4] = '{default: CREDITS};
  int       credit_full_cycles [4] = '{default: 0};
  int       credit_pulses [4] = '{default: 0};
  longint   last_credit_cycle [4] = '{default: 0};
  longint   first_credit_cycle [4] = '{default: -1};
  int       free_slices [$] = '{0, 1, 2, 3};
  tile_plan pending_tiles [$];
  tile_plan open_tiles [$];
  frag_item raw_queue [$];
  longint   fragments_sent = 0;
  longint   first_send_cycle = -1;
  longint   last_send_cycle = 0;
  logic [127:0] last_fragment_sent;
  int       no_credit_wait = 0;
  longint   idle_no_tile = 0;
  bit       credit_arrived [4] = '{default: 0};
  longint   no_credit_cycle = -1000;
  int       no_credit_slice = -1;
  longint   fresh_credit_sends = 0;
  longint   idle_no_credit = 0;
  bit       send_during_reset = 1'b0;

  function automatic bit item_ready(frag_item item, int named, int own);
    if (item.hold)
      return 0;
    if (item.ignore_credit)
      return 1;
    if (item.no_credit) begin
      if (credits[named] != 0)
        return 0;
    end else if (credits[named] <= 0) begin
      return 0;
    end
    if (item.gap >= 0 && own >= 0 && (credits[own] != CREDITS || credit_full_cycles[own] < item.gap))
      return 0;
    return 1;
  endfunction

  function automatic void arm_item(frag_item item, int slice);
    foreach (item.arms[a])
      tb_fault_pkg::arm(item.arms[a].slot, slice, item.arms[a].memory, item.arms[a].address,
                        item.arms[a].bits, item.arms[a].reads);
  endfunction

  function automatic void send_fragment(fragment_t data);
    frag_valid <= 1'b1;
    frag_data <= data;
    credits[data.slice]--;
    fragments_sent++;
    if (first_send_cycle < 0)
      first_send_cycle = cycle;
    last_send_cycle = cycle;
    last_fragment_sent = data;
  endfunction

  // Position in the free-slice queue of the slice a plan may open on: the head, a forced slice, or the
  // first slice other than an avoided one
  function automatic int free_index(tile_plan plan);
    foreach (free_slices[k])
      if ((plan.force_slice < 0 || free_slices[k] == plan.force_slice) && free_slices[k] != plan.avoid_slice)
        return k;
    return -1;
  endfunction

  // Link counts at the first fragment of each workload draw, taken before that fragment counts
  longint draw_start_cycle [int];
  longint draw_start_sent [int];
  longint draw_start_idle_tile [int];
  longint draw_start_idle_credit [int];

  function automatic void mark_draw(int draw);
    draw_start_cycle[draw] = cycle;
    draw_start_sent[draw] = fragments_sent;
    draw_start_idle_tile[draw] = idle_no_tile;
    draw_start_idle_credit[draw] = idle_no_credit;
  endfunction

  // A new tile waits until every open tile has sent its first fragment, so firsts leave in queue order
  function automatic bit firsts_sent();
    foreach (open_tiles[t])
      if (open_tiles[t].sent == 0)
        return 0;
    return 1;
  endfunction

  function automatic void open_tile(tile_plan plan);
    int found = free_index(plan);
    if (found < 0) begin
      fail($sformatf("bench: no slice free for tile %0d (forced %0d, avoided %0d)", plan.tag, plan.force_slice,
                     plan.avoid_slice));
      found = 0;
    end
    plan.slice = free_slices[found];
    free_slices.delete(found);
    plan.sent = 0;
    plan.open_cycle = cycle;
    if (!plan.no_beats) begin
      expect_tile(plan);
      add_events(plan.slice, plan.events);
    end
    open_tiles.push_back(plan);
  endfunction

  always @(posedge clk) begin : rasterizer
    frag_valid <= 1'b0;
    if (!rst_n || !core_reset_acted) begin
      credits = '{default: 0};
      credit_level = '{default: CREDITS};
      credit_full_cycles = '{default: 0};
      free_slices = '{0, 1, 2, 3};
      open_tiles.delete();
      pending_tiles.delete();
      raw_queue.delete();
      if (send_during_reset) begin
        automatic fragment_t data = '0;
        data.first = 1'b1;
        data.last = 1'b1;
        data.tag = 13'd4000;
        data.mask = 16'hFFFF;
        frag_valid <= 1'b1;
        frag_data <= data;
      end
    end else begin
      automatic bit sent = 0;

      // Count credits
      for (int k = 0; k < 4; k++) begin
        credit_arrived[k] = frag_credit[k] === 1'b1 && credits[k] == 0;
        if (frag_credit[k] === 1'b1) begin
          credits[k]++;
          credit_pulses[k]++;
          last_credit_cycle[k] = cycle;
          if (k == no_credit_slice && cycle - no_credit_cycle < 64)
            $display("[%0d] credit on slice %0d, %0d cycles after the fragment sent with no credit", cycle, k,
                     cycle - no_credit_cycle);
          if (first_credit_cycle[k] < 0)
            first_credit_cycle[k] = cycle;
          if (cycle - core_release_cycle < 256)
            fail($sformatf("credit on slice %0d %0d cycles after reset, inside the head initialization",
                           k, cycle - core_release_cycle));
          if (credits[k] > CREDITS)
            fail($sformatf("slice %0d returned more credits than it was given (%0d)", k, credits[k]));
        end else if (frag_credit[k] !== 1'b0) begin
          fail($sformatf("frag_credit[%0d] unknown", k));
        end
        credit_full_cycles[k] = (credits[k] == CREDITS) ? credit_full_cycles[k] + 1 : 0;
      end

      // Open tiles on free slices, the next only once every open tile's first fragment has gone
      while (open_tiles.size() < 4 && pending_tiles.size() > 0 && firsts_sent() && free_index(pending_tiles[0]) >= 0)
        open_tile(pending_tiles.pop_front());

      // Send raw fragments first, then the oldest open tile with a credit
      if (raw_queue.size() > 0) begin
        automatic frag_item item = raw_queue[0];
        if (item.override_slice == -2)
          item.data.slice = 2'(free_slices.size() > 0 ? free_slices[0] : 0);
        if (item_ready(item, int'(item.data.slice), -1)) begin
          // A raw fragment without a credit spends none, as the dispatcher returns none for it
          if (item.no_credit)
            credits[item.data.slice]++;
          send_fragment(item.data);
          void'(raw_queue.pop_front());
          sent = 1;
        end
      end

      for (int t = 0; t < open_tiles.size() && !sent; t++) begin
        automatic tile_plan plan = open_tiles[t];
        automatic frag_item item = plan.items[plan.sent];
        automatic int named;

        // A lost fragment never reaches the link but the tile counts as closed
        if (item.lost) begin
          plan.sent++;
          if (plan.sent == plan.items.size()) begin
            free_slices.push_back(plan.slice);
            open_tiles.delete(t);
            t--;
          end
          continue;
        end

        // Extra fragments go ahead of their item
        if (item.extra.size() > 0) begin
          automatic frag_item extra = item.extra[0];
          if (extra.override_slice == -2)
            extra.data.slice = 2'(free_slices.size() > 0 ? free_slices[0] : 0);
          if (item_ready(extra, int'(extra.data.slice), -1)) begin
            send_fragment(extra.data);
            void'(item.extra.pop_front());
            sent = 1;
          end
          continue;
        end

        named = item.override_slice >= 0 ? item.override_slice : plan.slice;
        if (item.no_credit && credits[named] != 0) begin
          no_credit_wait++;
          if (no_credit_wait > 3000) begin
            fail($sformatf("bench: slice %0d never ran out of credits for the fragment without credit", named));
            item.no_credit = 0;
          end
        end
        if (item_ready(item, named, plan.slice)) begin
          automatic fragment_t data = item.data;
          if (credit_arrived[named])
            fresh_credit_sends++;
          // Act as a rasterizer whose count is one too high: it spends a credit the slice never granted,
          // and the dispatcher returns none for it
          if (item.no_credit) begin
            no_credit_cycle = cycle;
            no_credit_slice = named;
            credits[named]++;
            $display("[%0d] fragment sent on slice %0d with no credit left", cycle, named);
          end
          data.first = (plan.sent == 0);
          data.last = (plan.sent == plan.items.size() - 1) && !item.clear_last;
          data.slice = 2'(named);
          if (data.first && plan.draw > 0)
            mark_draw(plan.draw);
          arm_item(item, plan.slice);
          send_fragment(data);
          no_credit_wait = 0;
          plan.sent++;
          sent = 1;
          if (plan.sent == plan.items.size()) begin
            free_slices.push_back(plan.slice);
            open_tiles.delete(t);
          end
        end
      end

      // Count why the link idles while work waits
      if (!sent && (pending_tiles.size() > 0 || open_tiles.size() > 0)) begin
        if (open_tiles.size() == 0)
          idle_no_tile++;
        else
          idle_no_credit++;
      end
    end
  end

  function automatic void report_rasterizer();
    foreach (open_tiles[t])
      $display("[%0d] open tile %0d on slice %0d: %0d of %0d fragments sent", cycle, open_tiles[t].tag,
               open_tiles[t].slice, open_tiles[t].sent, open_tiles[t].items.size());
    for (int k = 0; k < 4; k++)
      $display("[%0d] slice %0d: %0d credits, last credit at cycle %0d", cycle, k, credits[k], last_credit_cycle[k]);
    $display("[%0d] last fragment sent at cycle %0d, beats received %0d", cycle, last_send_cycle, beats_received);
  endfunction

  function automatic bit rasterizer_idle();
    return pending_tiles.size() == 0 && open_tiles.size() == 0 && raw_queue.size() == 0;
  endfunction

  function automatic bit credits_home();
    return credits[0] == credit_level[0] && credits[1] == credit_level[1] && credits[2] == credit_level[2]
           && credits[3] == credit_level[3];
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Wait until every tile is sent and resolved and every credit is back
  task automatic wait_idle(string label, int limit = 200000);
    longint start = cycle;
    while (!(rasterizer_idle() && outstanding_tiles() == 0 && credits_home())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: block not idle after %0d cycles (credits %0d %0d %0d %0d, %0d tiles open, %0d waiting, %0d unresolved)",
                       label, limit, credits[0], credits[1], credits[2], credits[3], open_tiles.size(),
                       pending_tiles.size(), outstanding_tiles()));
        report_outstanding();
        report_rasterizer();
        // Go on with the credits the block has returned, so later checks still run
        if (rasterizer_idle() && outstanding_tiles() == 0)
          foreach (credit_level[k])
            credit_level[k] = credits[k];
        return;
      end
    end
    wait_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master, one transaction at a time
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          aw_delay;
    int          w_delay;
    int          r_delay;
  } axi_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    bit          address_taken;
    bit          data_taken;
    longint      address_cycle;
    longint      data_cycle;
    longint      response_cycle;
  } axi_result_t;

  // Set while two requests that meet are driven at the pins below
  bit           meeting_active = 1'b0;

  axi_request_t axi_queue [$];
  axi_result_t  axi_results [int];
  int           axi_issued = 0;
  int           axi_completed = 0;
  bit           axi_active = 0;
  axi_request_t axi_current;
  axi_result_t  axi_result;
  int           axi_age = 0;
  logic [31:0]  axi_held_rdata;
  bit           axi_rvalid_held = 0;

  always @(posedge axi_clk) begin : axi_master
    if (!axi_rst_n || !axi_reset_acted) begin
      // Keep handshakes taken on the edge that sees the reset
      if (axi_active && s_axi_awvalid && s_axi_awready === 1'b1 && !axi_result.address_taken) begin
        axi_result.address_taken = 1;
        axi_result.address_cycle = cycle;
      end
      if (axi_active && s_axi_wvalid && s_axi_wready === 1'b1 && !axi_result.data_taken) begin
        axi_result.data_taken = 1;
        axi_result.data_cycle = cycle;
      end
      if (axi_active && s_axi_arvalid && s_axi_arready === 1'b1 && !axi_result.address_taken) begin
        axi_result.address_taken = 1;
        axi_result.address_cycle = cycle;
      end
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      s_axi_bready <= 1'b0;
      axi_rvalid_held = 0;
      if (axi_active) begin
        axi_result.aborted = 1;
        axi_results[axi_completed] = axi_result;
        axi_completed++;
        axi_active = 0;
      end
    end else if (!meeting_active) begin
      if (!axi_active && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) && !axi_quiet)
        fail($sformatf("AXI response (bvalid %b rvalid %b) with no transaction outstanding", s_axi_bvalid, s_axi_rvalid));

      if (axi_active) begin
        axi_age++;
        if (axi_current.write) begin
          // Address and data channels. Each changes once taken, as a master may, so the slave must use
          // what it held.
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            axi_result.address_taken = 1;
            axi_result.address_cycle = cycle;
            s_axi_awvalid <= 1'b0;
            s_axi_awaddr <= ~axi_current.address;
          end else if (!axi_result.address_taken && axi_age > axi_current.aw_delay) begin
            s_axi_awvalid <= 1'b1;
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) begin
            axi_result.data_taken = 1;
            axi_result.data_cycle = cycle;
            s_axi_wvalid <= 1'b0;
            s_axi_wdata <= ~axi_current.data;
            s_axi_wstrb <= ~axi_current.strobe;
          end else if (!axi_result.data_taken && axi_age > axi_current.w_delay) begin
            s_axi_wvalid <= 1'b1;
          end
          // Response
          if (s_axi_bvalid === 1'b1 && !(axi_result.address_taken && axi_result.data_taken))
            fail("BVALID before both address and data were taken");
          if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
            axi_result.resp = s_axi_bresp;
            axi_result.response_cycle = cycle;
            s_axi_bready <= 1'b0;
            axi_results[axi_completed] = axi_result;
            axi_completed++;
            axi_active = 0;
          end else if (axi_result.address_taken && axi_result.data_taken) begin
            s_axi_bready <= 1'b1;
          end
        end else begin
          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            axi_result.address_taken = 1;
            axi_result.address_cycle = cycle;
            s_axi_arvalid <= 1'b0;
          end else if (!axi_result.address_taken && axi_age > axi_current.aw_delay) begin
            s_axi_arvalid <= 1'b1;
          end
          if (s_axi_rvalid === 1'b1 && !axi_result.address_taken)
            fail("RVALID before the read address was taken");
          // Check the held read data under back-pressure
          if (axi_rvalid_held && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_held_rdata))
            fail("RVALID or RDATA changed before RREADY");
          axi_rvalid_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
          axi_held_rdata = s_axi_rdata;
          if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
            axi_result.data = s_axi_rdata;
            axi_result.resp = s_axi_rresp;
            axi_result.response_cycle = cycle;
            s_axi_rready <= 1'b0;
            axi_results[axi_completed] = axi_result;
            axi_completed++;
            axi_active = 0;
            axi_rvalid_held = 0;
          end else if (axi_result.address_taken && axi_age > axi_current.r_delay) begin
            s_axi_rready <= 1'b1;
          end
        end
        if (axi_age > 400) begin
          fail($sformatf("AXI %s of 0x%03h not answered after 400 cycles", axi_current.write ? "write" : "read",
                         axi_current.address));
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_arvalid <= 1'b0;
          axi_result.aborted = 1;
          axi_results[axi_completed] = axi_result;
          axi_completed++;
          axi_active = 0;
        end
      end

      // Start the next transaction in this cycle
      if (!axi_active && axi_queue.size() > 0) begin
        axi_current = axi_queue.pop_front();
        axi_result = '{default: 0};
        axi_active = 1;
        axi_age = 0;
        s_axi_awaddr <= axi_current.address;
        s_axi_araddr <= axi_current.address;
        s_axi_wdata <= axi_current.data;
        s_axi_wstrb <= axi_current.strobe;
        if (axi_current.write) begin
          s_axi_awvalid <= axi_current.aw_delay == 0;
          s_axi_wvalid <= axi_current.w_delay == 0;
        end else begin
          s_axi_arvalid <= axi_current.aw_delay == 0;
        end
      end
    end
  end

  task automatic axi_transfer(axi_request_t request, output axi_result_t result);
    int id = axi_issued;
    axi_issued++;
    axi_queue.push_back(request);
    while (axi_completed <= id)
      @(posedge clk);
    result = axi_results[id];
    axi_results.delete(id);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input int r_delay = 0);
    axi_request_t request = '{write: 0, address: address, data: 0, strobe: 0, aw_delay: 0, w_delay: 0, r_delay: r_delay};
    axi_result_t result;
    axi_transfer(request, result);
    data = result.data;
    if (result.aborted)
      fail($sformatf("AXI read of 0x%03h aborted", address));
    else if (result.resp !== 2'b00)
      fail($sformatf("AXI read of 0x%03h answered %b, not OKAY", address, result.resp));
    else if (r_delay == 0 && result.response_cycle - result.address_cycle != 2)
      fail($sformatf("AXI read of 0x%03h answered %0d clk cycles after its address, not in the next axi_clk cycle",
                     address, result.response_cycle - result.address_cycle));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           int aw_delay = 0, int w_delay = 0);
    axi_request_t request = '{write: 1, address: address, data: data, strobe: strobe, aw_delay: aw_delay,
                              w_delay: w_delay, r_delay: 0};
    axi_result_t result;
    axi_transfer(request, result);
    if (result.aborted)
      fail($sformatf("AXI write of 0x%03h aborted", address));
    else if (result.resp !== 2'b00)
      fail($sformatf("AXI write of 0x%03h answered %b, not OKAY", address, result.resp));
    if (!result.aborted && !irq_exact)
      interrupt.write(address, data, strobe);
  endtask

  // ------------------------------------------------------------------
  // Two requests that meet at the register port
  // The second is presented together with the first, or as soon as the first's response is out, and
  // keeps its valids high until they are taken, as an AXI4-Lite master may. The slave takes one
  // transaction at a time, so nothing of the second may be taken while the first is outstanding.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          answer_delay;
    int          present_edge;
    int          address_edge;
    int          data_edge;
    int          response_edge;
    int          answer_edge;
    logic [31:0] read_data;
    logic [1:0]  resp;
  } meeting_request_t;

  meeting_request_t meeting [2];
  bit               meeting_together = 1'b0;
  int               meeting_edges = 0;
  string            meeting_label = "";

  function automatic string meeting_name(int n);
    string order = "first";
    string kind = "read of";
    if (n != 0)
      order = "second";
    if (meeting[n].write)
      kind = "write to";
    return $sformatf("%s %s 0x%03h", order, kind, meeting[n].address);
  endfunction

  // Oldest presented request of one kind that still needs a stage: 0 address, 1 data, 2 response
  function automatic int meeting_owner(bit write, int stage);
    for (int n = 0; n < 2; n++) begin
      if (meeting[n].present_edge < 0 || meeting[n].answer_edge >= 0 || meeting[n].write != write)
        continue;
      if (stage == 0 && meeting[n].address_edge < 0)
        return n;
      if (stage == 1 && meeting[n].data_edge < 0)
        return n;
      if (stage == 2 && meeting[n].address_edge >= 0 && (!write || meeting[n].data_edge >= 0))
        return n;
    end
    return -1;
  endfunction

  function automatic void meeting_present(int n);
    meeting[n].present_edge = meeting_edges;
    if (meeting[n].write) begin
      s_axi_awaddr <= meeting[n].address;
      s_axi_wdata <= meeting[n].data;
      s_axi_wstrb <= meeting[n].strobe;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
    end else begin
      s_axi_araddr <= meeting[n].address;
      s_axi_arvalid <= 1'b1;
    end
  endfunction

  // Judge a handshake of one request against the other
  function automatic void meeting_taken(int n, string what);
    int other = 1 - n;
    if (n < 0) begin
      fail($sformatf("%s: %s taken with no request presented for it", meeting_label, what));
      return;
    end
    if ((meeting[other].address_edge >= 0 || meeting[other].data_edge >= 0) && meeting[other].answer_edge < 0)
      fail($sformatf("%s: %s of the %s taken at axi_clk edge %0d while the %s was outstanding", meeting_label, what,
                     meeting_name(n), meeting_edges, meeting_name(other)));
  endfunction

  always @(posedge axi_clk) begin : meeting_master
    if (meeting_active) begin
      int n;
      meeting_edges++;

      // Responses
      if (s_axi_bvalid === 1'b1) begin
        n = meeting_owner(1, 2);
        if (n < 0) begin
          fail($sformatf("%s: BVALID with no write taken", meeting_label));
        end else begin
          if (meeting[n].response_edge < 0)
            meeting[n].response_edge = meeting_edges;
          if (s_axi_bready) begin
            meeting[n].answer_edge = meeting_edges;
            meeting[n].resp = s_axi_bresp;
            s_axi_bready <= 1'b0;
          end
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        n = meeting_owner(0, 2);
        if (n < 0) begin
          fail($sformatf("%s: RVALID with no read taken", meeting_label));
        end else begin
          if (meeting[n].response_edge < 0)
            meeting[n].response_edge = meeting_edges;
          if (s_axi_rready) begin
            meeting[n].answer_edge = meeting_edges;
            meeting[n].resp = s_axi_rresp;
            meeting[n].read_data = s_axi_rdata;
            s_axi_rready <= 1'b0;
          end
        end
      end

      // Address and data handshakes. Taken pins change at once, so the slave must use what it held.
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        n = meeting_owner(1, 0);
        meeting_taken(n, "address");
        if (n >= 0)
          meeting[n].address_edge = meeting_edges;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= ~s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        n = meeting_owner(1, 1);
        meeting_taken(n, "data");
        if (n >= 0)
          meeting[n].data_edge = meeting_edges;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= ~s_axi_wdata;
        s_axi_wstrb <= ~s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        n = meeting_owner(0, 0);
        meeting_taken(n, "address");
        if (n >= 0)
          meeting[n].address_edge = meeting_edges;
        s_axi_arvalid <= 1'b0;
      end

      // Present the first at once, the second with it or once the first's response is out
      if (meeting[0].present_edge < 0)
        meeting_present(0);
      if (meeting[1].present_edge < 0 && (meeting_together || meeting[0].response_edge >= 0))
        meeting_present(1);

      // Take each response after its delay
      n = meeting_owner(1, 2);
      if (n >= 0 && meeting[n].response_edge >= 0 && meeting_edges - meeting[n].response_edge >= meeting[n].answer_delay)
        s_axi_bready <= 1'b1;
      n = meeting_owner(0, 2);
      if (n >= 0 && meeting[n].response_edge >= 0 && meeting_edges - meeting[n].response_edge >= meeting[n].answer_delay)
        s_axi_rready <= 1'b1;
    end
  end

  // Run two requests that meet, and book the writes into the interrupt model in the order answered
  task automatic meeting_requests(string label, meeting_request_t first, meeting_request_t second, bit together);
    while (axi_active || axi_queue.size() > 0)
      @(posedge clk);
    meeting_label = label;
    meeting[0] = first;
    meeting[1] = second;
    foreach (meeting[n]) begin
      meeting[n].present_edge = -1;
      meeting[n].address_edge = -1;
      meeting[n].data_edge = -1;
      meeting[n].response_edge = -1;
      meeting[n].answer_edge = -1;
    end
    meeting_together = together;
    meeting_edges = 0;
    @(posedge clk);
    #1;
    meeting_active = 1'b1;
    while ((meeting[0].answer_edge < 0 || meeting[1].answer_edge < 0) && meeting_edges < 200)
      @(posedge clk);

    // Give up on a request that is not answered, and leave the pins idle
    foreach (meeting[n]) begin
      if (meeting[n].answer_edge < 0)
        fail($sformatf("%s: %s not answered after %0d axi_clk edges (presented at edge %0d, address taken at %0d, data at %0d, response at %0d)",
                       label, meeting_name(n), meeting_edges, meeting[n].present_edge, meeting[n].address_edge,
                       meeting[n].data_edge, meeting[n].response_edge));
      else if (meeting[n].resp !== 2'b00)
        fail($sformatf("%s: %s answered %b, not OKAY", label, meeting_name(n), meeting[n].resp));
    end
    @(posedge axi_clk);
    #1;
    meeting_active = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_cycles(4);

    for (int n = 0; n < 2; n++) begin
      int k = (meeting[0].answer_edge <= meeting[1].answer_edge) ? n : 1 - n;
      if (meeting[k].write && meeting[k].answer_edge >= 0)
        interrupt.write(meeting[k].address, meeting[k].data, meeting[k].strobe);
    end
    $display("[%0d] %s: %s taken at axi_clk edge %0d and answered at %0d, %s taken at %0d and answered at %0d", cycle,
             label, meeting_name(0), meeting[0].address_edge, meeting[0].answer_edge, meeting_name(1),
             meeting[1].address_edge, meeting[1].answer_edge);
  endtask

  function automatic logic [31:0] expected_register(int address);
    int n = address / 4;
    if (address % 4 != 0)
      return 0;
    if (n < 12)
      return {16'(expected_counter[2 * n + 1]), 16'(expected_counter[2 * n])};
    if (n == 12)
      return {16'd0, 16'(expected_protocol)};
    return interrupt.read(12'(address));
  endfunction

  // Read the counter and interrupt registers, and compare them and irq with the model
  task automatic check_registers(string label);
    logic [31:0] value;
    for (int n = 0; n <= 14; n++) begin
      axi_read(12'(4 * n), value);
      if (value !== expected_register(4 * n))
        fail($sformatf("%s: register 0x%03h reads %h where %h was due", label, 4 * n, value, expected_register(4 * n)));
    end
    if (irq !== interrupt.line())
      fail($sformatf("%s: irq %b with status %b and enable %b", label, irq, interrupt.status, interrupt.enable));
  endtask

  task automatic clear_registers();
    for (int n = 0; n <= 12; n++)
      axi_write(12'(4 * n), 32'hFFFF_FFFF, 4'b1111);
    foreach (expected_counter[k])
      expected_counter[k] = 0;
    expected_protocol = 0;
  endtask

  // ------------------------------------------------------------------
  // Interrupt monitor
  // A sample at a clk edge shows the pins as they were after the edge before, and axi_clk rises on odd
  // cycles. The copy of rst_n that clears the interrupt registers is rebuilt from the pin with two flops
  // on axi_clk.
  localparam int PROBE_TAG = 6800;

  logic [2:0]  irq_events_at [longint];
  logic [2:0]  irq_clears_at [longint];
  logic [2:0]  irq_enable_at [longint];
  logic        irq_seen = 1'bx;
  bit          irq_judged = 1'b0;
  bit          irq_armed = 1'b0;
  bit          irq_copy_first = 1'b1;
  bit          irq_copy = 1'b1;
  longint      irq_rise_edge = -1;
  bit          irq_rise_in_reset = 1'b0;
  logic        axi_rst_n_seen = 1'b0;
  longint      irq_fall_edge = -1;
  int          irq_rises = 0;
  longint      probe_edge = -1;
  int          probes_sent = 0;
  int          clear_collisions = 0;
  int          read_collisions = 0;
  int          enable_collisions = 0;

  // Register port at the pins
  bit          pin_address_taken = 1'b0;
  bit          pin_data_taken = 1'b0;
  logic [11:0] pin_write_address;
  logic [31:0] pin_write_data;
  logic [3:0]  pin_write_strobe;
  logic [11:0] accepted_address;
  longint      write_accept_edge = -1;
  bit          response_due = 1'b0;
  bit          response_high = 1'b0;
  longint      response_edge = -1;
  bit          read_due = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_value;

  function automatic bit probe_fragment(logic [127:0] data);
    return int'(data[20:8]) >= PROBE_TAG && int'(data[20:8]) < PROBE_TAG + 100;
  endfunction

  function automatic bit interrupt_register(logic [11:0] address);
    return address[11:2] == STATUS_WORD || address[11:2] == ENABLE_WORD;
  endfunction

  always @(posedge clk) begin : irq_monitor
    automatic bit axi_edge = cycle % 2 == 1;
    automatic logic [2:0] events = '0;
    automatic logic [2:0] clears = '0;

    // Judge irq after the first reset
    if (irq_judged) begin
      if (irq !== 1'b0 && irq !== 1'b1)
        fail("irq unknown");
      else if ((irq_seen === 1'b0 || irq_seen === 1'b1) && irq !== irq_seen && axi_edge)
        fail($sformatf("irq changed to %b at clk edge %0d, which is no axi_clk edge", irq, cycle - 1));
      if (!irq_copy && irq !== 1'b0)
        fail("irq high while the interrupt registers are in reset");
      else if (!irq_armed && irq !== 1'b0)
        fail("irq high after a core reset before any enable was written");
      if (irq_exact && irq !== interrupt.irq)
        fail($sformatf("irq %b after clk edge %0d where %b was due (status %b, enable %b)", irq, cycle - 1,
                       interrupt.irq, interrupt.status, interrupt.enable));
    end
    if (irq === 1'b1 && irq_seen === 1'b0) begin
      irq_rise_edge = cycle - 1;
      irq_rise_in_reset = axi_rst_n_seen === 1'b0;
      irq_rises++;
    end
    if (irq === 1'b0 && irq_seen === 1'b1)
      irq_fall_edge = cycle - 1;
    irq_seen = irq;
    axi_rst_n_seen = axi_rst_n;

    // Count probes two edges after the pins
    if (frag_valid === 1'b1 && probe_fragment(frag_data) && !core_quiet) begin
      probe_edge = cycle;
      if (irq_exact)
        irq_events_at[cycle + 2] = PROTOCOL;
    end

    // Follow the handshakes
    if (axi_edge) begin
      if (axi_quiet) begin
        pin_address_taken = 1'b0;
        pin_data_taken = 1'b0;
        response_due = 1'b0;
        read_due = 1'b0;
      end
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        pin_address_taken = 1'b1;
        pin_write_address = s_axi_awaddr;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        pin_data_taken = 1'b1;
        pin_write_data = s_axi_wdata;
        pin_write_strobe = s_axi_wstrb;
      end

      // Apply a write one clk cycle after acceptance
      if (pin_address_taken && pin_data_taken) begin
        pin_address_taken = 1'b0;
        pin_data_taken = 1'b0;
        accepted_address = pin_write_address;
        write_accept_edge = cycle;
        response_due = 1'b1;
        if (pin_write_strobe[0] && pin_write_address[11:2] == ENABLE_WORD && pin_write_data[2:0] != 3'b000)
          irq_armed = 1'b1;
        if (irq_exact && pin_write_strobe[0] && pin_write_address[11:2] == STATUS_WORD)
          irq_clears_at[cycle + 1] = pin_write_data[2:0];
        if (irq_exact && pin_write_strobe[0] && pin_write_address[11:2] == ENABLE_WORD)
          irq_enable_at[cycle + 1] = pin_write_data[2:0];
      end

      // irq follows a write at the first axi_clk edge after bvalid rises, so bvalid must rise at the edge
      // that accepts the write
      if (s_axi_bvalid === 1'b1 && !response_high) begin
        response_edge = cycle - 2;
        if (irq_exact && response_due && interrupt_register(accepted_address) && response_edge != write_accept_edge)
          fail($sformatf("write to 0x%03h accepted at clk edge %0d raised bvalid at %0d, so irq cannot follow it at the next axi_clk edge",
                         accepted_address, write_accept_edge, response_edge));
        response_due = 1'b0;
      end
      response_high = s_axi_bvalid === 1'b1;

      // A read returns the registers as they were before the edge that accepts its address
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        read_due = irq_exact && interrupt_register(s_axi_araddr);
        read_address = s_axi_araddr;
        read_value = interrupt.read(s_axi_araddr);
        if (read_due && s_axi_araddr[11:2] == STATUS_WORD && irq_events_at.exists(cycle)) begin
          read_collisions++;
          $display("[%0d] read of 0x034 accepted at the edge of an event, status before it %b", cycle,
                   interrupt.status);
        end
      end
      if (read_due && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (s_axi_rdata !== read_value)
          fail($sformatf("read of 0x%03h returned %h where %h was due", read_address, s_axi_rdata, read_value));
        read_due = 1'b0;
      end
    end

    // Step the model in exact mode
    if (irq_exact) begin
      if (irq_events_at.exists(cycle)) begin
        events = irq_events_at[cycle];
        irq_events_at.delete(cycle);
      end
      if (irq_clears_at.exists(cycle)) begin
        clears = irq_clears_at[cycle];
        irq_clears_at.delete(cycle);
      end
      if (axi_edge)
        interrupt.clock_irq();
      if ((events & clears) != 3'b000) begin
        clear_collisions++;
        $display("[%0d] clear of status %b meets an event of the same bit in one clk cycle", cycle, clears);
      end
      interrupt.update(events, clears);
      if (irq_enable_at.exists(cycle)) begin
        if (events != 3'b000) begin
          enable_collisions++;
          $display("[%0d] enable write meets an event in one clk cycle", cycle);
        end
        interrupt.enable = irq_enable_at[cycle];
        irq_enable_at.delete(cycle);
      end
    end

    // Clear at the copy's reset edge
    if (axi_edge) begin
      irq_copy = irq_copy_first;
      irq_copy_first = rst_n;
      if (!irq_copy) begin
        irq_judged = 1'b1;
        irq_armed = 1'b0;
        if (irq_exact) begin
          interrupt.reset();
          irq_events_at.delete();
          irq_clears_at.delete();
          irq_enable_at.delete();
        end
      end
    end
  end

  // Start exact checking at a quiet point
  task automatic irq_exact_begin(string label);
    wait_cycles(2);
    #1;
    interrupt.irq = interrupt.line();
    if (irq !== interrupt.irq)
      fail($sformatf("%s: irq %b at the start of exact checking, with status %b and enable %b", label, irq,
                     interrupt.status, interrupt.enable));
    irq_exact = 1'b1;
  endtask

  task automatic irq_exact_end();
    wait_cycles(8);
    irq_exact = 1'b0;
  endtask

  // Queue a probe on a tag that never opens
  function automatic void send_probe(int slice = 0);
    raw_queue.push_back(raw_item(raw_fragment(13'(PROBE_TAG + probes_sent % 100), slice, 0, 0)));
    probes_sent++;
    count_protocol(1);
  endfunction

  // ------------------------------------------------------------------
  // Reset helpers
  tile_model model = new();
  event      start_test;
  int        next_tag = 1;

  function automatic logic [12:0] new_tag();
    next_tag = (next_tag + 1) % 6930;
    return 13'(next_tag);
  endfunction

  function automatic void clear_expectations();
    flush_expected();
    foreach (expected_counter[k])
      expected_counter[k] = 0;
    expected_protocol = 0;
    if (!irq_exact)
      interrupt.reset();
  endfunction

  // Drop the expectations once the core reset has surely taken effect
  always @(posedge clk) begin : reset_flush
    if (core_low_edges == 3)
      clear_expectations();
  end

  // Wait for the credits that every slice grants after a core reset. The first comes at most 300 cycles
  // after the release and the others follow one a cycle.
  task automatic wait_credits(string label);
    while (!credits_home()) begin
      @(posedge clk);
      if (cycle - core_release_cycle > 300 + CREDITS) begin
        fail($sformatf("%s: credits %0d %0d %0d %0d, not %0d per slice, %0d cycles after the release",
                       label, credits[0], credits[1], credits[2], credits[3], CREDITS, cycle - core_release_cycle));
        return;
      end
    end
  endtask

  // Check from the credit count that a slice's FIFO is full: no credit left, and none coming back for
  // longer than the credit loop
  task automatic expect_full_fifo(int slice, string label);
    int pulses = credit_pulses[slice];
    if (credits[slice] != 0) begin
      fail($sformatf("%s: slice %0d has %0d credits left, its FIFO is not full", label, slice, credits[slice]));
      return;
    end
    wait_cycles(FULL_WINDOW);
    if (credit_pulses[slice] != pulses)
      fail($sformatf("%s: slice %0d returned %0d credits within %0d cycles of running out, its FIFO was not full",
                     label, slice, credit_pulses[slice] - pulses, FULL_WINDOW));
    else
      $display("[%0d] %s: FIFO of slice %0d full, no credit for %0d cycles", cycle, label, slice, FULL_WINDOW);
  endtask

  // ------------------------------------------------------------------
  // Plans and directed fragments
  function automatic tile_plan new_plan(string name);
    tile_plan plan = new();
    plan.tag = new_tag();
    plan.name = name;
    return plan;
  endfunction

  function automatic frag_item add(tile_plan plan, int x, int y, logic [15:0] mask, int depth, int surface,
                                   logic [23:0] color, int slope_x = 0, int slope_y = 0);
    frag_item item = make_item(x, y, plan.tag, mask, depth, slope_x, slope_y, color, surface);
    plan.items.push_back(item);
    return item;
  endfunction

  // Evaluate a plan with gaps where the pool decision is close, then queue it
  task automatic queue_plan(tile_plan plan, int gap_margin = 24);
    int gaps = 0;
    evaluate(plan, model, gap_margin, 40);
    foreach (plan.items[k])
      if (plan.items[k].gap >= 0)
        gaps++;
    $display("[%0d] queue tile %0d (%s): %0d fragments, model allocates %0d, merges %0d, absorbs %0d, discards %0d, %0d sent with gaps",
             cycle, plan.tag, plan.name, plan.items.size(), plan.allocated, plan.merged, plan.absorbed, plan.discarded, gaps);
    if (plan.ambiguous != 0)
      fail($sformatf("bench: tile %s depends on an unspecified allocation order", plan.name));
    pending_tiles.push_back(plan);
  endtask

  task automatic run_plan(tile_plan plan, string label, int gap_margin = 24);
    queue_plan(plan, gap_margin);
    wait_idle(label);
  endtask

  function automatic tile_plan random_plan(string name, int size, int pixel_count, int full_percent, int surface_count);
    tile_plan plan = new_plan(name);
    int surfaces [$];
    int pixels [$];
    for (int s = 0; s < surface_count; s++)
      surfaces.push_back(random_range(1, 4095));
    for (int p = 0; p < pixel_count; p++)
      pixels.push_back(random_range(0, 255));
    for (int f = 0; f < size; f++)
      plan.items.push_back(random_item(pixels[random_range(0, pixel_count - 1)], plan.tag, full_percent, surfaces));
    return plan;
  endfunction

  function automatic fragment_t raw_fragment(logic [12:0] tag, int slice, bit first, bit last);
    fragment_t data = '0;
    data.tag = tag;
    data.slice = 2'(slice);
    data.first = first;
    data.last = last;
    data.mask = 16'hFFFF;
    data.depth = 24'h100;
    data.color = 24'hFFFFFF;
    data.surface = 12'd77;
    return data;
  endfunction

  function automatic frag_item raw_item(fragment_t data);
    frag_item item = new();
    item.data = data;
    return item;
  endfunction

  // ------------------------------------------------------------------
  // Sustained workload
  // Each draw holds 29 tiles of 400 fragments, 12 of 150 and 7 heavy tiles of 1,100, in random order.
  // Each tile spreads its fragments over about a quarter as many pixels (one per 4.5 fragments), in
  // random pixel order, with edge and corner masks, half of them back to front, and twelve surfaces,
  // so insertions walk about 1.5 entries. Heavy tiles carry 45% full masks to stay within the pool.
  // A heavy tile is drawn again while any of its allocation decisions lies within 24 entries of the
  // pool limit, because the outcome there would depend on insertion timing.
  // The draws follow each other on the link without a drain. A draw's window runs from its first
  // fragment to the first fragment of the next draw, so the draw's own drain counts against it, and
  // one more draw behind the last measured one closes that draw's window. The slowest draw is the
  // figure, so one favourable draw cannot carry the limit.
  localparam int WORKLOAD_DRAWS = 6;

  // Walk-length band of each draw and the least mean of the run, in thousandths of an entry
  localparam int WALK_DRAW_MIN_MILLI = 1450;
  localparam int WALK_DRAW_MAX_MILLI = 1650;
  localparam int WALK_MEAN_MIN_MILLI = 1500;

  function automatic string decimal_text(longint milli);
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

  task automatic workload_protocol_watch();
    logic [31:0] value;
    longint previous = cycle;
    longint reported = 0;
    while (!rasterizer_idle()) begin
      wait_cycles(64);
      axi_read(12'h030, value);
      if (value[15:0] != reported) begin
        fail($sformatf("workload: protocol counter rose to %0d between cycles %0d and %0d; %0d fragments so far used a credit on the cycle it arrived",
                       value[15:0], previous, cycle, fresh_credit_sends));
        reported = value[15:0];
      end
      previous = cycle;
    end
  endtask

  task automatic queue_draw(int draw, output longint walked, output longint insertions);
    int sizes [$];
    int counts [3] = '{0, 0, 0};
    int redrawn = 0;
    walked = 0;
    insertions = 0;
    for (int k = 0; k < 29; k++)
      sizes.push_back(400);
    for (int k = 0; k < 12; k++)
      sizes.push_back(150);
    for (int k = 0; k < 7; k++)
      sizes.push_back(1100);
    for (int k = sizes.size() - 1; k > 0; k--) begin
      int j = random_range(0, k);
      int t = sizes[k];
      sizes[k] = sizes[j];
      sizes[j] = t;
    end

    // Draw the tiles and run the model over each
    foreach (sizes[k]) begin
      tile_plan plan;
      int tries = 0;
      do begin
        plan = workload_tile(new_tag(), sizes[k], sizes[k] > 1000 ? 45 : 0, 12, 50, 100, 45);
        evaluate(plan, model, 0, 0);
        tries++;
        if (plan.min_margin < 24)
          redrawn++;
      end while (plan.min_margin < 24 && tries < 50);
      if (plan.min_margin < 24)
        fail($sformatf("bench: no heavy tile of %0d fragments stays clear of the pool limit", sizes[k]));
      plan.name = $sformatf("workload draw %0d tile %0d, %0d fragments", draw, k, sizes[k]);
      if (k == 0)
        plan.draw = draw;
      counts[sizes[k] == 400 ? 0 : sizes[k] == 150 ? 1 : 2]++;
      walked += plan.walked;
      insertions += plan.insertions;
      pending_tiles.push_back(plan);
    end
    $display("[%0d] workload draw %0d mix: %0d tiles, %0d of 400 fragments, %0d of 150, %0d heavy of 1100, %0d fragments, %0d heavy tiles redrawn",
             cycle, draw, sizes.size(), counts[0], counts[1], counts[2], insertions, redrawn);
    $display("[%0d] workload draw %0d model: mean walk length %s entries over %0d insertions",
             cycle, draw, decimal_text(walked * 1000 / insertions), insertions);

    // Check the walk length, so that a light draw cannot raise the rate
    if (walked * 1000 < WALK_DRAW_MIN_MILLI * insertions || walked * 1000 > WALK_DRAW_MAX_MILLI * insertions)
      fail($sformatf("workload draw %0d: mean walk length %s entries, outside %s to %s", draw,
                     decimal_text(walked * 1000 / insertions), decimal_text(WALK_DRAW_MIN_MILLI),
                     decimal_text(WALK_DRAW_MAX_MILLI)));
  endtask

  task automatic test_workload();
    int rates [WORKLOAD_DRAWS];
    int lowest = 0;
    int rate_sum = 0;
    longint walked_total = 0;
    longint insertions_total = 0;
    int resolved_before = tiles_completed;
    watchdog_cycles = 10000 + 35000 * (WORKLOAD_DRAWS + 1);

    // Queue the measured draws and the closing draw behind them
    for (int draw = 1; draw <= WORKLOAD_DRAWS + 1; draw++) begin
      longint walked;
      longint insertions;
      queue_draw(draw, walked, insertions);
      if (draw <= WORKLOAD_DRAWS) begin
        walked_total += walked;
        insertions_total += insertions;
        $display("FIGURE walk_length_milli_draw%0d %0d", draw, walked * 1000 / insertions);
      end
    end

    // Watch the protocol counter while the link is busy, since a valid workload must never raise it
    ready_mode = 0;
    fork
      workload_protocol_watch();
    join_none

    // Measure each draw once the next draw has sent its first fragment
    for (int draw = 1; draw <= WORKLOAD_DRAWS; draw++) begin
      longint window;
      longint sent;
      longint idle_tile;
      longint idle_credit;
      while (!draw_start_cycle.exists(draw + 1))
        @(posedge clk);
      window = draw_start_cycle[draw + 1] - draw_start_cycle[draw];
      sent = draw_start_sent[draw + 1] - draw_start_sent[draw];
      idle_tile = draw_start_idle_tile[draw + 1] - draw_start_idle_tile[draw];
      idle_credit = draw_start_idle_credit[draw + 1] - draw_start_idle_credit[draw];
      rates[draw - 1] = int'(sent * 1000 / window);
      $display("[%0d] workload draw %0d: %0d fragments sent in %0d cycles up to the next draw; link idle %0d cycles with no open tile, %0d with no credit",
               cycle, draw, sent, window, idle_tile, idle_credit);
      $display("FIGURE workload_start_ns_draw%0d %0d", draw, longint'(real'(draw_start_cycle[draw]) * period_ns));
      $display("FIGURE workload_end_ns_draw%0d %0d", draw, longint'(real'(draw_start_cycle[draw + 1]) * period_ns));
      $display("FIGURE fragments_per_kcycle_draw%0d %0d", draw, rates[draw - 1]);
      $display("FIGURE idle_no_tile_draw%0d %0d", draw, idle_tile);
      $display("FIGURE idle_no_credit_draw%0d %0d", draw, idle_credit);
    end

    // Drain the block and check that every tile of every draw resolved
    wait_idle("workload");
    $display("[%0d] workload resolved %0d tiles", cycle, tiles_completed - resolved_before);
    if (tiles_completed - resolved_before != 48 * (WORKLOAD_DRAWS + 1))
      fail($sformatf("workload: %0d tiles resolved of %0d", tiles_completed - resolved_before,
                     48 * (WORKLOAD_DRAWS + 1)));
    check_registers("workload");

    // Judge the run by its slowest draw
    foreach (rates[k]) begin
      rate_sum += rates[k];
      if (rates[k] < rates[lowest])
        lowest = k;
    end
    $display("[%0d] workload over %0d draws: lowest %0d fragments per 1,000 cycles in draw %0d, mean %s; mean walk length %s entries over %0d insertions",
             cycle, WORKLOAD_DRAWS, rates[lowest], lowest + 1, decimal_text(rate_sum * 1000 / WORKLOAD_DRAWS),
             decimal_text(walked_total * 1000 / insertions_total), insertions_total);
    if (walked_total * 1000 < WALK_MEAN_MIN_MILLI * insertions_total)
      fail($sformatf("workload: mean walk length %s entries over the measured draws, below %s",
                     decimal_text(walked_total * 1000 / insertions_total), decimal_text(WALK_MEAN_MIN_MILLI)));
    $display("FIGURE walk_length_milli_mean %0d", walked_total * 1000 / insertions_total);
    $display("FIGURE fragments_per_kcycle_mean %0d", (rate_sum + WORKLOAD_DRAWS / 2) / WORKLOAD_DRAWS);
    $display("FIGURE fragments_per_kcycle %0d", rates[lowest]);
  endtask

  // ------------------------------------------------------------------
  // Credit loop and dispatcher queue order
  task automatic test_latency();
    tile_plan plans [4];
    int close_order [4] = '{2, 0, 3, 1};
    watchdog_cycles = 60000;

    // Measure from the edge that registers the fragment at the pin to the edge that samples its credit
    for (int k = 0; k < 4; k++) begin
      tile_plan plan = new_plan($sformatf("credit loop slice %0d", k));
      longint sent_at;
      int pulses;
      void'(add(plan, 5, 5, 16'hFFFF, 1000, 1, 24'h405060));
      plan.items[0].gap = 20;
      if (free_slices[0] != k)
        fail($sformatf("bench: free-slice queue starts with %0d, not %0d", free_slices[0], k));
      pulses = credit_pulses[k];
      queue_plan(plan);
      while (plan.sent == 0)
        @(posedge clk);
      sent_at = last_send_cycle;
      while (credit_pulses[k] == pulses && cycle - sent_at < 200)
        @(posedge clk);
      if (credit_pulses[k] == pulses)
        fail($sformatf("no credit returned on slice %0d within 200 cycles", k));
      else
        $display("FIGURE credit_loop_cycles_slice%0d %0d", k, last_credit_cycle[k] - sent_at - 1);
      wait_idle("credit loop");
    end

    // Open one tile on every slice, close them as 2, 0, 3, 1, and expect later tiles in that order
    for (int k = 0; k < 4; k++) begin
      plans[k] = new_plan($sformatf("queue order tile on slice %0d", k));
      for (int f = 0; f < 3; f++)
        void'(add(plans[k], f, k, 16'hFFFF, 2000 + f, 5, 24'h102030 * (k + 1)));
      evaluate(plans[k], model, 0, 0);
      plans[k].slice = k;
      expect_tile(plans[k]);
    end
    free_slices.delete();
    for (int k = 0; k < 4; k++)
      raw_queue.push_back(raw_item(plans[k].items[0].data));
    foreach (raw_queue[k]) begin
      raw_queue[k].data.first = 1'b1;
      raw_queue[k].data.slice = 2'(k);
    end
    for (int k = 0; k < 4; k++) begin
      frag_item middle = raw_item(plans[k].items[1].data);
      middle.data.slice = 2'(k);
      raw_queue.push_back(middle);
    end
    foreach (close_order[k]) begin
      frag_item closing = raw_item(plans[close_order[k]].items[2].data);
      closing.data.slice = 2'(close_order[k]);
      closing.data.last = 1'b1;
      raw_queue.push_back(closing);
    end
    while (raw_queue.size() > 0)
      @(posedge clk);
    free_slices = '{2, 0, 3, 1};
    wait_idle("queue order");
    for (int k = 0; k < 4; k++) begin
      tile_plan plan = random_plan($sformatf("after queue order %0d", k), 60, 20, 40, 4);
      queue_plan(plan);
    end
    wait_idle("tiles after queue order");
    check_registers("queue order");
  endtask

  // ------------------------------------------------------------------
  // Back-pressure on the pixel link
  task automatic pixel_phase(string label, int mode, int tiles, int hold_cycles = 0);
    longint beats_before;
    tile_plan plans [$];
    int size = CREDITS + 88;
    ready_mode = mode;
    for (int k = 0; k < tiles; k++) begin
      plans.push_back(random_plan($sformatf("%s %0d", label, k), size, 40, 40, 5));
      queue_plan(plans[k]);
    end
    if (hold_cycles > 0) begin
      beats_before = beats_received;
      wait_cycles(hold_cycles);
      if (beats_received != beats_before)
        fail($sformatf("%s: %0d beats taken while pix_ready was low", label, beats_received - beats_before));

      // Check that the back-pressure reached the link: a tile behind a stalled resolve fills its FIFO
      for (int k = 4; k < tiles; k++)
        if (plans[k].slice < 0)
          fail($sformatf("%s: tile %0d never opened", label, k));
        else
          expect_full_fifo(plans[k].slice, $sformatf("%s, tile %0d", label, k));
      ready_mode = 0;
    end
    wait_idle(label);
    $display("[%0d] %s: %0d tiles resolved", cycle, label, tiles_completed);
  endtask

  task automatic test_pixel();
    watchdog_cycles = 120000;
    pixel_phase("pix_ready held low", 1, 6, 4000);
    pixel_phase("pix_ready toggling", 2, 6);
    pixel_phase("pix_ready 1,1,0", 5, 6);
    ready_percent = 30;
    pixel_phase("pix_ready random 30%", 3, 6);
    pixel_phase("pix_ready after pix_valid", 4, 6);
    ready_mode = 0;
    check_registers("pixel");
  endtask

  // ------------------------------------------------------------------
  // Insertion rules
  function automatic void all_gapped(tile_plan plan, int gap = 40);
    foreach (plan.items[k])
      plan.items[k].gap = gap;
  endfunction

  function automatic tile_plan deep_plan(string name);
    tile_plan plan = new_plan(name);
    int pixels [$];
    for (int p = 0; p < 16; p++)
      pixels.push_back(random_range(0, 255));
    for (int f = 0; f < 320; f++) begin
      int pixel = pixels[random_range(0, 15)];
      logic [15:0] mask = (16'd1 << random_range(0, 15)) | (random_range(0, 1) == 1 ? 16'd1 << random_range(0, 15) : 16'd0);
      void'(add(plan, pixel % 16, pixel / 16, mask, 24'hF00000 - f * 24'h8000 + random_range(0, 24'h40000),
                random_range(1, 4095), 24'($urandom()), random_range(-40, 40), random_range(-40, 40)));
    end
    return plan;
  endfunction

  function automatic void check_model_pixel(tile_plan plan, int x, int y, logic [23:0] color);
    logic [23:0] resolved = plan.beats[4 * y + x / 4][24 * (x % 4) +: 24];
    if (resolved !== color)
      fail($sformatf("bench: model resolves pixel (%0d,%0d) of %s to %h, not %h", x, y, plan.name, resolved, color));
  endfunction

  // Older entries that own samples 8 to 15, which a slice of fewer than 16 evaluators tests in an entry's
  // second cycle, each on a pixel of its own
  function automatic tile_plan upper_samples_plan(string name);
    tile_plan plan = new_plan(name);

    // Cut masks of 0xFF00 by nearer newcomers of other surfaces
    void'(add(plan, 0, 1, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 0, 1, 16'hFFFF, 50, 2, 24'h0000FF));
    void'(add(plan, 1, 1, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 1, 1, 16'hF000, 50, 2, 24'h0000FF));
    void'(add(plan, 2, 1, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 2, 1, 16'h00FF, 200, 3, 24'h00FF00));
    void'(add(plan, 2, 1, 16'hFFFF, 50, 2, 24'h0000FF));
    void'(add(plan, 3, 1, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 3, 1, 16'hFF00, 99, 2, 24'h0000FF));
    void'(add(plan, 4, 1, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 4, 1, 16'hFF00, 100, 2, 24'h0000FF));
    void'(add(plan, 5, 1, 16'h00FF, 100, 1, 24'hFF0000));
    void'(add(plan, 5, 1, 16'hFF00, 300, 3, 24'h00FF00));
    void'(add(plan, 5, 1, 16'hFFFF, 200, 2, 24'h0000FF));
    for (int k = 0; k < 8; k++)
      void'(add(plan, 6, 1, 16'h0003 << (2 * k), 1000 + 100 * k, k + 1, 24'h101010 * (k + 1)));
    void'(add(plan, 6, 1, 16'hFFFF, 10, 20, 24'h0000FF));

    // Take rows 2 and 3 by slope alone, against flat and tilted entries
    void'(add(plan, 0, 2, 16'hFFFF, 1000, 1, 24'hFF0000));
    void'(add(plan, 0, 2, 16'hFFFF, 1000, 2, 24'h0000FF, 0, -400));
    void'(add(plan, 1, 2, 16'hFFFF, 1000, 1, 24'hFF0000, 0, 400));
    void'(add(plan, 1, 2, 16'hFFFF, 1000, 2, 24'h0000FF));
    void'(add(plan, 2, 2, 16'hFFFF, 1000, 1, 24'hFF0000));
    void'(add(plan, 2, 2, 16'hFFFF, 1000, 2, 24'h0000FF, -200, -200));
    void'(add(plan, 3, 2, 16'hFF00, 5000, 1, 24'hFF0000, 300, 0));
    void'(add(plan, 3, 2, 16'hFFFF, 5000, 2, 24'h0000FF, -300, -1200));
    void'(add(plan, 4, 2, 16'hFFFF, 24'h000100, 1, 24'hFF0000, 0, 2047));
    void'(add(plan, 4, 2, 16'hFFFF, 24'h000180, 2, 24'h0000FF, 0, -2048));
    void'(add(plan, 5, 2, 16'hFFFF, 24'hFFFF00, 1, 24'hFF0000, 0, 2047));
    void'(add(plan, 5, 2, 16'hFFFF, 24'hFFFE00, 2, 24'h0000FF, 0, -100));

    // Merge into an entry, cut the merged samples 8 to 15, and bring an unlinked surface back
    void'(add(plan, 0, 3, 16'h00FF, 100, 1, 24'hFF0000));
    void'(add(plan, 0, 3, 16'hFF00, 300, 1, 24'hFF0000));
    void'(add(plan, 0, 3, 16'hFFFF, 50, 2, 24'h0000FF));
    void'(add(plan, 1, 3, 16'h0F0F, 100, 1, 24'hFF0000));
    void'(add(plan, 1, 3, 16'hF0F0, 100, 1, 24'hFF0000));
    void'(add(plan, 1, 3, 16'hFF00, 50, 2, 24'h0000FF));
    void'(add(plan, 2, 3, 16'h00FF, 100, 1, 24'hFF0000));
    void'(add(plan, 2, 3, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 2, 3, 16'hFFFF, 150, 2, 24'h0000FF, 0, -800));
    void'(add(plan, 3, 3, 16'h000F, 900, 3, 24'h00FF00));
    void'(add(plan, 3, 3, 16'h00F0, 100, 1, 24'hFF0000));
    void'(add(plan, 3, 3, 16'hFF00, 400, 1, 24'hFF0000));
    void'(add(plan, 3, 3, 16'hFFF0, 50, 2, 24'h0000FF));
    void'(add(plan, 4, 3, 16'hFF00, 100, 1, 24'hFF0000));
    void'(add(plan, 4, 3, 16'hFFFF, 50, 2, 24'h0000FF));
    void'(add(plan, 4, 3, 16'h0F00, 20, 1, 24'hFFFFFF));
    return plan;
  endfunction

  task automatic test_insert();
    tile_plan plan;
    watchdog_cycles = 150000;

    // Send one tile of two full fragments on one slice, first after the credits: the nearer fragment of
    // another surface takes all 16 samples and the older one is unlinked
    plan = new_plan("nearer full fragment over a full fragment");
    void'(add(plan, 2, 0, 16'hFFFF, 100, 1, 24'hFF0000));
    void'(add(plan, 2, 0, 16'hFFFF, 50, 2, 24'h0000FF));
    evaluate(plan, model, 0, 0);
    check_model_pixel(plan, 2, 0, 24'h0000FF);
    run_plan(plan, "nearer full fragment");

    // Cut, tie and merge the upper samples
    plan = upper_samples_plan("samples 8 to 15 of older entries");
    evaluate(plan, model, 0, 0);
    check_model_pixel(plan, 0, 1, 24'h0000FF);
    check_model_pixel(plan, 1, 1, 24'h3F003F);
    check_model_pixel(plan, 2, 1, 24'h0000FF);
    check_model_pixel(plan, 3, 1, 24'h00007F);
    check_model_pixel(plan, 4, 1, 24'h7F0000);
    check_model_pixel(plan, 6, 1, 24'h0000FF);
    check_model_pixel(plan, 0, 2, 24'h7F007F);
    check_model_pixel(plan, 1, 2, 24'h7F007F);
    check_model_pixel(plan, 4, 2, 24'h7F007F);
    check_model_pixel(plan, 5, 2, 24'h7F007F);
    check_model_pixel(plan, 0, 3, 24'h0000FF);
    check_model_pixel(plan, 1, 3, 24'h7F007F);
    check_model_pixel(plan, 2, 3, 24'h7F007F);
    run_plan(plan, "samples 8 to 15");

    // Send fragments of one pixel back to back
    plan = new_plan("back-to-back fragments on one pixel");
    void'(add(plan, 3, 5, 16'h00FF, 5000, 10, 24'hC01020));
    void'(add(plan, 3, 5, 16'hFF00, 6000, 11, 24'h20C010));
    for (int k = 0; k < 14; k++)
      void'(add(plan, 4, 5, edge_mask(), random_range(1000, 9000), 20 + k % 5, 24'($urandom()),
                random_range(-100, 100), random_range(-100, 100)));
    for (int k = 0; k < 12; k++)
      void'(add(plan, k % 2, 0, k < 2 ? 16'hFFFF : edge_mask(), 8000 - 300 * k, 30 + k % 3, 24'($urandom())));
    void'(add(plan, 7, 7, 16'hFFFF, 100, 1, 24'hFF0000));
    void'(add(plan, 7, 7, 16'hFFFF, 50, 2, 24'h00FF00));
    void'(add(plan, 7, 7, 16'h0F0F, 75, 3, 24'h0000FF));
    run_plan(plan, "back-to-back");

    // A merge never counts a sample twice: both colors 200 must resolve to 200
    plan = new_plan("merge counts each sample once");
    void'(add(plan, 2, 2, 16'hFF00, 1000, 2, 24'hC8C8C8));
    void'(add(plan, 2, 2, 16'h00FF, 5000, 1, 24'hC8C8C8));
    void'(add(plan, 2, 2, 16'hFF00, 5000, 1, 24'hC8C8C8));
    void'(add(plan, 3, 2, 16'h00FF, 5000, 1, 24'h6080A0));
    void'(add(plan, 3, 2, 16'hFF00, 4000, 1, 24'h102030));
    evaluate(plan, model, 0, 0);
    if (plan.beats[8][71:48] !== 24'hC8C8C8 || plan.beats[8][95:72] !== 24'h6080A0)
      fail($sformatf("bench: model resolves the merge case to %h and %h", plan.beats[8][71:48], plan.beats[8][95:72]));
    run_plan(plan, "merge");

    // Equal depth keeps the sample with the existing fragment
    plan = new_plan("equal depth");
    void'(add(plan, 5, 5, 16'hFFFF, 7000, 1, 24'hFF0000, 40, -24));
    void'(add(plan, 5, 5, 16'hFFFF, 7000, 2, 24'h0000FF, 40, -24));
    void'(add(plan, 6, 5, 16'hFFFF, 7000, 1, 24'hFF0000));
    void'(add(plan, 6, 5, 16'h0FF0, 6999, 2, 24'h0000FF));
    void'(add(plan, 7, 5, 16'hFFFF, 3, 1, 24'hFF0000, -900, -900));
    void'(add(plan, 7, 5, 16'hFFFF, 1, 2, 24'h00FF00, -700, -700));
    void'(add(plan, 8, 5, 16'hFFFF, 24'hFFFFF0, 1, 24'hFF0000, 900, 900));
    void'(add(plan, 8, 5, 16'hFFFF, 24'hFFFFF8, 2, 24'h00FF00, 700, 700));
    void'(add(plan, 9, 5, 16'hFFFF, 24'h800000, 3, 24'h808080, 2047, -2048));
    void'(add(plan, 9, 5, 16'hFFFF, 24'h800000, 4, 24'h204060, -2048, 2047));
    run_plan(plan, "equal depth");

    // Ties and one-unit differences at a single sample, over random slopes of full range
    plan = new_plan("sample depth ties");
    for (int p = 0; p < 256; p++) begin
      int sample = p % 16;
      int delta = (p / 16) % 3 - 1;
      int existing_x = random_range(-2048, 2047);
      int existing_y = random_range(-2048, 2047);
      int newcomer_x = random_range(-2048, 2047);
      int newcomer_y = random_range(-2048, 2047);
      int existing_depth = random_range(24'h100000, 24'hE00000);
      int target = sample_depth(24'(existing_depth), 12'(existing_x), 12'(existing_y), sample) + delta;
      int offset = sample_depth(24'h800000, 12'(newcomer_x), 12'(newcomer_y), sample) - 24'h800000;
      void'(add(plan, p % 16, p / 16, 16'hFFFF, existing_depth, 1, 24'h808080, existing_x, existing_y));
      void'(add(plan, p % 16, p / 16, 16'd1 << sample, target - offset, 2, 24'hFFFFFF, newcomer_x, newcomer_y));
      if (sample_depth(24'(target - offset), 12'(newcomer_x), 12'(newcomer_y), sample) != target)
        fail($sformatf("bench: newcomer depth of pixel %0d misses its sample depth", p));
    end
    run_plan(plan, "sample depth ties");

    // Eight entries at most; the farthest absorbs, the first in walk order on a tie
    plan = new_plan("eight-entry limit");
    for (int k = 0; k < 8; k++)
      void'(add(plan, 8, 8, 16'h0003 << (2 * k), 1000 + 100 * k, k + 1, 24'h101010 * (k + 1)));
    void'(add(plan, 8, 8, 16'h0001, 500, 9, 24'hF0F0F0));
    void'(add(plan, 8, 8, 16'h000C, 400, 10, 24'h0F0F0F));
    void'(add(plan, 8, 8, 16'h0002, 300, 11, 24'hFF00FF));
    void'(add(plan, 8, 8, 16'hC000, 900, 3, 24'hABCDEF));
    for (int k = 0; k < 8; k++)
      void'(add(plan, 9, 8, 16'h0003 << (2 * k), k >= 5 ? 1700 : 1000 + 100 * k, k + 1, 24'h0A0B0C * (k + 1)));
    void'(add(plan, 9, 8, 16'h0101, 10, 12, 24'hFFFFFF));
    for (int k = 0; k < 12; k++)
      void'(add(plan, 10, 8, 16'h0001 << k, 2000 - 100 * k, k + 1, 24'h111111 * (k % 15 + 1)));
    void'(add(plan, 10, 8, 16'hFFFF, 50000, 40, 24'h123456));
    run_plan(plan, "eight-entry limit");

    // Deep lists: slivers of one or two samples, mostly nearer than the last, fill lists to eight entries
    for (int k = 0; k < 6; k++)
      queue_plan(deep_plan($sformatf("deep list tile %0d", k)));
    for (int k = 0; k < 6; k++)
      queue_plan(random_plan($sformatf("sparse random tile %0d", k), 200, 150, 50, 3));
    wait_idle("random insertion tiles");
    test_read_ahead();
    check_registers("insert");
  endtask

  // ------------------------------------------------------------------
  // Head read-ahead of the fragment behind the FIFO head, and head writes ahead of issue's head reads

  // Entries of distinct surfaces on one pixel, farther than the newcomers: up to four own a quarter of
  // the samples each, more own two samples each
  function automatic void build_list(tile_plan plan, int x, int y, int entries, int surface);
    for (int k = 0; k < entries; k++)
      void'(add(plan, x, y, entries > 4 ? 16'h0003 << (2 * k) : 16'h000F << (4 * k), 60000 + 1000 * k, surface + k,
                24'($urandom())));
  endfunction

  // Walks of eight entries that cut a sample of every entry, to keep both walk slots busy
  function automatic void long_walks(tile_plan plan, int y, int count);
    for (int j = 0; j < count; j++) begin
      frag_item item = add(plan, 10 + j, y, 16'h5555, 1000, 50 + j, 24'($urandom()));
      if (j == 0)
        item.gap = 40;
    end
  endfunction

  // Three fragments back to back on one listed pixel, the last two allocating, then one on another
  // listed pixel. The second and third must not use a head read taken before their predecessor's write.
  // One to four long walks go first, so that the three issue at varying slot and queue states.
  function automatic tile_plan same_pixel_plan(string name);
    tile_plan plan = new_plan(name);
    for (int round = 0; round < 8; round++) begin
      build_list(plan, 2, round, 3, 1);
      build_list(plan, 9, round, 2, 1);
      for (int j = 0; j <= round / 2; j++)
        build_list(plan, 10 + j, round, 8, 1);
    end

    // Merge or allocate first, then take a whole entry, then cut one
    for (int round = 0; round < 8; round++) begin
      long_walks(plan, round, round / 2 + 1);
      if (round % 2 == 0)
        void'(add(plan, 2, round, 16'hF000, 61000, 2, 24'($urandom())));
      else
        void'(add(plan, 2, round, 16'hF000, 30000, 20, 24'($urandom())));
      void'(add(plan, 2, round, 16'h000F, 2000, 21, 24'($urandom())));
      void'(add(plan, 2, round, 16'h0300, 1000, 22, 24'($urandom())));
      void'(add(plan, 9, round, 16'hFFFF, 90000, 23, 24'($urandom())));
    end
    return plan;
  endfunction

  // An allocation on pixel R, k insertions that load the write queue, a fragment on another listed pixel,
  // then one on R. For k from 0 to 7 the fragment on R waits behind the head while the allocation walks,
  // decides, or waits in the write queue with its head write.
  function automatic tile_plan pending_pixel_plan(string name);
    tile_plan plan = new_plan(name);
    frag_item item;
    for (int k = 0; k < 8; k++) begin
      build_list(plan, 1, k, 2, 1);
      build_list(plan, 3, k, 2, 1);
      for (int j = 0; j < k; j++)
        build_list(plan, 5 + j, k, 3, 1);
    end
    for (int k = 0; k < 8; k++) begin
      item = add(plan, 1, k, 16'h0F00, 5000, 20, 24'($urandom()));
      item.gap = 40;
      for (int j = 0; j < k; j++)
        void'(add(plan, 5 + j, k, 16'h1111, 1000, 21 + j, 24'($urandom())));
      void'(add(plan, 3, k, 16'hF000, 5000, 30, 24'($urandom())));
      void'(add(plan, 1, k, 16'hF000, 4000, 31, 24'($urandom())));
    end
    return plan;
  endfunction

  // Lists of four entries, then newcomers that cut a sample of every entry and allocate, back to back on
  // twelve pixels in an order that repeats pixels one and two places apart. Each insertion queues five
  // writes, so the walks are held while head writes and head reads meet. Every second newcomer is
  // followed by one on a pixel without a list, which issues without a walk while allocations write heads.
  function automatic tile_plan loaded_queue_plan(string name);
    tile_plan plan = new_plan(name);
    int order [24] = '{0, 1, 0, 2, 3, 2, 4, 4, 5, 6, 5, 7, 8, 9, 10, 8, 11, 11, 6, 1, 3, 7, 9, 10};
    int seen [12] = '{default: 0};
    frag_item item;
    for (int p = 0; p < 12; p++)
      build_list(plan, p, 12, 4, 1);
    foreach (order[s]) begin
      int p = order[s];
      item = add(plan, p, 12, 16'h1111 << seen[p], 1000 - 100 * seen[p], 40 + s, 24'($urandom()));
      if (s == 0)
        item.gap = 40;
      seen[p]++;
      if (s % 2 == 1)
        void'(add(plan, s / 2, 13, 16'hFFFF, 5000, 70, 24'($urandom())));
    end
    return plan;
  endfunction

  // A tile ends with two fragments on different listed pixels back to back, and the next tile on the same
  // slice starts right behind them on pixels that were listed in the tile before. The other three slices
  // hold tiles open, so the next tile gets the same slice.
  task automatic tile_boundary_read_ahead();
    tile_plan holders [3];
    frag_item held [3];
    tile_plan ending = new_plan("tile ending with two listed pixels back to back");
    tile_plan next = new_plan("tile starting on pixels listed in the tile before");
    frag_item item;
    for (int k = 0; k < 3; k++) begin
      holders[k] = short_plan($sformatf("tile held open over a tile boundary %0d", k), 2);
      held[k] = holders[k].items[1];
      held[k].hold = 1;
      queue_plan(holders[k]);
    end

    // Build lists, then keep the FIFO busy with walks ahead of the last two fragments
    for (int x = 1; x <= 4; x++)
      build_list(ending, x, 10, 2, 1);
    for (int x = 5; x <= 14; x++)
      build_list(ending, x, 10, 3, 1);
    for (int x = 5; x <= 14; x++) begin
      item = add(ending, x, 10, 16'h1111, 1000, 10 + x, 24'($urandom()));
      if (x == 5)
        item.gap = 40;
    end
    void'(add(ending, 1, 10, 16'hF000, 5000, 30, 24'($urandom())));
    void'(add(ending, 2, 10, 16'hFF00, 2000, 31, 24'($urandom())));

    void'(add(next, 3, 10, 16'hFFFF, 5000, 1, 24'($urandom())));
    void'(add(next, 4, 10, 16'h00FF, 5000, 2, 24'($urandom())));
    void'(add(next, 3, 10, 16'h0FF0, 4000, 3, 24'($urandom())));
    void'(add(next, 1, 10, 16'hFFFF, 5000, 4, 24'($urandom())));
    queue_plan(ending);
    queue_plan(next);
    wait_sent(next);
    if (next.slice != ending.slice)
      fail($sformatf("bench: tile after the boundary opened on slice %0d, not on %0d", next.slice, ending.slice));
    foreach (held[k])
      held[k].hold = 0;
    wait_idle("read-ahead at a tile boundary");
  endtask

  task automatic test_read_ahead();
    $display("[%0d] next-head read", cycle);
    run_plan(same_pixel_plan("three fragments on one pixel, then another pixel"), "three on one pixel");
    run_plan(pending_pixel_plan("fragment on a pending pixel behind the head"), "pending pixel behind the head");
    run_plan(loaded_queue_plan("back-to-back allocations with the write queue loaded"), "loaded write queue");
    tile_boundary_read_ahead();
  endtask

  // ------------------------------------------------------------------
  // Pool exhaustion. Fragments whose allocation decision lies near the pool limit are sent with gaps,
  // each insertion finished before the next, because the outcome there depends on timing.
  task automatic test_pool();
    tile_plan plan;
    watchdog_cycles = 150000;

    // 128 pixels with four fragments each fill the pool while 128 lists still wait
    plan = new_plan("exhaustion with empty lists waiting");
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 128; p++)
        void'(add(plan, p % 16, p / 16, 16'h000F << (4 * round), random_range(1000, 90000), 100 + round,
                  24'($urandom()), random_range(-50, 50), random_range(-50, 50)));
    for (int p = 128; p < 256; p++)
      void'(add(plan, p % 16, p / 16, 16'hFFFF, random_range(1000, 90000), 200, 24'($urandom())));
    run_plan(plan, "exhaustion");
    $display("[%0d] exhaustion: %0d allocated, %0d absorbed, %0d discarded, peak %0d entries",
             cycle, plan.allocated, plan.absorbed, plan.discarded, plan.peak_entries);
    if (plan.discarded != 0 || plan.absorbed == 0)
      fail("bench: exhaustion tile does not reach the pool limit as intended");

    // Opaque overdraw frees every entry; partial symbols then fill the pool, and later ones are absorbed
    plan = new_plan("overdraw then symbols");
    for (int p = 0; p < 256; p++)
      void'(add(plan, p % 16, p / 16, 16'hFFFF, 800000, 1, 24'h202020));
    for (int p = 0; p < 256; p++)
      void'(add(plan, (p * 7) % 16, ((p * 7) / 16) % 16, 16'hFFFF, 500000, 2, 24'h4060A0));
    for (int p = 0; p < 256; p++)
      void'(add(plan, p % 16, p / 16, edge_mask(), 300000, 3, 24'hF0F000));
    for (int p = 0; p < 64; p++)
      void'(add(plan, p % 16, p / 16 + 4, edge_mask(), 200000, 4, 24'h00F0F0));
    run_plan(plan, "overdraw");
    $display("[%0d] overdraw: %0d allocated, %0d absorbed, %0d unlinked, peak %0d entries",
             cycle, plan.allocated, plan.absorbed, model.unlinked, plan.peak_entries);
    if (plan.peak_entries != 512)
      fail("bench: overdraw tile does not fill the pool as intended");
    nearly_full_pool();
    check_registers("pool");
  endtask

  // One entry left and no empty list, then fragments to a two-entry list and a one-entry list back to
  // back. Only the older fragment may take the entry, so the younger is absorbed even though its shorter
  // walk ends first.
  task automatic nearly_full_pool();
    tile_plan plan = new_plan("two-entry and one-entry lists on a nearly full pool");
    tile_plan swapped = new_plan("same fragments, one-entry list first");
    int two_list = 4 * 16 + 3;
    int one_list = 4 * 16 + 4;
    frag_item older;
    frag_item younger;
    bit differs = 0;
    for (int p = 0; p < 256; p++)
      void'(add(plan, p % 16, p / 16, 16'hFFFF, 400000 + p, 1, 24'h204060));
    for (int p = 0; p < 256; p++)
      if (p != one_list)
        void'(add(plan, p % 16, p / 16, 16'h00FF, 300000, 2, 24'h806040));
    older = add(plan, two_list % 16, two_list / 16, 16'h0F0F, 200000, 3, 24'hF0F0F0);
    younger = add(plan, one_list % 16, one_list / 16, 16'h0F0F, 200000, 4, 24'h10F010);
    older.gap = 40;

    // Check that the two orders resolve differently, or the test tells nothing
    foreach (plan.items[k])
      if (k + 2 < plan.items.size())
        swapped.items.push_back(plan.items[k]);
    swapped.items.push_back(younger);
    swapped.items.push_back(older);
    evaluate(swapped, model, 0, 0);
    evaluate(plan, model, 0, 0);
    foreach (plan.beats[k])
      if (plan.beats[k][95:0] !== swapped.beats[k][95:0])
        differs = 1;
    if (!differs || plan.allocated != 512 || plan.absorbed != 1)
      fail($sformatf("bench: nearly full pool tile allocates %0d, absorbs %0d, and the orders %s",
                     plan.allocated, plan.absorbed, differs ? "differ" : "do not differ"));
    run_plan(plan, "nearly full pool", 0);
  endtask

  // ------------------------------------------------------------------
  // Protocol errors, each followed by normal traffic
  task automatic make_protocol_errors(int count);
    for (int k = 0; k < count; k++)
      raw_queue.push_back(raw_item(raw_fragment(13'(6000 + k % 100), k % 4, 0, k % 3 == 0)));
    count_protocol(count);
    while (raw_queue.size() > 0)
      @(posedge clk);
    wait_idle("protocol errors");
  endtask

  function automatic tile_plan short_plan(string name, int size);
    return random_plan(name, size, 16, 40, 4);
  endfunction

  task automatic normal_traffic(string label, int tiles = 4);
    for (int k = 0; k < tiles; k++)
      queue_plan(short_plan($sformatf("%s, tile %0d", label, k), 40));
    wait_idle(label);
    check_registers(label);
  endtask

  task automatic test_protocol();
    tile_plan plan;
    tile_plan holder;
    int slice;
    watchdog_cycles = 120000;

    // Tag not open
    make_protocol_errors(1);
    normal_traffic("after a tag that is not open");

    // First with an open tag, named on the next free slice
    plan = short_plan("tile with a second first", 30);
    begin
      frag_item again = raw_item(plan.items[0].data);
      again.data.first = 1'b1;
      again.override_slice = -2;
      plan.items[6].extra.push_back(again);
    end
    count_protocol(1);
    run_plan(plan, "first with an open tag");
    normal_traffic("after a first with an open tag");

    // Slice number that differs from the slice holding the tag
    plan = short_plan("tile with a wrong slice number", 30);
    slice = free_slices[0];
    plan.items[9].override_slice = (slice + 1) % 4;
    plan.items[9].drop = 1;
    count_protocol(1);
    run_plan(plan, "slice mismatch");
    normal_traffic("after a slice mismatch");

    // Fragment without a credit, on every slice
    for (int k = 0; k < 4; k++)
      fragment_without_credit(k);
    normal_traffic("after the fragments without credit");

    // First naming a slice that is not the queue's head: the dispatcher realigns
    plan = short_plan("tile on a realigned slice", 30);
    plan.force_slice = free_slices[2];
    count_protocol(1);
    run_plan(plan, "realign");
    normal_traffic("after a realign", 6);

    // Lost last, then a first on the same slice closes the old tile
    plan = short_plan("tile whose last fragment is lost", 30);
    plan.items[29].lost = 1;
    queue_plan(plan);
    count_protocol(1);
    for (int k = 0; k < 4; k++)
      queue_plan(short_plan($sformatf("tile after a lost last %0d", k), 40));
    wait_idle("lost last");
    normal_traffic("after a lost last", 6);

    // Last dropped for a wrong slice number, then the same slice comes round again
    plan = short_plan("tile whose last fragment is dropped", 30);
    plan.items[29].override_slice = (free_slices[0] + 2) % 4;
    plan.items[29].drop = 1;
    queue_plan(plan);
    count_protocol(2);
    for (int k = 0; k < 4; k++)
      queue_plan(short_plan($sformatf("tile after a dropped last %0d", k), 40));
    wait_idle("dropped last");
    normal_traffic("after a dropped last", 8);

    cleared_last_elsewhere();
    first_with_next_tag();
    first_on_full_fifo();
    for (int k = 0; k < 4; k++)
      owed_credit_burst(k);
    normal_traffic("after the owed credits");
    fragments_during_initialization();
  endtask

  // Fragment without a credit on one slice. The tile before it still resolves on that slice, so the
  // slice's FIFO stays full and the dispatcher's count is 0. The fragment is dropped and counted once,
  // and no credit comes back for it.
  task automatic fragment_without_credit(int slice);
    tile_plan leading;
    tile_plan plan;
    tile_plan holder;
    string label = $sformatf("fragment without credit on slice %0d", slice);
    int pulses;
    int delivered;

    // Turn the free-slice queue until the slice is at its head
    while (free_slices[0] != slice)
      run_plan(short_plan($sformatf("tile that turns the queue to slice %0d", slice), 1), "queue turn");
    $display("[%0d] %s", cycle, label);
    pulses = credit_pulses[slice];

    // Hold the other slices open, so the tile with the fragment follows on the same slice
    leading = short_plan($sformatf("tile before the fragment without credit on slice %0d", slice), 5);
    queue_plan(leading);
    for (int k = 0; k < 3; k++) begin
      holder = short_plan($sformatf("held-open tile %0d", k), 2);
      holder.items[1].gap = 2500;
      queue_plan(holder);
    end
    plan = short_plan($sformatf("tile with a fragment sent without credit on slice %0d", slice), CREDITS + 12);
    plan.items[CREDITS].no_credit = 1;
    plan.items[CREDITS].drop = 1;
    count_protocol(1);
    queue_plan(plan);

    // Check that the FIFO stayed full around the fragment, so the dispatcher had no credit for it
    while (plan.sent <= CREDITS && no_credit_wait < 3000)
      @(posedge clk);
    if (leading.slice != slice || plan.slice != slice)
      fail($sformatf("bench: %s: tiles opened on slices %0d and %0d", label, leading.slice, plan.slice));
    begin
      int window = credit_pulses[slice];
      wait_cycles(FULL_WINDOW);
      if (credit_pulses[slice] != window)
        fail($sformatf("%s: slice %0d returned a credit within %0d cycles, its FIFO was not full",
                       label, slice, FULL_WINDOW));
    end
    wait_idle(label, 20000);

    // Every delivered fragment returns one credit, the dropped one none
    delivered = leading.items.size() + plan.items.size() - 1;
    if (credit_pulses[slice] - pulses != delivered)
      fail($sformatf("%s: slice %0d returned %0d credits for %0d delivered fragments", label, slice,
                     credit_pulses[slice] - pulses, delivered));
    check_registers(label);
  endtask

  // Fragments sent in the head initialization after a core reset. The dispatcher has no credit for any
  // slice, so each is dropped and counted and none is refunded. Short tiles then start on all four slices
  // as the credits arrive, so every slice takes a first fragment and its followers into its FIFO while it
  // still grants its credits.
  task automatic fragments_during_initialization();
    tile_plan plans [4];
    int pulses [4];
    $display("[%0d] fragments in the head initialization, then tiles on every slice as the credits arrive", cycle);
    pulse_resets(1, 0, 8, 0);
    pulses = credit_pulses;
    wait_cycles(16);
    for (int k = 0; k < 4; k++) begin
      frag_item follower = raw_item(raw_fragment(13'(6400 + k), k, 0, 0));
      frag_item opener = raw_item(raw_fragment(13'(6410 + k), k, 1, 0));
      follower.no_credit = 1;
      opener.no_credit = 1;
      raw_queue.push_back(follower);
      raw_queue.push_back(opener);
    end
    count_protocol(8);
    foreach (plans[k]) begin
      plans[k] = short_plan($sformatf("tile started as the credits arrive %0d", k), 4);
      queue_plan(plans[k]);
    end
    while (raw_queue.size() > 0)
      @(posedge clk);
    if (cycle - core_release_cycle >= 256)
      fail($sformatf("bench: fragments of the head initialization sent %0d cycles after the release", cycle - core_release_cycle));

    // Note how many credits each slice had granted when the last fragment of its tile was sent. Below 20 the
    // tile is in the FIFO before the slice has sent all 32, because the credit loop takes at most 11 cycles.
    begin
      int granted [4] = '{default: -1};
      while ((granted[0] < 0 || granted[1] < 0 || granted[2] < 0 || granted[3] < 0) && cycle - core_release_cycle < 1000) begin
        @(posedge clk);
        foreach (plans[k])
          if (granted[k] < 0 && plans[k].sent == plans[k].items.size())
            granted[k] = credit_pulses[k] - pulses[k];
      end
      $display("[%0d] tiles after the reset sent with %0d, %0d, %0d and %0d credits granted", cycle, granted[0],
               granted[1], granted[2], granted[3]);
      foreach (granted[k])
        if (granted[k] < 0 || granted[k] >= 20)
          fail($sformatf("bench: tile on slice %0d sent with %0d of its first credits granted", k, granted[k]));
    end
    wait_idle("fragments in the head initialization", 5000);

    // Check that each slice granted its 32 credits and one for each fragment of its tile, and none for the drops
    foreach (plans[k]) begin
      if (plans[k].slice != k)
        fail($sformatf("bench: tile %0d after the reset opened on slice %0d", k, plans[k].slice));
      if (credit_pulses[k] - pulses[k] != CREDITS + plans[k].items.size())
        fail($sformatf("fragments in the head initialization: slice %0d returned %0d credits after the reset, not %0d",
                       k, credit_pulses[k] - pulses[k], CREDITS + plans[k].items.size()));
    end
    check_registers("fragments in the head initialization");
    normal_traffic("after the fragments in the head initialization");
  endtask

  task automatic wait_sent(tile_plan plan);
    while (plan.sent < plan.items.size())
      @(posedge clk);
  endtask

  // Last flag cleared, then four tiles over the other slices before the lost tile's slice comes round:
  // the first tile on that slice realigns once and closes the old tile, which resolves without its last
  task automatic cleared_last_elsewhere();
    tile_plan plan;
    tile_plan others [4];
    int slice;
    $display("[%0d] cleared last flag, then four tiles on the other slices", cycle);
    plan = short_plan("tile whose last flag is cleared", 30);
    plan.items[29].clear_last = 1;
    queue_plan(plan);
    wait_sent(plan);
    slice = plan.slice;
    for (int k = 0; k < 4; k++) begin
      others[k] = short_plan($sformatf("tile %0d off the slice with the cleared last", k), 40);
      others[k].avoid_slice = slice;
      queue_plan(others[k]);
    end
    count_protocol(1);
    for (int k = 0; k < 2; k++)
      queue_plan(short_plan($sformatf("tile after a cleared last %0d", k), 40));
    wait_idle("cleared last");
    foreach (others[k])
      if (others[k].slice == slice)
        fail($sformatf("bench: tile %0d went to slice %0d, which still holds the cleared tile", k, slice));
    check_registers("cleared last");
    normal_traffic("after a cleared last", 6);
  endtask

  // A first fragment carries the next tile's tag: the dispatcher opens that tag on the faulty tile's slice
  // and drops the rest of both tiles. The slice resolves the one fragment under the wrong tag when a later
  // first realigns onto it.
  task automatic first_with_next_tag();
    tile_plan faulty;
    tile_plan next;
    tile_plan stray;
    frag_item item;
    $display("[%0d] first fragment with the next tile's tag", cycle);
    faulty = short_plan("tile whose first carries the next tag", 12);
    next = short_plan("tile whose tag was taken", 12);
    faulty.items[0].data.tag = next.tag;
    faulty.no_beats = 1;
    next.no_beats = 1;
    for (int k = 1; k < 12; k++)
      faulty.items[k].drop = 1;
    foreach (next.items[k])
      next.items[k].drop = 1;

    // Expect the stray fragment alone under the next tile's tag
    stray = new_plan("stray first under the next tag");
    stray.tag = next.tag;
    item = make_item(0, 0, next.tag, 16'h0, 0, 0, 0, 0, 0);
    item.data = faulty.items[0].data;
    stray.items.push_back(item);
    evaluate(stray, model, 0, 0);
    expect_tile(stray);

    // Eleven fragments of a tag that is not open, twelve of a taken tag or a foreign slice, and three
    // realigns until the rasterizer's queue and the dispatcher's agree again
    queue_plan(faulty);
    queue_plan(next);
    wait_sent(faulty);
    wait_sent(next);
    count_protocol(11 + 12 + 3);
    normal_traffic("after a first with the next tag", 4);
    normal_traffic("after the queues agree again", 6);
  endtask

  // The head of the queue has a full FIFO while another slice frees: the new tile's first must still go
  // before any younger tile's
  task automatic first_on_full_fifo();
    tile_plan plan;
    tile_plan filler;
    tile_plan started;
    tile_plan younger;
    tile_plan holders [3];
    frag_item held [3];
    int slice;
    $display("[%0d] tile started on a slice with a full FIFO", cycle);
    plan = short_plan("tile before the full FIFO", 4);
    queue_plan(plan);
    for (int k = 0; k < 3; k++) begin
      holders[k] = short_plan($sformatf("tile held open %0d", k), 2);
      held[k] = holders[k].items[1];
      held[k].hold = 1;
      queue_plan(holders[k]);
    end
    wait_sent(plan);
    while (holders[2].sent == 0)
      @(posedge clk);
    slice = plan.slice;

    // A FIFO's worth of fragments waits while the slice resolves the tile before
    filler = short_plan("tile that fills the FIFO", CREDITS);
    queue_plan(filler);
    wait_sent(filler);
    if (filler.slice != slice)
      fail($sformatf("bench: FIFO filler opened on slice %0d, not on %0d", filler.slice, slice));
    expect_full_fifo(slice, "tile that fills the FIFO");
    started = short_plan("tile started on the full FIFO", 20);
    younger = short_plan("younger tile", 20);
    queue_plan(started);
    queue_plan(younger);
    while (started.slice < 0 && cycle - filler.open_cycle < 2000)
      @(posedge clk);
    if (started.slice != slice || filler.slice != slice)
      fail($sformatf("bench: tiles opened on slices %0d and %0d, not on %0d", filler.slice, started.slice, slice));
    if (credits[slice] != 0)
      fail($sformatf("bench: slice %0d has %0d credits, its FIFO is not full", slice, credits[slice]));

    // Free another slice while the first waits for its credit
    held[0].hold = 0;
    wait_sent(holders[0]);
    if (started.sent != 0)
      fail("bench: the first fragment went before another slice was free");
    while (started.sent == 0) begin
      @(posedge clk);
      if (younger.sent != 0)
        fail("rasterizer sent a younger tile ahead of the first that waits for a credit");
    end
    $display("[%0d] first sent on slice %0d after %0d cycles without a credit", cycle, slice, cycle - started.open_cycle);
    held[1].hold = 0;
    held[2].hold = 0;
    wait_idle("first on a full FIFO");
    check_registers("first on a full FIFO");
    normal_traffic("after a first on a full FIFO");
  endtask

  // Own credits that meet refunded drops of one slice pile up as owed credits in the west strip. The
  // fragments leave one credit in the dispatcher's count, which stays above 0 during the drops, so every
  // drop returns its credit.
  task automatic owed_credit_burst(int slice);
    tile_plan plan = short_plan($sformatf("tile whose credits meet a stream of drops on slice %0d", slice), CREDITS);
    string label = $sformatf("owed credits of slice %0d", slice);
    $display("[%0d] %s: %0d fragments, then sixty drops one a cycle", cycle, label, CREDITS - 1);
    plan.force_slice = slice;
    if (free_slices[0] != slice)
      count_protocol(1);
    for (int k = 0; k < 60; k++) begin
      frag_item drop = raw_item(raw_fragment(13'(6300 + k), slice, 0, 0));
      drop.ignore_credit = 1;
      plan.items[CREDITS - 1].extra.push_back(drop);
    end
    count_protocol(60);
    queue_plan(plan);
    wait_idle(label, 4000);
    check_registers(label);
  endtask

  // ------------------------------------------------------------------
  // SRAM errors through the fault models
  function automatic logic [63:0] data_bits(int a, int b = -1);
    logic [63:0] bits = 64'd1 << tb_fault_pkg::data_position(a);
    if (b >= 0)
      bits = bits | (64'd1 << tb_fault_pkg::data_position(b));
    return bits;
  endfunction

  // Entry at a list position as the plan's newest item finds it, faults of earlier items included
  function automatic int list_entry(tile_plan plan, int x, int y, int position);
    tile_model scratch = new();
    int p = y * 16 + x;
    int e;
    for (int k = 0; k + 1 < plan.items.size(); k++) begin
      foreach (plan.items[k].arms[a])
        scratch.arm(fault_of(plan.items[k].arms[a]));
      if (!plan.items[k].drop && !plan.items[k].lost)
        void'(scratch.insert(plan.items[k].data));
    end
    if (!scratch.head_valid[p]) begin
      fail($sformatf("bench: pixel (%0d,%0d) has no list to target", x, y));
      return 0;
    end
    e = scratch.head[p];
    repeat (position)
      e = scratch.next[e];
    return e;
  endfunction

  function automatic void arm_on(frag_item item, int slot, int memory, int address, logic [63:0] bits, int reads = 1);
    arm_t arm = new();
    arm.slot = slot;
    arm.memory = memory;
    arm.address = address;
    arm.bits = bits;
    arm.reads = reads;
    item.arms.push_back(arm);
  endfunction

  // Compare the reads the RTL took from each slot with the model's
  task automatic check_slots(tile_plan plan, int expected_left [4], string label);
    for (int slot = 0; slot < 4; slot++) begin
      if (expected_left[slot] >= 0 && tb_fault_pkg::reads_left[slot] != expected_left[slot])
        fail($sformatf("%s: injection slot %0d has %0d damaged reads left where the model leaves %0d",
                       label, slot, tb_fault_pkg::reads_left[slot], expected_left[slot]));
    end
    tb_fault_pkg::disarm_all();
  endtask

  function automatic tile_plan list_builder(string name);
    tile_plan plan = new_plan(name);
    all_gapped(plan);
    return plan;
  endfunction

  // Three partial fragments of different surfaces on one pixel
  function automatic void three_entries(tile_plan plan, int x, int y);
    void'(add(plan, x, y, 16'h000F, 3000, 1, 24'h400000));
    void'(add(plan, x, y, 16'h00F0, 3100, 2, 24'h004000));
    void'(add(plan, x, y, 16'h0F00, 3200, 3, 24'h000040));
  endfunction

  // Let the twelve models identify themselves from one signature fragment per slice
  task automatic identify_sram_models();
    tile_plan plan;
    tb_fault_pkg::learning = 1;
    for (int k = 0; k < 4; k++) begin
      plan = new_plan($sformatf("signature slice %0d", k));
      void'(add(plan, tb_fault_pkg::signature_pixel[k] % 16, tb_fault_pkg::signature_pixel[k] / 16, 16'hFFFF,
                tb_fault_pkg::signature_depth[k], 1, tb_fault_pkg::signature_color[k]));
      queue_plan(plan);
    end
    wait_idle("signature tiles");
    tb_fault_pkg::learning = 0;
    if (tb_fault_pkg::models_identified != 12)
      fail($sformatf("%0d of 12 SRAM models identified their slice and word", tb_fault_pkg::models_identified));
  endtask

  task automatic test_ecc();
    tile_plan plan;
    frag_item item;
    logic [31:0] value;
    int slice;
    int index;
    watchdog_cycles = 150000;
    identify_sram_models();

    // Single errors in a head, a next pointer, a mask and a parity bit change nothing
    plan = new_plan("single errors during insertion");
    three_entries(plan, 1, 1);
    three_entries(plan, 2, 1);
    three_entries(plan, 3, 1);
    void'(add(plan, 4, 1, 16'hFFFF, 5000, 9, 24'h808080));
    item = add(plan, 1, 1, 16'hF000, 2500, 4, 24'hFF0000);
    arm_on(item, 0, HEAD, 17, data_bits(2));
    item = add(plan, 2, 1, 16'hF0F0, 2900, 4, 24'h00FF00);
    arm_on(item, 1, POOL_WORD0, list_entry(plan, 2, 1, 1), data_bits(50));
    item = add(plan, 3, 1, 16'h0FF0, 3050, 4, 24'h0000FF);
    arm_on(item, 2, POOL_WORD1, list_entry(plan, 3, 1, 1), data_bits(3));
    item = add(plan, 4, 1, 16'h00FF, 4000, 8, 24'hFFFFFF);
    arm_on(item, 3, HEAD, 20, 64'd1);
    for (int x = 1; x <= 4; x++)
      void'(add(plan, x, 1, 16'h0003, 100, 7, 24'h102030));
    all_gapped(plan);
    run_plan(plan, "single errors");
    check_slots(plan, '{0, 0, 0, 0}, "single errors");

    // Double errors in a head, a next pointer, a mask and the first entry's word 0, with later lists checked
    plan = new_plan("double errors during insertion");
    three_entries(plan, 1, 2);
    three_entries(plan, 2, 2);
    three_entries(plan, 3, 2);
    three_entries(plan, 4, 2);
    item = add(plan, 1, 2, 16'hF000, 2500, 4, 24'hFF0000);
    arm_on(item, 0, HEAD, 33, data_bits(0, 1));
    item = add(plan, 2, 2, 16'hF0F0, 2900, 4, 24'h00FF00);
    arm_on(item, 1, POOL_WORD0, list_entry(plan, 2, 2, 1), data_bits(49, 53));
    item = add(plan, 3, 2, 16'h0FF0, 3050, 4, 24'h0000FF);
    arm_on(item, 2, POOL_WORD1, list_entry(plan, 3, 2, 1), data_bits(2, 9));
    item = add(plan, 4, 2, 16'hF00F, 2800, 4, 24'hFFFF00);
    arm_on(item, 3, POOL_WORD0, list_entry(plan, 4, 2, 0), data_bits(10, 30));
    for (int x = 1; x <= 4; x++)
      void'(add(plan, x, 2, 16'h3003, 100, 7, 24'h102030));
    for (int x = 5; x <= 9; x++)
      three_entries(plan, x, 2);
    all_gapped(plan);
    run_plan(plan, "double errors");
    check_slots(plan, '{0, 0, 0, 0}, "double errors");

    // Double errors on the last entry of a list that the newcomer empties, and on a tail that it hides
    plan = new_plan("double errors on emptied lists");
    three_entries(plan, 6, 2);
    item = add(plan, 6, 2, 16'h0FF0, 3050, 4, 24'h0000FF);
    arm_on(item, 0, POOL_WORD1, list_entry(plan, 6, 2, 2), data_bits(2, 9));
    three_entries(plan, 7, 2);
    item = add(plan, 7, 2, 16'hF00F, 2800, 4, 24'hFFFF00);
    arm_on(item, 1, POOL_WORD0, list_entry(plan, 7, 2, 2), data_bits(10, 30));
    for (int x = 6; x <= 7; x++)
      void'(add(plan, x, 2, 16'h3003, 100, 7, 24'h102030));
    all_gapped(plan);
    run_plan(plan, "emptied lists");
    check_slots(plan, '{0, 0, -1, -1}, "emptied lists");

    // Errors met by resolve: damaged head, next pointer and mask, and a corrected next pointer
    plan = new_plan("errors during resolve");
    for (int x = 1; x <= 4; x++)
      three_entries(plan, x, 3);
    item = add(plan, 9, 9, 16'hFFFF, 100, 5, 24'h777777);
    arm_on(item, 0, HEAD, 49, data_bits(5, 8));
    arm_on(item, 1, POOL_WORD0, list_entry(plan, 2, 3, 1), data_bits(48, 56));
    arm_on(item, 2, POOL_WORD1, list_entry(plan, 3, 3, 1), data_bits(0, 15));
    arm_on(item, 3, POOL_WORD0, list_entry(plan, 4, 3, 1), data_bits(51));
    all_gapped(plan);
    run_plan(plan, "resolve errors");
    check_slots(plan, '{0, 0, 0, 0}, "resolve errors");

    // Damaged heads read ahead: each damaged pixel waits behind a fragment on another listed pixel, or
    // behind another damaged one, and a later fragment on it walks only the entry that replaced the head
    plan = new_plan("damaged heads read ahead");
    for (int x = 1; x <= 3; x++)
      three_entries(plan, x, 14);
    for (int x = 8; x <= 9; x++)
      three_entries(plan, x, 14);
    for (int x = 12; x <= 13; x++)
      for (int k = 0; k < 8; k++)
        void'(add(plan, x, 14, 16'h0003 << (2 * k), 60000 + 1000 * k, 10 + k, 24'h080808 * (k + 1)));
    all_gapped(plan);

    // Keep both slots busy with long walks, so the first fragment's head is read early and the next read ahead
    item = add(plan, 12, 14, 16'h5555, 1000, 30, 24'h306090);
    item.gap = 40;
    void'(add(plan, 13, 14, 16'h5555, 1000, 30, 24'h306090));
    void'(add(plan, 8, 14, 16'h0003, 100, 7, 24'h102030));
    item = add(plan, 1, 14, 16'hF000, 2500, 4, 24'hFF0000);
    arm_on(item, 0, HEAD, 14 * 16 + 1, data_bits(0, 1));
    void'(add(plan, 9, 14, 16'h0003, 100, 7, 24'h102030));
    item = add(plan, 2, 14, 16'hF000, 2500, 4, 24'h00FF00);
    arm_on(item, 1, HEAD, 14 * 16 + 2, data_bits(3));
    item = add(plan, 3, 14, 16'hF0F0, 2900, 4, 24'h0000FF);
    arm_on(item, 2, HEAD, 14 * 16 + 3, data_bits(2, 7));
    void'(add(plan, 1, 14, 16'h0FF0, 2000, 5, 24'hFFFF00));
    void'(add(plan, 3, 14, 16'h000F, 2000, 5, 24'h00FFFF));
    run_plan(plan, "damaged heads read ahead");
    check_slots(plan, '{0, 0, 0, -1}, "damaged heads read ahead");

    // Full pool, no empty list, and a head read uncorrectable on every read: the fragment is discarded
    plan = new_plan("uncorrectable head on a full pool");
    for (int p = 0; p < 256; p++)
      void'(add(plan, p % 16, p / 16, 16'hFFFF, 600000 + p, 1, 24'h203040));
    for (int p = 0; p < 256; p++)
      void'(add(plan, p % 16, p / 16, 16'h0F0F, 300000, 2, 24'h605040));
    item = add(plan, 5, 6, 16'hFFFF, 100, 3, 24'hFFFFFF);
    arm_on(item, 0, HEAD, 6 * 16 + 5, data_bits(0, 9), 1000);
    item = add(plan, 7, 6, 16'hF0F0, 100, 4, 24'hFF00FF);
    queue_plan(plan);
    foreach (plan.items[k])
      if (k >= 500)
        plan.items[k].gap = 40;
    wait_idle("full pool");
    if (plan.discarded != 1)
      fail("bench: full-pool tile does not discard as intended");
    check_slots(plan, '{998, -1, -1, -1}, "full pool");
    check_registers("after injected errors");

    // Clear every counter, then only the lower half of one register
    clear_registers();
    check_registers("after clearing");
    plan = new_plan("single errors for a partial clear");
    three_entries(plan, 2, 2);
    item = add(plan, 2, 2, 16'hF000, 100, 9, 24'h0000FF);
    arm_on(item, 0, POOL_WORD0, list_entry(plan, 2, 2, 0), data_bits(3));
    arm_on(item, 1, POOL_WORD1, list_entry(plan, 2, 2, 0), data_bits(4, 5));
    all_gapped(plan);
    slice = free_slices[0];
    run_plan(plan, "partial clear");
    check_slots(plan, '{0, 0, -1, -1}, "partial clear");
    check_registers("before a partial clear");
    index = slice * 6;
    axi_write(12'(4 * (index / 2)), 32'hFFFF_FFFF, 4'b0011);
    expected_counter[index] = 0;
    check_registers("after clearing a lower half");
    axi_write(12'(4 * ((index + 2) / 2)), 32'hFFFF_FFFF, 4'b1100);
    expected_counter[index + 3] = 0;
    check_registers("after clearing an upper half");

    // Clear while every head read of a covered tile reports a corrected error
    plan = new_plan("clear during an error stream");
    for (int p = 0; p < 256; p++)
      if (p != 9 * 16 + 9)
        void'(add(plan, p % 16, p / 16, 16'hFFFF, 1000 + p, 1, 24'(p * 24'h010101)));
    item = add(plan, 6, 7, 16'h00FF, 100, 4, 24'h00FF00);
    item.gap = 40;
    arm_on(item, 0, HEAD, -1, data_bits(4), 100000);

    // Damage the head of the one uncovered pixel, which must never be read
    arm_on(item, 1, HEAD, 9 * 16 + 9, data_bits(0, 9));
    slice = free_slices[0];
    queue_plan(plan);
    while (plan.sent < plan.items.size())
      @(posedge clk);

    // Clear once about a third of the head reads have been damaged, so events fall on both sides
    begin
      longint start = cycle;
      while (tb_fault_pkg::reads_left[0] > 100000 - plan.events[4] / 3 && cycle - start < 20000)
        @(posedge clk);
      $display("[%0d] clear after %0d of %0d damaged head reads", cycle, 100000 - tb_fault_pkg::reads_left[0],
               plan.events[4]);
    end
    index = slice * 6 + 4;
    axi_write(12'(4 * (index / 2)), 32'hFFFF_FFFF, 4'b0011);
    wait_idle("clear during a stream");
    check_slots(plan, '{100000 - plan.events[4], 1, -1, -1}, "clear during a stream");
    axi_read(12'(4 * (index / 2)), value);
    $display("[%0d] head corrected counter of slice %0d after a clear during %0d events: %0d",
             cycle, slice, plan.events[4], value[15:0]);
    if (value[15:0] == 0 || value[15:0] >= plan.events[4])
      fail($sformatf("clear during an error stream left %0d of %0d events", value[15:0], plan.events[4]));
    expected_counter[index] = value[15:0];
    check_registers("after a clear during a stream");
    test_damaged_heads();
    test_code_sweep();
  endtask

  // Uncorrectable heads met by insertions. Each damaged pointer leads to the entry of another list that
  // the newcomer would empty, so a walk taken through it shows in that list. Six walks go before each
  // damaged read, so the damaged reads fall in every insertion context with a walk before them.
  function automatic tile_plan damaged_issue_plan(string name);
    tile_plan plan = new_plan(name);
    frag_item item;
    for (int k = 0; k < 6; k++) begin
      void'(add(plan, k, 12, 16'hFFFF, 400000, 1, 24'h204080 + 24'(k)));
      void'(add(plan, k, 13, 16'hFFFF, 400000, 2, 24'h806040 + 24'(k)));
    end
    for (int round = 0; round < 6; round++) begin
      for (int walk = 0; walk < 6; walk++)
        void'(add(plan, (round + walk) % 6, 12, 16'h0F0F, 900000, 7, 24'h0000FF));
      item = add(plan, round, 13, 16'hFFFF, 100, 3, 24'hF0F000 + 24'(round));
      if (list_entry(plan, round, 13, 0) != 2 * round + 1 || list_entry(plan, round, 12, 0) != 2 * round)
        fail($sformatf("bench: lists of column %0d are not at entries %0d and %0d", round, 2 * round, 2 * round + 1));
      arm_on(item, round % 4, HEAD, 13 * 16 + round, data_bits(0, 10));
    end

    // Send each damaged read to an idle slice
    all_gapped(plan, 2);
    foreach (plan.items[k])
      if (plan.items[k].arms.size() > 0)
        plan.items[k].gap = 40;
    return plan;
  endfunction

  // Uncorrectable heads met by resolve in a tile where almost every pixel has two entries
  function automatic tile_plan damaged_resolve_plan(string name, int pixels [4]);
    tile_plan plan = new_plan(name);
    frag_item item;
    for (int p = 0; p < 256; p++)
      void'(add(plan, p % 16, p / 16, 16'h00FF, 300000 + p, 1, 24'(p * 24'h010203)));
    for (int p = 0; p < 200; p++)
      void'(add(plan, p % 16, p / 16, 16'hFF00, 200000, 2, 24'h3060C0));
    item = add(plan, 15, 15, 16'h0001, 100, 9, 24'hFFFFFF);
    item.gap = 8;
    foreach (pixels[k])
      arm_on(item, k, HEAD, pixels[k], data_bits(0, 9));
    return plan;
  endfunction

  task automatic test_damaged_heads();
    int resolve_pixels [2][4] = '{'{20, 21, 22, 23}, '{101, 118, 119, 160}};
    for (int k = 0; k < 4; k++) begin
      tile_plan plan = damaged_issue_plan($sformatf("heads damaged at issue, tile %0d", k));
      string label = $sformatf("heads damaged at issue on slice %0d", free_slices[0]);
      run_plan(plan, label);
      check_slots(plan, '{0, 0, 0, 0}, label);
      for (int set = 0; set < 2; set++) begin
        plan = damaged_resolve_plan($sformatf("heads damaged at resolve, tile %0d, set %0d", k, set), resolve_pixels[set]);
        label = $sformatf("heads damaged at resolve on slice %0d", free_slices[0]);
        run_plan(plan, label);
        check_slots(plan, '{0, 0, 0, 0}, label);
      end
    end
    check_registers("after damaged heads");
  endtask

  // Single errors at every position of a head and of both pool words, on one-entry lists whose newcomer
  // changes nothing, then one double error in each memory
  function automatic tile_plan code_sweep_plan(string name);
    tile_plan plan = new_plan(name);
    frag_item item;
    for (int k = 0; k < 64; k++)
      void'(add(plan, k % 16, 4 + k / 16, 16'hFFFF, 5000 + k, 1, 24'h102030 + 24'(k)));
    for (int k = 0; k < 64; k++) begin
      int x = k % 16;
      int y = 4 + k / 16;
      item = add(plan, x, y, 16'h0FF0, 9000, 1, 24'hFFFFFF);
      arm_on(item, 0, HEAD, y * 16 + x, 64'd1 << (k % 16));
      arm_on(item, 1, POOL_WORD0, list_entry(plan, x, y, 0), 64'd1 << k);
      arm_on(item, 2, POOL_WORD1, list_entry(plan, x, y, 0), 64'd1 << k);
      item.gap = 8;
    end

    // Double errors, each in its own list
    for (int x = 1; x <= 3; x++)
      three_entries(plan, x, 9);
    item = add(plan, 1, 9, 16'hF000, 2500, 4, 24'hFF0000);
    arm_on(item, 0, HEAD, 9 * 16 + 1, data_bits(0, 1));
    item = add(plan, 2, 9, 16'hF0F0, 2900, 4, 24'h00FF00);
    arm_on(item, 1, POOL_WORD0, list_entry(plan, 2, 9, 1), data_bits(49, 53));
    item = add(plan, 3, 9, 16'h0FF0, 3050, 4, 24'h0000FF);
    arm_on(item, 2, POOL_WORD1, list_entry(plan, 3, 9, 1), data_bits(2, 9));
    foreach (plan.items[k])
      if (k >= 128)
        plan.items[k].gap = 40;
    return plan;
  endfunction

  // Writes to every address outside the counters, then a clear of each half on its own. Every counter
  // holds a nonzero value first, so a write that lands on the wrong register shows.
  task automatic register_map_writes();
    foreach (expected_counter[c])
      if (c < 24 && expected_counter[c] == 0)
        fail($sformatf("bench: counter %0d is 0 before the register map writes", c));
    if (expected_protocol == 0)
      fail("bench: protocol counter is 0 before the register map writes");

    // Write each word address outside the counters, address first and with the data
    for (int word = 13; word < 1024; word++) begin
      axi_write(12'(4 * word), 32'hFFFF_FFFF, 4'b1111, 0, 2);
      axi_write(12'(4 * word + word % 4), 32'h0, 4'b1111);
      if (word % 128 == 127)
        check_registers($sformatf("after writes up to 0x%03h", 4 * word));
    end
    check_registers("after writes outside the counters");
    $display("[%0d] wrote all %0d word addresses outside the counters", cycle, 1024 - 13);

    // Clear one half at a time with a single strobe bit, in each arrival order
    for (int n = 0; n <= 12; n++) begin
      for (int half = 0; half < 2; half++) begin
        logic [3:0] strobe = 4'b0001 << (2 * half + n % 2);
        int order = (2 * n + half) % 3;
        axi_write(12'(4 * n), n % 2 == 1 ? 32'hFFFF_FFFF : 32'h0, strobe, order == 2 ? 2 : 0, order == 1 ? 2 : 0);
        if (n < 12)
          expected_counter[2 * n + half] = 0;
        else if (half == 0)
          expected_protocol = 0;
        check_registers($sformatf("after clearing strobe %b of 0x%03h", strobe, 4 * n));
      end
    end
    $display("[%0d] cleared every register half on its own", cycle);
  endtask

  task automatic test_code_sweep();
    for (int k = 0; k < 4; k++) begin
      tile_plan plan = code_sweep_plan($sformatf("single errors at every position, tile %0d", k));
      int slice = free_slices[0];
      string label = $sformatf("position sweep on slice %0d", slice);
      run_plan(plan, label, 0);
      check_slots(plan, '{0, 0, 0, -1}, label);
      $display("[%0d] %s: %0d head, %0d word 0 and %0d word 1 errors corrected", cycle, label, plan.events[4],
               plan.events[0], plan.events[2]);
    end
    make_protocol_errors(3);
    check_registers("after the position sweep");
    register_map_writes();
  endtask

  // ------------------------------------------------------------------
  // Requests that meet at the register port: a write behind a read held by RREADY, a write behind a
  // response held by BREADY, and a read and a write presented together. A read returns the counter as it
  // was when its address was taken, before or after the clear.
  task automatic meeting_cases();
    meeting_request_t read_counter = '{write: 0, address: 12'h030, answer_delay: 6, default: 0};
    meeting_request_t clear_counter = '{write: 1, address: 12'h030, data: 32'h0, strobe: 4'b0011, answer_delay: 6,
                                        default: 0};
    meeting_request_t enable_write = '{write: 1, address: 12'h038, data: 32'(UNCORRECTABLE), strobe: 4'b0001,
                                       answer_delay: 0, default: 0};
    logic [31:0] due;

    // Write behind a read held by RREADY
    make_protocol_errors(3);
    due = 32'(expected_protocol);
    meeting_requests("write behind a read held by RREADY", read_counter, clear_counter, 0);
    if (meeting[0].read_data !== due)
      fail($sformatf("write behind a read held by RREADY: read returned %h where %h was due", meeting[0].read_data, due));
    expected_protocol = 0;
    check_registers("write behind a read held by RREADY");

    // Write behind a write whose response is held by BREADY
    make_protocol_errors(2);
    meeting_requests("write behind a response held by BREADY", clear_counter, enable_write, 0);
    expected_protocol = 0;
    check_registers("write behind a response held by BREADY");

    // Read and write presented in one cycle, in either order
    make_protocol_errors(4);
    due = 32'(expected_protocol);
    meeting_requests("read and write presented together", read_counter, clear_counter, 1);
    if (meeting[1].answer_edge >= 0 && meeting[0].address_edge > meeting[1].answer_edge)
      due = 32'd0;
    if (meeting[0].read_data !== due)
      fail($sformatf("read and write presented together: read taken at axi_clk edge %0d, write answered at %0d, read returned %h where %h was due",
                     meeting[0].address_edge, meeting[1].answer_edge, meeting[0].read_data, due));
    expected_protocol = 0;
    check_registers("read and write presented together");
    axi_write(12'h038, 32'h5, 4'b0001);
  endtask

  // ------------------------------------------------------------------
  // Register port
  task automatic test_axi();
    logic [31:0] value;
    watchdog_cycles = 200000;

    // Read every word address with a nonzero protocol counter and interrupt enable
    make_protocol_errors(5);
    axi_write(12'h038, 32'h5, 4'b0001);
    for (int address = 0; address < 4096; address += 4) begin
      axi_read(12'(address), value);
      if (value !== expected_register(address))
        fail($sformatf("register 0x%03h reads %h where %h was due", address, value, expected_register(address)));
    end
    $display("[%0d] read all 1024 register addresses", cycle);

    // Interrupt writes with wstrb[0] low, then a clear, timed at the pins
    irq_exact_begin("interrupt writes");
    axi_write(12'h034, 32'hFFFF_FFFF, 4'b1110);
    axi_write(12'h038, 32'h0, 4'b1110);
    check_registers("interrupt writes with wstrb[0] low");
    axi_write(12'h034, 32'hFFFF_FFFF, 4'b1111);
    check_follow("status cleared", 0);
    irq_exact_end();

    // Writes outside the counters, and to the upper half only, clear nothing
    axi_write(12'hFFC, 32'hFFFF_FFFF, 4'b1111);
    axi_write(12'h030, 32'hFFFF_FFFF, 4'b1100);
    axi_write(12'h030, 32'hFFFF_FFFF, 4'b0000);
    check_registers("writes that clear nothing");
    axi_write(12'h030, 32'h0, 4'b0011);
    expected_protocol = 0;
    check_registers("protocol counter cleared");

    // Address before data, data before address, and a read held by RREADY
    make_protocol_errors(3);
    axi_write(12'h030, 32'h0, 4'b1111, 0, 3);
    expected_protocol = 0;
    check_registers("write with late data");
    make_protocol_errors(2);
    axi_write(12'h030, 32'h0, 4'b1111, 3, 0);
    expected_protocol = 0;
    check_registers("write with late address");
    make_protocol_errors(4);
    axi_read(12'h030, value, 3);
    if (value !== 32'd4)
      fail($sformatf("read held by RREADY returned %h", value));
    meeting_cases();

    // Saturate the protocol counter
    for (int k = 0; k < 65540; k++)
      raw_queue.push_back(raw_item(raw_fragment(13'(6500 + k % 64), k % 4, 0, 0)));
    while (raw_queue.size() > 0)
      @(posedge clk);
    count_protocol(65540);
    wait_idle("saturation");
    check_registers("saturated protocol counter");

    // Error on the saturated counter
    axi_write(12'h034, 32'(PROTOCOL), 4'b0001);
    check_registers("status cleared with the counter saturated");
    make_protocol_errors(1);
    check_registers("protocol error on the saturated counter");
    clear_registers();
    check_registers("after clearing the saturated counter");
    normal_traffic("after the register tests");
  endtask

  // ------------------------------------------------------------------
  // Resets
  // Assert a reset pin a fraction of a cycle after an edge, hold it for the given time, then release
  task automatic pulse_resets(bit core, bit axi, int core_cycles, int axi_cycles, real offset = 0.3);
    @(posedge clk);
    #(period_ns * offset);
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    fork
      if (core) begin
        #(period_ns * core_cycles);
        rst_n = 1'b1;
      end
      if (axi) begin
        #(period_ns * 2 * axi_cycles);
        axi_rst_n = 1'b1;
      end
    join
  endtask

  task automatic after_core_reset(string label);
    ready_mode = 0;

    // Queue a tile at once, so its first fragment goes out on the cycle the first credit arrives
    queue_plan(short_plan({"first tile ", label}, 12));
    wait_idle(label, 3000);
    wait_credits(label);
    check_registers(label);
    normal_traffic({"traffic ", label});
  endtask

  // Start a transfer, assert the chosen resets `offset` clk cycles later, and judge the outcome
  task automatic reset_during_transfer(bit core, bit axi, bit write, int offset);
    axi_request_t request;
    axi_result_t result;
    longint assert_cycle;
    longint axi_sync_cycle;
    logic [31:0] value;
    int prior = expected_protocol;
    string label;
    string which = "core";
    string kind = "read";

    if (axi)
      which = core ? "core and AXI" : "AXI";
    if (write)
      kind = "write";
    label = $sformatf("%s reset %0d cycles into an AXI %s", which, offset, kind);
    request = '{write: write, address: 12'h030, data: 0, strobe: 4'b1111, aw_delay: 0, w_delay: 0, r_delay: 0};
    fork
      axi_transfer(request, result);
      begin
        // Change the pins a quarter cycle after an edge, so the next edge is the first to see them
        wait_cycles(offset);
        assert_cycle = cycle;
        #(period_ns / 4.0);
        if (core)
          rst_n = 1'b0;
        if (axi)
          axi_rst_n = 1'b0;
        wait_cycles(1);
        axi_sync_cycle = axi_clk ? cycle : cycle + 1;
        wait_cycles(7);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    join

    // Outcome of the interrupted transfer
    if (result.aborted) begin
      if (!axi)
        fail({label, ": transfer aborted without an AXI reset"});
    end else if (result.resp !== 2'b00) begin
      fail($sformatf("%s: response %b", label, result.resp));
    end else if (!write) begin
      // A read taken up to the edge at which the counters enter reset sees their old values; a later one
      // can only be taken after the release and sees them cleared
      logic [31:0] due = 32'(prior);
      if (core && counter_reset_cycle <= assert_cycle)
        fail($sformatf("%s: bench saw no counter reset after cycle %0d", label, assert_cycle));
      else if (core && result.address_cycle > counter_reset_cycle)
        due = 32'd0;
      if (result.data !== due)
        fail($sformatf("%s: read taken at cycle %0d (reset pin at %0d, counters in reset at %0d) returned %h where %h was due",
                       label, result.address_cycle, assert_cycle, counter_reset_cycle, result.data, due));
    end

    // Access in the first cycle after the reset ends
    @(posedge clk);
    axi_read(12'h030, value);
    if (core) begin
      expected_protocol = 0;
    end else if (write) begin
      // A write answered or taken before the pin fell must have cleared; one taken in the synchronizer's
      // cycles may have
      if (!result.aborted)
        expected_protocol = 0;
      else if (result.address_taken && result.data_taken && result.address_cycle <= assert_cycle && result.data_cycle <= assert_cycle)
        expected_protocol = 0;
      else if (!(result.address_taken && result.data_taken && result.address_cycle <= axi_sync_cycle
                 && result.data_cycle <= axi_sync_cycle))
        expected_protocol = prior;
      else if (value === 32'd0 || value === 32'(prior))
        expected_protocol = int'(value);
      else
        fail($sformatf("%s: counter reads %h, neither cleared nor kept", label, value));
    end
    if (value !== 32'(expected_protocol))
      fail($sformatf("%s: first read after the reset returned %h where %h was due (reset pin at cycle %0d, first axi_clk edge %0d; address %s %0d, data %s %0d)",
                     label, value, expected_protocol, assert_cycle, axi_sync_cycle,
                     result.address_taken ? "taken at" : "not taken", result.address_cycle,
                     result.data_taken ? "taken at" : "not taken", result.data_cycle));
    if (core)
      wait_credits(label);
  endtask

  task automatic transfer_sweep(bit core, bit axi);
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 10; offset++) begin
        make_protocol_errors(2);
        reset_during_transfer(core, axi, write[0], offset);
      end
    normal_traffic($sformatf("after the transfer sweep, core %0d axi %0d", core, axi));
  endtask

  // Mid-traffic reset; a fragment is also driven while the core is in reset and must be ignored
  task automatic reset_in_traffic(bit core, bit axi);
    make_protocol_errors(3);
    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
    irq_exact_begin("reset in traffic");
    ready_mode = 3;
    for (int k = 0; k < 6; k++)
      queue_plan(random_plan($sformatf("tile in traffic %0d", k), 300, 60, 40, 6));
    wait_cycles(900);

    // Check that fragments are still on their way or in the FIFOs when the reset comes
    begin
      int outstanding = 0;
      foreach (credits[k])
        outstanding += CREDITS - credits[k];
      $display("[%0d] reset in traffic: %0d credits outstanding (slices hold %0d %0d %0d %0d), %0d tiles still to send",
               cycle, outstanding, credits[0], credits[1], credits[2], credits[3], pending_tiles.size() + open_tiles.size());
      if (outstanding == 0 || rasterizer_idle())
        fail("bench: reset in traffic comes with no credit outstanding or no tile left to send");
    end
    send_during_reset = core;
    pulse_resets(core, axi, 8, 4, 0.55);
    send_during_reset = 0;
    irq_exact_end();
    $display("[%0d] reset in traffic: irq %b, last rise at clk edge %0d, last fall at %0d", cycle, irq, irq_rise_edge,
             irq_fall_edge);
    if (core) begin
      after_core_reset("after a reset in traffic");

      // Status set with the enable cleared by the reset, then the enable written
      make_protocol_errors(1);
      irq_exact_begin("enable after a reset in traffic");
      axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
      check_follow("enable after a reset in traffic", 1);
      irq_exact_end();
    end else begin
      // The core went on: every tile still resolves and the counters keep their values
      ready_mode = 0;
      wait_idle("traffic across an AXI reset");
      check_registers("after an AXI reset in traffic");
    end
  endtask

  // Copy a plan's fragments under a new tag, so a second round resolves the same lists
  function automatic tile_plan copy_plan(tile_plan plan, string name);
    tile_plan copy = new_plan(name);
    foreach (plan.items[k]) begin
      frag_item item = raw_item(plan.items[k].data);
      item.data.tag = copy.tag;
      copy.items.push_back(item);
    end
    return copy;
  endfunction

  // Send a tile to every slice and a one-fragment tile behind each. Return for each slice the first cycle
  // in which all its credits but the one of the fragment behind are home, so the slice has issued the
  // whole tile, and with an open link the cycle in which that last credit came home too.
  task automatic tiles_with_followers(tile_plan tiles [4], string label, bit open_link, output longint ready [4],
                                      output longint home [4]);
    tile_plan followers [4];
    bit covered [4] = '{default: 0};
    longint start = cycle;
    ready = '{default: -1};
    home = '{default: -1};
    foreach (tiles[k])
      queue_plan(tiles[k]);

    // Queue the followers once every tile is sent, so the free-slice queue gives each its own slice
    foreach (tiles[k])
      wait_sent(tiles[k]);
    foreach (followers[k]) begin
      followers[k] = short_plan($sformatf("%s, tile behind %0d", label, k), 1);
      queue_plan(followers[k]);
    end

    // Watch each slice from the cycle its follower is sent
    while ((ready[0] < 0 || ready[1] < 0 || ready[2] < 0 || ready[3] < 0)
           || (open_link && (home[0] < 0 || home[1] < 0 || home[2] < 0 || home[3] < 0))) begin
      @(posedge clk);
      foreach (followers[f]) begin
        int k = followers[f].slice;
        if (followers[f].sent == 0)
          continue;
        if (ready[k] < 0 && credits[k] == CREDITS - 1)
          ready[k] = cycle;
        if (ready[k] >= 0 && home[k] < 0 && credits[k] == CREDITS)
          home[k] = cycle;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("bench: %s: slices not ready after 20000 cycles (%0d %0d %0d %0d)", label,
                       ready[0], ready[1], ready[2], ready[3]));
        break;
      end
    end
    foreach (tiles[k])
      if (tiles[k].slice >= 0)
        covered[tiles[k].slice] = 1;
    foreach (covered[k])
      if (!covered[k])
        fail($sformatf("bench: %s: no tile on slice %0d", label, k));
  endtask

  // Core reset with the egress and every pixel station full; no beat of the lost tiles may follow.
  // The stations cannot be seen at the pins, so the case shows instead that every slice's resolve is
  // stuck: the fragment behind each tile keeps its credit for four times as long as the same lists took
  // to resolve with the link open. A resolve holds at most eight beats, so one that cannot go on has a
  // beat waiting at its station, and a station that leaves a waiting beat there has both entries full.
  task automatic reset_with_stalled_pixels();
    tile_plan open_link [4];
    tile_plan stalled [4];
    longint ready [4];
    longint home [4];
    int resolve_cycles = 0;
    int window;
    longint beats_before;
    longint offered = 0;

    // Time the resolves with the link open
    ready_mode = 0;
    foreach (open_link[k]) begin
      open_link[k] = short_plan($sformatf("tile resolved with the pixel link open %0d", k), 40);
      stalled[k] = copy_plan(open_link[k], $sformatf("tile stalled at the pixel link %0d", k));
    end
    tiles_with_followers(open_link, "pixel link open", 1, ready, home);
    foreach (home[k])
      if (home[k] - ready[k] > resolve_cycles)
        resolve_cycles = int'(home[k] - ready[k]);
    wait_idle("pixel link open");
    $display("[%0d] stalled pixel link: resolves took up to %0d cycles with the link open", cycle, resolve_cycles);

    // Stall the same lists and keep the fragment behind each one in its FIFO
    ready_mode = 1;
    tiles_with_followers(stalled, "pixel link stalled", 0, ready, home);
    window = 4 * resolve_cycles + 64;
    beats_before = beats_received;
    for (int c = 0; c < window; c++) begin
      @(posedge clk);
      if (pix_valid === 1'b1 && pix_ready === 1'b0)
        offered++;
    end
    for (int k = 0; k < 4; k++)
      if (credits[k] != CREDITS - 1)
        fail($sformatf("bench: slice %0d holds %0d credits %0d cycles after it issued its tile, not %0d; its resolve was not stuck",
                       k, credits[k], cycle - ready[k], CREDITS - 1));
    if (beats_received != beats_before || offered == 0 || pix_valid !== 1'b1)
      fail($sformatf("bench: %0d beats taken and one offered in %0d of %0d cycles while pix_ready was low",
                     beats_received - beats_before, offered, window));
    $display("[%0d] core reset with the pixel link stalled: beat offered and not taken for %0d cycles, every resolve stuck for %0d, %0d tiles unresolved",
             cycle, offered, window, outstanding_tiles());

    // Reset at the minimum length, then expect no beat of the lost tiles
    pulse_resets(1, 0, 8, 0);
    ready_mode = 0;
    beats_before = beats_received;
    wait_cycles(200);
    if (beats_received != beats_before)
      fail($sformatf("%0d beats left the pixel link after a core reset with the link stalled",
                     beats_received - beats_before));
    after_core_reset("after a reset with the pixel link stalled");
  endtask

  // Write to 0x038 whose halves straddle a core reset. The slave keeps the half that it took before the
  // reset, so the write completes with its own data.
  task automatic write_across_core_reset(bit data_first);
    logic [31:0] data = data_first ? 32'(PROTOCOL) : 32'(PROTOCOL | CORRECTED);
    axi_request_t request = '{write: 1, address: 12'h038, data: data, strobe: 4'b0001,
                              aw_delay: data_first ? 24 : 0, w_delay: data_first ? 0 : 24, r_delay: 0};
    axi_result_t result;
    logic [31:0] value;
    longint asserted;
    string first = "address";
    string label;
    if (data_first)
      first = "data";
    label = $sformatf("write to 0x038 across a core reset, %s first", first);
    fork
      axi_transfer(request, result);
      begin
        wait_cycles(8);
        asserted = cycle;
        pulse_resets(1, 0, 8, 0);
      end
    join
    if (result.aborted || result.resp !== 2'b00)
      fail($sformatf("%s: %s", label, result.aborted ? "aborted" : "not OKAY"));
    else if ((data_first ? result.data_cycle : result.address_cycle) > asserted
             || (data_first ? result.address_cycle : result.data_cycle) < core_release_cycle)
      fail($sformatf("bench: %s: address taken at cycle %0d, data at %0d, reset from %0d to %0d", label,
                     result.address_cycle, result.data_cycle, asserted, core_release_cycle));
    axi_read(12'h038, value);
    $display("[%0d] %s: address taken at cycle %0d, data at %0d, reset from %0d to %0d, enable reads %b", cycle,
             label, result.address_cycle, result.data_cycle, asserted, core_release_cycle, value[2:0]);
    interrupt.write(12'h038, data, 4'b0001);
    wait_credits(label);
    check_registers(label);
  endtask

  task automatic test_reset_core();
    watchdog_cycles = 150000;
    make_protocol_errors(3);
    pulse_resets(1, 0, 8, 0);
    after_core_reset("after a minimum core reset");
    reset_with_stalled_pixels();
    reset_in_traffic(1, 0);
    transfer_sweep(1, 0);
    write_across_core_reset(1);
    write_across_core_reset(0);
    make_protocol_errors(1);
    check_registers("protocol error after the writes across a core reset");
  endtask

  task automatic test_reset_axi();
    watchdog_cycles = 150000;
    make_protocol_errors(3);
    pulse_resets(0, 1, 0, 4);
    wait_cycles(2);
    check_registers("after a minimum AXI reset");
    reset_in_traffic(0, 1);
    transfer_sweep(0, 1);
  endtask

  // Random traffic, random register reads and protocol errors, then both resets at random moments
  task automatic random_state_reset(int round);
    int length = random_range(300, 3000);
    int core_cycles = random_range(8, 24);
    int axi_cycles = random_range(4, 12);
    int stagger = random_range(0, 6);
    bit axi_first = random_range(0, 1) == 1;
    ready_mode = 3;
    ready_percent = random_range(20, 90);
    for (int k = 0; k < random_range(2, 6); k++)
      queue_plan(random_plan($sformatf("random state %0d tile %0d", round, k), random_range(20, 400),
                             random_range(10, 200), 40, random_range(2, 8)));
    for (int k = 0; k < random_range(0, 5); k++)
      raw_queue.push_back(raw_item(raw_fragment(13'(6100 + k), random_range(0, 3), 0, 0)));
    fork
      wait_cycles(length);
      for (int k = 0; k < length / 40; k++) begin
        axi_request_t request = '{write: 0, address: 12'(4 * random_range(0, 15)), data: 0, strobe: 0,
                                  aw_delay: random_range(0, 2), w_delay: 0, r_delay: random_range(0, 2)};
        axi_result_t result;
        axi_transfer(request, result);
      end
    join
    $display("[%0d] random state %0d: both resets, core %0d cycles, AXI %0d axi_clk cycles, %s first by %0d cycles",
             cycle, round, core_cycles, axi_cycles, axi_first ? "AXI" : "core", stagger);
    fork
      begin
        if (axi_first)
          #(period_ns * stagger + 0.37);
        pulse_resets(1, 0, core_cycles, 0, 0.61);
      end
      begin
        if (!axi_first)
          #(period_ns * stagger + 0.21);
        pulse_resets(0, 1, 0, axi_cycles, 0.13);
      end
    join
    after_core_reset($sformatf("after random state %0d", round));
  endtask

  task automatic test_reset_both();
    watchdog_cycles = 200000;
    make_protocol_errors(3);
    pulse_resets(1, 1, 8, 4);
    after_core_reset("after minimum resets together");
    for (int round = 0; round < 4; round++)
      random_state_reset(round);
    reset_in_traffic(1, 1);
    transfer_sweep(1, 1);
  endtask

  // ------------------------------------------------------------------
  // Error interrupt
  // Time a protocol error from the pins to irq. irq must rise at the first axi_clk edge after the
  // counter's edge, which is two edges after the pins.
  task automatic probe_latency(string label, int parity);
    int rises = irq_rises;
    longint counted;
    longint due;
    do
      @(posedge clk);
    while (cycle % 2 != parity);
    #1;
    send_probe();
    wait_cycles(8);
    counted = probe_edge + 2;
    due = counted % 2 == 1 ? counted + 2 : counted + 1;
    if (irq_rises == rises || irq_rise_edge != due)
      fail($sformatf("%s: protocol error at the pins at clk edge %0d, irq rose at %0d where %0d was due", label,
                     probe_edge, irq_rises == rises ? -1 : irq_rise_edge, due));
    else
      $display("[%0d] %s: protocol error at the pins at clk edge %0d, counted at %0d, irq rose at %0d", cycle, label,
               probe_edge, counted, irq_rise_edge);
  endtask

  // Check irq one axi_clk edge after bvalid
  task automatic check_follow(string label, bit level);
    longint changed;
    wait_cycles(4);
    changed = level ? irq_rise_edge : irq_fall_edge;
    if (irq !== level || changed != response_edge + 2)
      fail($sformatf("%s: irq %b, last %s at clk edge %0d, where bvalid rose at %0d", label, irq,
                     level ? "rise" : "fall", changed, response_edge));
    else
      $display("[%0d] %s: bvalid rose at clk edge %0d, irq %s at %0d", cycle, label, response_edge,
               level ? "rose" : "fell", changed);
  endtask

  task automatic read_interrupt(string label);
    logic [31:0] status;
    logic [31:0] enable;
    axi_read(12'h034, status);
    axi_read(12'h038, enable);
    $display("[%0d] %s: status %b, enable %b, irq %b", cycle, label, status[2:0], enable[2:0], irq);
  endtask

  // Run a write and a probe `offset` cycles apart. A negative offset sends the probe first.
  task automatic write_against_probe(logic [11:0] address, logic [31:0] data, int offset);
    @(posedge clk);
    #1;
    fork
      begin
        if (offset < 0) begin
          wait_cycles(-offset);
          #1;
        end
        axi_write(address, data, 4'b0001);
      end
      begin
        if (offset > 0) begin
          wait_cycles(offset);
          #1;
        end
        send_probe();
      end
    join
    wait_cycles(8);
  endtask

  task automatic clear_meets_event();
    int counted_before = clear_collisions;
    for (int offset = -6; offset <= 6; offset++) begin
      if (!interrupt.status[2]) begin
        send_probe();
        wait_cycles(8);
      end
      write_against_probe(12'h034, 32'(PROTOCOL), offset);
      $display("[%0d] clear of the protocol status with the error %0d cycles after the write: status %b, irq %b",
               cycle, offset, interrupt.status, irq);
    end
    if (clear_collisions == counted_before)
      fail("bench: no protocol error met a clear of its status bit in one clk cycle");
  endtask

  task automatic read_meets_event();
    int counted_before = read_collisions;
    logic [31:0] value;
    for (int offset = -6; offset <= 6; offset++) begin
      axi_write(12'h034, 32'h7, 4'b0001);
      @(posedge clk);
      #1;
      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
            #1;
          end
          axi_read(12'h034, value);
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
            #1;
          end
          send_probe();
        end
      join
      wait_cycles(8);
    end
    if (read_collisions == counted_before)
      fail("bench: no read of 0x034 was accepted at the edge of a protocol error");
  endtask

  task automatic enable_meets_event();
    int counted_before = enable_collisions;
    for (int offset = -6; offset <= 6; offset++) begin
      axi_write(12'h038, 32'h0, 4'b0001);
      axi_write(12'h034, 32'h7, 4'b0001);
      write_against_probe(12'h038, 32'(PROTOCOL), offset);
      if (irq !== 1'b1)
        fail($sformatf("enable written with a protocol error %0d cycles after it: irq %b", offset, irq));
    end
    if (enable_collisions == counted_before)
      fail("bench: no protocol error met an enable write in one clk cycle");
  endtask

  // Interrupt timing at the pins
  task automatic irq_timing();
    irq_exact_begin("interrupt timing");

    // Writes with wstrb[0] low
    axi_write(12'h038, 32'h7, 4'b1110);
    axi_write(12'h034, 32'h7, 4'b1110);
    read_interrupt("after writes with wstrb[0] low");

    // Error to irq in both phases, clear to irq in each arrival order
    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
    for (int phase = 0; phase < 4; phase++) begin
      probe_latency($sformatf("protocol error, phase %0d", phase), phase % 2);
      read_interrupt("status after a protocol error");
      axi_write(12'h034, phase == 3 ? 32'hFFFF_FFFF : 32'(PROTOCOL), 4'b0001, phase == 1 ? 2 : 0, phase == 2 ? 2 : 0);
      check_follow($sformatf("clear, phase %0d", phase), 0);
    end

    // Clears of other bits
    probe_latency("protocol error before partial clears", 0);
    axi_write(12'h034, 32'h3, 4'b0001);
    axi_write(12'h034, 32'h4, 4'b1110);
    axi_write(12'h034, 32'hFFFF_FFF8, 4'b1111);
    read_interrupt("after clears of other bits");
    if (irq !== 1'b1)
      fail("irq fell on a clear of other status bits");

    // Enable masking
    axi_write(12'h038, 32'h3, 4'b0001);
    check_follow("protocol class disabled", 0);
    axi_write(12'h038, 32'h0, 4'b1110);
    axi_write(12'h038, 32'h7, 4'b0001);
    check_follow("all classes enabled", 1);
    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
    read_interrupt("after enable writes");

    // Requests in one clk cycle
    clear_meets_event();
    read_meets_event();
    enable_meets_event();
    axi_write(12'h034, 32'h7, 4'b0001);
    irq_exact_end();
    check_registers("after the timing checks");
  endtask

  // Wait for a damaged read
  task automatic first_damaged_read(int slot, output longint read_cycle);
    while (tb_fault_pkg::flips_done[slot] == 0 && cycle < watchdog_cycles)
      @(posedge clk);
    read_cycle = cycle;
  endtask

  // Run a tile with one injected error
  task automatic ecc_event(string label, logic [2:0] classes, int x, logic [63:0] bits);
    tile_plan plan = new_plan(label);
    frag_item item;
    int rises = irq_rises;
    logic [2:0] previous = interrupt.status;
    bit raises = ((previous | classes) & interrupt.enable) != 3'b000 && (previous & interrupt.enable) == 3'b000;
    longint read_cycle;
    tb_fault_pkg::flips_done[0] = 0;
    three_entries(plan, x, 4);
    item = add(plan, x, 4, 16'hF000, 2500, 4, 24'hFF0000);
    arm_on(item, 0, HEAD, 4 * 16 + x, bits);
    all_gapped(plan);
    queue_plan(plan);
    if (event_classes(plan.events) != classes)
      fail($sformatf("bench: %s sets classes %b in the model, not %b", label, event_classes(plan.events), classes));
    first_damaged_read(0, read_cycle);
    wait_idle(label);
    check_slots(plan, '{0, -1, -1, -1}, label);
    check_registers(label);
    if (raises && (irq_rises != rises + 1 || irq_rise_edge <= read_cycle))
      fail($sformatf("%s: irq rose %0d times, last at clk edge %0d, after a damaged read at %0d", label,
                     irq_rises - rises, irq_rise_edge, read_cycle));
    else if (!raises && irq_rises != rises)
      fail($sformatf("%s: irq rose with status %b and enable %b", label, interrupt.status, interrupt.enable));
    else if (raises)
      $display("[%0d] %s: damaged head read at clk edge %0d, irq rose at %0d", cycle, label, read_cycle, irq_rise_edge);
    $display("[%0d] %s: status %b, enable %b, irq %b", cycle, label, interrupt.status, interrupt.enable, irq);
  endtask

  // One event on each of the 24 error counters alone, each tile on the next slice of the queue
  task automatic every_counter_sets_its_class();
    logic [31:0] value;
    for (int counter = 0; counter < 6; counter++)
      for (int turn = 0; turn < 4; turn++) begin
        int memory = counter / 2;
        bit uncorrectable = counter % 2 == 1;
        logic [2:0] classes = uncorrectable ? UNCORRECTABLE : CORRECTED;
        tile_plan plan = new_plan($sformatf("one event on counter %0d of a slice", counter));
        frag_item item;
        logic [63:0] bits;
        int address;
        three_entries(plan, 6 + turn, 9);
        item = add(plan, 6 + turn, 9, 16'hF0F0, 2900, 4, 24'h00FF00);
        if (memory == HEAD) begin
          address = 9 * 16 + 6 + turn;
          bits = uncorrectable ? data_bits(0, 1) : data_bits(2);
        end else begin
          address = list_entry(plan, 6 + turn, 9, 1);
          bits = memory == POOL_WORD0 ? (uncorrectable ? data_bits(49, 53) : data_bits(50))
                                      : (uncorrectable ? data_bits(2, 9) : data_bits(3));
        end
        arm_on(item, 0, memory, address, bits);
        all_gapped(plan);
        axi_write(12'h034, 32'h7, 4'b0001);
        queue_plan(plan);
        for (int k = 0; k < 6; k++)
          if ((k == counter) != (plan.events[k] > 0) && (k % 2 == counter % 2 || k == counter))
            fail($sformatf("bench: %s has %0d model events on counter %0d", plan.name, plan.events[k], k));
        wait_idle(plan.name);
        check_slots(plan, '{0, -1, -1, -1}, plan.name);
        axi_read(12'h034, value);
        if (value !== {29'd0, interrupt.status} || (interrupt.status & classes) == 3'b000)
          fail($sformatf("%s: status %b where %b was due, counter %0d of slice %0d", plan.name, value[2:0],
                         interrupt.status, counter, plan.slice));
        wait_cycles(2);
        if (irq !== interrupt.line())
          fail($sformatf("%s: irq %b with status %b and enable %b", plan.name, irq, interrupt.status, interrupt.enable));
        $display("[%0d] event on counter %0d of slice %0d alone: status %b, irq %b", cycle, plan.slice * 6 + counter,
                 plan.slice, value[2:0], irq);
      end
    $display("[%0d] every error counter of every slice set its status class alone", cycle);
    check_registers("after one event on each counter");
  endtask

  // A fault that damages every head read of a slice sets the corrected status again after each clear.
  // The handler clears the class's enable first, reads, clears the status and enables the class once the
  // events have stopped.
  task automatic stuck_bit_handler();
    tile_plan plan = new_plan("corrected error on every head read");
    frag_item item;
    logic [31:0] value;
    for (int p = 0; p < 64; p++)
      void'(add(plan, p % 16, p / 16, 16'hFFFF, 1000 + p, 1, 24'(p * 24'h030303)));
    item = plan.items[0];
    arm_on(item, 0, HEAD, -1, data_bits(4), 100000);
    axi_write(12'h034, 32'h7, 4'b0001);
    axi_write(12'h038, 32'(CORRECTED), 4'b0001);
    queue_plan(plan);
    while (irq !== 1'b1 && cycle < watchdog_cycles)
      @(posedge clk);

    // Handle the interrupt while the events go on
    axi_write(12'h038, 32'h0, 4'b0001);
    check_follow("enable of the stuck class cleared", 0);
    axi_read(12'h008 + 12'(12 * plan.slice), value);
    axi_write(12'h034, 32'(CORRECTED), 4'b0001);
    wait_cycles(40);
    axi_read(12'h034, value);
    if (value[2:0] !== CORRECTED || irq !== 1'b0)
      fail($sformatf("stuck bit: status %b and irq %b after a clear during the events", value[2:0], irq));
    else
      $display("[%0d] stuck bit: status set again after a clear, irq low with the class disabled", cycle);

    // Enable the class again once the events have stopped
    wait_idle(plan.name);
    check_slots(plan, '{100000 - plan.events[4], -1, -1, -1}, plan.name);
    axi_write(12'h034, 32'(CORRECTED), 4'b0001);
    axi_write(12'h038, 32'(CORRECTED), 4'b0001);
    check_registers("stuck bit handled");
  endtask

  // Memory errors under each enable
  task automatic irq_ecc();
    identify_sram_models();
    axi_write(12'h034, 32'h7, 4'b0001);
    axi_write(12'h038, 32'(CORRECTED), 4'b0001);
    ecc_event("uncorrectable head with only corrected events enabled", UNCORRECTABLE, 1, data_bits(0, 1));
    ecc_event("corrected head", CORRECTED, 2, data_bits(2));
    axi_write(12'h034, 32'h7, 4'b0001);
    axi_write(12'h038, 32'(UNCORRECTABLE), 4'b0001);
    ecc_event("corrected head with only uncorrectable events enabled", CORRECTED, 3, data_bits(5));
    ecc_event("uncorrectable head", UNCORRECTABLE, 5, data_bits(3, 7));

    // Clear one class at a time
    irq_exact_begin("clears after memory errors");
    axi_write(12'h034, 32'(CORRECTED), 4'b0001);
    read_interrupt("corrected status cleared");
    axi_write(12'h034, 32'(UNCORRECTABLE), 4'b0001);
    check_follow("uncorrectable status cleared", 0);
    irq_exact_end();
    check_registers("after the memory errors");
    axi_write(12'h038, 32'h3, 4'b0001);
    every_counter_sets_its_class();
    stuck_bit_handler();
  endtask

  // Memory events against the registers and irq
  // The pins do not show the clk edge at which a memory event is counted. irq rising at edge R puts it at
  // R - 2 or R - 1, so every read accepted at R - 2 or earlier returns the counter and the status bit as
  // they were before the event, and every read accepted at R or later returns them after it. Events of one
  // clk cycle must therefore appear together.
  bit          polling = 1'b0;
  bit          poll_start = 1'b0;
  logic [11:0] poll_addresses [$];
  logic [11:0] poll_taken [$];
  longint      poll_edges [$];
  logic [31:0] poll_values [$];
  int          polls_before_rise = 0;
  int          polls_at_rise = 0;
  int          counter_polls_before_rise = 0;
  int          counter_polls_at_rise = 0;

  // Read the listed registers in turn, back to back, from poll_start until polling drops
  task automatic poll_registers();
    axi_request_t request = '{write: 0, address: 0, data: 0, strobe: 0, aw_delay: 0, w_delay: 0, r_delay: 0};
    axi_result_t result;
    int turn = 0;
    poll_taken.delete();
    poll_edges.delete();
    poll_values.delete();
    wait (poll_start || !polling);
    while (polling) begin
      request.address = poll_addresses[turn % poll_addresses.size()];
      axi_transfer(request, result);
      if (result.aborted || result.resp !== 2'b00) begin
        fail($sformatf("poll of 0x%03h aborted or answered other than OKAY", request.address));
      end else begin
        poll_taken.push_back(request.address);
        poll_edges.push_back(result.address_cycle);
        poll_values.push_back(result.data);
      end
      turn++;
    end
  endtask

  // Judge each poll against the rise of irq: the status bits, or the counter half that takes the event
  function automatic void judge_polls(string label, logic [2:0] classes, longint rise, logic [11:0] counter_address,
                                      logic [31:0] counter_mask, logic [31:0] counter_after);
    foreach (poll_edges[k]) begin
      bit status = poll_taken[k] == 12'h034;
      logic [31:0] new_value = status ? 32'(classes) : counter_after;
      logic [31:0] mask = status ? 32'(classes) : counter_mask;
      logic [31:0] old_value = status ? 32'd0 : (counter_after - (counter_mask & -counter_mask)) & counter_mask;
      logic [31:0] seen = poll_values[k] & mask;
      if (!status && poll_taken[k] != counter_address)
        continue;
      if (poll_edges[k] <= rise - 2 && seen !== old_value)
        fail($sformatf("%s: read of 0x%03h accepted at clk edge %0d returned %h, though irq rose only at %0d", label,
                       poll_taken[k], poll_edges[k], poll_values[k], rise));
      else if (poll_edges[k] >= rise && seen !== new_value)
        fail($sformatf("%s: read of 0x%03h accepted at clk edge %0d returned %h where %h was due, irq rose at %0d",
                       label, poll_taken[k], poll_edges[k], poll_values[k], new_value, rise));
      if (status && poll_edges[k] == rise - 2)
        polls_before_rise++;
      if (status && poll_edges[k] == rise)
        polls_at_rise++;
      if (!status && poll_edges[k] == rise - 2)
        counter_polls_before_rise++;
      if (!status && poll_edges[k] == rise)
        counter_polls_at_rise++;
    end
  endfunction

  function automatic longint next_axi_edge(longint counted);
    return counted % 2 == 0 ? counted + 1 : counted + 2;
  endfunction

  // Latency from the damaged read to the count that fits the rise of irq in every trial of one kind
  function automatic int read_to_count(string label, longint reads [$], longint rises [$]);
    int fits [$];
    for (int latency = 1; latency <= 16; latency++) begin
      bit all = 1'b1;
      foreach (reads[k])
        if (next_axi_edge(reads[k] + latency) != rises[k])
          all = 1'b0;
      if (all)
        fits.push_back(latency);
    end
    if (fits.size() == 1)
      $display("[%0d] %s: counted %0d clk edges after the damaged read in all %0d trials", cycle, label, fits[0],
               reads.size());
    else
      $display("[%0d] %s: %0d read-to-count latencies fit the rise of irq in %0d trials", cycle, label, fits.size(),
               reads.size());
    return fits.size() == 1 ? fits[0] : -1;
  endfunction

  // One tile with a damaged read. Kind 0 corrects a head, kind 1 corrects word 0 and finds word 1 uncorrectable
  // in one pool read. The damaged fragment is held and registered at the pins at an edge of the given parity,
  // so that the read falls on either kind of edge. Counter -1 polls 0x034 throughout; counter 0 or 1 polls
  // from the damaged read on, the counter of the first or second event first. With aim >= 0 a protocol error
  // is sent so that it is counted aim edges after the damaged read.
  task automatic memory_event_trial(string label, int kind, logic [2:0] enable, int parity, int counter, int aim,
                                    output longint read_edge, output longint rise_edge);
    tile_plan plan = new_plan(label);
    frag_item item;
    logic [2:0] classes;
    logic [2:0] due;
    logic [31:0] value;
    logic [31:0] counter_mask = '0;
    logic [31:0] counter_after = '0;
    logic [11:0] counter_address = '0;
    int index;
    int rises;
    int entry;
    longint counted = -1;
    read_edge = -1;
    rise_edge = -1;
    axi_write(12'h034, 32'h7, 4'b0001);
    axi_write(12'h038, 32'(enable), 4'b0001);
    three_entries(plan, 5, 11);
    if (kind == 0) begin
      item = add(plan, 5, 11, 16'hF000, 2500, 4, 24'hFF0000);
      arm_on(item, 0, HEAD, 11 * 16 + 5, data_bits(2));
    end else begin
      entry = list_entry(plan, 5, 11, 0);
      item = add(plan, 5, 11, 16'hF000, 100, 9, 24'h0000FF);
      arm_on(item, 0, POOL_WORD0, entry, data_bits(3));
      arm_on(item, 1, POOL_WORD1, entry, data_bits(4, 5));
    end
    all_gapped(plan);
    item.hold = 1'b1;
    tb_fault_pkg::flips_done[0] = 0;
    tb_fault_pkg::flips_done[1] = 0;

    // Choose the registers to poll
    index = 6 * free_slices[0] + (kind == 0 ? 4 : counter == 1 ? 3 : 0);
    counter_address = 12'(4 * (index / 2));
    counter_mask = index % 2 == 0 ? 32'h0000_FFFF : 32'hFFFF_0000;
    poll_addresses.delete();
    if (counter >= 0)
      poll_addresses.push_back(counter_address);
    poll_addresses.push_back(12'h034);
    rises = irq_rises;
    polling = 1'b1;
    poll_start = counter < 0;
    fork
      poll_registers();
      begin
        queue_plan(plan);
        classes = event_classes(plan.events);
        if (classes != (kind == 0 ? CORRECTED : CORRECTED | UNCORRECTABLE))
          fail($sformatf("bench: %s sets classes %b in the model", label, classes));

        // Release the damaged fragment once the slice is idle, at an edge of the chosen parity
        while (plan.slice < 0 || plan.sent < plan.items.size() - 1 || credit_full_cycles[plan.slice] <= item.gap
               || cycle % 2 != parity) begin
          @(posedge clk);
          #1;
        end
        item.hold = 1'b0;

        // Find the damaged read's edge, then start the counter polls and send the protocol error
        do begin
          @(posedge clk);
          #1;
        end while (tb_fault_pkg::flips_done[0] == 0 && cycle < watchdog_cycles);
        read_edge = cycle;
        poll_start = 1'b1;
        if (kind == 1 && tb_fault_pkg::flips_done[1] == 0)
          fail($sformatf("bench: %s: the two pool words were not damaged in one read", label));
        if (aim >= 0) begin
          if (aim < 4)
            fail($sformatf("bench: %s: a protocol error cannot be counted %0d edges after a read seen at its edge",
                           label, aim));
          else
            wait_cycles(aim - 4);
          #1;
          send_probe();
          counted = read_edge + aim;
        end

        // Let irq rise and the polls run past it
        for (int k = 0; k < 60 && irq_rises == rises; k++)
          @(posedge clk);
        wait_cycles(12);
        polling = 1'b0;
        poll_start = 1'b0;
      end
    join
    wait_idle(label);
    check_slots(plan, kind == 0 ? '{0, -1, -1, -1} : '{0, 0, -1, -1}, label);
    if (plan.slice != index / 6)
      fail($sformatf("bench: %s ran on slice %0d, not on the queue's head %0d", label, plan.slice, index / 6));
    due = classes | (aim >= 0 ? PROTOCOL : 3'b000);
    axi_read(12'h034, value);
    if (value[2:0] !== due)
      fail($sformatf("%s: status %b where %b was due", label, value[2:0], due));
    axi_read(counter_address, counter_after);
    if (irq_rises != rises + 1 || irq !== 1'b1) begin
      fail($sformatf("%s: irq rose %0d times and is %b, with status %b and enable %b", label, irq_rises - rises, irq,
                     value[2:0], enable));
    end else begin
      rise_edge = irq_rise_edge;
      judge_polls(label, due, rise_edge, counter_address, counter_mask, counter_after & counter_mask);
      if (rise_edge < read_edge + 2)
        fail($sformatf("%s: irq rose at clk edge %0d, before an event of the read at %0d could be counted", label,
                       rise_edge, read_edge));
    end
    if (aim >= 0 && probe_edge + 2 != counted)
      fail($sformatf("bench: %s: protocol error counted at clk edge %0d, not %0d", label, probe_edge + 2, counted));
    else if (aim >= 0 && rise_edge != next_axi_edge(counted))
      fail($sformatf("%s: events counted at clk edge %0d, irq rose at %0d where %0d was due", label, counted,
                     rise_edge, next_axi_edge(counted)));
    $display("[%0d] %s: damaged read at clk edge %0d,%s irq rose at %0d, status %b, enable %b, %0d polls, the first at %0d",
             cycle, label, read_edge, aim >= 0 ? $sformatf(" protocol error counted at %0d,", counted) : "", rise_edge,
             value[2:0], enable, poll_edges.size(), poll_edges.size() > 0 ? poll_edges[0] : -1);
  endtask

  // Events of two and three classes in one clk cycle, and the edge at which irq rises after a memory event
  task automatic irq_memory_events();
    longint read_edge;
    longint rise_edge;
    longint head_reads [$];
    longint head_rises [$];
    longint pool_reads [$];
    longint pool_rises [$];
    int sharp_memory = 0;
    int sharp_protocol = 0;
    int latency;
    logic [2:0] enables [8] = '{CORRECTED, PROTOCOL, UNCORRECTABLE, PROTOCOL, CORRECTED | UNCORRECTABLE, PROTOCOL,
                                CORRECTED, PROTOCOL};
    polls_before_rise = 0;
    polls_at_rise = 0;
    counter_polls_before_rise = 0;
    counter_polls_at_rise = 0;

    // Corrected heads, one tile on each slice in turn, polled first at 0x034 and then at the counter
    for (int trial = 0; trial < 8; trial++) begin
      memory_event_trial($sformatf("corrected head %0d", trial), 0, CORRECTED, (trial / 2) % 2, trial < 4 ? -1 : 0, -1,
                         read_edge, rise_edge);
      head_reads.push_back(read_edge);
      head_rises.push_back(rise_edge);
    end
    void'(read_to_count("corrected head", head_reads, head_rises));

    // Corrected and uncorrectable events of one pool read, each class enabled alone
    for (int trial = 0; trial < 8; trial++) begin
      memory_event_trial($sformatf("corrected and uncorrectable pool words %0d", trial), 1, enables[2 * (trial % 2)],
                         (trial / 2) % 2, trial < 4 ? -1 : trial % 2, -1, read_edge, rise_edge);
      pool_reads.push_back(read_edge);
      pool_rises.push_back(rise_edge);
    end
    latency = read_to_count("corrected and uncorrectable pool words", pool_reads, pool_rises);

    // A protocol error counted in the same clk cycle, under each enable
    if (latency < 0) begin
      fail("bench: the pool events' count edge is not fixed by the trials, so no protocol error can meet them");
    end else begin
      for (int trial = 0; trial < 8; trial++) begin
        memory_event_trial($sformatf("protocol error with the pool words %0d", trial), 1, enables[trial],
                           (trial / 2) % 2, -1, latency, read_edge, rise_edge);
        if ((read_edge + latency) % 2 == 0 && enables[trial] == PROTOCOL)
          sharp_protocol++;
        else if ((read_edge + latency) % 2 == 0)
          sharp_memory++;
      end
      if (sharp_memory == 0 || sharp_protocol == 0)
        fail($sformatf("bench: %0d trials with memory classes and %0d with the protocol class enabled counted their events at a clk edge between axi_clk edges",
                       sharp_memory, sharp_protocol));
    end
    if (polls_before_rise == 0 || polls_at_rise == 0 || counter_polls_before_rise == 0 || counter_polls_at_rise == 0)
      fail($sformatf("bench: status polls %0d at the axi_clk edge before irq rose and %0d at its rise, counter polls %0d and %0d",
                     polls_before_rise, polls_at_rise, counter_polls_before_rise, counter_polls_at_rise));
    $display("[%0d] memory events: status polls %0d at the axi_clk edge before irq rose and %0d at its rise, counter polls %0d and %0d",
             cycle, polls_before_rise, polls_at_rise, counter_polls_before_rise, counter_polls_at_rise);
    axi_write(12'h034, 32'h7, 4'b0001);
    check_registers("after the memory events");
  endtask

  // Reset in mid-traffic with irq high
  task automatic irq_reset_case(bit core, bit axi, bit write_first);
    string which = "core";
    string order = "read";
    string label;
    axi_request_t request;
    axi_result_t result;
    longint released;
    int slice = 0;
    if (axi)
      which = core ? "core and AXI" : "AXI";
    if (write_first)
      order = "write";
    label = $sformatf("%s reset with irq high, %s first", which, order);
    $display("[%0d] %s", cycle, label);

    // Raise irq, then load the link
    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
    irq_exact_begin(label);
    if (!interrupt.status[2]) begin
      send_probe();
      wait_cycles(8);
    end
    ready_mode = 3;
    for (int k = 0; k < 4; k++)
      queue_plan(random_plan($sformatf("%s, tile %0d", label, k), 200, 60, 40, 6));
    wait_cycles(400);
    if (rasterizer_idle())
      fail($sformatf("bench: %s comes with no tile left to send", label));

    // Protocol error during an AXI reset
    if (!core) begin
      axi_write(12'h034, 32'(PROTOCOL), 4'b0001);
      check_follow({label, ", status cleared"}, 0);
    end
    // Take a slice with credits to spare, so the probe leaves at once
    for (int tries = 0; tries < 2000 && credits[slice] < 4; tries++) begin
      @(posedge clk);
      foreach (credits[k])
        if (credits[k] > credits[slice])
          slice = k;
    end
    send_during_reset = core;
    fork
      pulse_resets(core, axi, 8, 4, 0.55);
      if (!core) begin
        wait_cycles(2);
        #1;
        send_probe(slice);
      end
    join
    send_during_reset = 0;

    // Access in the first cycle after the reset, which waits at most 4 axi_clk cycles for its ready
    released = cycle;
    request = '{write: write_first, address: write_first ? 12'h038 : 12'h034, data: 32'(PROTOCOL), strobe: 4'b0001,
                aw_delay: 0, w_delay: 0, r_delay: 0};
    axi_transfer(request, result);
    if (result.aborted || result.resp !== 2'b00 || result.address_cycle > released + 10)
      fail($sformatf("%s: first access after the reset %s, address taken %0d clk cycles after the release",
                     label, result.aborted ? "aborted" : "answered", result.address_cycle - released));
    else
      $display("[%0d] %s: first access taken %0d clk cycles after the release", cycle, label,
               result.address_cycle - released);
    read_interrupt({label, ", first accesses"});
    if (!core && (irq_rise_edge < probe_edge || !irq_rise_in_reset || irq !== 1'b1))
      fail($sformatf("%s: protocol error at clk edge %0d, irq %b, last rise at %0d %s the AXI reset", label,
                     probe_edge, irq, irq_rise_edge, irq_rise_in_reset ? "inside" : "outside"));
    else if (!core)
      $display("[%0d] %s: protocol error at clk edge %0d, irq rose at %0d inside the AXI reset", cycle, label,
               probe_edge, irq_rise_edge);

    // After a core reset irq stays low until an enabled status bit is set, in either order
    if (core) begin
      wait_credits(label);
      if (write_first) begin
        probe_latency({label, ", first protocol error"}, 1);
      end else begin
        send_probe();
        wait_cycles(8);
        axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
        check_follow({label, ", enable written after the error"}, 1);
      end
    end
    ready_mode = 0;
    wait_idle(label);
    irq_exact_end();
    check_registers(label);
    axi_write(12'h034, 32'h7, 4'b0001);
  endtask

  // AXI reset in each cycle of an interrupt write. An answered write must have taken effect and one that
  // was not accepted must not. Any other may have.
  task automatic interrupted_interrupt_writes();
    logic [31:0] value;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 10; offset++) begin
        logic [11:0] address = kind == 0 ? 12'h038 : 12'h034;
        logic [2:0] old_value;
        logic [2:0] new_value;
        axi_request_t request;
        axi_result_t result;
        if (kind == 1 && !interrupt.status[2]) begin
          send_probe();
          wait_cycles(8);
        end
        old_value = interrupt.read(address);
        new_value = kind == 0 ? ~old_value : old_value & ~PROTOCOL;
        request = '{write: 1, address: address, data: 32'(kind == 0 ? new_value : PROTOCOL), strobe: 4'b0001,
                    aw_delay: offset % 3, w_delay: (offset + 1) % 3, r_delay: 0};
        fork
          axi_transfer(request, result);
          begin
            wait_cycles(offset);
            #(period_ns / 4.0);
            axi_rst_n = 1'b0;
            wait_cycles(8);
            #(period_ns / 4.0);
            axi_rst_n = 1'b1;
          end
        join
        axi_read(address, value);
        if (!result.aborted && value[2:0] !== new_value)
          fail($sformatf("answered write of 0x%03h before an AXI reset: reads %b, not %b", address, value[2:0], new_value));
        else if (result.aborted && !(result.address_taken && result.data_taken) && value[2:0] !== old_value)
          fail($sformatf("write of 0x%03h cut by an AXI reset before acceptance: reads %b, not %b", address,
                         value[2:0], old_value));
        else if (value[2:0] !== old_value && value[2:0] !== new_value)
          fail($sformatf("write of 0x%03h cut by an AXI reset: reads %b, neither %b nor %b", address, value[2:0],
                         old_value, new_value));
        if (kind == 0)
          interrupt.enable = value[2:0];
        else
          interrupt.status = value[2:0];
        wait_cycles(4);
        if (irq !== interrupt.line())
          fail($sformatf("irq %b after an AXI reset cut a write of 0x%03h, with status %b and enable %b", irq,
                         address, interrupt.status, interrupt.enable));
      end
    $display("[%0d] AXI reset in each cycle of writes to 0x034 and 0x038", cycle);
    check_registers("after the interrupted writes");
  endtask

  task automatic test_irq();
    watchdog_cycles = 60000;
    check_registers("interrupt registers after the first reset");
    irq_timing();
    irq_ecc();
    irq_memory_events();
    for (int both = 0; both < 3; both++)
      for (int write_first = 0; write_first < 2; write_first++)
        irq_reset_case(both != 1, both != 0, write_first[0]);
    interrupted_interrupt_writes();
    normal_traffic("after the interrupt checks");
  endtask

  // ------------------------------------------------------------------
  initial begin
    int seed = 1;
    int release_delay = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($urandom(seed));
    $display("[0] run %s, seed %0d", test_name, seed);

    // Hold both resets for 16 cycles at the start of every run
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16 + release_delay);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(2);
    wait_credits("first reset");
    $display("[%0d] credits in, first after %0d cycles", cycle, first_credit_cycle[0] - core_release_cycle);

    if (!(test_name inside {"workload", "latency", "pixel", "insert", "pool", "protocol", "ecc", "axi",
                            "reset_core", "reset_axi", "reset_both", "irq"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    -> start_test;
  end


  // Run the chosen test; each sits in a block of its own to keep the simulator's functions small
  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "pixel") begin
      test_pixel();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "insert") begin
      test_insert();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "pool") begin
      test_pool();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "protocol") begin
      test_protocol();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "ecc") begin
      test_ecc();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "irq") begin
      test_irq();
      finish_run();
    end
  end

endmodule
