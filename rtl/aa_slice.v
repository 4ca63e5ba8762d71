// Antialiasing resolve slice
module aa_slice #(
    parameter SAMPLES_PER_CYCLE = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire [127:0] frag_in_data,
    input  wire [3:0]   frag_in_sel,
    output wire [127:0] frag_out_data,
    output wire [3:0]   frag_out_sel,

    input  wire         pix_in_valid,
    input  wire [127:0] pix_in_data,
    output wire         pix_in_ready,
    output wire         pix_out_valid,
    output wire [127:0] pix_out_data,
    input  wire         pix_out_ready,

    input  wire [20:0]  ret_in,
    output wire [27:0]  ret_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    wire reset_n;

    reset_sync reset_synchronizer (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // Fragment input
    wire         take_valid;
    wire [127:0] take_data;
    wire         fifo_valid;
    wire [127:0] fifo_data;
    wire         fifo_pop;
    wire         fifo_overflow;
    wire         fifo_next_valid;
    wire [127:0] fifo_next_data;

    frag_station fragment_station (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .in_data    (frag_in_data),
        .in_sel     (frag_in_sel),
        .out_data   (frag_out_data),
        .out_sel    (frag_out_sel),
        .take_valid (take_valid),
        .take_data  (take_data)
    );

    // Hold one tile's worth of fragments while the slice resolves
    localparam FIFO_DEPTH = 32;

    frag_fifo #(.DEPTH(FIFO_DEPTH), .WIDTH(128)) fragment_fifo (
        .clk      (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .wr_valid  (take_valid),
        .wr_data  (take_data),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_data),
        .rd_pop   (fifo_pop),
        .next_valid (fifo_next_valid),
        .next_data  (fifo_next_data),
        .overflow (fifo_overflow)
    );

    // Memories
    wire        pool_read;
    wire        pool_write0;
    wire        pool_write1;
    wire [8:0]  pool_address;
    wire [63:0] pool_write_data0;
    wire [63:0] pool_write_data1;
    wire [63:0] pool_read_data0;
    wire [63:0] pool_read_data1;
    wire        head_read;
    wire        head_write;
    wire [7:0]  head_address;
    wire [15:0] head_write_data;
    wire [15:0] head_read_data;

    pool_ram pool_word0 (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .read       (pool_read),
        .write      (pool_write0),
        .address    (pool_address),
        .write_data (pool_write_data0),
        .read_data  (pool_read_data0)
    );

    pool_ram pool_word1 (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .read       (pool_read),
        .write      (pool_write1),
        .address    (pool_address),
        .write_data (pool_write_data1),
        .read_data  (pool_read_data1)
    );

    head_ram heads (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .read       (head_read),
        .write      (head_write),
        .address    (head_address),
        .write_data (head_write_data),
        .read_data  (head_read_data)
    );

    // Insertion
    wire         resolve_start;
    wire [12:0]  tile_tag;
    wire         resolve_done;
    wire         resolve_idle;
    wire         walk_valid;
    wire [7:0]   walk_pixel;
    wire         walk_ready;
    wire         walk_slot;
    wire [255:0] listed;
    wire         token_valid;
    wire [7:0]   token_pixel;
    wire         token_end;
    wire         token_usable;
    wire [15:0]  token_mask;
    wire [23:0]  token_color;
    wire [6:0]   own_events;

    insert_ctrl #(.SAMPLES_PER_CYCLE(SAMPLES_PER_CYCLE), .CREDITS(FIFO_DEPTH)) insertion (
        .clk                 (clk),
        .rst_n               (reset_n),
        .test_mode           (test_mode),
        .fifo_valid          (fifo_valid),
        .fifo_data           (fifo_data),
        .fifo_pop            (fifo_pop),
        .fifo_next_valid     (fifo_next_valid),
        .fifo_next_pixel     (fifo_next_data[7:0]),
        .fifo_next_first     (fifo_next_data[121]),
        .pool_read           (pool_read),
        .pool_write0         (pool_write0),
        .pool_write1         (pool_write1),
        .pool_address        (pool_address),
        .pool_write_data0    (pool_write_data0),
        .pool_write_data1    (pool_write_data1),
        .pool_read_data0     (pool_read_data0),
        .pool_read_data1     (pool_read_data1),
        .head_read           (head_read),
        .head_write          (head_write),
        .head_address        (head_address),
        .head_write_data     (head_write_data),
        .head_read_data      (head_read_data),
        .resolve_start       (resolve_start),
        .tile_tag            (tile_tag),
        .resolve_done        (resolve_done),
        .resolve_idle        (resolve_idle),
        .resolve_walk_valid  (walk_valid),
        .resolve_walk_pixel  (walk_pixel),
        .resolve_walk_ready  (walk_ready),
        .resolve_walk_slot   (walk_slot),
        .listed              (listed),
        .token_valid         (token_valid),
        .token_pixel         (token_pixel),
        .token_end           (token_end),
        .token_usable        (token_usable),
        .token_mask          (token_mask),
        .token_color         (token_color),
        .own_events          (own_events)
    );

    // Resolve
    wire         own_valid;
    wire [127:0] own_data;
    wire         own_ready;

    resolve tile_resolve (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .start        (resolve_start),
        .tile_tag     (tile_tag),
        .done         (resolve_done),
        .idle         (resolve_idle),
        .walk_valid   (walk_valid),
        .walk_pixel   (walk_pixel),
        .walk_ready   (walk_ready),
        .walk_slot    (walk_slot),
        .listed       (listed),
        .token_valid  (token_valid),
        .token_pixel  (token_pixel),
        .token_end    (token_end),
        .token_usable (token_usable),
        .token_mask   (token_mask),
        .token_color  (token_color),
        .own_valid    (own_valid),
        .own_data     (own_data),
        .own_ready    (own_ready)
    );

    // Pixel bus
    pix_station pixel_station (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .own_valid (own_valid),
        .own_data  (own_data),
        .own_ready (own_ready),
        .up_valid  (pix_in_valid),
        .up_data   (pix_in_data),
        .up_ready  (pix_in_ready),
        .out_valid (pix_out_valid),
        .out_data  (pix_out_data),
        .out_ready (pix_out_ready)
    );

    // Return lanes
    return_lanes lanes (
        .clk        (clk),
        .rst_n      (reset_n),
        .own_events (own_events),
        .ret_in     (ret_in),
        .ret_out    (ret_out)
    );

endmodule
