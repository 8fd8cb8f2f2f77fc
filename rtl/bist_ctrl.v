// Memory BIST sequencer for all eight SRAMs at once
//
// A run steps through the six March C- elements and then four byte-mask
// elements, one port operation a cycle, and drives one registered stream of
// address, data, write enable and byte mask to every lane. Each lane compares
// its own captured read data, so the expected word and the compare enable
// follow the stream by two more cycles. bist_done rises once the last compare
// has reached bist_fail.
module bist_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       reset_n,
    input  wire       bist_en,
    input  wire       bist_start,

    // stream to the lanes
    output reg        bist_cs,
    output reg        bist_we,
    output reg  [8:0] bist_addr,
    output reg  [3:0] bist_wmask,
    output reg        bist_data,
    output reg  [3:0] bist_expect,
    output reg        bist_compare,
    output reg        bist_clear,

    input  wire [7:0] lane_fail,
    output reg        bist_done,
    output reg  [7:0] bist_fail
);

    localparam [3:0] LAST_ELEMENT = 4'd9;
    localparam [8:0] TOP_ADDR = 9'd511;

    reg       running;
    reg [2:0] tail;
    reg [3:0] element;
    reg [1:0] step;
    reg [8:0] addr;

    wire busy = running | (tail != 3'd0);
    wire start = bist_start & bist_en & ~busy;

    // Current operation
    wire       descending = (element == 4'd3) | (element == 4'd4);
    wire [1:0] byte_index = element[1:0] - 2'd2;
    wire [3:0] byte_lane = 4'b0001 << byte_index;

    reg       op_we;
    reg       op_data;
    reg [3:0] op_wmask;
    reg [3:0] op_expect;
    reg       last_step;

    always @* begin
        op_we = 1'b1;
        op_data = 1'b0;
        op_wmask = 4'b1111;
        op_expect = 4'b0000;
        last_step = (step == 2'd1);
        case (element)
            4'd0: begin
                last_step = 1'b1;
            end
            4'd1, 4'd2, 4'd3, 4'd4: begin
                op_we = (step != 2'd0);
                op_data = (element == 4'd1) | (element == 4'd3);
                op_expect = ((element == 4'd2) | (element == 4'd4)) ? 4'b1111 : 4'b0000;
            end
            4'd5: begin
                op_we = 1'b0;
                last_step = 1'b1;
            end
            default: begin
                op_we = (step != 2'd1);
                op_data = (step == 2'd0);
                op_wmask = (step == 2'd0) ? byte_lane : 4'b1111;
                op_expect = byte_lane;
                last_step = (step == 2'd2);
            end
        endcase
    end

    wire last_addr = descending ? (addr == 9'd0) : (addr == TOP_ADDR);
    wire next_descending = (element == 4'd2) | (element == 4'd3);

    // Sequencer
    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            tail <= 3'd0;
            element <= 4'd0;
            step <= 2'd0;
            addr <= 9'd0;
        end else if (!bist_en) begin
            running <= 1'b0;
            tail <= 3'd0;
        end else if (start) begin
            running <= 1'b1;
            element <= 4'd0;
            step <= 2'd0;
            addr <= 9'd0;
        end else if (running) begin
            if (!last_step) begin
                step <= step + 2'd1;
            end else begin
                step <= 2'd0;
                if (!last_addr) begin
                    addr <= descending ? addr - 9'd1 : addr + 9'd1;
                end else if (element == LAST_ELEMENT) begin
                    running <= 1'b0;
                    tail <= 3'd4;
                end else begin
                    element <= element + 4'd1;
                    addr <= next_descending ? TOP_ADDR : 9'd0;
                end
            end
        end else if (tail != 3'd0) begin
            tail <= tail - 3'd1;
        end
    end

    // Stream and compare pipeline
    reg       compare_0;
    reg       compare_1;
    reg [3:0] expect_0;
    reg [3:0] expect_1;

    always @(posedge clk) begin
        if (!reset_n) begin
            bist_cs <= 1'b0;
            compare_0 <= 1'b0;
            compare_1 <= 1'b0;
            bist_compare <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_cs <= running;
            compare_0 <= running & ~op_we;
            compare_1 <= compare_0;
            bist_compare <= compare_1;
            bist_clear <= start;
        end
    end

    always @(posedge clk) begin
        bist_we <= op_we;
        bist_addr <= addr;
        bist_wmask <= op_wmask;
        bist_data <= op_data;
        expect_0 <= op_expect;
        expect_1 <= expect_0;
        bist_expect <= expect_1;
    end

    // Results. bist_fail is also cleared in the cycle after the start,
    // because the lanes clear their own bits one cycle later.
    always @(posedge clk) begin
        if (!rst_n || !reset_n) begin
            bist_done <= 1'b0;
            bist_fail <= 8'h00;
        end else begin
            if (start)
                bist_done <= 1'b0;
            else if (tail == 3'd1)
                bist_done <= 1'b1;
            bist_fail <= (start | bist_clear) ? 8'h00 : lane_fail;
        end
    end

endmodule
