// Tile resolve and beat packing
module resolve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         start,
    input  wire [12:0]  tile_tag,
    output reg          done,
    output wire         idle,

    input  wire [255:0] listed,
    output wire         walk_valid,
    output wire [7:0]   walk_pixel,
    input  wire         walk_ready,
    input  wire         walk_slot,

    input  wire         token_valid,
    input  wire [7:0]   token_pixel,
    input  wire         token_end,
    input  wire         token_usable,
    input  wire [15:0]  token_mask,
    input  wire [23:0]  token_color,

    output wire         own_valid,
    output wire [127:0] own_data,
    input  wire         own_ready
);

    localparam BEATS = 8;

    reg        running;
    reg [6:0]  scan_beat;
    reg [3:0]  scan_taken;
    reg [3:0]  ahead_taken;
    reg [3:0]  walks_open;
    reg [6:0]  send_beat;
    reg [BEATS*4-1:0] pixel_done;
    reg [BEATS*4-1:0] pixel_black;
    reg [12:0] beat_tag;

    // Scan one beat of head-valid bits a cycle, at most eight beats ahead of the send
    wire [3:0] scan_listed = listed[scan_beat[5:0]*4 +: 4];
    wire [3:0] scan_open = scan_listed & ~scan_taken;
    wire       scan_window = running && !scan_beat[6] && (scan_beat < send_beat + BEATS);

    // Look into the next beat for a slot that has nothing left in this one
    wire [6:0] ahead_beat = scan_beat + 7'd1;
    wire [3:0] ahead_listed = listed[ahead_beat[5:0]*4 +: 4];
    wire [3:0] ahead_open = ahead_listed & ~ahead_taken;
    wire       ahead_window = !ahead_beat[6] && (ahead_beat < send_beat + BEATS);

    // Offer the slot that owns this cycle the first open pixel of its own column parity
    wire [3:0] parity = walk_slot ? 4'b1010 : 4'b0101;
    wire [3:0] current_open = scan_open & parity;
    wire       take_ahead = current_open == 4'd0;
    wire [3:0] slot_open = take_ahead ? (ahead_window ? (ahead_open & parity) : 4'd0) : current_open;
    wire [1:0] scan_first = {!slot_open[{1'b0, walk_slot}], walk_slot};
    wire [3:0] scan_first_bit = 4'd1 << scan_first;

    // Walk only the pixels with a list
    assign walk_valid = scan_window && (slot_open != 4'd0);
    assign walk_pixel = {take_ahead ? ahead_beat[5:0] : scan_beat[5:0], scan_first};
    wire walk_take = walk_valid && walk_ready;
    wire [3:0] current_take = (walk_take && !take_ahead) ? scan_first_bit : 4'd0;
    wire [3:0] ahead_take = (walk_take && take_ahead) ? scan_first_bit : 4'd0;
    wire scan_advance = scan_window && ((scan_open & ~current_take) == 4'd0);
    wire [2:0] scan_buffer = scan_beat[2:0];

    // Weight each color by the entry's sample count
    reg [4:0] sample_count;
    integer n;
    always @(*) begin
        sample_count = 5'd0;
        for (n = 0; n < 16; n = n + 1) begin
            sample_count = sample_count + {4'd0, token_mask[n]};
        end
    end

    wire [4:0]  weight = token_usable ? sample_count : 5'd0;
    wire [12:0] red_part = token_color[23:16] * weight;
    wire [12:0] green_part = token_color[15:8] * weight;
    wire [12:0] blue_part = token_color[7:0] * weight;

    reg        r1_valid;
    reg        r1_end;
    reg [7:0]  r1_pixel;
    reg [12:0] r1_red;
    reg [12:0] r1_green;
    reg [12:0] r1_blue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= token_valid;
        end
    end

    // Load the stage only with a token
    wire token_clk;

    clock_gate u_token_gate (
        .clk       (clk),
        .enable    (token_valid),
        .test_mode (test_mode),
        .gclk      (token_clk)
    );

    always @(posedge token_clk) begin
        r1_end <= token_end;
        r1_pixel <= token_pixel;
        r1_red <= red_part;
        r1_green <= green_part;
        r1_blue <= blue_part;
    end

    // Accumulate per walk slot
    wire [95:0] sums;
    wire        slot = r1_pixel[0];
    wire [47:0] slot_sum = sums[slot*48 +: 48];
    wire [15:0] red_sum = slot_sum[47:32] + {3'd0, r1_red};
    wire [15:0] green_sum = slot_sum[31:16] + {3'd0, r1_green};
    wire [15:0] blue_sum = slot_sum[15:0] + {3'd0, r1_blue};

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : accumulator
            gated_register #(.WIDTH(48)) sum (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (start || (r1_valid && (slot == i))),
                .d         ((start || r1_end) ? 48'd0 : {red_sum, green_sum, blue_sum}),
                .q         (sums[i*48 +: 48])
            );
        end
    endgenerate

    // Divide by 16 and saturate
    wire [7:0]  red_out = (red_sum[15:12] != 4'd0) ? 8'hff : red_sum[11:4];
    wire [7:0]  green_out = (green_sum[15:12] != 4'd0) ? 8'hff : green_sum[11:4];
    wire [7:0]  blue_out = (blue_sum[15:12] != 4'd0) ? 8'hff : blue_sum[11:4];
    wire        pixel_write = r1_valid && r1_end;

    // Register each finished pixel before it fans out to the beat registers
    reg         r2_valid;
    wire [4:0]  r2_slot;
    wire [23:0] r2_color;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= pixel_write;
        end
    end

    gated_register #(.WIDTH(29)) finished_pixel (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (pixel_write),
        .d         ({r1_pixel[4:0], red_out, green_out, blue_out}),
        .q         ({r2_slot, r2_color})
    );

    // Hold eight beats of pixels
    wire [BEATS*96-1:0] beat_pixels;
    generate
        for (i = 0; i < BEATS*4; i = i + 1) begin : beat_pixel
            gated_register #(.WIDTH(24)) color (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (r2_valid && (r2_slot == i)),
                .d         (r2_color),
                .q         (beat_pixels[i*24 +: 24])
            );
        end
    endgenerate

    // Send complete beats in order
    wire [2:0] send_buffer = send_beat[2:0];
    wire [3:0] send_done = pixel_done[send_buffer*4 +: 4];
    wire [3:0] send_black = pixel_black[send_buffer*4 +: 4];
    wire [95:0] send_pixels = beat_pixels[send_buffer*96 +: 96];

    // Send pixels without a list as black
    wire [95:0] send_colors = {send_pixels[95:72] & {24{!send_black[3]}}, send_pixels[71:48] & {24{!send_black[2]}},
                               send_pixels[47:24] & {24{!send_black[1]}}, send_pixels[23:0] & {24{!send_black[0]}}};
    assign own_valid = !send_beat[6] && (send_done == 4'hf);
    assign own_data = {12'd0, send_beat == 7'd63, send_beat[5:0], beat_tag, send_colors};
    wire send_take = own_valid && own_ready;

    // Mark finished pixels, pixels without a list as the scan leaves their beat
    // Loop over the buffers so that every part-select index on the left is a constant. A variable index there
    // reads as a negative shift in netlists written from the RTL, which some simulators misplace.
    reg [BEATS*4-1:0] done_next;
    integer k;
    always @(*) begin
        done_next = pixel_done;
        if (r2_valid) begin
            done_next[r2_slot] = 1'b1;
        end
        for (k = 0; k < BEATS; k = k + 1) begin
            if (scan_advance && (scan_buffer == k)) begin
                done_next[k*4 +: 4] = done_next[k*4 +: 4] | ~scan_listed;
            end
            if (send_take && (send_buffer == k)) begin
                done_next[k*4 +: 4] = 4'd0;
            end
        end
    end

    assign idle = !running && send_beat[6];

    // Take the tile tag at the start
    // The gate opens during reset, so that the reset reaches the tag also when it is held from power-up.
    wire tag_clk;

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (start || !rst_n),
        .test_mode (test_mode),
        .gclk      (tag_clk)
    );

    always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_tag <= 13'd0;
        end else begin
            beat_tag <= tile_tag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            scan_beat <= 7'd64;
            scan_taken <= 4'd0;
            ahead_taken <= 4'd0;
            walks_open <= 4'd0;
            send_beat <= 7'd64;
            pixel_done <= {BEATS*4{1'b0}};
            pixel_black <= {BEATS*4{1'b0}};
            done <= 1'b0;
        end else begin : advance
            integer j;

            done <= 1'b0;

            if (start) begin
                running <= 1'b1;
                scan_beat <= 7'd0;
                scan_taken <= 4'd0;
                ahead_taken <= 4'd0;
                send_beat <= 7'd0;
            end

            // Step through the beats
            if (scan_advance) begin
                scan_beat <= ahead_beat;
                scan_taken <= ahead_taken | ahead_take;
                ahead_taken <= 4'd0;
                for (j = 0; j < BEATS; j = j + 1) begin
                    if (scan_buffer == j) begin
                        pixel_black[j*4 +: 4] <= ~scan_listed;
                    end
                end
            end else begin
                scan_taken <= scan_taken | current_take;
                ahead_taken <= ahead_taken | ahead_take;
            end

            // Count walks between issue and their last token
            walks_open <= walks_open + {3'd0, walk_take} - {3'd0, pixel_write};

            pixel_done <= done_next;
            if (send_take) begin
                send_beat <= send_beat + 7'd1;
            end

            // End the resolve once every beat is scanned and every walk summed
            if (running && scan_beat[6] && (walks_open == 4'd0)) begin
                running <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule
