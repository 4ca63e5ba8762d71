// Fragment input FIFO

module frag_fifo #(
    parameter DEPTH = 8,
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             rd_valid,
    output reg  [WIDTH-1:0] rd_data,
    input  wire             rd_pop,
    output wire             next_valid,
    output reg  [WIDTH-1:0] next_data,
    output wire             overflow
);

    reg [DEPTH-1:0] write_slot;
    reg [DEPTH-1:0] read_slot;
    reg [DEPTH-1:0] occupied;

    wire [DEPTH*WIDTH-1:0] entries;

    // Find the state of the slots under the pointers
    wire full = |(occupied & write_slot);
    wire write = wr_valid && !full;
    wire pop = rd_pop && rd_valid;

    wire [DEPTH-1:0] next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

    assign rd_valid = |(occupied & read_slot);
    assign next_valid = |(occupied & next_slot);
    assign overflow = wr_valid && full;

    // Advance one-hot pointers and occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
            occupied <= {DEPTH{1'b0}};
        end else begin
            if (write) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
            end
            occupied <= (occupied | (write ? write_slot : {DEPTH{1'b0}})) & ~(pop ? read_slot : {DEPTH{1'b0}});
        end
    end

    // Store each entry on its own gated clock
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire entry_clk;
            reg [WIDTH-1:0] word;

            clock_gate u_gate (
                .clk(clk),
                .enable(write && write_slot[slot]),
                .test_mode(test_mode),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= wr_data;
            end

            assign entries[slot*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // Select the head entry
    integer index;
    always @* begin
        rd_data = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            rd_data = rd_data | (entries[index*WIDTH +: WIDTH] & {WIDTH{read_slot[index]}});
        end
    end

    // Select the entry behind the head
    always @* begin
        next_data = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            next_data = next_data | (entries[index*WIDTH +: WIDTH] & {WIDTH{next_slot[index]}});
        end
    end

endmodule
