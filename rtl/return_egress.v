// Return lane egress

module return_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [27:0] ret_lanes,
    input  wire        drop_valid,
    input  wire [1:0]  drop_slice,
    output reg  [3:0]  frag_credit,
    output wire [3:0]  credit_return,
    output wire [23:0] error_events
);

    // Register the lanes next to the credit pins
    reg [27:0] lanes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes <= 28'd0;
        end else begin
            lanes <= ret_lanes;
        end
    end

    // Split each lane into its credit and six error events
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_lane
            assign credit_return[slice] = lanes[slice*7];
            assign error_events[slice*6 +: 6] = lanes[slice*7+1 +: 6];
        end
    endgenerate

    // Owe one credit for each dropped fragment
    wire [3:0] drop_onehot = drop_valid ? (4'b0001 << drop_slice) : 4'b0000;
    wire [3:0] owed_pending;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_owed
            reg [5:0] owed;

            // Repay an owed credit in a cycle without a credit from the slice
            // A refund needs a credit in the dispatcher's count, so at most 32 are ever owed.
            wire repay = owed_pending[slice] && !credit_return[slice];
            wire owe = drop_onehot[slice] && (owed != 6'd63);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    owed <= 6'd0;
                end else if (owe && !repay) begin
                    owed <= owed + 6'd1;
                end else if (repay && !drop_onehot[slice]) begin
                    owed <= owed - 6'd1;
                end
            end

            assign owed_pending[slice] = (owed != 6'd0);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frag_credit <= 4'b0000;
        end else begin
            frag_credit <= credit_return | owed_pending;
        end
    end

endmodule
