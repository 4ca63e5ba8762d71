// SEC-DED encoder
module secded_enc #(
    parameter DATA_BITS = 57,
    parameter CHECK_BITS = (DATA_BITS > 26) ? 6 : ((DATA_BITS > 11) ? 5 : 4)
) (
    input  wire [DATA_BITS-1:0]        data,
    output wire [(1 << CHECK_BITS)-1:0] code
);

    localparam CODE_BITS = 1 << CHECK_BITS;

    // Return the codeword position of data bit index
    function integer data_position;
        input integer index;
        integer position;
        integer count;
        begin
            count = -1;
            data_position = 0;
            for (position = 3; position < 64; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    count = count + 1;
                    if (count == index) begin
                        data_position = position;
                    end
                end
            end
        end
    endfunction

    // Return the positions covered by check bit k
    function [CODE_BITS-1:0] check_mask;
        input integer k;
        integer position;
        begin
            check_mask = {CODE_BITS{1'b0}};
            for (position = 1; position < CODE_BITS; position = position + 1) begin
                if (((position >> k) & 1) == 1) begin
                    check_mask[position] = 1'b1;
                end
            end
        end
    endfunction

    wire [CODE_BITS-1:0] spread;
    wire [CODE_BITS-1:1] with_checks;

    genvar j;
    genvar k;
    genvar p;

    // Place data bits
    generate
        for (p = 0; p < CODE_BITS; p = p + 1) begin : clear_check
            if ((p & (p - 1)) == 0) begin : power
                assign spread[p] = 1'b0;
            end
        end
        for (j = 0; j < DATA_BITS; j = j + 1) begin : place
            assign spread[data_position(j)] = data[j];
        end
    endgenerate

    // Insert check bits
    generate
        for (p = 1; p < CODE_BITS; p = p + 1) begin : insert
            if ((p & (p - 1)) != 0) begin : payload
                assign with_checks[p] = spread[p];
            end
        end
        for (k = 0; k < CHECK_BITS; k = k + 1) begin : check
            assign with_checks[1 << k] = ^(spread & check_mask(k));
        end
    endgenerate

    // Set overall parity
    assign code = {with_checks[CODE_BITS-1:1], ^with_checks[CODE_BITS-1:1]};

endmodule
