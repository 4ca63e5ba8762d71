// Error counters

module err_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [23:0]  error_events,
    input  wire         protocol_error,
    input  wire         clear_request,
    input  wire [27:0]  clear_mask,
    output wire [399:0] counts,
    output reg  [2:0]   irq_status
);

    // Detect the rising edge of the clear request
    reg clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= clear_request;
        end
    end

    wire        clear_pulse = clear_request && !clear_seen;
    wire [27:0] clears = clear_pulse ? clear_mask : 28'd0;
    wire [24:0] increments = {protocol_error, error_events};

    // Gate each pair of counters on its own activity, and open the gates during reset
    // The reset of these registers is asynchronous, but a simulator applies it only at an edge;
    // with the gates closed and the reset held from power-up, no edge would ever come.
    wire [12:0] pair_clk;
    wire [25:0] pair_active = {1'b0, clears[24:0] | increments};

    genvar pair;
    generate
        for (pair = 0; pair < 13; pair = pair + 1) begin : g_pair
            clock_gate u_gate (
                .clk(clk),
                .enable(pair_active[2*pair] || pair_active[2*pair+1] || !rst_n),
                .test_mode(test_mode),
                .gclk(pair_clk[pair])
            );
        end
    endgenerate

    // Count with saturation, clear winning over the old value
    genvar counter;
    generate
        for (counter = 0; counter < 25; counter = counter + 1) begin : g_counter
            reg [15:0] value;

            always @(posedge pair_clk[counter/2] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 16'd0;
                end else if (clears[counter]) begin
                    value <= {15'd0, increments[counter]};
                end else if (increments[counter] && value != 16'hFFFF) begin
                    value <= value + 16'd1;
                end
            end

            assign counts[counter*16 +: 16] = value;
        end
    endgenerate

    // Interrupt status: corrected, uncorrectable and protocol events
    // A bit is set in the cycle in which any counter of its class takes an event, saturated or
    // not, and an event wins over a clear of the same bit in the same cycle.
    wire [2:0] status_set;
    wire [2:0] status_clear = clears[27:25];
    wire       status_clk;
    integer    event_bit;
    reg        corrected_any;
    reg        uncorrectable_any;

    always @* begin
        corrected_any = 1'b0;
        uncorrectable_any = 1'b0;
        for (event_bit = 0; event_bit < 24; event_bit = event_bit + 2) begin
            corrected_any = corrected_any | error_events[event_bit];
            uncorrectable_any = uncorrectable_any | error_events[event_bit+1];
        end
    end

    assign status_set = {protocol_error, uncorrectable_any, corrected_any};

    clock_gate u_status_gate (
        .clk(clk),
        .enable((|status_set) || (|status_clear) || !rst_n),
        .test_mode(test_mode),
        .gclk(status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 3'd0;
        end else begin
            irq_status <= (irq_status & ~status_clear) | status_set;
        end
    end

endmodule
