// Fragment ingress and dispatcher

module frag_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         frag_valid,
    input  wire [127:0] frag_data,
    input  wire [3:0]   credit_return,
    output wire [127:0] slice_data,
    output wire [3:0]   slice_sel,
    output reg          drop_valid,
    output reg  [1:0]   drop_slice,
    output reg          protocol_error
);

    // Register the fragment at the pins
    reg         pin_valid;
    reg [127:0] pin_data;
    wire        pin_clk;

    clock_gate u_pin_gate (
        .clk(clk),
        .enable(frag_valid),
        .test_mode(test_mode),
        .gclk(pin_clk)
    );

    always @(posedge pin_clk) begin
        pin_data <= frag_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= frag_valid;
        end
    end

    // Split the fields that the dispatcher uses
    wire [12:0] tag = pin_data[20:8];
    wire        first = pin_data[121];
    wire        last = pin_data[122];
    wire [1:0]  named = pin_data[124:123];
    wire [3:0]  named_onehot = 4'b0001 << named;

    // Open-tile table, one entry per slice
    reg  [3:0]  open_valid;
    wire [3:0]  tag_hit;
    wire [3:0]  has_credit;
    wire        accept;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_table
            wire tag_clk;
            reg [12:0] open_tag;

            clock_gate u_tag_gate (
                .clk(clk),
                .enable(accept && first && !last && named_onehot[slice]),
                .test_mode(test_mode),
                .gclk(tag_clk)
            );

            always @(posedge tag_clk) begin
                open_tag <= tag;
            end

            assign tag_hit[slice] = open_valid[slice] && (open_tag == tag);
        end
    endgenerate

    // Look up the tag and the named slice's credit
    wire tag_open = |tag_hit;
    wire named_hit = |(tag_hit & named_onehot);
    wire named_credit = |(has_credit & named_onehot);
    assign accept = pin_valid && named_credit && (first ? !tag_open : named_hit);

    assign slice_data = pin_data;
    assign slice_sel = accept ? named_onehot : 4'b0000;

    // Order the free slices with an age matrix
    // Bit ahead_ij is set while slice i stands ahead of slice j. A slice that closes its tile goes behind all others.
    reg  ahead_01;
    reg  ahead_02;
    reg  ahead_03;
    reg  ahead_12;
    reg  ahead_13;
    reg  ahead_23;
    wire [3:0] free = ~open_valid;
    wire [3:0] queue_head;

    assign queue_head[0] = free[0] && (!free[1] || ahead_01) && (!free[2] || ahead_02) && (!free[3] || ahead_03);
    assign queue_head[1] = free[1] && (!free[0] || !ahead_01) && (!free[2] || ahead_12) && (!free[3] || ahead_13);
    assign queue_head[2] = free[2] && (!free[0] || !ahead_02) && (!free[1] || !ahead_12) && (!free[3] || ahead_23);
    assign queue_head[3] = free[3] && (!free[0] || !ahead_03) && (!free[1] || !ahead_13) && (!free[2] || !ahead_23);

    // A first fragment for a slice other than the queue head realigns the queue.
    // The named slice leaves the queue, or loses its unterminated tile, and the fragment is delivered.
    wire realign = accept && first && !(|(queue_head & named_onehot));
    wire close = accept && last;

    // Update the table and the queue order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 4'b0000;
            ahead_01 <= 1'b1;
            ahead_02 <= 1'b1;
            ahead_03 <= 1'b1;
            ahead_12 <= 1'b1;
            ahead_13 <= 1'b1;
            ahead_23 <= 1'b1;
        end else begin
            if (accept && first) begin
                open_valid <= open_valid | named_onehot;
            end
            if (close) begin
                open_valid <= (open_valid | (first ? named_onehot : 4'b0000)) & ~named_onehot;
                case (named)
                    2'd0: begin
                        ahead_01 <= 1'b0;
                        ahead_02 <= 1'b0;
                        ahead_03 <= 1'b0;
                    end
                    2'd1: begin
                        ahead_01 <= 1'b1;
                        ahead_12 <= 1'b0;
                        ahead_13 <= 1'b0;
                    end
                    2'd2: begin
                        ahead_02 <= 1'b1;
                        ahead_12 <= 1'b1;
                        ahead_23 <= 1'b0;
                    end
                    default: begin
                        ahead_03 <= 1'b1;
                        ahead_13 <= 1'b1;
                        ahead_23 <= 1'b1;
                    end
                endcase
            end
        end
    end

    // Count the credits that each slice has granted
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_credit
            reg [5:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 6'd0;
                end else if (credit_return[slice] && !slice_sel[slice]) begin
                    count <= count + 6'd1;
                end else if (!credit_return[slice] && slice_sel[slice]) begin
                    count <= count - 6'd1;
                end
            end

            assign has_credit[slice] = (count != 6'd0);
        end
    endgenerate

    // Report drops and realignments
    // A fragment dropped because its slice had no credit returns none: the
    // rasterizer spent a credit that did not exist, and a refund would keep its
    // count one too high for good.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_slice <= 2'd0;
            protocol_error <= 1'b0;
        end else begin
            drop_valid <= pin_valid && !accept && named_credit;
            drop_slice <= named;
            protocol_error <= (pin_valid && !accept) || realign;
        end
    end

endmodule
