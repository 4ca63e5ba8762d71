diff -ru a/scripts/reset_xcheck_tb.sv b/scripts/reset_xcheck_tb.sv
--- a/scripts/reset_xcheck_tb.sv
+++ b/scripts/reset_xcheck_tb.sv
@@ -12,6 +12,7 @@
   wire  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
   wire  [1:0] s_axi_bresp, s_axi_rresp;
   wire  [31:0] s_axi_rdata;
+  wire  irq;
   wire  [19:0] scan_out;
   int   cycle = 0;
   int   unknown = 0;
@@ -26,6 +27,7 @@
     .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
     .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
     .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
+    .irq(irq),
     .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
   );
 
@@ -42,15 +44,16 @@
   end
 
   // Check each domain's control outputs from the third edge of its own clock on (axi_clk rises on odd cycles)
+  // irq counts with the AXI side, because its register takes the core reset synchronized on axi_clk.
   always @(posedge clk) begin
     if (cycle >= 3) begin
       checked++;
       if ($isunknown({frag_credit, pix_valid})
-          || ((cycle + 1) / 2 >= 3 && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))) begin
+          || ((cycle + 1) / 2 >= 3 && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))) begin
         unknown++;
         if (unknown <= 10)
-          $display("cycle %0d: unknown control output: frag_credit %b pix_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
-                   cycle, frag_credit, pix_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
+          $display("cycle %0d: unknown control output: frag_credit %b pix_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
+                   cycle, frag_credit, pix_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
       end
     end
   end
