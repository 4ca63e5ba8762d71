// Pixel egress

module pix_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         in_valid,
    input  wire [127:0] in_data,
    output reg          in_ready,
    output reg          pix_valid,
    output reg  [127:0] pix_data,
    input  wire         pix_ready
);

    reg         skid_valid;
    reg [127:0] skid_data;

    wire in_take = in_valid && in_ready;
    wire load_out = !pix_valid || pix_ready;

    // Route the beat to the output register or the skid entry
    wire out_write = load_out && (skid_valid || in_take);
    wire skid_write = in_take && (skid_valid || !load_out);
    wire skid_valid_next = load_out ? (skid_valid && in_take) : (skid_valid || in_take);

    // Offer ready only while an entry is free
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (load_out) begin
                pix_valid <= skid_valid || in_take;
            end
            skid_valid <= skid_valid_next;
            in_ready <= !skid_valid_next;
        end
    end

    // Gate the two data entries
    wire out_clk;
    wire skid_clk;

    clock_gate u_out_gate (
        .clk(clk),
        .enable(out_write),
        .test_mode(test_mode),
        .gclk(out_clk)
    );

    clock_gate u_skid_gate (
        .clk(clk),
        .enable(skid_write),
        .test_mode(test_mode),
        .gclk(skid_clk)
    );

    always @(posedge out_clk) begin
        pix_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
