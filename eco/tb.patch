--- a/tb/aa_ref_pkg.sv
+++ b/tb/aa_ref_pkg.sv
@@ -345,6 +345,70 @@
     endfunction
   endclass
 
+  // Interrupt registers
+  localparam logic [9:0] STATUS_WORD = 10'h00D;
+  localparam logic [9:0] ENABLE_WORD = 10'h00E;
+  localparam logic [2:0] CORRECTED = 3'b001;
+  localparam logic [2:0] UNCORRECTABLE = 3'b010;
+  localparam logic [2:0] PROTOCOL = 3'b100;
+
+  class irq_model;
+    logic [2:0] status;
+    logic [2:0] enable;
+    logic       irq;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      status = '0;
+      enable = '0;
+      irq = 1'b0;
+    endfunction
+
+    function bit line();
+      return |(status & enable);
+    endfunction
+
+    // Load irq at an axi_clk edge
+    function void clock_irq();
+      irq = line();
+    endfunction
+
+    // Step one clk edge. An event wins over a clear of the same bit.
+    function void update(logic [2:0] events, logic [2:0] clears);
+      status = (status & ~clears) | events;
+    endfunction
+
+    // Apply a completed write
+    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+      if (!strobe[0])
+        return;
+      if (address[11:2] == STATUS_WORD)
+        update('0, data[2:0]);
+      else if (address[11:2] == ENABLE_WORD)
+        enable = data[2:0];
+    endfunction
+
+    function logic [31:0] read(logic [11:0] address);
+      if (address[11:2] == STATUS_WORD)
+        return {29'd0, status};
+      if (address[11:2] == ENABLE_WORD)
+        return {29'd0, enable};
+      return '0;
+    endfunction
+  endclass
+
+  // Status classes of one slice's counter events
+  function automatic logic [2:0] event_classes(int events [6]);
+    logic [2:0] classes = '0;
+    for (int k = 0; k < 6; k++)
+      if (events[k] > 0)
+        classes |= (k % 2 == 0) ? CORRECTED : UNCORRECTABLE;
+    return classes;
+  endfunction
+
   // Attached to a fragment: arm an injection slot as the fragment is sent
   class arm_t;
     int slot;
--- a/tb/sayama_aa_tb.sv
+++ b/tb/sayama_aa_tb.sv
@@ -40,6 +40,7 @@
   logic [1:0]  s_axi_rresp;
   logic        s_axi_rvalid;
   logic        s_axi_rready = 1'b0;
+  logic        irq;
 
   // Test pins
   logic [19:0] scan_out;
@@ -72,6 +73,7 @@
     .s_axi_rresp   (s_axi_rresp),
     .s_axi_rvalid  (s_axi_rvalid),
     .s_axi_rready  (s_axi_rready),
+    .irq           (irq),
     .scan_en       (1'b0),
     .test_mode     (1'b0),
     .scan_in       (20'd0),
@@ -236,12 +238,31 @@
   int expected_counter [25] = '{default: 0};
   int expected_protocol = 0;
 
+  // Expected interrupt registers. The bench books events and completed writes into the model and compares
+  // it at quiet points. In exact mode the interrupt monitor steps it at every clk edge from the pins instead.
+  irq_model interrupt = new();
+  bit       irq_exact = 1'b0;
+
+  function automatic void note_events(logic [2:0] classes);
+    if (!irq_exact)
+      interrupt.update(classes, '0);
+  endfunction
+
   function automatic void add_events(int slice, int events [6]);
     for (int k = 0; k < 6; k++) begin
       expected_counter[slice * 6 + k] += events[k];
       if (expected_counter[slice * 6 + k] > 16'hFFFF)
         expected_counter[slice * 6 + k] = 16'hFFFF;
     end
+    note_events(event_classes(events));
+  endfunction
+
+  function automatic void count_protocol(int count);
+    expected_protocol += count;
+    if (expected_protocol > 16'hFFFF)
+      expected_protocol = 16'hFFFF;
+    if (count > 0)
+      note_events(PROTOCOL);
   endfunction
 
   // ------------------------------------------------------------------
@@ -691,11 +712,13 @@
       if (axi_active) begin
         axi_age++;
         if (axi_current.write) begin
-          // Address and data channels
+          // Address and data channels. Each changes once taken, as a master may, so the slave must use
+          // what it held.
           if (s_axi_awvalid && s_axi_awready === 1'b1) begin
             axi_result.address_taken = 1;
             axi_result.address_cycle = cycle;
             s_axi_awvalid <= 1'b0;
+            s_axi_awaddr <= ~axi_current.address;
           end else if (!axi_result.address_taken && axi_age > axi_current.aw_delay) begin
             s_axi_awvalid <= 1'b1;
           end
@@ -703,6 +726,8 @@
             axi_result.data_taken = 1;
             axi_result.data_cycle = cycle;
             s_axi_wvalid <= 1'b0;
+            s_axi_wdata <= ~axi_current.data;
+            s_axi_wstrb <= ~axi_current.strobe;
           end else if (!axi_result.data_taken && axi_age > axi_current.w_delay) begin
             s_axi_wvalid <= 1'b1;
           end
@@ -814,6 +839,8 @@
       fail($sformatf("AXI write of 0x%03h aborted", address));
     else if (result.resp !== 2'b00)
       fail($sformatf("AXI write of 0x%03h answered %b, not OKAY", address, result.resp));
+    if (!result.aborted && !irq_exact)
+      interrupt.write(address, data, strobe);
   endtask
 
   function automatic logic [31:0] expected_register(int address);
@@ -824,17 +851,19 @@
       return {16'(expected_counter[2 * n + 1]), 16'(expected_counter[2 * n])};
     if (n == 12)
       return {16'd0, 16'(expected_protocol)};
-    return 0;
+    return interrupt.read(12'(address));
   endfunction
 
-  // Read the 13 counter registers and compare them with the model
+  // Read the counter and interrupt registers, and compare them and irq with the model
   task automatic check_registers(string label);
     logic [31:0] value;
-    for (int n = 0; n <= 12; n++) begin
+    for (int n = 0; n <= 14; n++) begin
       axi_read(12'(4 * n), value);
       if (value !== expected_register(4 * n))
         fail($sformatf("%s: register 0x%03h reads %h where %h was due", label, 4 * n, value, expected_register(4 * n)));
     end
+    if (irq !== interrupt.line())
+      fail($sformatf("%s: irq %b with status %b and enable %b", label, irq, interrupt.status, interrupt.enable));
   endtask
 
   task automatic clear_registers();
@@ -846,6 +875,220 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Interrupt monitor
+  // A sample at a clk edge shows the pins as they were after the edge before, and axi_clk rises on odd
+  // cycles. The copy of rst_n that clears the interrupt registers is rebuilt from the pin with two flops
+  // on axi_clk.
+  localparam int PROBE_TAG = 6800;
+
+  logic [2:0]  irq_events_at [longint];
+  logic [2:0]  irq_clears_at [longint];
+  logic [2:0]  irq_enable_at [longint];
+  logic        irq_seen = 1'bx;
+  bit          irq_judged = 1'b0;
+  bit          irq_armed = 1'b0;
+  bit          irq_copy_first = 1'b1;
+  bit          irq_copy = 1'b1;
+  longint      irq_rise_edge = -1;
+  bit          irq_rise_in_reset = 1'b0;
+  logic        axi_rst_n_seen = 1'b0;
+  longint      irq_fall_edge = -1;
+  int          irq_rises = 0;
+  longint      probe_edge = -1;
+  int          probes_sent = 0;
+  int          clear_collisions = 0;
+  int          read_collisions = 0;
+  int          enable_collisions = 0;
+
+  // Register port at the pins
+  bit          pin_address_taken = 1'b0;
+  bit          pin_data_taken = 1'b0;
+  logic [11:0] pin_write_address;
+  logic [31:0] pin_write_data;
+  logic [3:0]  pin_write_strobe;
+  logic [11:0] accepted_address;
+  longint      write_accept_edge = -1;
+  bit          response_due = 1'b0;
+  bit          response_high = 1'b0;
+  longint      response_edge = -1;
+  bit          read_due = 1'b0;
+  logic [11:0] read_address;
+  logic [31:0] read_value;
+
+  function automatic bit probe_fragment(logic [127:0] data);
+    return int'(data[20:8]) >= PROBE_TAG && int'(data[20:8]) < PROBE_TAG + 100;
+  endfunction
+
+  function automatic bit interrupt_register(logic [11:0] address);
+    return address[11:2] == STATUS_WORD || address[11:2] == ENABLE_WORD;
+  endfunction
+
+  always @(posedge clk) begin : irq_monitor
+    automatic bit axi_edge = cycle % 2 == 1;
+    automatic logic [2:0] events = '0;
+    automatic logic [2:0] clears = '0;
+
+    // Judge irq after the first reset
+    if (irq_judged) begin
+      if (irq !== 1'b0 && irq !== 1'b1)
+        fail("irq unknown");
+      else if ((irq_seen === 1'b0 || irq_seen === 1'b1) && irq !== irq_seen && axi_edge)
+        fail($sformatf("irq changed to %b at clk edge %0d, which is no axi_clk edge", irq, cycle - 1));
+      if (!irq_copy && irq !== 1'b0)
+        fail("irq high while the interrupt registers are in reset");
+      else if (!irq_armed && irq !== 1'b0)
+        fail("irq high after a core reset before any enable was written");
+      if (irq_exact && irq !== interrupt.irq)
+        fail($sformatf("irq %b after clk edge %0d where %b was due (status %b, enable %b)", irq, cycle - 1,
+                       interrupt.irq, interrupt.status, interrupt.enable));
+    end
+    if (irq === 1'b1 && irq_seen === 1'b0) begin
+      irq_rise_edge = cycle - 1;
+      irq_rise_in_reset = axi_rst_n_seen === 1'b0;
+      irq_rises++;
+    end
+    if (irq === 1'b0 && irq_seen === 1'b1)
+      irq_fall_edge = cycle - 1;
+    irq_seen = irq;
+    axi_rst_n_seen = axi_rst_n;
+
+    // Count probes two edges after the pins
+    if (frag_valid === 1'b1 && probe_fragment(frag_data) && !core_quiet) begin
+      probe_edge = cycle;
+      if (irq_exact)
+        irq_events_at[cycle + 2] = PROTOCOL;
+    end
+
+    // Follow the handshakes
+    if (axi_edge) begin
+      if (axi_quiet) begin
+        pin_address_taken = 1'b0;
+        pin_data_taken = 1'b0;
+        response_due = 1'b0;
+        read_due = 1'b0;
+      end
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+        pin_address_taken = 1'b1;
+        pin_write_address = s_axi_awaddr;
+      end
+      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+        pin_data_taken = 1'b1;
+        pin_write_data = s_axi_wdata;
+        pin_write_strobe = s_axi_wstrb;
+      end
+
+      // Apply a write one clk cycle after acceptance
+      if (pin_address_taken && pin_data_taken) begin
+        pin_address_taken = 1'b0;
+        pin_data_taken = 1'b0;
+        accepted_address = pin_write_address;
+        write_accept_edge = cycle;
+        response_due = 1'b1;
+        if (pin_write_strobe[0] && pin_write_address[11:2] == ENABLE_WORD && pin_write_data[2:0] != 3'b000)
+          irq_armed = 1'b1;
+        if (irq_exact && pin_write_strobe[0] && pin_write_address[11:2] == STATUS_WORD)
+          irq_clears_at[cycle + 1] = pin_write_data[2:0];
+        if (irq_exact && pin_write_strobe[0] && pin_write_address[11:2] == ENABLE_WORD)
+          irq_enable_at[cycle + 1] = pin_write_data[2:0];
+      end
+
+      // irq follows a write at the first axi_clk edge after bvalid rises, so bvalid must rise at the edge
+      // that accepts the write
+      if (s_axi_bvalid === 1'b1 && !response_high) begin
+        response_edge = cycle - 2;
+        if (irq_exact && response_due && interrupt_register(accepted_address) && response_edge != write_accept_edge)
+          fail($sformatf("write to 0x%03h accepted at clk edge %0d raised bvalid at %0d, so irq cannot follow it at the next axi_clk edge",
+                         accepted_address, write_accept_edge, response_edge));
+        response_due = 1'b0;
+      end
+      response_high = s_axi_bvalid === 1'b1;
+
+      // A read returns the registers as they were before the edge that accepts its address
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+        read_due = irq_exact && interrupt_register(s_axi_araddr);
+        read_address = s_axi_araddr;
+        read_value = interrupt.read(s_axi_araddr);
+        if (read_due && s_axi_araddr[11:2] == STATUS_WORD && irq_events_at.exists(cycle)) begin
+          read_collisions++;
+          $display("[%0d] read of 0x034 accepted at the edge of an event, status before it %b", cycle,
+                   interrupt.status);
+        end
+      end
+      if (read_due && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
+        if (s_axi_rdata !== read_value)
+          fail($sformatf("read of 0x%03h returned %h where %h was due", read_address, s_axi_rdata, read_value));
+        read_due = 1'b0;
+      end
+    end
+
+    // Step the model in exact mode
+    if (irq_exact) begin
+      if (irq_events_at.exists(cycle)) begin
+        events = irq_events_at[cycle];
+        irq_events_at.delete(cycle);
+      end
+      if (irq_clears_at.exists(cycle)) begin
+        clears = irq_clears_at[cycle];
+        irq_clears_at.delete(cycle);
+      end
+      if (axi_edge)
+        interrupt.clock_irq();
+      if ((events & clears) != 3'b000) begin
+        clear_collisions++;
+        $display("[%0d] clear of status %b meets an event of the same bit in one clk cycle", cycle, clears);
+      end
+      interrupt.update(events, clears);
+      if (irq_enable_at.exists(cycle)) begin
+        if (events != 3'b000) begin
+          enable_collisions++;
+          $display("[%0d] enable write meets an event in one clk cycle", cycle);
+        end
+        interrupt.enable = irq_enable_at[cycle];
+        irq_enable_at.delete(cycle);
+      end
+    end
+
+    // Clear at the copy's reset edge
+    if (axi_edge) begin
+      irq_copy = irq_copy_first;
+      irq_copy_first = rst_n;
+      if (!irq_copy) begin
+        irq_judged = 1'b1;
+        irq_armed = 1'b0;
+        if (irq_exact) begin
+          interrupt.reset();
+          irq_events_at.delete();
+          irq_clears_at.delete();
+          irq_enable_at.delete();
+        end
+      end
+    end
+  end
+
+  // Start exact checking at a quiet point
+  task automatic irq_exact_begin(string label);
+    wait_cycles(2);
+    #1;
+    interrupt.irq = interrupt.line();
+    if (irq !== interrupt.irq)
+      fail($sformatf("%s: irq %b at the start of exact checking, with status %b and enable %b", label, irq,
+                     interrupt.status, interrupt.enable));
+    irq_exact = 1'b1;
+  endtask
+
+  task automatic irq_exact_end();
+    wait_cycles(8);
+    irq_exact = 1'b0;
+  endtask
+
+  // Queue a probe on a tag that never opens
+  function automatic void send_probe(int slice = 0);
+    raw_queue.push_back(raw_item(raw_fragment(13'(PROBE_TAG + probes_sent % 100), slice, 0, 0)));
+    probes_sent++;
+    count_protocol(1);
+  endfunction
+
+  // ------------------------------------------------------------------
   // Reset helpers
   tile_model model = new();
   event      start_test;
@@ -861,6 +1104,8 @@
     foreach (expected_counter[k])
       expected_counter[k] = 0;
     expected_protocol = 0;
+    if (!irq_exact)
+      interrupt.reset();
   endfunction
 
   // Drop the expectations once the core reset has surely taken effect
@@ -1567,9 +1812,7 @@
   task automatic make_protocol_errors(int count);
     for (int k = 0; k < count; k++)
       raw_queue.push_back(raw_item(raw_fragment(13'(6000 + k % 100), k % 4, 0, k % 3 == 0)));
-    expected_protocol += count;
-    if (expected_protocol > 16'hFFFF)
-      expected_protocol = 16'hFFFF;
+    count_protocol(count);
     while (raw_queue.size() > 0)
       @(posedge clk);
     wait_idle("protocol errors");
@@ -1604,7 +1847,7 @@
       again.override_slice = -2;
       plan.items[6].extra.push_back(again);
     end
-    expected_protocol++;
+    count_protocol(1);
     run_plan(plan, "first with an open tag");
     normal_traffic("after a first with an open tag");
 
@@ -1613,7 +1856,7 @@
     slice = free_slices[0];
     plan.items[9].override_slice = (slice + 1) % 4;
     plan.items[9].drop = 1;
-    expected_protocol++;
+    count_protocol(1);
     run_plan(plan, "slice mismatch");
     normal_traffic("after a slice mismatch");
 
@@ -1625,7 +1868,7 @@
     // First naming a slice that is not the queue's head: the dispatcher realigns
     plan = short_plan("tile on a realigned slice", 30);
     plan.force_slice = free_slices[2];
-    expected_protocol++;
+    count_protocol(1);
     run_plan(plan, "realign");
     normal_traffic("after a realign", 6);
 
@@ -1633,7 +1876,7 @@
     plan = short_plan("tile whose last fragment is lost", 30);
     plan.items[29].lost = 1;
     queue_plan(plan);
-    expected_protocol++;
+    count_protocol(1);
     for (int k = 0; k < 4; k++)
       queue_plan(short_plan($sformatf("tile after a lost last %0d", k), 40));
     wait_idle("lost last");
@@ -1644,7 +1887,7 @@
     plan.items[29].override_slice = (free_slices[0] + 2) % 4;
     plan.items[29].drop = 1;
     queue_plan(plan);
-    expected_protocol += 2;
+    count_protocol(2);
     for (int k = 0; k < 4; k++)
       queue_plan(short_plan($sformatf("tile after a dropped last %0d", k), 40));
     wait_idle("dropped last");
@@ -1686,7 +1929,7 @@
     plan = short_plan($sformatf("tile with a fragment sent without credit on slice %0d", slice), CREDITS + 12);
     plan.items[CREDITS].no_credit = 1;
     plan.items[CREDITS].drop = 1;
-    expected_protocol++;
+    count_protocol(1);
     queue_plan(plan);
 
     // Check that the FIFO stayed full around the fragment, so the dispatcher had no credit for it
@@ -1733,7 +1976,7 @@
       others[k].avoid_slice = slice;
       queue_plan(others[k]);
     end
-    expected_protocol++;
+    count_protocol(1);
     for (int k = 0; k < 2; k++)
       queue_plan(short_plan($sformatf("tile after a cleared last %0d", k), 40));
     wait_idle("cleared last");
@@ -1778,7 +2021,7 @@
     queue_plan(next);
     wait_sent(faulty);
     wait_sent(next);
-    expected_protocol += 11 + 12 + 3;
+    count_protocol(11 + 12 + 3);
     normal_traffic("after a first with the next tag", 4);
     normal_traffic("after the queues agree again", 6);
   endtask
@@ -1852,13 +2095,13 @@
     $display("[%0d] %s: %0d fragments, then sixty drops one a cycle", cycle, label, CREDITS - 1);
     plan.force_slice = slice;
     if (free_slices[0] != slice)
-      expected_protocol++;
+      count_protocol(1);
     for (int k = 0; k < 60; k++) begin
       frag_item drop = raw_item(raw_fragment(13'(6300 + k), slice, 0, 0));
       drop.ignore_credit = 1;
       plan.items[CREDITS - 1].extra.push_back(drop);
     end
-    expected_protocol += 60;
+    count_protocol(60);
     queue_plan(plan);
     wait_idle(label, 4000);
     check_registers(label);
@@ -1927,15 +2170,9 @@
     void'(add(plan, x, y, 16'h0F00, 3200, 3, 24'h000040));
   endfunction
 
-  task automatic test_ecc();
+  // Let the twelve models identify themselves from one signature fragment per slice
+  task automatic identify_sram_models();
     tile_plan plan;
-    frag_item item;
-    logic [31:0] value;
-    int slice;
-    int index;
-    watchdog_cycles = 150000;
-
-    // Let the twelve models identify themselves from one signature fragment per slice
     tb_fault_pkg::learning = 1;
     for (int k = 0; k < 4; k++) begin
       plan = new_plan($sformatf("signature slice %0d", k));
@@ -1947,6 +2184,16 @@
     tb_fault_pkg::learning = 0;
     if (tb_fault_pkg::models_identified != 12)
       fail($sformatf("%0d of 12 SRAM models identified their slice and word", tb_fault_pkg::models_identified));
+  endtask
+
+  task automatic test_ecc();
+    tile_plan plan;
+    frag_item item;
+    logic [31:0] value;
+    int slice;
+    int index;
+    watchdog_cycles = 150000;
+    identify_sram_models();
 
     // Single errors in a head, a next pointer, a mask and a parity bit change nothing
     plan = new_plan("single errors during insertion");
@@ -2272,8 +2519,9 @@
     logic [31:0] value;
     watchdog_cycles = 200000;
 
-    // Read every word address with a nonzero protocol counter
+    // Read every word address with a nonzero protocol counter and interrupt enable
     make_protocol_errors(5);
+    axi_write(12'h038, 32'h5, 4'b0001);
     for (int address = 0; address < 4096; address += 4) begin
       axi_read(12'(address), value);
       if (value !== expected_register(address))
@@ -2281,8 +2529,16 @@
     end
     $display("[%0d] read all 1024 register addresses", cycle);
 
-    // Writes outside the counters, and to the upper half only, clear nothing
+    // Interrupt writes with wstrb[0] low, then a clear, timed at the pins
+    irq_exact_begin("interrupt writes");
+    axi_write(12'h034, 32'hFFFF_FFFF, 4'b1110);
+    axi_write(12'h038, 32'h0, 4'b1110);
+    check_registers("interrupt writes with wstrb[0] low");
     axi_write(12'h034, 32'hFFFF_FFFF, 4'b1111);
+    check_follow("status cleared", 0);
+    irq_exact_end();
+
+    // Writes outside the counters, and to the upper half only, clear nothing
     axi_write(12'hFFC, 32'hFFFF_FFFF, 4'b1111);
     axi_write(12'h030, 32'hFFFF_FFFF, 4'b1100);
     axi_write(12'h030, 32'hFFFF_FFFF, 4'b0000);
@@ -2310,9 +2566,15 @@
       raw_queue.push_back(raw_item(raw_fragment(13'(6500 + k % 64), k % 4, 0, 0)));
     while (raw_queue.size() > 0)
       @(posedge clk);
-    expected_protocol = 16'hFFFF;
+    count_protocol(65540);
     wait_idle("saturation");
     check_registers("saturated protocol counter");
+
+    // Error on the saturated counter
+    axi_write(12'h034, 32'(PROTOCOL), 4'b0001);
+    check_registers("status cleared with the counter saturated");
+    make_protocol_errors(1);
+    check_registers("protocol error on the saturated counter");
     clear_registers();
     check_registers("after clearing the saturated counter");
     normal_traffic("after the register tests");
@@ -2449,6 +2711,8 @@
   // Mid-traffic reset; a fragment is also driven while the core is in reset and must be ignored
   task automatic reset_in_traffic(bit core, bit axi);
     make_protocol_errors(3);
+    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
+    irq_exact_begin("reset in traffic");
     ready_mode = 3;
     for (int k = 0; k < 6; k++)
       queue_plan(random_plan($sformatf("tile in traffic %0d", k), 300, 60, 40, 6));
@@ -2467,8 +2731,18 @@
     send_during_reset = core;
     pulse_resets(core, axi, 8, 4, 0.55);
     send_during_reset = 0;
+    irq_exact_end();
+    $display("[%0d] reset in traffic: irq %b, last rise at clk edge %0d, last fall at %0d", cycle, irq, irq_rise_edge,
+             irq_fall_edge);
     if (core) begin
       after_core_reset("after a reset in traffic");
+
+      // Status set with the enable cleared by the reset, then the enable written
+      make_protocol_errors(1);
+      irq_exact_begin("enable after a reset in traffic");
+      axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
+      check_follow("enable after a reset in traffic", 1);
+      irq_exact_end();
     end else begin
       // The core went on: every tile still resolves and the counters keep their values
       ready_mode = 0;
@@ -2595,6 +2869,42 @@
     after_core_reset("after a reset with the pixel link stalled");
   endtask
 
+  // Write to 0x038 whose halves straddle a core reset. The slave keeps the half that it took before the
+  // reset, so the write completes with its own data.
+  task automatic write_across_core_reset(bit data_first);
+    logic [31:0] data = data_first ? 32'(PROTOCOL) : 32'(PROTOCOL | CORRECTED);
+    axi_request_t request = '{write: 1, address: 12'h038, data: data, strobe: 4'b0001,
+                              aw_delay: data_first ? 24 : 0, w_delay: data_first ? 0 : 24, r_delay: 0};
+    axi_result_t result;
+    logic [31:0] value;
+    longint asserted;
+    string first = "address";
+    string label;
+    if (data_first)
+      first = "data";
+    label = $sformatf("write to 0x038 across a core reset, %s first", first);
+    fork
+      axi_transfer(request, result);
+      begin
+        wait_cycles(8);
+        asserted = cycle;
+        pulse_resets(1, 0, 8, 0);
+      end
+    join
+    if (result.aborted || result.resp !== 2'b00)
+      fail($sformatf("%s: %s", label, result.aborted ? "aborted" : "not OKAY"));
+    else if ((data_first ? result.data_cycle : result.address_cycle) > asserted
+             || (data_first ? result.address_cycle : result.data_cycle) < core_release_cycle)
+      fail($sformatf("bench: %s: address taken at cycle %0d, data at %0d, reset from %0d to %0d", label,
+                     result.address_cycle, result.data_cycle, asserted, core_release_cycle));
+    axi_read(12'h038, value);
+    $display("[%0d] %s: address taken at cycle %0d, data at %0d, reset from %0d to %0d, enable reads %b", cycle,
+             label, result.address_cycle, result.data_cycle, asserted, core_release_cycle, value[2:0]);
+    interrupt.write(12'h038, data, 4'b0001);
+    wait_credits(label);
+    check_registers(label);
+  endtask
+
   task automatic test_reset_core();
     watchdog_cycles = 150000;
     make_protocol_errors(3);
@@ -2603,6 +2913,10 @@
     reset_with_stalled_pixels();
     reset_in_traffic(1, 0);
     transfer_sweep(1, 0);
+    write_across_core_reset(1);
+    write_across_core_reset(0);
+    make_protocol_errors(1);
+    check_registers("protocol error after the writes across a core reset");
   endtask
 
   task automatic test_reset_axi();
@@ -2667,6 +2981,475 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Error interrupt
+  // Time a protocol error from the pins to irq. irq must rise at the first axi_clk edge after the
+  // counter's edge, which is two edges after the pins.
+  task automatic probe_latency(string label, int parity);
+    int rises = irq_rises;
+    longint counted;
+    longint due;
+    do
+      @(posedge clk);
+    while (cycle % 2 != parity);
+    #1;
+    send_probe();
+    wait_cycles(8);
+    counted = probe_edge + 2;
+    due = counted % 2 == 1 ? counted + 2 : counted + 1;
+    if (irq_rises == rises || irq_rise_edge != due)
+      fail($sformatf("%s: protocol error at the pins at clk edge %0d, irq rose at %0d where %0d was due", label,
+                     probe_edge, irq_rises == rises ? -1 : irq_rise_edge, due));
+    else
+      $display("[%0d] %s: protocol error at the pins at clk edge %0d, counted at %0d, irq rose at %0d", cycle, label,
+               probe_edge, counted, irq_rise_edge);
+  endtask
+
+  // Check irq one axi_clk edge after bvalid
+  task automatic check_follow(string label, bit level);
+    longint changed;
+    wait_cycles(4);
+    changed = level ? irq_rise_edge : irq_fall_edge;
+    if (irq !== level || changed != response_edge + 2)
+      fail($sformatf("%s: irq %b, last %s at clk edge %0d, where bvalid rose at %0d", label, irq,
+                     level ? "rise" : "fall", changed, response_edge));
+    else
+      $display("[%0d] %s: bvalid rose at clk edge %0d, irq %s at %0d", cycle, label, response_edge,
+               level ? "rose" : "fell", changed);
+  endtask
+
+  task automatic read_interrupt(string label);
+    logic [31:0] status;
+    logic [31:0] enable;
+    axi_read(12'h034, status);
+    axi_read(12'h038, enable);
+    $display("[%0d] %s: status %b, enable %b, irq %b", cycle, label, status[2:0], enable[2:0], irq);
+  endtask
+
+  // Run a write and a probe `offset` cycles apart. A negative offset sends the probe first.
+  task automatic write_against_probe(logic [11:0] address, logic [31:0] data, int offset);
+    @(posedge clk);
+    #1;
+    fork
+      begin
+        if (offset < 0) begin
+          wait_cycles(-offset);
+          #1;
+        end
+        axi_write(address, data, 4'b0001);
+      end
+      begin
+        if (offset > 0) begin
+          wait_cycles(offset);
+          #1;
+        end
+        send_probe();
+      end
+    join
+    wait_cycles(8);
+  endtask
+
+  task automatic clear_meets_event();
+    int counted_before = clear_collisions;
+    for (int offset = -6; offset <= 6; offset++) begin
+      if (!interrupt.status[2]) begin
+        send_probe();
+        wait_cycles(8);
+      end
+      write_against_probe(12'h034, 32'(PROTOCOL), offset);
+      $display("[%0d] clear of the protocol status with the error %0d cycles after the write: status %b, irq %b",
+               cycle, offset, interrupt.status, irq);
+    end
+    if (clear_collisions == counted_before)
+      fail("bench: no protocol error met a clear of its status bit in one clk cycle");
+  endtask
+
+  task automatic read_meets_event();
+    int counted_before = read_collisions;
+    logic [31:0] value;
+    for (int offset = -6; offset <= 6; offset++) begin
+      axi_write(12'h034, 32'h7, 4'b0001);
+      @(posedge clk);
+      #1;
+      fork
+        begin
+          if (offset < 0) begin
+            wait_cycles(-offset);
+            #1;
+          end
+          axi_read(12'h034, value);
+        end
+        begin
+          if (offset > 0) begin
+            wait_cycles(offset);
+            #1;
+          end
+          send_probe();
+        end
+      join
+      wait_cycles(8);
+    end
+    if (read_collisions == counted_before)
+      fail("bench: no read of 0x034 was accepted at the edge of a protocol error");
+  endtask
+
+  task automatic enable_meets_event();
+    int counted_before = enable_collisions;
+    for (int offset = -6; offset <= 6; offset++) begin
+      axi_write(12'h038, 32'h0, 4'b0001);
+      axi_write(12'h034, 32'h7, 4'b0001);
+      write_against_probe(12'h038, 32'(PROTOCOL), offset);
+      if (irq !== 1'b1)
+        fail($sformatf("enable written with a protocol error %0d cycles after it: irq %b", offset, irq));
+    end
+    if (enable_collisions == counted_before)
+      fail("bench: no protocol error met an enable write in one clk cycle");
+  endtask
+
+  // Interrupt timing at the pins
+  task automatic irq_timing();
+    irq_exact_begin("interrupt timing");
+
+    // Writes with wstrb[0] low
+    axi_write(12'h038, 32'h7, 4'b1110);
+    axi_write(12'h034, 32'h7, 4'b1110);
+    read_interrupt("after writes with wstrb[0] low");
+
+    // Error to irq in both phases, clear to irq in each arrival order
+    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
+    for (int phase = 0; phase < 4; phase++) begin
+      probe_latency($sformatf("protocol error, phase %0d", phase), phase % 2);
+      read_interrupt("status after a protocol error");
+      axi_write(12'h034, phase == 3 ? 32'hFFFF_FFFF : 32'(PROTOCOL), 4'b0001, phase == 1 ? 2 : 0, phase == 2 ? 2 : 0);
+      check_follow($sformatf("clear, phase %0d", phase), 0);
+    end
+
+    // Clears of other bits
+    probe_latency("protocol error before partial clears", 0);
+    axi_write(12'h034, 32'h3, 4'b0001);
+    axi_write(12'h034, 32'h4, 4'b1110);
+    axi_write(12'h034, 32'hFFFF_FFF8, 4'b1111);
+    read_interrupt("after clears of other bits");
+    if (irq !== 1'b1)
+      fail("irq fell on a clear of other status bits");
+
+    // Enable masking
+    axi_write(12'h038, 32'h3, 4'b0001);
+    check_follow("protocol class disabled", 0);
+    axi_write(12'h038, 32'h0, 4'b1110);
+    axi_write(12'h038, 32'h7, 4'b0001);
+    check_follow("all classes enabled", 1);
+    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
+    read_interrupt("after enable writes");
+
+    // Requests in one clk cycle
+    clear_meets_event();
+    read_meets_event();
+    enable_meets_event();
+    axi_write(12'h034, 32'h7, 4'b0001);
+    irq_exact_end();
+    check_registers("after the timing checks");
+  endtask
+
+  // Wait for a damaged read
+  task automatic first_damaged_read(int slot, output longint read_cycle);
+    while (tb_fault_pkg::flips_done[slot] == 0 && cycle < watchdog_cycles)
+      @(posedge clk);
+    read_cycle = cycle;
+  endtask
+
+  // Run a tile with one injected error
+  task automatic ecc_event(string label, logic [2:0] classes, int x, logic [63:0] bits);
+    tile_plan plan = new_plan(label);
+    frag_item item;
+    int rises = irq_rises;
+    logic [2:0] previous = interrupt.status;
+    bit raises = ((previous | classes) & interrupt.enable) != 3'b000 && (previous & interrupt.enable) == 3'b000;
+    longint read_cycle;
+    tb_fault_pkg::flips_done[0] = 0;
+    three_entries(plan, x, 4);
+    item = add(plan, x, 4, 16'hF000, 2500, 4, 24'hFF0000);
+    arm_on(item, 0, HEAD, 4 * 16 + x, bits);
+    all_gapped(plan);
+    queue_plan(plan);
+    if (event_classes(plan.events) != classes)
+      fail($sformatf("bench: %s sets classes %b in the model, not %b", label, event_classes(plan.events), classes));
+    first_damaged_read(0, read_cycle);
+    wait_idle(label);
+    check_slots(plan, '{0, -1, -1, -1}, label);
+    check_registers(label);
+    if (raises && (irq_rises != rises + 1 || irq_rise_edge <= read_cycle))
+      fail($sformatf("%s: irq rose %0d times, last at clk edge %0d, after a damaged read at %0d", label,
+                     irq_rises - rises, irq_rise_edge, read_cycle));
+    else if (!raises && irq_rises != rises)
+      fail($sformatf("%s: irq rose with status %b and enable %b", label, interrupt.status, interrupt.enable));
+    else if (raises)
+      $display("[%0d] %s: damaged head read at clk edge %0d, irq rose at %0d", cycle, label, read_cycle, irq_rise_edge);
+    $display("[%0d] %s: status %b, enable %b, irq %b", cycle, label, interrupt.status, interrupt.enable, irq);
+  endtask
+
+  // One event on each of the 24 error counters alone, each tile on the next slice of the queue
+  task automatic every_counter_sets_its_class();
+    logic [31:0] value;
+    for (int counter = 0; counter < 6; counter++)
+      for (int turn = 0; turn < 4; turn++) begin
+        int memory = counter / 2;
+        bit uncorrectable = counter % 2 == 1;
+        logic [2:0] classes = uncorrectable ? UNCORRECTABLE : CORRECTED;
+        tile_plan plan = new_plan($sformatf("one event on counter %0d of a slice", counter));
+        frag_item item;
+        logic [63:0] bits;
+        int address;
+        three_entries(plan, 6 + turn, 9);
+        item = add(plan, 6 + turn, 9, 16'hF0F0, 2900, 4, 24'h00FF00);
+        if (memory == HEAD) begin
+          address = 9 * 16 + 6 + turn;
+          bits = uncorrectable ? data_bits(0, 1) : data_bits(2);
+        end else begin
+          address = list_entry(plan, 6 + turn, 9, 1);
+          bits = memory == POOL_WORD0 ? (uncorrectable ? data_bits(49, 53) : data_bits(50))
+                                      : (uncorrectable ? data_bits(2, 9) : data_bits(3));
+        end
+        arm_on(item, 0, memory, address, bits);
+        all_gapped(plan);
+        axi_write(12'h034, 32'h7, 4'b0001);
+        queue_plan(plan);
+        for (int k = 0; k < 6; k++)
+          if ((k == counter) != (plan.events[k] > 0) && (k % 2 == counter % 2 || k == counter))
+            fail($sformatf("bench: %s has %0d model events on counter %0d", plan.name, plan.events[k], k));
+        wait_idle(plan.name);
+        check_slots(plan, '{0, -1, -1, -1}, plan.name);
+        axi_read(12'h034, value);
+        if (value !== {29'd0, interrupt.status} || (interrupt.status & classes) == 3'b000)
+          fail($sformatf("%s: status %b where %b was due, counter %0d of slice %0d", plan.name, value[2:0],
+                         interrupt.status, counter, plan.slice));
+        wait_cycles(2);
+        if (irq !== interrupt.line())
+          fail($sformatf("%s: irq %b with status %b and enable %b", plan.name, irq, interrupt.status, interrupt.enable));
+        $display("[%0d] event on counter %0d of slice %0d alone: status %b, irq %b", cycle, plan.slice * 6 + counter,
+                 plan.slice, value[2:0], irq);
+      end
+    $display("[%0d] every error counter of every slice set its status class alone", cycle);
+    check_registers("after one event on each counter");
+  endtask
+
+  // A fault that damages every head read of a slice sets the corrected status again after each clear.
+  // The handler clears the class's enable first, reads, clears the status and enables the class once the
+  // events have stopped.
+  task automatic stuck_bit_handler();
+    tile_plan plan = new_plan("corrected error on every head read");
+    frag_item item;
+    logic [31:0] value;
+    for (int p = 0; p < 64; p++)
+      void'(add(plan, p % 16, p / 16, 16'hFFFF, 1000 + p, 1, 24'(p * 24'h030303)));
+    item = plan.items[0];
+    arm_on(item, 0, HEAD, -1, data_bits(4), 100000);
+    axi_write(12'h034, 32'h7, 4'b0001);
+    axi_write(12'h038, 32'(CORRECTED), 4'b0001);
+    queue_plan(plan);
+    while (irq !== 1'b1 && cycle < watchdog_cycles)
+      @(posedge clk);
+
+    // Handle the interrupt while the events go on
+    axi_write(12'h038, 32'h0, 4'b0001);
+    check_follow("enable of the stuck class cleared", 0);
+    axi_read(12'h008 + 12'(12 * plan.slice), value);
+    axi_write(12'h034, 32'(CORRECTED), 4'b0001);
+    wait_cycles(40);
+    axi_read(12'h034, value);
+    if (value[2:0] !== CORRECTED || irq !== 1'b0)
+      fail($sformatf("stuck bit: status %b and irq %b after a clear during the events", value[2:0], irq));
+    else
+      $display("[%0d] stuck bit: status set again after a clear, irq low with the class disabled", cycle);
+
+    // Enable the class again once the events have stopped
+    wait_idle(plan.name);
+    check_slots(plan, '{100000 - plan.events[4], -1, -1, -1}, plan.name);
+    axi_write(12'h034, 32'(CORRECTED), 4'b0001);
+    axi_write(12'h038, 32'(CORRECTED), 4'b0001);
+    check_registers("stuck bit handled");
+  endtask
+
+  // Memory errors under each enable
+  task automatic irq_ecc();
+    identify_sram_models();
+    axi_write(12'h034, 32'h7, 4'b0001);
+    axi_write(12'h038, 32'(CORRECTED), 4'b0001);
+    ecc_event("uncorrectable head with only corrected events enabled", UNCORRECTABLE, 1, data_bits(0, 1));
+    ecc_event("corrected head", CORRECTED, 2, data_bits(2));
+    axi_write(12'h034, 32'h7, 4'b0001);
+    axi_write(12'h038, 32'(UNCORRECTABLE), 4'b0001);
+    ecc_event("corrected head with only uncorrectable events enabled", CORRECTED, 3, data_bits(5));
+    ecc_event("uncorrectable head", UNCORRECTABLE, 5, data_bits(3, 7));
+
+    // Clear one class at a time
+    irq_exact_begin("clears after memory errors");
+    axi_write(12'h034, 32'(CORRECTED), 4'b0001);
+    read_interrupt("corrected status cleared");
+    axi_write(12'h034, 32'(UNCORRECTABLE), 4'b0001);
+    check_follow("uncorrectable status cleared", 0);
+    irq_exact_end();
+    check_registers("after the memory errors");
+    axi_write(12'h038, 32'h3, 4'b0001);
+    every_counter_sets_its_class();
+    stuck_bit_handler();
+  endtask
+
+  // Reset in mid-traffic with irq high
+  task automatic irq_reset_case(bit core, bit axi, bit write_first);
+    string which = "core";
+    string order = "read";
+    string label;
+    axi_request_t request;
+    axi_result_t result;
+    longint released;
+    int slice = 0;
+    if (axi)
+      which = core ? "core and AXI" : "AXI";
+    if (write_first)
+      order = "write";
+    label = $sformatf("%s reset with irq high, %s first", which, order);
+    $display("[%0d] %s", cycle, label);
+
+    // Raise irq, then load the link
+    axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
+    irq_exact_begin(label);
+    if (!interrupt.status[2]) begin
+      send_probe();
+      wait_cycles(8);
+    end
+    ready_mode = 3;
+    for (int k = 0; k < 4; k++)
+      queue_plan(random_plan($sformatf("%s, tile %0d", label, k), 200, 60, 40, 6));
+    wait_cycles(400);
+    if (rasterizer_idle())
+      fail($sformatf("bench: %s comes with no tile left to send", label));
+
+    // Protocol error during an AXI reset
+    if (!core) begin
+      axi_write(12'h034, 32'(PROTOCOL), 4'b0001);
+      check_follow({label, ", status cleared"}, 0);
+    end
+    // Take a slice with credits to spare, so the probe leaves at once
+    for (int tries = 0; tries < 2000 && credits[slice] < 4; tries++) begin
+      @(posedge clk);
+      foreach (credits[k])
+        if (credits[k] > credits[slice])
+          slice = k;
+    end
+    send_during_reset = core;
+    fork
+      pulse_resets(core, axi, 8, 4, 0.55);
+      if (!core) begin
+        wait_cycles(2);
+        #1;
+        send_probe(slice);
+      end
+    join
+    send_during_reset = 0;
+
+    // Access in the first cycle after the reset, which waits at most 4 axi_clk cycles for its ready
+    released = cycle;
+    request = '{write: write_first, address: write_first ? 12'h038 : 12'h034, data: 32'(PROTOCOL), strobe: 4'b0001,
+                aw_delay: 0, w_delay: 0, r_delay: 0};
+    axi_transfer(request, result);
+    if (result.aborted || result.resp !== 2'b00 || result.address_cycle > released + 10)
+      fail($sformatf("%s: first access after the reset %s, address taken %0d clk cycles after the release",
+                     label, result.aborted ? "aborted" : "answered", result.address_cycle - released));
+    else
+      $display("[%0d] %s: first access taken %0d clk cycles after the release", cycle, label,
+               result.address_cycle - released);
+    read_interrupt({label, ", first accesses"});
+    if (!core && (irq_rise_edge < probe_edge || !irq_rise_in_reset || irq !== 1'b1))
+      fail($sformatf("%s: protocol error at clk edge %0d, irq %b, last rise at %0d %s the AXI reset", label,
+                     probe_edge, irq, irq_rise_edge, irq_rise_in_reset ? "inside" : "outside"));
+    else if (!core)
+      $display("[%0d] %s: protocol error at clk edge %0d, irq rose at %0d inside the AXI reset", cycle, label,
+               probe_edge, irq_rise_edge);
+
+    // After a core reset irq stays low until an enabled status bit is set, in either order
+    if (core) begin
+      wait_credits(label);
+      if (write_first) begin
+        probe_latency({label, ", first protocol error"}, 1);
+      end else begin
+        send_probe();
+        wait_cycles(8);
+        axi_write(12'h038, 32'(PROTOCOL), 4'b0001);
+        check_follow({label, ", enable written after the error"}, 1);
+      end
+    end
+    ready_mode = 0;
+    wait_idle(label);
+    irq_exact_end();
+    check_registers(label);
+    axi_write(12'h034, 32'h7, 4'b0001);
+  endtask
+
+  // AXI reset in each cycle of an interrupt write. An answered write must have taken effect and one that
+  // was not accepted must not. Any other may have.
+  task automatic interrupted_interrupt_writes();
+    logic [31:0] value;
+    for (int kind = 0; kind < 2; kind++)
+      for (int offset = 0; offset < 10; offset++) begin
+        logic [11:0] address = kind == 0 ? 12'h038 : 12'h034;
+        logic [2:0] old_value;
+        logic [2:0] new_value;
+        axi_request_t request;
+        axi_result_t result;
+        if (kind == 1 && !interrupt.status[2]) begin
+          send_probe();
+          wait_cycles(8);
+        end
+        old_value = interrupt.read(address);
+        new_value = kind == 0 ? ~old_value : old_value & ~PROTOCOL;
+        request = '{write: 1, address: address, data: 32'(kind == 0 ? new_value : PROTOCOL), strobe: 4'b0001,
+                    aw_delay: offset % 3, w_delay: (offset + 1) % 3, r_delay: 0};
+        fork
+          axi_transfer(request, result);
+          begin
+            wait_cycles(offset);
+            #(period_ns / 4.0);
+            axi_rst_n = 1'b0;
+            wait_cycles(8);
+            #(period_ns / 4.0);
+            axi_rst_n = 1'b1;
+          end
+        join
+        axi_read(address, value);
+        if (!result.aborted && value[2:0] !== new_value)
+          fail($sformatf("answered write of 0x%03h before an AXI reset: reads %b, not %b", address, value[2:0], new_value));
+        else if (result.aborted && !(result.address_taken && result.data_taken) && value[2:0] !== old_value)
+          fail($sformatf("write of 0x%03h cut by an AXI reset before acceptance: reads %b, not %b", address,
+                         value[2:0], old_value));
+        else if (value[2:0] !== old_value && value[2:0] !== new_value)
+          fail($sformatf("write of 0x%03h cut by an AXI reset: reads %b, neither %b nor %b", address, value[2:0],
+                         old_value, new_value));
+        if (kind == 0)
+          interrupt.enable = value[2:0];
+        else
+          interrupt.status = value[2:0];
+        wait_cycles(4);
+        if (irq !== interrupt.line())
+          fail($sformatf("irq %b after an AXI reset cut a write of 0x%03h, with status %b and enable %b", irq,
+                         address, interrupt.status, interrupt.enable));
+      end
+    $display("[%0d] AXI reset in each cycle of writes to 0x034 and 0x038", cycle);
+    check_registers("after the interrupted writes");
+  endtask
+
+  task automatic test_irq();
+    watchdog_cycles = 60000;
+    check_registers("interrupt registers after the first reset");
+    irq_timing();
+    irq_ecc();
+    for (int both = 0; both < 3; both++)
+      for (int write_first = 0; write_first < 2; write_first++)
+        irq_reset_case(both != 1, both != 0, write_first[0]);
+    interrupted_interrupt_writes();
+    normal_traffic("after the interrupt checks");
+  endtask
+
+  // ------------------------------------------------------------------
   initial begin
     int seed = 1;
     int release_delay = 0;
@@ -2688,7 +3471,7 @@
     $display("[%0d] credits in, first after %0d cycles", cycle, first_credit_cycle[0] - core_release_cycle);
 
     if (!(test_name inside {"workload", "latency", "pixel", "insert", "pool", "protocol", "ecc", "axi",
-                            "reset_core", "reset_axi", "reset_both"})) begin
+                            "reset_core", "reset_axi", "reset_both", "irq"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2784,5 +3567,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(start_test);
+    if (test_name == "irq") begin
+      test_irq();
+      finish_run();
+    end
+  end
 
 endmodule
