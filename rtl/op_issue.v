// Op link, decode and issue
//
// Link words enter a two-entry buffer whose head is the issue stage I. A PE
// op leaves the head as the broadcast op when no issue hold applies, while
// top-level instructions and configuration words are consumed at the head
// and never reach the partitions. Nothing stalls after issue, so we keep our
// own records of the ops in D, X and X+1, and those records schedule port 0,
// space the SENDs, cover pending until sync_hub sees a SEND, and arm the
// loader and reader in X+1. Every hold but the port-0 one is decoded from
// registers, and that one adds only the row units' shallow next-state flags.
module op_issue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         bist_en,

    // op link
    input  wire         link_valid,
    input  wire [39:0]  link_data,
    output reg          link_ready,

    // broadcast op, driven in D
    output reg          op_valid,
    output reg  [39:0]  op_data,

    // array state
    input  wire         stall,
    input  wire         send_busy,
    input  wire         pending_ahead,
    output wire         send_in_flight,
    output wire         send_loading,
    output wire         own_pending_next,

    // port-0 schedule
    input  wire         load_row_waiting,
    input  wire         read_row_waiting,
    output wire         port_busy_next,

    // loader and reader
    output wire         load_arm,
    output wire         read_arm,
    output wire [4:0]   arm_line,
    input  wire         load_line_done,
    input  wire         read_line_done,

    // configuration
    output wire         cfg_consume,
    output wire [39:0]  cfg_word,
    input  wire         cfg_commit_wait,
    input  wire         cfg_error,
    input  wire [127:0] coef,
    input  wire [1:0]   mode,

    // status
    input  wire         msg_error,
    output reg  [7:0]   status_load_count,
    output reg  [7:0]   status_read_count,
    output reg  [2:0]   status_error
);

    localparam [5:0] OP_NOP    = 6'h00;
    localparam [5:0] OP_ADD    = 6'h01;
    localparam [5:0] OP_MOV    = 6'h0C;
    localparam [5:0] OP_CMPEQ  = 6'h0D;
    localparam [5:0] OP_MUL    = 6'h10;
    localparam [5:0] OP_MAC    = 6'h11;
    localparam [5:0] OP_RDACC  = 6'h12;
    localparam [5:0] OP_PEID   = 6'h13;
    localparam [5:0] OP_LD     = 6'h14;
    localparam [5:0] OP_ST     = 6'h15;
    localparam [5:0] OP_SEND   = 6'h16;
    localparam [5:0] OP_LDLINE = 6'h20;
    localparam [5:0] OP_RDLINE = 6'h21;
    localparam [5:0] OP_SYNC   = 6'h22;
    localparam [5:0] OP_CLRERR = 6'h23;

    localparam [1:0] KIND_CRC = 2'b11;

    // Decoded fields per entry
    localparam integer DECODE_PE       = 0;
    localparam integer DECODE_ILLEGAL  = 1;
    localparam integer DECODE_MEMORY   = 2;
    localparam integer DECODE_LOAD     = 3;
    localparam integer DECODE_SEND     = 4;
    localparam integer DECODE_MULTIPLY = 5;
    localparam integer DECODE_RDACC    = 6;
    localparam integer DECODE_LDLINE   = 7;
    localparam integer DECODE_RDLINE   = 8;
    localparam integer DECODE_SYNC     = 9;
    localparam integer DECODE_CLRERR   = 10;
    localparam integer DECODE_COEF     = 11;
    localparam integer DECODE_HAZARD   = 12;
    localparam integer DECODE_BITS     = 28;

    function [DECODE_BITS-1:0] decode_word;
        input [39:0] word;
        reg        instruction;
        reg [5:0]  opcode;
        reg [1:0]  bsel;
        reg        bsel_legal;
        reg        memory;
        reg        pe_op;
        reg        alu;
        reg        line_legal;
        reg        known;
        reg        reads_a;
        reg        reads_b;
        reg        writes_d;
        reg [15:0] hazard;
        begin
            instruction = (word[39:38] == 2'b00);
            opcode = word[37:32];
            bsel = word[19:18];
            bsel_legal = instruction & (bsel != 2'b11);
            memory = (opcode == OP_LD) | (opcode == OP_ST);
            pe_op = bsel_legal & (opcode >= OP_ADD) & (opcode <= OP_SEND) & ~(memory & (bsel == 2'b00));
            alu = (opcode >= OP_ADD) & (opcode <= OP_RDACC);
            line_legal = (word[4:0] <= 5'd24);
            known = pe_op | (opcode == OP_NOP) | (opcode == OP_SYNC) | (opcode == OP_CLRERR) |
                    (((opcode == OP_LDLINE) | (opcode == OP_RDLINE)) & line_legal);

            reads_a = (alu & (opcode != OP_MOV) & (opcode != OP_RDACC)) | (opcode == OP_ST) | (opcode == OP_SEND);
            reads_b = (bsel == 2'b00) & (alu | (opcode == OP_SEND));
            writes_d = (alu & (opcode < OP_CMPEQ)) | (opcode == OP_RDACC) | (opcode == OP_PEID) | (opcode == OP_LD);
            hazard = (reads_a ? (16'h0001 << word[27:24]) : 16'h0000) |
                     (reads_b ? (16'h0001 << word[23:20]) : 16'h0000) |
                     (writes_d ? (16'h0001 << word[31:28]) : 16'h0000);

            decode_word = {DECODE_BITS{1'b0}};
            decode_word[DECODE_PE] = pe_op;
            decode_word[DECODE_ILLEGAL] = instruction & ~(bsel_legal & known);
            decode_word[DECODE_MEMORY] = pe_op & memory;
            decode_word[DECODE_LOAD] = pe_op & (opcode == OP_LD);
            decode_word[DECODE_SEND] = pe_op & (opcode == OP_SEND);
            decode_word[DECODE_MULTIPLY] = pe_op & ((opcode == OP_MUL) | (opcode == OP_MAC));
            decode_word[DECODE_RDACC] = pe_op & (opcode == OP_RDACC);
            decode_word[DECODE_LDLINE] = bsel_legal & (opcode == OP_LDLINE) & line_legal;
            decode_word[DECODE_RDLINE] = bsel_legal & (opcode == OP_RDLINE) & line_legal;
            decode_word[DECODE_SYNC] = bsel_legal & (opcode == OP_SYNC);
            decode_word[DECODE_CLRERR] = bsel_legal & (opcode == OP_CLRERR);
            decode_word[DECODE_COEF] = (bsel == 2'b10);
            decode_word[DECODE_HAZARD +: 16] = pe_op ? hazard : 16'h0000;
        end
    endfunction

    // Input buffer
    reg                   head_valid;
    reg [39:0]            head_word;
    reg [DECODE_BITS-1:0] head_decode;
    reg                   next_valid;
    reg [39:0]            next_word;
    reg [DECODE_BITS-1:0] next_decode;

    wire [DECODE_BITS-1:0] link_decode = decode_word(link_data);

    wire take = link_valid & link_ready & rst_n;
    wire consume;

    wire after_valid_0 = consume ? next_valid : head_valid;
    wire after_valid_1 = consume ? 1'b0 : next_valid;
    wire load_head = take & ~after_valid_0;
    wire load_next = take & after_valid_0;

    wire head_valid_next = after_valid_0 | take;
    wire next_valid_next = after_valid_1 | load_next;

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            next_valid <= next_valid_next;
        end
    end

    always @(posedge clk) begin
        if (load_head) begin
            head_word <= link_data;
            head_decode <= link_decode;
        end else if (consume) begin
            head_word <= next_word;
            head_decode <= next_decode;
        end
        if (load_next) begin
            next_word <= link_data;
            next_decode <= link_decode;
        end
    end

    // Link ready
    always @(posedge clk) begin
        if (!rst_n || !reset_n)
            link_ready <= 1'b0;
        else
            link_ready <= ~next_valid_next & ~bist_en;
    end

    // Records of D, X and X+1
    reg        memory_d;
    reg        memory_x;
    reg        send_d;
    reg        send_x;
    reg        send_x1;
    reg        multiply_d;
    reg [6:0]  line_d;
    reg [6:0]  line_x;
    reg [6:0]  line_x1;
    reg [2:0]  load_countdown [0:15];

    // Issue holds
    wire [15:0] load_busy;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_busy
            assign load_busy[index] = (load_countdown[index] != 3'd0);
        end
    endgenerate

    // Port 0 from the next cycle on: the ops in X and D take t+1 and t+2 and
    // an op issued now takes t+3. The row flags are the loader's and the
    // reader's next-state flags, a row that wants the port from t+1 on.
    wire rows_any = load_row_waiting | read_row_waiting;
    wire rows_both = load_row_waiting & read_row_waiting;
    wire port_full = memory_d & memory_x;
    wire port_two = memory_d | memory_x;

    reg [1:0] load_credit;
    reg [1:0] read_credit;

    wire hold_load_use = |(head_decode[DECODE_HAZARD +: 16] & load_busy);
    wire hold_rdacc = head_decode[DECODE_RDACC] & multiply_d;
    wire hold_send = head_decode[DECODE_SEND] & (send_in_flight | send_busy);
    wire hold_port = head_decode[DECODE_MEMORY] & ((rows_any & port_full) | (rows_both & port_two));
    wire hold_pe = hold_load_use | hold_rdacc | hold_send | hold_port;

    wire hold_sync = head_decode[DECODE_SYNC] & pending_ahead;
    wire hold_queue = (head_decode[DECODE_LDLINE] & (load_credit == 2'd0)) |
                      (head_decode[DECODE_RDLINE] & (read_credit == 2'd0));
    wire hold_commit = (head_word[39:38] == KIND_CRC) & cfg_commit_wait & pending_ahead;
    wire hold_top = hold_sync | hold_queue | hold_commit;

    wire hold_all = stall | bist_en;

    wire issue_valid = head_valid & head_decode[DECODE_PE] & ~hold_all & ~hold_pe;
    assign consume = head_valid & ~hold_all & ~(head_decode[DECODE_PE] & hold_pe) & ~hold_top;

    // Broadcast op, sent in D
    wire        use_coef = head_decode[DECODE_COEF];
    wire [15:0] coef_value = coef[16*head_word[2:0] +: 16];

    always @(posedge clk) begin
        if (!reset_n)
            op_valid <= 1'b0;
        else
            op_valid <= issue_valid;
    end

    // We load the op word only for an issued op, to keep the long
    // broadcast wires quiet through bubbles and top-level words.
    wire op_clk;

    clock_gate u_op_gate (
        .clk        (clk),
        .enable     (issue_valid),
        .test_enable(test_mode),
        .gated_clk  (op_clk)
    );

    always @(posedge op_clk) begin
        op_data <= {mode[1], mode[0], head_word[37:20],
                    use_coef ? 2'b01 : head_word[19:18],
                    head_word[17:16],
                    use_coef ? coef_value : head_word[15:0]};
    end

    // Pipeline records
    wire line_taken = consume & (head_decode[DECODE_LDLINE] | head_decode[DECODE_RDLINE]);

    always @(posedge clk) begin
        if (!reset_n) begin
            memory_d <= 1'b0;
            memory_x <= 1'b0;
            send_d <= 1'b0;
            send_x <= 1'b0;
            send_x1 <= 1'b0;
            multiply_d <= 1'b0;
            line_d <= 7'd0;
            line_x <= 7'd0;
            line_x1 <= 7'd0;
        end else begin
            memory_d <= issue_valid & head_decode[DECODE_MEMORY];
            memory_x <= memory_d;
            send_d <= issue_valid & head_decode[DECODE_SEND];
            send_x <= send_d;
            send_x1 <= send_x;
            multiply_d <= issue_valid & head_decode[DECODE_MULTIPLY];
            line_d <= {line_taken & head_decode[DECODE_LDLINE], line_taken & head_decode[DECODE_RDLINE], head_word[4:0]};
            line_x <= line_d;
            line_x1 <= line_x;
        end
    end

    assign port_busy_next = memory_x;
    assign send_in_flight = send_d | send_x | send_x1;
    assign send_loading = send_x;

    // SENDs not yet in sync_hub
    wire buffer_send_next = (head_valid_next & (load_head ? link_decode[DECODE_SEND] :
                                                consume ? next_decode[DECODE_SEND] :
                                                head_decode[DECODE_SEND])) |
                            (next_valid_next & (load_next ? link_decode[DECODE_SEND] : next_decode[DECODE_SEND]));

    assign own_pending_next = (issue_valid & head_decode[DECODE_SEND]) | send_d | send_x | buffer_send_next;

    // Load countdown per register
    wire [3:0] load_rd = head_word[31:28];
    wire       load_issue = issue_valid & head_decode[DECODE_LOAD];

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_countdown
            always @(posedge clk) begin
                if (!reset_n)
                    load_countdown[index] <= 3'd0;
                else if (load_issue & (load_rd == index))
                    load_countdown[index] <= 3'd4;
                else if (load_busy[index])
                    load_countdown[index] <= load_countdown[index] - 3'd1;
            end
        end
    endgenerate

    // Loader and reader
    assign load_arm = line_x1[6];
    assign read_arm = line_x1[5];
    assign arm_line = line_x1[4:0];

    always @(posedge clk) begin
        if (!reset_n) begin
            load_credit <= 2'd2;
            read_credit <= 2'd2;
        end else begin
            load_credit <= load_credit - {1'b0, line_taken & head_decode[DECODE_LDLINE]} + {1'b0, load_line_done};
            read_credit <= read_credit - {1'b0, line_taken & head_decode[DECODE_RDLINE]} + {1'b0, read_line_done};
        end
    end

    // Configuration words in link order
    assign cfg_consume = consume;
    assign cfg_word = head_word;

    // Status
    // CLRERR clears only the bits that imm[2:0] selects
    wire [2:0] clear_errors = {3{consume & head_decode[DECODE_CLRERR]}} & head_word[2:0];
    wire illegal = consume & head_decode[DECODE_ILLEGAL];

    always @(posedge clk) begin
        if (!rst_n || !reset_n) begin
            status_load_count <= 8'd0;
            status_read_count <= 8'd0;
            status_error <= 3'b000;
        end else begin
            if (load_line_done)
                status_load_count <= status_load_count + 8'd1;
            if (read_line_done)
                status_read_count <= status_read_count + 8'd1;
            // A CLRERR that cuts a packet short and selects bit 0 clears the
            // error it causes, because the packet is dropped before the CLRERR runs.
            status_error[0] <= ~clear_errors[0] & (status_error[0] | cfg_error);
            status_error[1] <= (~clear_errors[1] & status_error[1]) | msg_error;
            status_error[2] <= ~clear_errors[2] & (status_error[2] | illegal);
        end
    end

    // Checks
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
            link_buffer_room: assert (!(take & after_valid_1));
            load_queue_credit: assert (load_credit <= 2'd2);
            read_queue_credit: assert (read_credit <= 2'd2);
        end
    end

endmodule
