// Sayama-AA resolve block

module sayama_aa (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,
    input  wire         frag_valid,
    input  wire [127:0] frag_data,
    output wire [3:0]   frag_credit,
    output wire         pix_valid,
    output wire [127:0] pix_data,
    input  wire         pix_ready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire         irq,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // Synchronize the resets in each strip
    wire west_rst_n;
    wire east_rst_n;
    wire axi_side_rst_n;
    wire counter_rst_n;

    reset_sync u_west_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(west_rst_n)
    );

    reset_sync u_east_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(east_rst_n)
    );

    // Synchronize the core reset on axi_clk for the counters behind the register port
    // The counters and the AXI readys then enter reset on the same axi_clk edge,
    // which is also a clk edge, so no register access is taken while they are in reset.
    reset_sync u_counter_reset (
        .clk(axi_clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(counter_rst_n)
    );

    reset_sync u_axi_reset (
        .clk(axi_clk),
        .rst_n_in(axi_rst_n),
        .test_mode(test_mode),
        .rst_n_out(axi_side_rst_n)
    );

    // West strip
    wire [127:0] slice0_frag_data;
    wire [3:0]   slice0_frag_sel;
    wire         drop_valid;
    wire [1:0]   drop_slice;
    wire         protocol_error;
    wire [3:0]   credit_return;
    wire [23:0]  error_events;
    wire [27:0]  slice0_ret;
    wire [399:0] counts;
    wire         clear_request;
    wire [27:0]  clear_mask;
    wire [2:0]   irq_status;

    frag_ingress u_frag_ingress (
        .clk(clk),
        .rst_n(west_rst_n),
        .test_mode(test_mode),
        .frag_valid(frag_valid),
        .frag_data(frag_data),
        .credit_return(credit_return),
        .slice_data(slice0_frag_data),
        .slice_sel(slice0_frag_sel),
        .drop_valid(drop_valid),
        .drop_slice(drop_slice),
        .protocol_error(protocol_error)
    );

    return_egress u_return_egress (
        .clk(clk),
        .rst_n(west_rst_n),
        .ret_lanes(slice0_ret),
        .drop_valid(drop_valid),
        .drop_slice(drop_slice),
        .frag_credit(frag_credit),
        .credit_return(credit_return),
        .error_events(error_events)
    );

    err_counters u_err_counters (
        .clk(clk),
        .rst_n(counter_rst_n),
        .test_mode(test_mode),
        .error_events(error_events),
        .protocol_error(protocol_error),
        .clear_request(clear_request),
        .clear_mask(clear_mask),
        .counts(counts),
        .irq_status(irq_status)
    );

    // A write clears the counters that its byte strobes select, whatever its data. Only the
    // interrupt registers read write data, bits 2:0.
    axi_regs u_axi_regs (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_side_rst_n),
        .core_rst_n(counter_rst_n),
        .test_mode(test_mode),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata[2:0]),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .counts(counts),
        .irq_status(irq_status),
        .clear_request(clear_request),
        .clear_mask(clear_mask),
        .irq(irq)
    );

    // Slices, west to east
    // A slice drives its frag_out_sel[3] as a constant 0, which its timing view gives no arc,
    // so the next slice's bit 3 is tied low here and the constant stays out of the timed paths.
    wire [127:0] slice1_frag_data;
    wire [3:0]   slice1_frag_sel;
    wire [127:0] slice2_frag_data;
    wire [3:0]   slice2_frag_sel;
    wire [127:0] slice3_frag_data;
    wire [3:0]   slice3_frag_sel;
    wire         slice0_pix_valid;
    wire [127:0] slice0_pix_data;
    wire         slice1_pix_ready;
    wire         slice1_pix_valid;
    wire [127:0] slice1_pix_data;
    wire         slice2_pix_ready;
    wire         slice2_pix_valid;
    wire [127:0] slice2_pix_data;
    wire         slice3_pix_ready;
    wire         slice3_pix_valid;
    wire [127:0] slice3_pix_data;
    wire         egress_ready;
    wire [27:0]  slice1_ret;
    wire [27:0]  slice2_ret;
    wire [27:0]  slice3_ret;

    aa_slice u_slice0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .frag_in_data(slice0_frag_data),
        .frag_in_sel(slice0_frag_sel),
        .frag_out_data(slice1_frag_data),
        .frag_out_sel(slice1_frag_sel),
        .pix_in_valid(1'b0),
        .pix_in_data(128'd0),
        .pix_in_ready(),
        .pix_out_valid(slice0_pix_valid),
        .pix_out_data(slice0_pix_data),
        .pix_out_ready(slice1_pix_ready),
        .ret_in(slice1_ret[20:0]),
        .ret_out(slice0_ret)
    );

    aa_slice u_slice1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .frag_in_data(slice1_frag_data),
        .frag_in_sel({1'b0, slice1_frag_sel[2:0]}),
        .frag_out_data(slice2_frag_data),
        .frag_out_sel(slice2_frag_sel),
        .pix_in_valid(slice0_pix_valid),
        .pix_in_data(slice0_pix_data),
        .pix_in_ready(slice1_pix_ready),
        .pix_out_valid(slice1_pix_valid),
        .pix_out_data(slice1_pix_data),
        .pix_out_ready(slice2_pix_ready),
        .ret_in(slice2_ret[20:0]),
        .ret_out(slice1_ret)
    );

    aa_slice u_slice2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .frag_in_data(slice2_frag_data),
        .frag_in_sel({1'b0, slice2_frag_sel[2:0]}),
        .frag_out_data(slice3_frag_data),
        .frag_out_sel(slice3_frag_sel),
        .pix_in_valid(slice1_pix_valid),
        .pix_in_data(slice1_pix_data),
        .pix_in_ready(slice2_pix_ready),
        .pix_out_valid(slice2_pix_valid),
        .pix_out_data(slice2_pix_data),
        .pix_out_ready(slice3_pix_ready),
        .ret_in(slice3_ret[20:0]),
        .ret_out(slice2_ret)
    );

    aa_slice u_slice3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .frag_in_data(slice3_frag_data),
        .frag_in_sel({1'b0, slice3_frag_sel[2:0]}),
        .frag_out_data(),
        .frag_out_sel(),
        .pix_in_valid(slice2_pix_valid),
        .pix_in_data(slice2_pix_data),
        .pix_in_ready(slice3_pix_ready),
        .pix_out_valid(slice3_pix_valid),
        .pix_out_data(slice3_pix_data),
        .pix_out_ready(egress_ready),
        .ret_in(21'd0),
        .ret_out(slice3_ret)
    );

    // East strip
    pix_egress u_pix_egress (
        .clk(clk),
        .rst_n(east_rst_n),
        .test_mode(test_mode),
        .in_valid(slice3_pix_valid),
        .in_data(slice3_pix_data),
        .in_ready(egress_ready),
        .pix_valid(pix_valid),
        .pix_data(pix_data),
        .pix_ready(pix_ready)
    );

    // Tie the top's own scan outputs until scan insertion
    assign scan_out[19:16] = 4'b0000;

endmodule
