// Pool free map with find-first
module free_map (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       set_all,
    input  wire       release_valid,
    input  wire [8:0] release_index,
    input  wire       take,
    output reg  [8:0] free_index,
    output wire       free_valid
);

    reg [511:0] free_bits;

    // Update the map
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_bits <= {512{1'b1}};
        end else if (set_all) begin
            free_bits <= {512{1'b1}};
        end else begin
            if (release_valid) begin
                free_bits[release_index] <= 1'b1;
            end
            if (take) begin
                free_bits[free_index] <= 1'b0;
            end
        end
    end

    // Find the first free bit of each 32-bit group
    reg [15:0] group_any;
    reg [79:0] group_first;
    integer g;
    integer b;
    always @(*) begin
        group_any = 16'd0;
        group_first = 80'd0;
        for (g = 0; g < 16; g = g + 1) begin
            group_any[g] = |free_bits[g*32 +: 32];
            for (b = 31; b >= 0; b = b - 1) begin
                if (free_bits[g*32 + b]) begin
                    group_first[g*5 +: 5] = b[4:0];
                end
            end
        end
    end

    // Pick the first group
    integer h;
    always @(*) begin
        free_index = 9'd0;
        for (h = 15; h >= 0; h = h - 1) begin
            if (group_any[h]) begin
                free_index = {h[3:0], group_first[h*5 +: 5]};
            end
        end
    end

    // The index follows every take and release of the previous cycle, so takes may come back to back
    assign free_valid = |group_any;

endmodule
