// Pixel loader from the sensor link to the line memory
//
// LDLINE queues a line (two at most), and word j of it goes through a word
// register to the row register of lane j mod 8 in the set of its slot's
// parity. The row is complete once its lane-7 word is in, and is written to
// all eight SRAMs at 20 L + slot in the first cycle that op_issue leaves port
// 0 free. pix_ready stops the sensor only while the set that the next word
// needs still holds a row that is not written.
module pix_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_n,
    input  wire        bist_en,

    // pixel link
    input  wire        pix_valid,
    input  wire [31:0] pix_data,
    output reg         pix_ready,

    // LDLINE in X+1
    input  wire        arm,
    input  wire [4:0]  arm_line,

    // port-0 schedule
    input  wire        port_busy_next,
    output wire        row_waiting,

    // lanes
    output reg         word_valid,
    output reg  [2:0]  word_lane,
    output reg         word_set,
    output reg  [31:0] word,
    output reg         row_write,
    output reg         row_write_set,
    output reg  [8:0]  row_write_addr,

    output wire        line_done
);

    localparam [4:0] LAST_SLOT = 5'd19;

    // Line queue of base addresses
    reg [8:0] line_base [0:1];
    reg [1:0] armed_count;
    reg [1:0] filled_count;
    reg [1:0] done_count;

    wire [8:0] fill_base = line_base[filled_count[0]];

    always @(posedge clk) begin
        if (arm)
            line_base[armed_count[0]] <= {arm_line, 4'b0000} + {2'b00, arm_line, 2'b00};
    end

    // Fill position
    reg [2:0] lane;
    reg [4:0] slot;

    wire take = pix_valid & pix_ready & rst_n;
    wire row_end = take & (lane == 3'd7);
    wire line_end = row_end & (slot == LAST_SLOT);

    wire [2:0] lane_next = take ? lane + 3'd1 : lane;
    wire [4:0] slot_next = row_end ? (line_end ? 5'd0 : slot + 5'd1) : slot;
    wire [1:0] armed_count_next = armed_count + {1'b0, arm};
    wire [1:0] filled_count_next = filled_count + {1'b0, line_end};

    // A set is full from its lane-7 word until its row write, and waiting
    // from the cycle that word is in the row register.
    reg [1:0] full;
    reg [1:0] waiting;
    reg [8:0] set_addr [0:1];
    reg [1:0] set_last;
    reg       write_set;

    wire [1:0] row_end_set = {row_end & slot[0], row_end & ~slot[0]};
    wire [1:0] row_in_set = {word_valid & (word_lane == 3'd7) & word_set,
                             word_valid & (word_lane == 3'd7) & ~word_set};
    wire [1:0] row_written = {row_write & row_write_set, row_write & ~row_write_set};

    wire [1:0] full_next = (full | row_end_set) & ~row_written;
    wire [1:0] waiting_next = (waiting | row_in_set) & ~row_written;
    wire       write_set_next = write_set ^ row_write;
    wire       write_next = waiting_next[write_set_next] & ~port_busy_next & ~bist_en;

    always @(posedge clk) begin
        if (!reset_n) begin
            armed_count <= 2'd0;
            filled_count <= 2'd0;
            done_count <= 2'd0;
            lane <= 3'd0;
            slot <= 5'd0;
            full <= 2'b00;
            waiting <= 2'b00;
            write_set <= 1'b0;
            word_valid <= 1'b0;
            row_write <= 1'b0;
        end else begin
            armed_count <= armed_count_next;
            filled_count <= filled_count_next;
            done_count <= done_count + {1'b0, line_done};
            lane <= lane_next;
            slot <= slot_next;
            full <= full_next;
            waiting <= waiting_next;
            write_set <= write_set_next;
            word_valid <= take;
            row_write <= write_next;
        end
    end

    always @(posedge clk) begin
        if (row_end) begin
            set_addr[slot[0]] <= fill_base + {4'd0, slot};
            set_last[slot[0]] <= (slot == LAST_SLOT);
        end
        if (take) begin
            word <= pix_data;
            word_lane <= lane;
            word_set <= slot[0];
        end
        row_write_set <= write_set_next;
        row_write_addr <= set_addr[write_set_next];
    end

    // op_issue plans port 0 from the next cycle on, so it sees the flag a
    // row raises in the same cycle in which we place its write.
    assign row_waiting = |waiting_next;
    assign line_done = row_write & set_last[row_write_set];

    // Pixel ready
    always @(posedge clk) begin
        if (!rst_n || !reset_n)
            pix_ready <= 1'b0;
        else
            pix_ready <= (filled_count_next != armed_count_next) & ~full_next[slot_next[0]] & ~bist_en;
    end

    // Checks
    reg [2:0] write_wait;

    always @(posedge clk) begin
        if (!reset_n)
            write_wait <= 3'd0;
        else if (|waiting & ~row_write)
            write_wait <= write_wait + 3'd1;
        else
            write_wait <= 3'd0;
    end

    // Checks start after the first reset of the minimum two edges, because the
    // state before it is arbitrary. A random start can hold the registered
    // reset low for a single edge, which clears only part of the state.
    reg reset_seen = 1'b0;
    reg checks_on = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !reset_n;
        if (!reset_n & reset_seen)
            checks_on <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_n & checks_on) begin
            row_written_before_reuse: assert (!(word_valid & waiting[word_set] & ~(row_write & (row_write_set == word_set))));
            row_write_within_four: assert (bist_en | (write_wait <= 3'd4));
            load_queue_room: assert (!(arm & ((armed_count - done_count) == 2'd2)));
        end
    end

endmodule
