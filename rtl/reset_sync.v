// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage_first;
    reg stage_second;

    // Sample the pin reset for assertion and release alike
    always @(posedge clk) begin
        stage_first <= rst_n_in;
        stage_second <= stage_first;
    end

    // Hold reset released in test mode
    assign rst_n_out = test_mode ? 1'b1 : stage_second;

endmodule
