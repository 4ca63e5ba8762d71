// Control outputs after reset in four states
`timescale 1ns / 1ps

module reset_xcheck_tb;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  wire  [3:0] frag_credit;
  wire  pix_valid;
  wire  [127:0] pix_data;
  wire  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire  [1:0] s_axi_bresp, s_axi_rresp;
  wire  [31:0] s_axi_rdata;
  wire  irq;
  wire  [19:0] scan_out;
  int   cycle = 0;
  int   unknown = 0;
  int   checked = 0;

  sayama_aa dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .frag_valid(1'b0), .frag_data(128'd0), .frag_credit(frag_credit),
    .pix_valid(pix_valid), .pix_data(pix_data), .pix_ready(1'b1),
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
    .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  // Generate clk, and axi_clk toggling on every rising edge of clk
  initial begin
    forever begin
      #4.2;
      cycle++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #4.2;
      clk = 1'b0;
    end
  end

  // Check each domain's control outputs from the third edge of its own clock on (axi_clk rises on odd cycles)
  // irq counts with the AXI side, because its register takes the core reset synchronized on axi_clk.
  always @(posedge clk) begin
    if (cycle >= 3) begin
      checked++;
      if ($isunknown({frag_credit, pix_valid})
          || ((cycle + 1) / 2 >= 3 && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))) begin
        unknown++;
        if (unknown <= 10)
          $display("cycle %0d: unknown control output: frag_credit %b pix_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   cycle, frag_credit, pix_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
      end
    end
  end

  initial begin
    // Hold both resets for eight cycles, the core's minimum, then run through the head initialization
    $display("resets asserted");
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    $display("resets released");
    repeat (400) @(posedge clk);
    $display("checked %0d edges, %0d with an unknown control output", checked, unknown);
    if (unknown == 0 && checked > 400)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end
endmodule
