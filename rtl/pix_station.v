// Pixel station

module pix_station (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         own_valid,
    input  wire [127:0] own_data,
    output wire         own_ready,
    input  wire         up_valid,
    input  wire [127:0] up_data,
    output reg          up_ready,
    output reg          out_valid,
    output reg  [127:0] out_data,
    input  wire         out_ready
);

    reg         skid_valid;
    reg [127:0] skid_data;

    // Take at most one beat a cycle, alternating with upstream
    wire up_take = up_valid && up_ready;
    wire drain = out_valid && out_ready;
    wire load_out = !out_valid || out_ready;
    wire room = !skid_valid || drain;

    assign own_ready = room && !up_take;

    wire own_take = own_valid && own_ready;
    wire in_take = up_take || own_take;
    wire [127:0] in_data = up_take ? up_data : own_data;

    // Route the beat to the output register or the skid entry
    wire out_write = load_out && (skid_valid || in_take);
    wire skid_write = in_take && (skid_valid || !load_out);
    wire skid_valid_next = load_out ? (skid_valid && in_take) : (skid_valid || in_take);

    // Hold upstream for one cycle when an own beat was passed over
    wire own_waiting = own_valid && !own_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            up_ready <= 1'b0;
        end else begin
            if (load_out) begin
                out_valid <= skid_valid || in_take;
            end
            skid_valid <= skid_valid_next;
            up_ready <= !skid_valid_next && !own_waiting;
        end
    end

    // Gate the two data entries
    wire out_clk;
    wire skid_clk;

    clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_write),
        .test_mode (test_mode),
        .gclk      (out_clk)
    );

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_write),
        .test_mode (test_mode),
        .gclk      (skid_clk)
    );

    always @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
