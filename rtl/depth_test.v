// Per-sample depth evaluation and test
module depth_test #(
    parameter SAMPLES_PER_CYCLE = 16
) (
    input  wire                            group_select,
    input  wire [23:0]                     depth,
    input  wire [11:0]                     slope_x,
    input  wire [11:0]                     slope_y,
    output wire [SAMPLES_PER_CYCLE*24-1:0] sample_depth,
    input  wire [SAMPLES_PER_CYCLE*24-1:0] newcomer_depth,
    input  wire [SAMPLES_PER_CYCLE*24-1:0] existing_depth,
    output wire [SAMPLES_PER_CYCLE-1:0]    newcomer_nearer
);

    wire signed [28:0] depth_scaled = $signed({2'b00, depth, 3'b000});
    wire signed [28:0] x_wide = {{17{slope_x[11]}}, slope_x};
    wire signed [28:0] y_wide = {{17{slope_y[11]}}, slope_y};

    genvar n;
    generate
        for (n = 0; n < SAMPLES_PER_CYCLE; n = n + 1) begin : sample
            localparam integer FIRST = n % 16;
            localparam integer SECOND = (n + SAMPLES_PER_CYCLE) % 16;
            localparam integer X_FIRST_INT = 2 * (FIRST % 4) - 3;
            localparam integer Y_FIRST_INT = 2 * (FIRST / 4) - 3;
            localparam integer X_SECOND_INT = 2 * (SECOND % 4) - 3;
            localparam integer Y_SECOND_INT = 2 * (SECOND / 4) - 3;
            localparam signed [28:0] X_FIRST = X_FIRST_INT[28:0];
            localparam signed [28:0] Y_FIRST = Y_FIRST_INT[28:0];
            localparam signed [28:0] X_SECOND = X_SECOND_INT[28:0];
            localparam signed [28:0] Y_SECOND = Y_SECOND_INT[28:0];
            wire signed [28:0] scaled_first;
            wire signed [28:0] scaled_second;
            wire signed [28:0] scaled_sum;
            wire signed [25:0] unclamped;

            // Add the offsets in eighths of a pixel before the shift, which floors the offset alone
            // because the scaled depth is a multiple of eight
            assign scaled_first = depth_scaled + x_wide * X_FIRST + y_wide * Y_FIRST;
            assign scaled_second = depth_scaled + x_wide * X_SECOND + y_wide * Y_SECOND;
            assign scaled_sum = group_select ? scaled_second : scaled_first;
            assign unclamped = scaled_sum[28:3];

            // Clamp to the unsigned depth range
            assign sample_depth[n*24 +: 24] = unclamped[25] ? 24'd0 : (unclamped[24] ? 24'hffffff : unclamped[23:0]);

            // Test strictly nearer
            assign newcomer_nearer[n] = newcomer_depth[n*24 +: 24] < existing_depth[n*24 +: 24];
        end
    endgenerate

endmodule
