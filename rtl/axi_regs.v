// AXI4-Lite register slave

module axi_regs (
    input  wire         axi_clk,
    input  wire         axi_rst_n,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [2:0]   s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output reg  [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,
    input  wire [399:0] counts,
    input  wire [2:0]   irq_status,
    output reg          clear_request,
    output reg  [27:0]  clear_mask,
    output reg          irq
);

    localparam IDLE = 3'd0;
    localparam WRITE = 3'd1;
    localparam WRITE_RESPONSE = 3'd2;
    localparam READ = 3'd3;
    localparam READ_RESPONSE = 3'd4;

    reg [2:0]  state;
    reg        awready_held;
    reg        wready_held;
    reg        arready_held;
    reg        address_held;
    reg        data_held;
    reg [9:0]  write_word;
    reg [3:0]  write_strobe;
    reg [2:0]  write_data;
    reg [2:0]  irq_enable;

    // Drop the readys in the same axi_clk edge that resets the counters
    // The core reset used here is synchronized on axi_clk, so this gate is an
    // axi_clk path of half a period and no transfer is taken while the
    // counters are in reset.
    assign s_axi_awready = awready_held && core_rst_n;
    assign s_axi_wready = wready_held && core_rst_n;
    assign s_axi_arready = arready_held && core_rst_n;

    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    // Merge held and arriving write halves
    wire address_take = s_axi_awvalid && s_axi_awready;
    wire data_take = s_axi_wvalid && s_axi_wready;
    wire address_have = address_held || address_take;
    wire data_have = data_held || data_take;
    wire write_done = (state == WRITE) && address_have && data_have;
    wire [9:0] word = address_take ? s_axi_awaddr[11:2] : write_word;
    wire [3:0] strobe = data_take ? s_axi_wstrb : write_strobe;
    wire [2:0] data = data_take ? s_axi_wdata : write_data;
    wire read_take = s_axi_arvalid && s_axi_arready;

    // Decode the counter halves that a write clears
    wire low_half = |strobe[1:0];
    wire high_half = |strobe[3:2];
    reg [27:0] mask_next;
    integer pair;

    always @* begin
        mask_next = 28'd0;
        for (pair = 0; pair < 12; pair = pair + 1) begin
            if (word == pair[9:0]) begin
                mask_next[2*pair] = low_half;
                mask_next[2*pair+1] = high_half;
            end
        end
        if (word == 10'd12) begin
            mask_next[24] = low_half;
        end
        // Interrupt status at 0x034: a 1 in bits 2:0 with wstrb[0] clears that bit
        if (word == 10'd13) begin
            mask_next[27:25] = data & {3{strobe[0]}};
        end
    end

    // Select the register that a read returns
    wire [415:0] padded_counts = {16'd0, counts};
    wire [9:0]   read_word = s_axi_araddr[11:2];
    reg  [31:0]  read_data;

    always @* begin
        if (read_word <= 10'd12) begin
            read_data = padded_counts[read_word[3:0]*32 +: 32];
        end else if (read_word == 10'd13) begin
            read_data = {29'd0, irq_status};
        end else if (read_word == 10'd14) begin
            read_data = {29'd0, irq_enable};
        end else begin
            read_data = 32'd0;
        end
    end

    // Run one transaction at a time
    // Readys stay low while the core reset, sampled on axi_clk, is asserted.
    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state <= IDLE;
            awready_held <= 1'b0;
            wready_held <= 1'b0;
            arready_held <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            address_held <= 1'b0;
            data_held <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            clear_request <= 1'b0;
            case (state)
                IDLE: begin
                    if (s_axi_awvalid || s_axi_wvalid) begin
                        state <= WRITE;
                        awready_held <= core_rst_n;
                        wready_held <= core_rst_n;
                    end else if (s_axi_arvalid) begin
                        state <= READ;
                        arready_held <= core_rst_n;
                    end
                end
                WRITE: begin
                    if (write_done) begin
                        state <= WRITE_RESPONSE;
                        awready_held <= 1'b0;
                        wready_held <= 1'b0;
                        s_axi_bvalid <= 1'b1;
                        address_held <= 1'b0;
                        data_held <= 1'b0;
                        clear_request <= 1'b1;
                    end else begin
                        awready_held <= core_rst_n && !address_have;
                        wready_held <= core_rst_n && !data_have;
                        address_held <= address_have;
                        data_held <= data_have;
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        state <= IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                end
                READ: begin
                    if (read_take) begin
                        state <= READ_RESPONSE;
                        arready_held <= 1'b0;
                        s_axi_rvalid <= 1'b1;
                    end else begin
                        arready_held <= core_rst_n;
                    end
                end
                default: begin
                    if (s_axi_rready) begin
                        state <= IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Hold a write half that arrives alone
    wire address_clk;
    wire data_clk;

    clock_gate u_address_gate (
        .clk(axi_clk),
        .enable(address_take),
        .test_mode(test_mode),
        .gclk(address_clk)
    );

    clock_gate u_data_gate (
        .clk(axi_clk),
        .enable(data_take),
        .test_mode(test_mode),
        .gclk(data_clk)
    );

    always @(posedge address_clk) begin
        write_word <= s_axi_awaddr[11:2];
    end

    always @(posedge data_clk) begin
        write_strobe <= s_axi_wstrb;
        write_data <= s_axi_wdata;
    end

    // Gate the read data, clear mask and interrupt registers
    wire read_clk;
    wire mask_clk;
    wire enable_clk;
    wire irq_clk;
    wire enable_write = write_done && (word == 10'd14) && strobe[0];
    wire irq_next = |(irq_status & irq_enable);

    clock_gate u_read_gate (
        .clk(axi_clk),
        .enable(read_take),
        .test_mode(test_mode),
        .gclk(read_clk)
    );

    clock_gate u_mask_gate (
        .clk(axi_clk),
        .enable(write_done),
        .test_mode(test_mode),
        .gclk(mask_clk)
    );

    always @(posedge read_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rdata <= 32'd0;
        end else begin
            s_axi_rdata <= read_data;
        end
    end

    always @(posedge mask_clk) begin
        clear_mask <= mask_next;
    end

    // Interrupt enable at 0x038 and the interrupt output
    // Both clear with the core reset, as the counters and the status do, and their gates open
    // during it, as the counters' gates do.
    clock_gate u_enable_gate (
        .clk(axi_clk),
        .enable(enable_write || !core_rst_n),
        .test_mode(test_mode),
        .gclk(enable_clk)
    );

    always @(posedge enable_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_enable <= 3'd0;
        end else begin
            irq_enable <= data;
        end
    end

    clock_gate u_irq_gate (
        .clk(axi_clk),
        .enable((irq_next != irq) || !core_rst_n),
        .test_mode(test_mode),
        .gclk(irq_clk)
    );

    always @(posedge irq_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_next;
        end
    end

endmodule
