// Head pointer SRAM with read capture
module head_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [15:0] write_data,
    output wire [15:0] read_data
);

    wire [15:0] sram_out;
    reg         read_last;

    RM_IHPSG13_1P_256x16_c2_bm_bist memory (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_out),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    // Track a read in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 1'b0;
        end else begin
            read_last <= read;
        end
    end

    // Capture DOUT with no logic in front, because it arrives late in the cycle
    gated_register #(.WIDTH(16)) capture (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (read_last),
        .d         (sram_out),
        .q         (read_data)
    );

endmodule
