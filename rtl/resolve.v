// Tile resolve and beat packing
module resolve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         start,
    input  wire [12:0]  tile_tag,
    output reg          done,
    output wire         idle,

    output wire         walk_valid,
    output wire [7:0]   walk_pixel,
    input  wire         walk_ready,
    output wire         clear_valid,
    output wire [7:0]   clear_pixel,
    input  wire         clear_ready,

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

    reg        running;
    reg [8:0]  next_pixel;
    reg [8:0]  ends_seen;
    reg [1:0]  clear_count;
    reg [15:0] clear_pixels;
    reg [6:0]  send_beat;
    reg [7:0]  pixel_done;
    reg [12:0] beat_tag;

    // Issue pixel walks in raster order within a two-beat window
    wire [6:0] walk_beat = {1'b0, next_pixel[7:2]};
    assign walk_valid = running && !next_pixel[8] && (clear_count != 2'd2) && (walk_beat < send_beat + 7'd2);
    assign walk_pixel = next_pixel[7:0];
    wire walk_take = walk_valid && walk_ready;

    // Clear each head after its read
    assign clear_valid = clear_count != 2'd0;
    assign clear_pixel = clear_pixels[7:0];
    wire clear_take = clear_valid && clear_ready;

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

    always @(posedge clk) begin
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
    wire [2:0]  pixel_slot = r1_pixel[2:0];

    // Hold two beats of pixels
    wire [191:0] beat_pixels;
    generate
        for (i = 0; i < 8; i = i + 1) begin : beat_pixel
            gated_register #(.WIDTH(24)) color (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (pixel_write && (pixel_slot == i)),
                .d         ({red_out, green_out, blue_out}),
                .q         (beat_pixels[i*24 +: 24])
            );
        end
    endgenerate

    // Send complete beats in order
    wire       send_buffer = send_beat[0];
    wire [3:0] send_done = pixel_done[send_buffer*4 +: 4];
    assign own_valid = !send_beat[6] && (send_done == 4'hf);
    assign own_data = {12'd0, send_beat == 7'd63, send_beat[5:0], beat_tag, beat_pixels[send_buffer*96 +: 96]};
    wire send_take = own_valid && own_ready;

    assign idle = !running && send_beat[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            next_pixel <= 9'd0;
            ends_seen <= 9'd0;
            clear_count <= 2'd0;
            clear_pixels <= 16'd0;
            send_beat <= 7'd64;
            pixel_done <= 8'd0;
            beat_tag <= 13'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;

            if (start) begin
                running <= 1'b1;
                next_pixel <= 9'd0;
                ends_seen <= 9'd0;
                send_beat <= 7'd0;
                beat_tag <= tile_tag;
            end

            if (walk_take) begin
                next_pixel <= next_pixel + 9'd1;
            end

            // Queue head clears
            case ({walk_take, clear_take})
                2'b10: begin
                    clear_count <= clear_count + 2'd1;
                    if (clear_count == 2'd0) begin
                        clear_pixels[7:0] <= walk_pixel;
                    end else begin
                        clear_pixels[15:8] <= walk_pixel;
                    end
                end
                2'b01: begin
                    clear_count <= clear_count - 2'd1;
                    clear_pixels[7:0] <= clear_pixels[15:8];
                end
                2'b11: begin
                    if (clear_count == 2'd1) begin
                        clear_pixels[7:0] <= walk_pixel;
                    end else begin
                        clear_pixels[7:0] <= clear_pixels[15:8];
                        clear_pixels[15:8] <= walk_pixel;
                    end
                end
                default: begin
                end
            endcase

            // Track finished pixels
            if (pixel_write) begin
                ends_seen <= ends_seen + 9'd1;
                pixel_done[pixel_slot] <= 1'b1;
            end
            if (send_take) begin
                pixel_done[send_buffer*4 +: 4] <= 4'd0;
                send_beat <= send_beat + 7'd1;
            end

            // End the resolve once every pixel is summed and every head cleared
            if (running && ends_seen[8] && (clear_count == 2'd0) && !walk_take) begin
                running <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule
