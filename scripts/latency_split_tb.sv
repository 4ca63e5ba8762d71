// Fragment and credit latency at the last slice
`timescale 1ns / 1ps

module latency_split_tb;
  localparam int FRAGMENT_LIMIT = 4;
  localparam int CREDIT_LIMIT = 3;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic frag_valid = 1'b0;
  logic [127:0] frag_data = '0;
  wire  [3:0] frag_credit;
  wire  pix_valid;
  wire  [127:0] pix_data;
  wire  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire  [1:0] s_axi_bresp, s_axi_rresp;
  wire  [31:0] s_axi_rdata;
  wire  [19:0] scan_out;
  longint cycle = 0;

  sayama_aa dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .frag_valid(frag_valid), .frag_data(frag_data), .frag_credit(frag_credit),
    .pix_valid(pix_valid), .pix_data(pix_data), .pix_ready(1'b1),
    .s_axi_awaddr(12'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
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

  // Count credits of the last slice
  localparam int CREDITS = 32;
  int credits3 = 0;
  always @(posedge clk)
    if (frag_credit[3] === 1'b1)
      credits3++;

  // Watch the last slice's input register and own credit lane register
  logic [127:0] probe_data = '0;
  longint pin_edge = -1;
  longint station_edge = -1;
  longint lane_edge = -1;
  longint credit_edge = -1;
  bit armed = 0;

  always @(posedge clk) begin
    if (armed && station_edge < 0 && dut.u_slice3.frag_out_data === probe_data)
      station_edge = cycle - 1;
    if (armed && station_edge >= 0 && lane_edge < 0 && dut.u_slice3.ret_out[0] === 1'b1)
      lane_edge = cycle - 1;
    if (lane_edge >= 0 && credit_edge < 0 && frag_credit[3] === 1'b1)
      credit_edge = cycle - 1;
  end

  task automatic send(int slice, logic [12:0] tag);
    @(posedge clk);
    frag_valid <= 1'b1;
    frag_data <= {3'd0, 2'(slice), 1'b1, 1'b1, 12'd5, 24'h5A3C96, 24'd0, 24'h001234, 16'hFFFF, tag, 4'd3, 4'd2};
    @(posedge clk);
    frag_valid <= 1'b0;
  endtask

  initial begin
    int failures = 0;

    // Reset both domains, then wait for the last slice's credits
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    $display("reset released, waiting for credits");
    while (credits3 < CREDITS && cycle < 2000)
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (credits3 != CREDITS) begin
      $display("ERROR slice 3 returned %0d initial credits", credits3);
      failures++;
    end

    // Fill slices 0 to 2, then send the tile that the dispatcher gives to the last slice
    send(0, 13'd11);
    send(1, 13'd12);
    send(2, 13'd13);
    repeat (40) @(posedge clk);
    probe_data = {3'd0, 2'd3, 1'b1, 1'b1, 12'd5, 24'h5A3C96, 24'd0, 24'h001234, 16'hFFFF, 13'd14, 4'd3, 4'd2};
    armed = 1;
    @(posedge clk);
    frag_valid <= 1'b1;
    frag_data <= probe_data;
    pin_edge = cycle + 1;
    @(posedge clk);
    frag_valid <= 1'b0;
    while (credit_edge < 0 && cycle < pin_edge + 200)
      @(posedge clk);

    // Report both parts against their limits
    if (station_edge < 0 || lane_edge < 0 || credit_edge < 0) begin
      $display("ERROR fragment or credit not seen (station %0d, lane %0d, pin %0d)", station_edge, lane_edge, credit_edge);
      failures++;
    end else begin
      $display("FIGURE fragment_to_slice3_cycles %0d", station_edge - pin_edge);
      $display("FIGURE slice3_credit_to_pin_cycles %0d", credit_edge - lane_edge);
      if (station_edge - pin_edge > FRAGMENT_LIMIT) begin
        $display("ERROR fragment reaches u_slice3 %0d cycles after the pin register, limit %0d",
                 station_edge - pin_edge, FRAGMENT_LIMIT);
        failures++;
      end
      if (credit_edge - lane_edge > CREDIT_LIMIT) begin
        $display("ERROR credit reaches frag_credit[3] %0d cycles after u_slice3's lane register, limit %0d",
                 credit_edge - lane_edge, CREDIT_LIMIT);
        failures++;
      end
    end
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $error("LATENCY FAIL");
    $finish;
  end
endmodule
