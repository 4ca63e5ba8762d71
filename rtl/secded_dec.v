// SEC-DED decoder
module secded_dec #(
    parameter DATA_BITS = 57,
    parameter CHECK_BITS = (DATA_BITS > 26) ? 6 : ((DATA_BITS > 11) ? 5 : 4)
) (
    input  wire [(1 << CHECK_BITS)-1:0] code,
    output wire [DATA_BITS-1:0]         data,
    output wire                         corrected,
    output wire                         uncorrectable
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

    wire [CHECK_BITS-1:0] syndrome;
    wire                  parity;

    genvar j;
    genvar k;

    // Compute syndrome and overall parity
    generate
        for (k = 0; k < CHECK_BITS; k = k + 1) begin : check
            assign syndrome[k] = ^(code & check_mask(k));
        end
    endgenerate
    assign parity = ^code;

    // Classify the error
    assign corrected = parity;
    assign uncorrectable = (syndrome != {CHECK_BITS{1'b0}}) && !parity;

    // Flip the bit that the syndrome names
    generate
        for (j = 0; j < DATA_BITS; j = j + 1) begin : extract
            localparam integer INDEX = data_position(j);
            localparam [CHECK_BITS-1:0] POSITION = INDEX[CHECK_BITS-1:0];
            assign data[j] = code[POSITION] ^ (parity && (syndrome == POSITION));
        end
    endgenerate

endmodule
