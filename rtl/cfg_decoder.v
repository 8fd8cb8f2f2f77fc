// Configuration packets, staged and committed on a good CRC
//
// Every word consumed at the issue stage passes here in link order. A header
// opens a packet and restarts the CRC, data words are staged with a written
// flag per register, and a CRC word that matches commits the flagged registers
// together. op_issue holds the CRC word of a packet that writes RX_LINE until
// pending is low, so the commit itself never waits.
module cfg_decoder (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,

    input  wire         consume,
    input  wire [39:0]  word,
    output wire         commit_wait,
    output wire         error,

    output wire [127:0] coef,
    output reg  [1:0]   mode,
    output reg  [8:0]   rx_base
);

    localparam [1:0] KIND_INSTRUCTION = 2'b00;
    localparam [1:0] KIND_HEADER      = 2'b01;
    localparam [1:0] KIND_DATA        = 2'b10;
    localparam [1:0] KIND_CRC         = 2'b11;

    localparam [4:0] RX_LINE_MAX = 5'd23;

    // Word at the issue stage
    wire [1:0]  kind = word[39:38];
    wire [3:0]  address = word[19:16];
    wire [15:0] value = word[15:0];

    wire instruction_word = consume & (kind == KIND_INSTRUCTION);
    wire header_word = consume & (kind == KIND_HEADER);
    wire data_word = consume & (kind == KIND_DATA);
    wire crc_word = consume & (kind == KIND_CRC);

    // Packet state
    reg        open;
    reg        bad;
    reg [3:0]  received;
    reg [3:0]  length;
    reg [15:0] crc;
    reg [9:0]  written;

    wire complete = (received == length);
    wire crc_match = (crc == value);

    wire value_legal = ((address == 4'd0) & (value <= {11'd0, RX_LINE_MAX})) |
                       ((address >= 4'd1) & (address <= 4'd8)) |
                       ((address == 4'd9) & (value[15:2] == 14'd0));

    wire data_accept = data_word & open & ~complete;
    wire stage_write = data_accept & value_legal;
    wire commit = crc_word & open & complete & ~bad & crc_match;

    assign commit_wait = open & complete & ~bad & written[0] & crc_match;

    assign error = ((instruction_word | header_word) & open) |
                   (header_word & (word[3:0] == 4'd0)) |
                   (data_word & ~(open & ~complete)) |
                   (crc_word & ~commit);

    // Both CRC steps start from registers, and consume only picks one. It
    // waits on the port-0 row flags, too late to feed a 40-bit step.
    wire [15:0] crc_start;
    wire [15:0] crc_running;

    crc16_ccitt u_crc_start (
        .crc_in (16'hFFFF),
        .data   (word),
        .crc_out(crc_start)
    );

    crc16_ccitt u_crc_running (
        .crc_in (crc),
        .data   (word),
        .crc_out(crc_running)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            open <= 1'b0;
            written <= 10'd0;
        end else if (header_word) begin
            open <= (word[3:0] != 4'd0);
            written <= 10'd0;
        end else if (data_accept) begin
            if (value_legal)
                written[address] <= 1'b1;
        end else if (consume & open) begin
            open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (header_word) begin
            bad <= 1'b0;
            received <= 4'd0;
            length <= word[3:0];
            crc <= crc_start;
        end else if (data_accept) begin
            bad <= bad | ~value_legal;
            received <= received + 4'd1;
            crc <= crc_running;
        end
    end

    // Staged and committed registers
    reg [4:0] staged_line;
    reg [1:0] staged_mode;

    always @(posedge clk) begin
        if (stage_write & (address == 4'd0))
            staged_line <= value[4:0];
        if (stage_write & (address == 4'd9))
            staged_mode <= value[1:0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            rx_base <= 9'd0;
            mode <= 2'b00;
        end else if (commit) begin
            if (written[0])
                rx_base <= {staged_line, 4'b0000} + {2'b00, staged_line, 2'b00};
            if (written[9])
                mode <= staged_mode;
        end
    end

    // Gated coefficient registers
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_coef
            localparam [3:0] ADDRESS = index + 1;

            wire       staged_clk;
            wire       committed_clk;
            reg [15:0] staged;
            reg [15:0] committed;

            clock_gate u_staged_gate (
                .clk        (clk),
                .enable     (stage_write & (address == ADDRESS)),
                .test_enable(test_mode),
                .gated_clk  (staged_clk)
            );

            clock_gate u_committed_gate (
                .clk        (clk),
                .enable     ((commit & written[ADDRESS]) | ~reset_n),
                .test_enable(test_mode),
                .gated_clk  (committed_clk)
            );

            always @(posedge staged_clk)
                staged <= value;

            always @(posedge committed_clk) begin
                if (!reset_n)
                    committed <= 16'h0000;
                else
                    committed <= staged;
            end

            assign coef[16*index +: 16] = committed;
        end
    endgenerate

endmodule
