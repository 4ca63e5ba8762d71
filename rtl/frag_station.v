// Fragment station

module frag_station (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [127:0] in_data,
    input  wire [3:0]   in_sel,
    output wire [127:0] out_data,
    output wire [3:0]   out_sel,
    output wire         take_valid,
    output wire [127:0] take_data
);

    reg [127:0] data;
    reg [3:0]   sel;
    wire        data_clk;

    // Load data only with a fragment on the bus
    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (|in_sel),
        .test_mode (test_mode),
        .gclk      (data_clk)
    );

    always @(posedge data_clk) begin
        data <= in_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel <= 4'b0000;
        end else begin
            sel <= in_sel;
        end
    end

    // Shift the select down one slice
    assign out_data = data;
    assign out_sel = {1'b0, sel[3:1]};

    assign take_valid = sel[0];
    assign take_data = data;

endmodule
