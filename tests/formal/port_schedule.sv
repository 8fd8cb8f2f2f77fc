// Port-0 schedule proof: op_issue, pix_loader and res_reader as the top level wires them
module port_schedule (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         bist_en,

    input  wire         op_valid,
    input  wire [39:0]  op_data,

    input  wire         pix_valid,
    input  wire [31:0]  pix_data,

    input  wire         res_ready,
    input  wire [255:0] lane_words,

    input  wire         stall,
    input  wire         send_busy,
    input  wire         pending_ahead,
    input  wire         cfg_commit_wait,
    input  wire         cfg_error,
    input  wire [127:0] coef,
    input  wire [1:0]   mode,
    input  wire         msg_error
);

    // bist_en is static on the port list, so any value held for the whole run
    reg started = 1'b0;
    reg bist_en_last;

    always @(posedge clk) begin
        started <= 1'b1;
        bist_en_last <= bist_en;
    end

    always @*
        if (started)
            bist_static: assume (bist_en == bist_en_last);

    // Registered reset, as in yaupon_cpa
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    wire       load_row_waiting;
    wire       read_row_waiting;
    wire       port_busy_next;
    wire       load_arm;
    wire       read_arm;
    wire [4:0] arm_line;
    wire       load_line_done;
    wire       read_line_done;
    wire       row_write;

    op_issue u_op_issue (
        .clk              (clk),
        .rst_n            (rst_n),
        .reset_n          (reset_n),
        .test_mode        (test_mode),
        .bist_en          (bist_en),
        .link_valid       (op_valid),
        .link_data        (op_data),
        .link_ready       (),
        .op_valid         (),
        .op_data          (),
        .stall            (stall),
        .send_busy        (send_busy),
        .pending_ahead    (pending_ahead),
        .send_in_flight   (),
        .send_loading     (),
        .own_pending_next (),
        .load_row_waiting (load_row_waiting),
        .read_row_waiting (read_row_waiting),
        .port_busy_next   (port_busy_next),
        .load_arm         (load_arm),
        .read_arm         (read_arm),
        .arm_line         (arm_line),
        .load_line_done   (load_line_done),
        .read_line_done   (read_line_done),
        .cfg_consume      (),
        .cfg_word         (),
        .cfg_commit_wait  (cfg_commit_wait),
        .cfg_error        (cfg_error),
        .coef             (coef),
        .mode             (mode),
        .msg_error        (msg_error),
        .status_load_count(),
        .status_read_count(),
        .status_error     ()
    );

    pix_loader u_pix_loader (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_n       (reset_n),
        .bist_en       (bist_en),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_ready     (),
        .arm           (load_arm),
        .arm_line      (arm_line),
        .port_busy_next(port_busy_next),
        .row_waiting   (load_row_waiting),
        .word_valid    (),
        .word_lane     (),
        .word_set      (),
        .word          (),
        .row_write     (row_write),
        .row_write_set (),
        .row_write_addr(),
        .line_done     (load_line_done)
    );

    res_reader u_res_reader (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_n       (reset_n),
        .bist_en       (bist_en),
        .arm           (read_arm),
        .arm_line      (arm_line),
        .port_busy_next(port_busy_next),
        .row_write     (row_write),
        .row_waiting   (read_row_waiting),
        .row_read      (),
        .row_read_set  (),
        .row_read_addr (),
        .send_set      (),
        .lane_words    (lane_words),
        .res_valid     (),
        .res_data      (),
        .res_ready     (res_ready),
        .line_done     (read_line_done)
    );

    // Invariants
    // Each one is asserted and proved with the block checks, never assumed.
    // Without them PDR did not close the queue checks in 30 minutes, because
    // the counts that they relate change only once per line of 160 words.
    wire checks_on = u_op_issue.checks_on;

    wire [1:0] load_armed = u_pix_loader.armed_count - u_pix_loader.filled_count;
    wire [1:0] load_filled = u_pix_loader.filled_count - u_pix_loader.done_count;
    wire [1:0] load_open = u_pix_loader.armed_count - u_pix_loader.done_count;
    wire [1:0] load_full = u_pix_loader.full;
    wire [1:0] load_waiting = u_pix_loader.waiting;
    wire       load_write_set = u_pix_loader.write_set;
    wire       load_slot_set = u_pix_loader.slot[0];
    wire       load_row_in = u_pix_loader.word_valid & (u_pix_loader.word_lane == 3'd7);
    wire [3:0] load_pipe = {3'd0, u_op_issue.line_d[6]} + {3'd0, u_op_issue.line_x[6]} +
                           {3'd0, u_op_issue.line_x1[6]};

    wire [1:0] read_armed = u_res_reader.armed_count - u_res_reader.selected_count;
    wire [1:0] read_selected = u_res_reader.selected_count - u_res_reader.done_count;
    wire [1:0] read_open = u_res_reader.armed_count - u_res_reader.done_count;
    wire [1:0] read_buffered = u_res_reader.buffered;
    wire [2:0] read_last_flags = u_res_reader.entry_last & ~(3'b111 << read_buffered);
    wire [1:0] read_last_count = {1'b0, read_last_flags[0]} + {1'b0, read_last_flags[1]} +
                                 {1'b0, read_last_flags[2]} +
                                 {1'b0, u_res_reader.in_flight & u_res_reader.in_flight_last};
    wire [3:0] read_pipe = {3'd0, u_op_issue.line_d[5]} + {3'd0, u_op_issue.line_x[5]} +
                           {3'd0, u_op_issue.line_x1[5]};

    always @* begin
        same_reset_seen: assert (u_pix_loader.reset_seen == u_op_issue.reset_seen &&
                                 u_res_reader.reset_seen == u_op_issue.reset_seen);
        same_checks_on: assert (u_pix_loader.checks_on == checks_on && u_res_reader.checks_on == checks_on);

        if (checks_on) begin
            // op link buffer
            next_behind_head: assert (!u_op_issue.next_valid || u_op_issue.head_valid);
            ready_with_room: assert (!u_op_issue.link_ready || !u_op_issue.next_valid);
            one_line_op: assert (!(u_op_issue.line_d[6] && u_op_issue.line_d[5]) &&
                                 !(u_op_issue.line_x[6] && u_op_issue.line_x[5]) &&
                                 !(u_op_issue.line_x1[6] && u_op_issue.line_x1[5]));

            // queue credits against the units' own counts
            load_credit_balance: assert ({2'd0, u_op_issue.load_credit} + load_pipe + {2'd0, load_open} == 4'd2);
            read_credit_balance: assert ({2'd0, u_op_issue.read_credit} + read_pipe + {2'd0, read_open} == 4'd2);

            // loader counts and fill position
            load_counts: assert ({1'b0, load_armed} + {1'b0, load_filled} <= 3'd2 && load_filled <= 2'd1);
            load_slot_range: assert (u_pix_loader.slot <= 5'd19);
            load_idle_position: assert (load_armed != 2'd0 ||
                                        (u_pix_loader.lane == 3'd0 && u_pix_loader.slot == 5'd0));
            load_ready_room: assert (!u_pix_loader.pix_ready ||
                                     (load_armed != 2'd0 && !load_full[load_slot_set]));
            load_word_position: assert (!u_pix_loader.word_valid ||
                                        (u_pix_loader.word_lane + 3'd1 == u_pix_loader.lane &&
                                         u_pix_loader.word_set == (load_slot_set ^ (u_pix_loader.word_lane == 3'd7))));

            // loader row sets, oldest first from write_set
            load_waiting_full: assert ((load_waiting & ~load_full) == 2'b00);
            load_full_not_waiting: assert ((load_full & ~load_waiting) ==
                                           (load_row_in ? (2'b01 << u_pix_loader.word_set) : 2'b00));
            load_set_order: assert (load_full == 2'b11 ? load_slot_set == load_write_set :
                                    load_full == 2'b00 ? load_slot_set == load_write_set :
                                    load_full[load_write_set] && load_slot_set != load_write_set);
            load_write_set_copy: assert (!u_pix_loader.row_write || u_pix_loader.row_write_set == load_write_set);
            load_write_waiting: assert (!u_pix_loader.row_write || load_waiting[load_write_set]);
            load_last_row: assert (!(load_full[0] && u_pix_loader.set_last[0]) &&
                                   {1'b0, load_full[1] && u_pix_loader.set_last[1]} == load_filled);

            // reader counts and output buffer
            read_counts: assert ({1'b0, read_armed} + {1'b0, read_selected} <= 3'd2 && read_selected <= 2'd1);
            read_select_range: assert (u_res_reader.select_slot <= 5'd19);
            read_idle_position: assert (read_armed != 2'd0 ||
                                        (u_res_reader.select_lane == 3'd0 && u_res_reader.select_slot == 5'd0));
            read_buffer_room: assert ({1'b0, read_buffered} + {2'b00, u_res_reader.in_flight} <= 3'd3);
            read_valid_buffered: assert (!u_res_reader.res_valid || read_buffered != 2'd0);
            read_last_words: assert (read_last_count == read_selected);
        end
    end

    // Covers
    // Each one is taken with the checks on, reset released and bist_en low,
    // the states in which the block checks apply. Each task of the .sby file
    // keeps its own covers by name.
    wire cover_on = checks_on & reset_n & ~bist_en;

    wire       read_served = u_res_reader.request & u_res_reader.served;
    wire [2:0] read_wait = u_res_reader.read_wait;
    wire       load_written = u_pix_loader.row_write;
    wire [2:0] load_wait = u_pix_loader.write_wait;
    wire       port_hold = u_op_issue.head_valid & u_op_issue.hold_port & ~u_op_issue.hold_all &
                           ~(u_op_issue.hold_load_use | u_op_issue.hold_rdacc | u_op_issue.hold_send);

    always @* begin
        if (cover_on) begin
            // longest row waits
            read_wait_four: cover (read_served && read_wait == 3'd4);
            load_wait_two: cover (load_written && load_wait == 3'd2);

            // row waits at the bounds of row_read_within_five and row_write_within_four
            read_wait_five: cover (read_served && read_wait == 3'd5);
            load_wait_four: cover (load_written && load_wait == 3'd4);

            // load or store held at I for a waiting row
            port_hold_load_row: cover (port_hold && load_row_waiting && !read_row_waiting);
            port_hold_read_row: cover (port_hold && read_row_waiting && !load_row_waiting);
            port_hold_both_rows: cover (port_hold && load_row_waiting && read_row_waiting &&
                                        !(u_op_issue.memory_d && u_op_issue.memory_x));

            // full queues and buffers
            line_queues_full: cover (load_open == 2'd2 && read_open == 2'd2);
            output_buffer_full: cover (read_buffered == 2'd3);
            link_buffer_full: cover (u_op_issue.next_valid);

            // whole lines
            load_line_complete: cover (load_line_done);
            read_line_complete: cover (read_line_done);
        end
    end

    // Row waits as the schedule keeps them
    // The blocks' own checks allow a reader wait of five and a loader wait of
    // four, one and two cycles more than the schedule ever gives. We assert the
    // real bounds here, so that a schedule one cycle slower fails the proof.
    always @*
        if (checks_on && !bist_en) begin
            read_wait_within_four: assert (read_wait <= 3'd4);
            load_wait_within_two: assert (load_wait <= 3'd2);
        end

`ifdef LINE_COVERS
    // A whole line is some 170 cycles deep, and the solver reaches that depth
    // in about a minute only with the environment fixed. Assumptions can only
    // remove traces, so a line reached under them is reached without them too.
    always @* begin
        line_reset: assume (rst_n == checks_on);
        line_traffic: assume (!bist_en && !stall && pix_valid && res_ready);
        line_ops_only: assume (op_data[39:33] == 7'b0010000);
    end
`endif

endmodule
