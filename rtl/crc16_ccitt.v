// CRC-16/CCITT-FALSE step over one 40-bit word, most significant bit first
module crc16_ccitt (
    input  wire [15:0] crc_in,
    input  wire [39:0] data,
    output reg  [15:0] crc_out
);

    localparam [15:0] POLYNOMIAL = 16'h1021;

    integer bit_index;
    reg     feedback;

    always @* begin
        crc_out = crc_in;
        for (bit_index = 39; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = crc_out[15] ^ data[bit_index];
            crc_out = {crc_out[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
        end
    end

endmodule
