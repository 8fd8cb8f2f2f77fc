// Partition of eight PEs and their message bus nodes, west to east.
//
// The op register takes the broadcast op at the end of D, and its output is
// the op that every PE executes in X. A load or store leaves as a request
// registered at the north edge at the end of X, and the load byte comes back
// through a register at X+3 for the register file write at X+4. The stall,
// pending and outbox-busy flags leave as plain ORs of registers, because the
// two-cycle stall loop through sync_hub has no room for another register.
module pe_cluster #(
    parameter RF_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         op_valid,
    input  wire [39:0]  op_data,
    input  wire         ctl_stall,
    input  wire         ctl_gor,
    output wire         ctl_stall_req,
    output wire         ctl_pending,
    output wire         ctl_send_busy,
    output reg          ctl_msg_error,
    input  wire [1:0]   part_id,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         test_mode,

    output wire         mem0_cs,
    output wire         mem0_we,
    output wire [8:0]   mem0_addr,
    output wire [3:0]   mem0_wmask,
    output wire [31:0]  mem0_wdata,
    input  wire [31:0]  mem0_rdata,
    output wire [3:0]   rx0_valid,
    output wire [19:0]  rx0_slot,
    output wire [63:0]  rx0_data,
    input  wire [3:0]   rx0_pop,

    output wire         mem1_cs,
    output wire         mem1_we,
    output wire [8:0]   mem1_addr,
    output wire [3:0]   mem1_wmask,
    output wire [31:0]  mem1_wdata,
    input  wire [31:0]  mem1_rdata,
    output wire [3:0]   rx1_valid,
    output wire [19:0]  rx1_slot,
    output wire [63:0]  rx1_data,
    input  wire [3:0]   rx1_pop,

    input  wire         eb_in_valid,
    input  wire [25:0]  eb_in_msg,
    output wire         wb_out_valid,
    output wire [25:0]  wb_out_msg,

    output wire         eb_out_valid,
    output wire [25:0]  eb_out_msg,
    input  wire         wb_in_valid,
    input  wire [25:0]  wb_in_msg
);

    localparam [5:0] OP_ADD   = 6'h01;
    localparam [5:0] OP_MOV   = 6'h0C;
    localparam [5:0] OP_CMPEQ = 6'h0D;
    localparam [5:0] OP_RDACC = 6'h12;
    localparam [5:0] OP_PEID  = 6'h13;
    localparam [5:0] OP_LD    = 6'h14;
    localparam [5:0] OP_ST    = 6'h15;
    localparam [5:0] OP_SEND  = 6'h16;

    // Local reset register
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // Op register
    reg        x_valid;
    reg [39:0] x_op;

    always @(posedge clk) begin
        if (!reset_n)
            x_valid <= 1'b0;
        else
            x_valid <= op_valid;
        x_op <= op_data;
    end

    // The opcode and the operand selects (ra, rb, bsel) reach every bit of
    // a PE's datapath, and one register driving all eight PEs across the
    // partition costs several nanoseconds of buffering in X. So each pair of
    // PEs gets its own copy of these fields. Synthesis merges identical
    // registers, hence the keep on the copies.
    wire [4*40-1:0] pair_op;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_op_copy
            reg [15:0] select_fields;

            (* keep *)
            always @(posedge clk)
                select_fields <= {op_data[37:32], op_data[27:18]};

            assign pair_op[40*pair +: 40] = {x_op[39:38], select_fields[15:10], x_op[31:28],
                                             select_fields[9:0], x_op[17:0]};
        end
    endgenerate

    wire [5:0] x_opcode = x_op[37:32];
    wire       x_load = (x_opcode == OP_LD);
    wire       x_store = (x_opcode == OP_ST);

    // PEs and bus nodes
    wire [7:0]      cond_true;
    wire [63:0]     store_bytes;
    wire [7:0]      outbox_valid;
    wire [8*26-1:0] outbox_msg;
    wire [7:0]      outbox_take;
    wire [7:0]      deliver_first;
    wire [8*21-1:0] deliver_first_entry;
    wire [7:0]      deliver_second;
    wire [8*21-1:0] deliver_second_entry;
    wire [7:0]      head_valid;
    wire [8*21-1:0] head_entry;
    wire [7:0]      head_pop = {rx1_pop, rx0_pop};
    wire [7:0]      stall_flag;
    wire [7:0]      stall_flag_next;
    wire [7:0]      drop;

    wire [8:0]      eb_valid;
    wire [9*26-1:0] eb_msg;
    wire [8:0]      wb_valid;
    wire [9*26-1:0] wb_msg;

    reg  [7:0]      load_write;
    reg  [3:0]      load_rd;
    reg  [63:0]     load_bytes;

    assign eb_valid[0] = eb_in_valid;
    assign eb_msg[0 +: 26] = eb_in_msg;
    assign wb_valid[8] = wb_in_valid;
    assign wb_msg[8*26 +: 26] = wb_in_msg;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_pe
            localparam [2:0] LOCAL_INDEX = index;

            wire [4:0] pe_index = {part_id, LOCAL_INDEX};

            pe #(
                .RF_ENTRIES(RF_ENTRIES)
            ) u_pe (
                .clk                 (clk),
                .reset_n             (reset_n),
                .test_mode           (test_mode),
                .pe_index            (pe_index),
                .op_valid            (x_valid),
                .op_data             (pair_op[40*(index/2) +: 40]),
                .ctl_gor             (ctl_gor),
                .cond_true           (cond_true[index]),
                .store_byte          (store_bytes[8*index +: 8]),
                .load_write          (load_write[index]),
                .load_rd             (load_rd),
                .load_byte           (load_bytes[8*index +: 8]),
                .outbox_valid        (outbox_valid[index]),
                .outbox_msg          (outbox_msg[26*index +: 26]),
                .outbox_take         (outbox_take[index]),
                .deliver_first       (deliver_first[index]),
                .deliver_first_entry (deliver_first_entry[21*index +: 21]),
                .deliver_second      (deliver_second[index]),
                .deliver_second_entry(deliver_second_entry[21*index +: 21]),
                .head_valid          (head_valid[index]),
                .head_entry          (head_entry[21*index +: 21]),
                .head_pop            (head_pop[index]),
                .stall_flag          (stall_flag[index]),
                .stall_flag_next     (stall_flag_next[index])
            );

            msg_node u_node (
                .clk                 (clk),
                .reset_n             (reset_n),
                .ctl_stall           (ctl_stall),
                .node_index          (pe_index),
                .eb_in_valid         (eb_valid[index]),
                .eb_in_msg           (eb_msg[26*index +: 26]),
                .wb_in_valid         (wb_valid[index+1]),
                .wb_in_msg           (wb_msg[26*(index+1) +: 26]),
                .eb_out_valid        (eb_valid[index+1]),
                .eb_out_msg          (eb_msg[26*(index+1) +: 26]),
                .wb_out_valid        (wb_valid[index]),
                .wb_out_msg          (wb_msg[26*index +: 26]),
                .outbox_valid        (outbox_valid[index]),
                .outbox_msg          (outbox_msg[26*index +: 26]),
                .outbox_take         (outbox_take[index]),
                .deliver_first       (deliver_first[index]),
                .deliver_first_entry (deliver_first_entry[21*index +: 21]),
                .deliver_second      (deliver_second[index]),
                .deliver_second_entry(deliver_second_entry[21*index +: 21]),
                .drop                (drop[index])
            );
        end
    endgenerate

    // Bus edges
    assign eb_out_valid = eb_valid[8];
    assign eb_out_msg = eb_msg[8*26 +: 26];
    assign wb_out_valid = wb_valid[0];
    assign wb_out_msg = wb_msg[0 +: 26];

    // Receive buffer heads
    genvar head;
    generate
        for (head = 0; head < 4; head = head + 1) begin : g_head
            assign rx0_valid[head] = head_valid[head];
            assign rx0_slot[5*head +: 5] = head_entry[21*head + 16 +: 5];
            assign rx0_data[16*head +: 16] = head_entry[21*head +: 16];
            assign rx1_valid[head] = head_valid[head+4];
            assign rx1_slot[5*head +: 5] = head_entry[21*(head+4) + 16 +: 5];
            assign rx1_data[16*head +: 16] = head_entry[21*(head+4) +: 16];
        end
    endgenerate

    // Memory request, both SRAMs share command and address
    reg        request_cs;
    reg        request_we;
    reg [8:0]  request_addr;
    reg [7:0]  request_wmask;
    reg [63:0] request_wdata;

    always @(posedge clk) begin
        if (!reset_n) begin
            request_cs <= 1'b0;
            request_we <= 1'b0;
        end else begin
            request_cs <= x_valid & (x_load | x_store);
            request_we <= x_valid & x_store;
        end
        request_addr <= x_op[8:0];
        request_wmask <= cond_true;
        request_wdata <= store_bytes;
    end

    assign mem0_cs = request_cs;
    assign mem0_we = request_we;
    assign mem0_addr = request_addr;
    assign mem0_wmask = request_wmask[3:0];
    assign mem0_wdata = request_wdata[31:0];
    assign mem1_cs = request_cs;
    assign mem1_we = request_we;
    assign mem1_addr = request_addr;
    assign mem1_wmask = request_wmask[7:4];
    assign mem1_wdata = request_wdata[63:32];

    // Load pipeline, X+1 to X+3, then the byte register for the write at X+4
    reg [7:0] load_write_1;
    reg [7:0] load_write_2;
    reg [7:0] load_write_3;
    reg [3:0] load_rd_1;
    reg [3:0] load_rd_2;
    reg [3:0] load_rd_3;

    always @(posedge clk) begin
        if (!reset_n) begin
            load_write_1 <= 8'h00;
            load_write_2 <= 8'h00;
            load_write_3 <= 8'h00;
            load_write <= 8'h00;
        end else begin
            load_write_1 <= (x_valid & x_load) ? cond_true : 8'h00;
            load_write_2 <= load_write_1;
            load_write_3 <= load_write_2;
            load_write <= load_write_3;
        end
        load_rd_1 <= x_op[31:28];
        load_rd_2 <= load_rd_1;
        load_rd_3 <= load_rd_2;
        load_rd <= load_rd_3;
        load_bytes <= {mem1_rdata, mem0_rdata};
    end

    // Flags to sync_hub
    assign ctl_stall_req = |stall_flag;
    assign ctl_pending = |(outbox_valid | eb_valid[8:1] | wb_valid[7:0] | head_valid);
    assign ctl_send_busy = |outbox_valid;

    always @(posedge clk) begin
        if (!reset_n)
            ctl_msg_error <= 1'b0;
        else
            ctl_msg_error <= |drop;
    end

    // Scan chains are stitched by the flow
    assign scan_out = 2'b00;

    // Load interlock check: an op in X must not touch a register that a load
    // in X+1 to X+4 is still going to write
    wire x_alu_op = (x_opcode >= OP_ADD) & (x_opcode <= OP_RDACC);
    wire x_reads_a = (x_alu_op & (x_opcode != OP_MOV) & (x_opcode != OP_RDACC)) |
                     (x_opcode == OP_ST) |
                     (x_opcode == OP_SEND);
    wire x_reads_b = (x_op[19:18] == 2'b00) & (x_alu_op | (x_opcode == OP_SEND));
    wire x_writes_d = (x_alu_op & (x_opcode < OP_CMPEQ)) |
                      (x_opcode == OP_RDACC) |
                      (x_opcode == OP_PEID) |
                      (x_opcode == OP_LD);

    wire [15:0] load_target_1 = (|load_write_1) ? (16'h0001 << load_rd_1) : 16'h0000;
    wire [15:0] load_target_2 = (|load_write_2) ? (16'h0001 << load_rd_2) : 16'h0000;
    wire [15:0] load_target_3 = (|load_write_3) ? (16'h0001 << load_rd_3) : 16'h0000;
    wire [15:0] load_target_4 = (|load_write) ? (16'h0001 << load_rd) : 16'h0000;
    wire [15:0] load_targets = (load_target_1 | load_target_2 | load_target_3 | load_target_4) &
                               ~(16'hFFFF << RF_ENTRIES);

    wire x_load_hazard = x_valid &
                         ((x_reads_a & load_targets[x_op[27:24]]) |
                          (x_reads_b & load_targets[x_op[23:20]]) |
                          (x_writes_d & load_targets[x_op[31:28]]));

    // Stall check: a flag raised two cycles ago has reached every PE by now.
    // The next flag value carries the local reset, and our reset register
    // follows the top's by one cycle, so sync_hub's register cannot be held
    // in reset in a cycle where the check applies.
    reg stall_req_last;

    always @(posedge clk)
        stall_req_last <= ctl_stall_req;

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
            load_interlock: assert (!x_load_hazard);
        end
        if (checks_on & stall_req_last & |stall_flag_next) begin
            stall_reaches_array: assert (ctl_stall);
        end
    end

endmodule
