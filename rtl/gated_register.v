// Clock-gated register group
module gated_register #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             test_mode,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    clock_gate gate (
        .clk       (clk),
        .enable    (enable),
        .test_mode (test_mode),
        .gclk      (gated_clk)
    );

    always @(posedge gated_clk) begin
        q <= d;
    end

endmodule
