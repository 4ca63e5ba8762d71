// Pool free map with registered find-first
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

    reg  [511:0] free_bits;
    reg  [15:0]  group_any;
    reg  [79:0]  group_first;
    reg          index_any;
    reg  [1:0]   take_recent;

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
    reg [15:0] any_next;
    reg [79:0] first_next;
    integer g;
    integer b;
    always @(*) begin
        any_next = 16'd0;
        first_next = 80'd0;
        for (g = 0; g < 16; g = g + 1) begin
            any_next[g] = |free_bits[g*32 +: 32];
            for (b = 31; b >= 0; b = b - 1) begin
                if (free_bits[g*32 + b]) begin
                    first_next[g*5 +: 5] = b[4:0];
                end
            end
        end
    end

    // Pick the first group
    reg [8:0] index_next;
    reg       index_any_next;
    integer h;
    always @(*) begin
        index_next = 9'd0;
        index_any_next = |group_any;
        for (h = 15; h >= 0; h = h - 1) begin
            if (group_any[h]) begin
                index_next = {h[3:0], group_first[h*5 +: 5]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_any <= 16'd0;
            group_first <= 80'd0;
            free_index <= 9'd0;
            index_any <= 1'b0;
            take_recent <= 2'b11;
        end else begin
            group_any <= any_next;
            group_first <= first_next;
            free_index <= index_next;
            index_any <= index_any_next;
            take_recent <= {take_recent[0], take | set_all};
        end
    end

    // Hold off a second take until the pipeline has seen the first
    assign free_valid = index_any && (take_recent == 2'b00);

endmodule
