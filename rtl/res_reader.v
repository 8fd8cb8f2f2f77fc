// Result reader from the line memory to the host link
//
// RDLINE queues a line (two at most). Rows are read in slot order into the
// lanes' reader row registers of the slot's parity, one request at a time,
// while the other set is sent in column order, word j from lane j mod 8. A
// selected word reaches the output buffer one cycle after its selection, so
// the buffer holds three words and we select only while it has room for
// every word already on its way, without looking at res_ready.
module res_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_n,
    input  wire         bist_en,

    // RDLINE in X+1
    input  wire         arm,
    input  wire [4:0]   arm_line,

    // port-0 schedule
    input  wire         port_busy_next,
    input  wire         row_write,
    output wire         row_waiting,

    // lanes
    output reg          row_read,
    output reg          row_read_set,
    output reg  [8:0]   row_read_addr,
    output reg          send_set,
    input  wire [255:0] lane_words,

    // result link
    output reg          res_valid,
    output wire [31:0]  res_data,
    input  wire         res_ready,

    output wire         line_done
);

    localparam [4:0] LAST_SLOT = 5'd19;

    // Line queue of base addresses
    reg [8:0] line_base [0:1];
    reg [1:0] armed_count;
    reg [1:0] requested_count;
    reg [1:0] selected_count;
    reg [1:0] done_count;

    always @(posedge clk) begin
        if (arm)
            line_base[armed_count[0]] <= {arm_line, 4'b0000} + {2'b00, arm_line, 2'b00};
    end

    // A set is used from its request until its last word is selected, and
    // loaded once its row is in the row registers.
    reg [1:0] used;
    reg [1:0] loaded;
    reg [1:0] fill_1;
    reg [1:0] fill_2;

    // Row requests
    reg       request;
    reg [4:0] request_slot;

    wire served = row_read & ~row_write;

    // Word selection
    reg [2:0] select_lane;
    reg [4:0] select_slot;
    reg       in_flight;
    reg       in_flight_last;
    reg [7:0] in_flight_lane;
    reg [1:0] buffered;

    wire select_active = (selected_count != armed_count);
    wire select_set = select_slot[0];
    wire select = select_active & loaded[select_set] & ({1'b0, buffered} + {2'b00, in_flight} <= 3'd2) & ~bist_en;
    wire row_sent = select & (select_lane == 3'd7);
    wire line_sent = row_sent & (select_slot == LAST_SLOT);

    wire [1:0] freed = {row_sent & select_set, row_sent & ~select_set};
    wire [1:0] filled = fill_2;

    wire request_active = (requested_count != armed_count);
    wire request_set = request_slot[0];
    wire [1:0] used_after = used & ~freed;
    wire new_request = request_active & ~(request & ~served) & ~used_after[request_set];
    wire last_request = new_request & (request_slot == LAST_SLOT);

    wire [1:0] new_used = {new_request & request_set, new_request & ~request_set};
    wire       request_next = (request & ~served) | new_request;
    wire       read_next = request_next & ~port_busy_next & ~bist_en;

    always @(posedge clk) begin
        if (!reset_n) begin
            armed_count <= 2'd0;
            requested_count <= 2'd0;
            selected_count <= 2'd0;
            done_count <= 2'd0;
            used <= 2'b00;
            loaded <= 2'b00;
            fill_1 <= 2'b00;
            fill_2 <= 2'b00;
            request <= 1'b0;
            request_slot <= 5'd0;
            row_read <= 1'b0;
            select_lane <= 3'd0;
            select_slot <= 5'd0;
            in_flight <= 1'b0;
        end else begin
            armed_count <= armed_count + {1'b0, arm};
            requested_count <= requested_count + {1'b0, last_request};
            selected_count <= selected_count + {1'b0, line_sent};
            done_count <= done_count + {1'b0, line_done};
            used <= used_after | new_used;
            loaded <= (loaded | filled) & ~freed;
            fill_1 <= {served & row_read_set, served & ~row_read_set};
            fill_2 <= fill_1;
            request <= request_next;
            if (new_request)
                request_slot <= last_request ? 5'd0 : request_slot + 5'd1;
            row_read <= read_next;
            if (select) begin
                select_lane <= select_lane + 3'd1;
                if (row_sent)
                    select_slot <= line_sent ? 5'd0 : select_slot + 5'd1;
            end
            in_flight <= select;
        end
    end

    always @(posedge clk) begin
        if (new_request) begin
            row_read_set <= request_set;
            row_read_addr <= line_base[requested_count[0]] + {4'd0, request_slot};
        end
        if (select) begin
            send_set <= select_set;
            in_flight_lane <= 8'h01 << select_lane;
            in_flight_last <= line_sent;
        end
    end

    assign row_waiting = request_next;

    // Lane word multiplexer
    reg [31:0] arriving;
    integer    lane_index;

    always @* begin
        arriving = 32'd0;
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            if (in_flight_lane[lane_index])
                arriving = arriving | lane_words[32*lane_index +: 32];
        end
    end

    // Output buffer
    reg [31:0] entry_data [0:2];
    reg [2:0]  entry_last;

    wire       pop = res_valid & res_ready & rst_n;
    wire [1:0] kept = buffered - {1'b0, pop};
    wire [1:0] buffered_next = kept + {1'b0, in_flight};

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
            localparam [1:0] POSITION = entry;

            wire push_here = in_flight & (kept == POSITION);

            if (entry < 2) begin : g_shift
                always @(posedge clk) begin
                    if (push_here) begin
                        entry_data[entry] <= arriving;
                        entry_last[entry] <= in_flight_last;
                    end else if (pop) begin
                        entry_data[entry] <= entry_data[entry+1];
                        entry_last[entry] <= entry_last[entry+1];
                    end
                end
            end else begin : g_tail
                always @(posedge clk) begin
                    if (push_here) begin
                        entry_data[entry] <= arriving;
                        entry_last[entry] <= in_flight_last;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            buffered <= 2'd0;
        else
            buffered <= buffered_next;
    end

    always @(posedge clk) begin
        if (!rst_n || !reset_n)
            res_valid <= 1'b0;
        else
            res_valid <= (buffered_next != 2'd0) & ~bist_en;
    end

    assign res_data = entry_data[0];
    assign line_done = pop & entry_last[0];

    // Checks. A loader row that arrives after our request can take the cycle
    // kept free for us, so a row read waits up to five cycles. That still
    // fills a set in time, because we request it when its last word is selected.
    reg [2:0] read_wait;

    always @(posedge clk) begin
        if (!reset_n)
            read_wait <= 3'd0;
        else if (request & ~served)
            read_wait <= read_wait + 3'd1;
        else
            read_wait <= 3'd0;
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
            output_buffer_room: assert (!(in_flight & (kept == 2'd3)));
            row_read_within_five: assert (bist_en | (read_wait <= 3'd5));
            read_queue_room: assert (!(arm & ((armed_count - done_count) == 2'd2)));
            row_load_after_send: assert ((filled & loaded) == 2'b00);
        end
    end

endmodule
