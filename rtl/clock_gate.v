// Clock gate

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK(gclk),
        .GATE(enable),
        .CLK(clk),
        .SCE(test_mode)
    );

endmodule
