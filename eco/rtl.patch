diff -ru a/rtl/axi_regs.v b/rtl/axi_regs.v
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -8,6 +8,7 @@
     input  wire [11:0]  s_axi_awaddr,
     input  wire         s_axi_awvalid,
     output wire         s_axi_awready,
+    input  wire [2:0]   s_axi_wdata,
     input  wire [3:0]   s_axi_wstrb,
     input  wire         s_axi_wvalid,
     output wire         s_axi_wready,
@@ -22,8 +23,10 @@
     output reg          s_axi_rvalid,
     input  wire         s_axi_rready,
     input  wire [399:0] counts,
+    input  wire [2:0]   irq_status,
     output reg          clear_request,
-    output reg  [24:0]  clear_mask
+    output reg  [27:0]  clear_mask,
+    output reg          irq
 );
 
     localparam IDLE = 3'd0;
@@ -40,6 +43,8 @@
     reg        data_held;
     reg [9:0]  write_word;
     reg [3:0]  write_strobe;
+    reg [2:0]  write_data;
+    reg [2:0]  irq_enable;
 
     // Drop the readys in the same axi_clk edge that resets the counters
     // The core reset used here is synchronized on axi_clk, so this gate is an
@@ -60,16 +65,17 @@
     wire write_done = (state == WRITE) && address_have && data_have;
     wire [9:0] word = address_take ? s_axi_awaddr[11:2] : write_word;
     wire [3:0] strobe = data_take ? s_axi_wstrb : write_strobe;
+    wire [2:0] data = data_take ? s_axi_wdata : write_data;
     wire read_take = s_axi_arvalid && s_axi_arready;
 
     // Decode the counter halves that a write clears
     wire low_half = |strobe[1:0];
     wire high_half = |strobe[3:2];
-    reg [24:0] mask_next;
+    reg [27:0] mask_next;
     integer pair;
 
     always @* begin
-        mask_next = 25'd0;
+        mask_next = 28'd0;
         for (pair = 0; pair < 12; pair = pair + 1) begin
             if (word == pair[9:0]) begin
                 mask_next[2*pair] = low_half;
@@ -79,12 +85,28 @@
         if (word == 10'd12) begin
             mask_next[24] = low_half;
         end
+        // Interrupt status at 0x034: a 1 in bits 2:0 with wstrb[0] clears that bit
+        if (word == 10'd13) begin
+            mask_next[27:25] = data & {3{strobe[0]}};
+        end
     end
 
     // Select the register that a read returns
     wire [415:0] padded_counts = {16'd0, counts};
     wire [9:0]   read_word = s_axi_araddr[11:2];
-    wire [31:0]  read_data = (read_word <= 10'd12) ? padded_counts[read_word[3:0]*32 +: 32] : 32'd0;
+    reg  [31:0]  read_data;
+
+    always @* begin
+        if (read_word <= 10'd12) begin
+            read_data = padded_counts[read_word[3:0]*32 +: 32];
+        end else if (read_word == 10'd13) begin
+            read_data = {29'd0, irq_status};
+        end else if (read_word == 10'd14) begin
+            read_data = {29'd0, irq_enable};
+        end else begin
+            read_data = 32'd0;
+        end
+    end
 
     // Run one transaction at a time
     // Readys stay low while the core reset, sampled on axi_clk, is asserted.
@@ -163,9 +185,14 @@
         end
     end
 
-    // Gate the read data and clear mask registers
+    // Gate the read data, clear mask, write data and interrupt registers
     wire read_clk;
     wire mask_clk;
+    wire data_clk;
+    wire enable_clk;
+    wire irq_clk;
+    wire enable_write = write_done && (word == 10'd14) && strobe[0];
+    wire irq_next = |(irq_status & irq_enable);
 
     clock_gate u_read_gate (
         .clk(axi_clk),
@@ -193,4 +220,49 @@
         clear_mask <= mask_next;
     end
 
+    // Hold the write data's interrupt bits that arrive ahead of the address
+    clock_gate u_data_gate (
+        .clk(axi_clk),
+        .enable(data_take),
+        .test_mode(test_mode),
+        .gclk(data_clk)
+    );
+
+    always @(posedge data_clk) begin
+        write_data <= s_axi_wdata;
+    end
+
+    // Interrupt enable at 0x038 and the interrupt output
+    // Both clear with the core reset, as the counters and the status do, and their gates open
+    // during it, as the counters' gates do.
+    clock_gate u_enable_gate (
+        .clk(axi_clk),
+        .enable(enable_write || !core_rst_n),
+        .test_mode(test_mode),
+        .gclk(enable_clk)
+    );
+
+    always @(posedge enable_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            irq_enable <= 3'd0;
+        end else begin
+            irq_enable <= data;
+        end
+    end
+
+    clock_gate u_irq_gate (
+        .clk(axi_clk),
+        .enable((irq_next != irq) || !core_rst_n),
+        .test_mode(test_mode),
+        .gclk(irq_clk)
+    );
+
+    always @(posedge irq_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            irq <= 1'b0;
+        end else begin
+            irq <= irq_next;
+        end
+    end
+
 endmodule
diff -ru a/rtl/err_counters.v b/rtl/err_counters.v
--- a/rtl/err_counters.v
+++ b/rtl/err_counters.v
@@ -7,8 +7,9 @@
     input  wire [23:0]  error_events,
     input  wire         protocol_error,
     input  wire         clear_request,
-    input  wire [24:0]  clear_mask,
-    output wire [399:0] counts
+    input  wire [27:0]  clear_mask,
+    output wire [399:0] counts,
+    output reg  [2:0]   irq_status
 );
 
     // Detect the rising edge of the clear request
@@ -23,14 +24,14 @@
     end
 
     wire        clear_pulse = clear_request && !clear_seen;
-    wire [24:0] clears = clear_pulse ? clear_mask : 25'd0;
+    wire [27:0] clears = clear_pulse ? clear_mask : 28'd0;
     wire [24:0] increments = {protocol_error, error_events};
 
     // Gate each pair of counters on its own activity, and open the gates during reset
     // The reset of these registers is asynchronous, but a simulator applies it only at an edge;
     // with the gates closed and the reset held from power-up, no edge would ever come.
     wire [12:0] pair_clk;
-    wire [25:0] pair_active = {1'b0, clears | increments};
+    wire [25:0] pair_active = {1'b0, clears[24:0] | increments};
 
     genvar pair;
     generate
@@ -64,4 +65,40 @@
         end
     endgenerate
 
+    // Interrupt status: corrected, uncorrectable and protocol events
+    // A bit is set in the cycle in which any counter of its class takes an event, saturated or
+    // not, and an event wins over a clear of the same bit in the same cycle.
+    wire [2:0] status_set;
+    wire [2:0] status_clear = clears[27:25];
+    wire       status_clk;
+    integer    event_bit;
+    reg        corrected_any;
+    reg        uncorrectable_any;
+
+    always @* begin
+        corrected_any = 1'b0;
+        uncorrectable_any = 1'b0;
+        for (event_bit = 0; event_bit < 24; event_bit = event_bit + 2) begin
+            corrected_any = corrected_any | error_events[event_bit];
+            uncorrectable_any = uncorrectable_any | error_events[event_bit+1];
+        end
+    end
+
+    assign status_set = {protocol_error, uncorrectable_any, corrected_any};
+
+    clock_gate u_status_gate (
+        .clk(clk),
+        .enable((|status_set) || (|status_clear) || !rst_n),
+        .test_mode(test_mode),
+        .gclk(status_clk)
+    );
+
+    always @(posedge status_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            irq_status <= 3'd0;
+        end else begin
+            irq_status <= (irq_status & ~status_clear) | status_set;
+        end
+    end
+
 endmodule
diff -ru a/rtl/sayama_aa.v b/rtl/sayama_aa.v
--- a/rtl/sayama_aa.v
+++ b/rtl/sayama_aa.v
@@ -28,6 +28,7 @@
     output wire [1:0]   s_axi_rresp,
     output wire         s_axi_rvalid,
     input  wire         s_axi_rready,
+    output wire         irq,
     input  wire         scan_en,
     input  wire         test_mode,
     input  wire [19:0]  scan_in,
@@ -82,7 +83,8 @@
     wire [27:0]  slice0_ret;
     wire [399:0] counts;
     wire         clear_request;
-    wire [24:0]  clear_mask;
+    wire [27:0]  clear_mask;
+    wire [2:0]   irq_status;
 
     frag_ingress u_frag_ingress (
         .clk(clk),
@@ -117,10 +119,12 @@
         .protocol_error(protocol_error),
         .clear_request(clear_request),
         .clear_mask(clear_mask),
-        .counts(counts)
+        .counts(counts),
+        .irq_status(irq_status)
     );
 
-    // Write data is not used, because any write clears the selected counters.
+    // A write clears the counters that its byte strobes select, whatever its data. Only the
+    // interrupt registers read write data, bits 2:0.
     axi_regs u_axi_regs (
         .axi_clk(axi_clk),
         .axi_rst_n(axi_side_rst_n),
@@ -129,6 +133,7 @@
         .s_axi_awaddr(s_axi_awaddr),
         .s_axi_awvalid(s_axi_awvalid),
         .s_axi_awready(s_axi_awready),
+        .s_axi_wdata(s_axi_wdata[2:0]),
         .s_axi_wstrb(s_axi_wstrb),
         .s_axi_wvalid(s_axi_wvalid),
         .s_axi_wready(s_axi_wready),
@@ -143,8 +148,10 @@
         .s_axi_rvalid(s_axi_rvalid),
         .s_axi_rready(s_axi_rready),
         .counts(counts),
+        .irq_status(irq_status),
         .clear_request(clear_request),
-        .clear_mask(clear_mask)
+        .clear_mask(clear_mask),
+        .irq(irq)
     );
 
     // Slices, west to east
