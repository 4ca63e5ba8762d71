// Return lanes

module return_lanes (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [6:0]  own_events,
    input  wire [20:0] ret_in,
    output wire [27:0] ret_out
);

    reg [6:0] own_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_lane <= 7'b0;
        end else begin
            own_lane <= own_events;
        end
    end

    // Pass the eastern lanes through unregistered
    assign ret_out = {ret_in, own_lane};

endmodule
