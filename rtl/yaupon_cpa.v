// Yaupon-CPA top level with the line memory and the array control around
// four copies of the hardened partition
module yaupon_cpa (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pix_valid,
    input  wire [31:0] pix_data,
    output wire        pix_ready,

    input  wire        op_valid,
    input  wire [39:0] op_data,
    output wire        op_ready,

    output wire        res_valid,
    output wire [31:0] res_data,
    input  wire        res_ready,

    output wire        status_pending,
    output wire        status_stall,
    output wire [7:0]  status_load_count,
    output wire [7:0]  status_read_count,
    output wire [2:0]  status_error,

    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out,
    input  wire        test_mode,

    input  wire        bist_en,
    input  wire        bist_start,
    output wire        bist_done,
    output wire [7:0]  bist_fail
);

    // Registered reset for the partitions and our own logic. The output
    // registers also take the raw rst_n, since they must read zero from the
    // first edge that samples it low.
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // Broadcast op and array control
    wire        issue_valid;
    wire [39:0] issue_data;
    wire        ctl_stall;
    wire        ctl_gor;
    wire [3:0]  stall_request;
    wire [3:0]  partition_pending;
    wire [3:0]  partition_send_busy;
    wire [3:0]  msg_error;
    wire [7:0]  drain_busy;
    wire        send_busy;
    wire        pending_ahead;
    wire        send_in_flight;
    wire        send_loading;
    wire        own_pending_next;

    // Partition north edges
    wire [7:0]     pe_cs;
    wire [7:0]     pe_we;
    wire [71:0]    pe_addr;
    wire [31:0]    pe_wmask;
    wire [255:0]   pe_wdata;
    wire [255:0]   pe_rdata;
    wire [31:0]    rx_valid;
    wire [159:0]   rx_slot;
    wire [511:0]   rx_data;
    wire [31:0]    rx_pop;

    // Message bus between partitions
    wire [4:0]      eb_valid;
    wire [129:0]    eb_msg;
    wire [4:0]      wb_valid;
    wire [129:0]    wb_msg;

    assign eb_valid[0] = 1'b0;
    assign eb_msg[25:0] = 26'd0;
    assign wb_valid[4] = 1'b0;
    assign wb_msg[129:104] = 26'd0;

    // Scan chains 0 to 7 pass through the partitions. The flow stitches
    // chains 8 and 9 over our own flops.
    wire [7:0] partition_scan_out;

    assign scan_out = {2'b00, partition_scan_out};

    pe_cluster u_cluster_0 (
        .clk          (clk),
        .rst_n        (reset_n),
        .op_valid     (issue_valid),
        .op_data      (issue_data),
        .ctl_stall    (ctl_stall),
        .ctl_gor      (ctl_gor),
        .ctl_stall_req(stall_request[0]),
        .ctl_pending  (partition_pending[0]),
        .ctl_send_busy(partition_send_busy[0]),
        .ctl_msg_error(msg_error[0]),
        .part_id      (2'd0),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (partition_scan_out[1:0]),
        .test_mode    (test_mode),
        .mem0_cs      (pe_cs[0]),
        .mem0_we      (pe_we[0]),
        .mem0_addr    (pe_addr[8:0]),
        .mem0_wmask   (pe_wmask[3:0]),
        .mem0_wdata   (pe_wdata[31:0]),
        .mem0_rdata   (pe_rdata[31:0]),
        .rx0_valid    (rx_valid[3:0]),
        .rx0_slot     (rx_slot[19:0]),
        .rx0_data     (rx_data[63:0]),
        .rx0_pop      (rx_pop[3:0]),
        .mem1_cs      (pe_cs[1]),
        .mem1_we      (pe_we[1]),
        .mem1_addr    (pe_addr[17:9]),
        .mem1_wmask   (pe_wmask[7:4]),
        .mem1_wdata   (pe_wdata[63:32]),
        .mem1_rdata   (pe_rdata[63:32]),
        .rx1_valid    (rx_valid[7:4]),
        .rx1_slot     (rx_slot[39:20]),
        .rx1_data     (rx_data[127:64]),
        .rx1_pop      (rx_pop[7:4]),
        .eb_in_valid  (eb_valid[0]),
        .eb_in_msg    (eb_msg[25:0]),
        .wb_out_valid (wb_valid[0]),
        .wb_out_msg   (wb_msg[25:0]),
        .eb_out_valid (eb_valid[1]),
        .eb_out_msg   (eb_msg[51:26]),
        .wb_in_valid  (wb_valid[1]),
        .wb_in_msg    (wb_msg[51:26])
    );

    pe_cluster u_cluster_1 (
        .clk          (clk),
        .rst_n        (reset_n),
        .op_valid     (issue_valid),
        .op_data      (issue_data),
        .ctl_stall    (ctl_stall),
        .ctl_gor      (ctl_gor),
        .ctl_stall_req(stall_request[1]),
        .ctl_pending  (partition_pending[1]),
        .ctl_send_busy(partition_send_busy[1]),
        .ctl_msg_error(msg_error[1]),
        .part_id      (2'd1),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (partition_scan_out[3:2]),
        .test_mode    (test_mode),
        .mem0_cs      (pe_cs[2]),
        .mem0_we      (pe_we[2]),
        .mem0_addr    (pe_addr[26:18]),
        .mem0_wmask   (pe_wmask[11:8]),
        .mem0_wdata   (pe_wdata[95:64]),
        .mem0_rdata   (pe_rdata[95:64]),
        .rx0_valid    (rx_valid[11:8]),
        .rx0_slot     (rx_slot[59:40]),
        .rx0_data     (rx_data[191:128]),
        .rx0_pop      (rx_pop[11:8]),
        .mem1_cs      (pe_cs[3]),
        .mem1_we      (pe_we[3]),
        .mem1_addr    (pe_addr[35:27]),
        .mem1_wmask   (pe_wmask[15:12]),
        .mem1_wdata   (pe_wdata[127:96]),
        .mem1_rdata   (pe_rdata[127:96]),
        .rx1_valid    (rx_valid[15:12]),
        .rx1_slot     (rx_slot[79:60]),
        .rx1_data     (rx_data[255:192]),
        .rx1_pop      (rx_pop[15:12]),
        .eb_in_valid  (eb_valid[1]),
        .eb_in_msg    (eb_msg[51:26]),
        .wb_out_valid (wb_valid[1]),
        .wb_out_msg   (wb_msg[51:26]),
        .eb_out_valid (eb_valid[2]),
        .eb_out_msg   (eb_msg[77:52]),
        .wb_in_valid  (wb_valid[2]),
        .wb_in_msg    (wb_msg[77:52])
    );

    pe_cluster u_cluster_2 (
        .clk          (clk),
        .rst_n        (reset_n),
        .op_valid     (issue_valid),
        .op_data      (issue_data),
        .ctl_stall    (ctl_stall),
        .ctl_gor      (ctl_gor),
        .ctl_stall_req(stall_request[2]),
        .ctl_pending  (partition_pending[2]),
        .ctl_send_busy(partition_send_busy[2]),
        .ctl_msg_error(msg_error[2]),
        .part_id      (2'd2),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (partition_scan_out[5:4]),
        .test_mode    (test_mode),
        .mem0_cs      (pe_cs[4]),
        .mem0_we      (pe_we[4]),
        .mem0_addr    (pe_addr[44:36]),
        .mem0_wmask   (pe_wmask[19:16]),
        .mem0_wdata   (pe_wdata[159:128]),
        .mem0_rdata   (pe_rdata[159:128]),
        .rx0_valid    (rx_valid[19:16]),
        .rx0_slot     (rx_slot[99:80]),
        .rx0_data     (rx_data[319:256]),
        .rx0_pop      (rx_pop[19:16]),
        .mem1_cs      (pe_cs[5]),
        .mem1_we      (pe_we[5]),
        .mem1_addr    (pe_addr[53:45]),
        .mem1_wmask   (pe_wmask[23:20]),
        .mem1_wdata   (pe_wdata[191:160]),
        .mem1_rdata   (pe_rdata[191:160]),
        .rx1_valid    (rx_valid[23:20]),
        .rx1_slot     (rx_slot[119:100]),
        .rx1_data     (rx_data[383:320]),
        .rx1_pop      (rx_pop[23:20]),
        .eb_in_valid  (eb_valid[2]),
        .eb_in_msg    (eb_msg[77:52]),
        .wb_out_valid (wb_valid[2]),
        .wb_out_msg   (wb_msg[77:52]),
        .eb_out_valid (eb_valid[3]),
        .eb_out_msg   (eb_msg[103:78]),
        .wb_in_valid  (wb_valid[3]),
        .wb_in_msg    (wb_msg[103:78])
    );

    pe_cluster u_cluster_3 (
        .clk          (clk),
        .rst_n        (reset_n),
        .op_valid     (issue_valid),
        .op_data      (issue_data),
        .ctl_stall    (ctl_stall),
        .ctl_gor      (ctl_gor),
        .ctl_stall_req(stall_request[3]),
        .ctl_pending  (partition_pending[3]),
        .ctl_send_busy(partition_send_busy[3]),
        .ctl_msg_error(msg_error[3]),
        .part_id      (2'd3),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (partition_scan_out[7:6]),
        .test_mode    (test_mode),
        .mem0_cs      (pe_cs[6]),
        .mem0_we      (pe_we[6]),
        .mem0_addr    (pe_addr[62:54]),
        .mem0_wmask   (pe_wmask[27:24]),
        .mem0_wdata   (pe_wdata[223:192]),
        .mem0_rdata   (pe_rdata[223:192]),
        .rx0_valid    (rx_valid[27:24]),
        .rx0_slot     (rx_slot[139:120]),
        .rx0_data     (rx_data[447:384]),
        .rx0_pop      (rx_pop[27:24]),
        .mem1_cs      (pe_cs[7]),
        .mem1_we      (pe_we[7]),
        .mem1_addr    (pe_addr[71:63]),
        .mem1_wmask   (pe_wmask[31:28]),
        .mem1_wdata   (pe_wdata[255:224]),
        .mem1_rdata   (pe_rdata[255:224]),
        .rx1_valid    (rx_valid[31:28]),
        .rx1_slot     (rx_slot[159:140]),
        .rx1_data     (rx_data[511:448]),
        .rx1_pop      (rx_pop[31:28]),
        .eb_in_valid  (eb_valid[3]),
        .eb_in_msg    (eb_msg[103:78]),
        .wb_out_valid (wb_valid[3]),
        .wb_out_msg   (wb_msg[103:78]),
        .eb_out_valid (eb_valid[4]),
        .eb_out_msg   (eb_msg[129:104]),
        .wb_in_valid  (wb_valid[4]),
        .wb_in_msg    (wb_msg[129:104])
    );

    // Op link, configuration and array control
    wire         cfg_consume;
    wire [39:0]  cfg_word;
    wire         cfg_commit_wait;
    wire         cfg_error;
    wire [127:0] coef;
    wire [1:0]   mode;
    wire [8:0]   rx_base;
    wire         load_row_waiting;
    wire         read_row_waiting;
    wire         port_busy_next;
    wire         load_arm;
    wire         read_arm;
    wire [4:0]   arm_line;
    wire         load_line_done;
    wire         read_line_done;

    op_issue u_op_issue (
        .clk              (clk),
        .rst_n            (rst_n),
        .reset_n          (reset_n),
        .test_mode        (test_mode),
        .bist_en          (bist_en),
        .link_valid       (op_valid),
        .link_data        (op_data),
        .link_ready       (op_ready),
        .op_valid         (issue_valid),
        .op_data          (issue_data),
        .stall            (ctl_stall),
        .send_busy        (send_busy),
        .pending_ahead    (pending_ahead),
        .send_in_flight   (send_in_flight),
        .send_loading     (send_loading),
        .own_pending_next (own_pending_next),
        .load_row_waiting (load_row_waiting),
        .read_row_waiting (read_row_waiting),
        .port_busy_next   (port_busy_next),
        .load_arm         (load_arm),
        .read_arm         (read_arm),
        .arm_line         (arm_line),
        .load_line_done   (load_line_done),
        .read_line_done   (read_line_done),
        .cfg_consume      (cfg_consume),
        .cfg_word         (cfg_word),
        .cfg_commit_wait  (cfg_commit_wait),
        .cfg_error        (cfg_error),
        .coef             (coef),
        .mode             (mode),
        .msg_error        (|msg_error),
        .status_load_count(status_load_count),
        .status_read_count(status_read_count),
        .status_error     (status_error)
    );

    cfg_decoder u_cfg_decoder (
        .clk        (clk),
        .reset_n    (reset_n),
        .test_mode  (test_mode),
        .consume    (cfg_consume),
        .word       (cfg_word),
        .commit_wait(cfg_commit_wait),
        .error      (cfg_error),
        .coef       (coef),
        .mode       (mode),
        .rx_base    (rx_base)
    );

    sync_hub u_sync_hub (
        .clk                (clk),
        .rst_n              (rst_n),
        .reset_n            (reset_n),
        .stall_request      (stall_request),
        .partition_pending  (partition_pending),
        .partition_send_busy(partition_send_busy),
        .drain_busy         (drain_busy),
        .send_in_flight     (send_in_flight),
        .send_loading       (send_loading),
        .own_pending_next   (own_pending_next),
        .ctl_stall          (ctl_stall),
        .ctl_gor            (ctl_gor),
        .send_busy          (send_busy),
        .pending_ahead      (pending_ahead),
        .status_pending     (status_pending),
        .status_stall       (status_stall)
    );

    // Loader and reader
    wire        load_word_valid;
    wire [2:0]  load_word_lane;
    wire        load_word_set;
    wire [31:0] load_word;
    wire        row_write;
    wire        row_write_set;
    wire [8:0]  row_write_addr;
    wire        row_read;
    wire        row_read_set;
    wire [8:0]  row_read_addr;
    wire        send_set;
    wire [255:0] lane_words;

    pix_loader u_pix_loader (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_n       (reset_n),
        .bist_en       (bist_en),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_ready     (pix_ready),
        .arm           (load_arm),
        .arm_line      (arm_line),
        .port_busy_next(port_busy_next),
        .row_waiting   (load_row_waiting),
        .word_valid    (load_word_valid),
        .word_lane     (load_word_lane),
        .word_set      (load_word_set),
        .word          (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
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
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .lane_words    (lane_words),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (res_ready),
        .line_done     (read_line_done)
    );

    // Memory BIST
    wire       bist_cs;
    wire       bist_we;
    wire [8:0] bist_addr;
    wire [3:0] bist_wmask;
    wire       bist_data;
    wire [3:0] bist_expect;
    wire       bist_compare;
    wire       bist_clear;
    wire [7:0] lane_fail;

    bist_ctrl u_bist_ctrl (
        .clk         (clk),
        .rst_n       (rst_n),
        .reset_n     (reset_n),
        .bist_en     (bist_en),
        .bist_start  (bist_start),
        .bist_cs     (bist_cs),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wmask  (bist_wmask),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .lane_fail   (lane_fail),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // Line memory lanes and their SRAMs
    wire [7:0]      sram_cs;
    wire [7:0]      sram_we;
    wire [31:0]     sram_wmask;
    wire [71:0]     sram_addr;
    wire [255:0]    sram_wdata;
    wire [255:0]    sram_rdata;

    mem_lane #(
        .LANE(3'd0)
    ) u_lane_0 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[0]),
        .pe_we         (pe_we[0]),
        .pe_addr       (pe_addr[8:0]),
        .pe_wmask      (pe_wmask[3:0]),
        .pe_wdata      (pe_wdata[31:0]),
        .pe_rdata      (pe_rdata[31:0]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[31:0]),
        .rx_valid      (rx_valid[3:0]),
        .rx_slot       (rx_slot[19:0]),
        .rx_data       (rx_data[63:0]),
        .rx_pop        (rx_pop[3:0]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[0]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[0]),
        .sram_cs       (sram_cs[0]),
        .sram_we       (sram_we[0]),
        .sram_wmask    (sram_wmask[3:0]),
        .sram_addr     (sram_addr[8:0]),
        .sram_wdata    (sram_wdata[31:0]),
        .sram_rdata    (sram_rdata[31:0])
    );

    sram_512x32 u_mem_0 (
        .clk  (clk),
        .cs   (sram_cs[0]),
        .we   (sram_we[0]),
        .wmask(sram_wmask[3:0]),
        .addr (sram_addr[8:0]),
        .wdata(sram_wdata[31:0]),
        .rdata(sram_rdata[31:0])
    );

    mem_lane #(
        .LANE(3'd1)
    ) u_lane_1 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[1]),
        .pe_we         (pe_we[1]),
        .pe_addr       (pe_addr[17:9]),
        .pe_wmask      (pe_wmask[7:4]),
        .pe_wdata      (pe_wdata[63:32]),
        .pe_rdata      (pe_rdata[63:32]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[63:32]),
        .rx_valid      (rx_valid[7:4]),
        .rx_slot       (rx_slot[39:20]),
        .rx_data       (rx_data[127:64]),
        .rx_pop        (rx_pop[7:4]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[1]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[1]),
        .sram_cs       (sram_cs[1]),
        .sram_we       (sram_we[1]),
        .sram_wmask    (sram_wmask[7:4]),
        .sram_addr     (sram_addr[17:9]),
        .sram_wdata    (sram_wdata[63:32]),
        .sram_rdata    (sram_rdata[63:32])
    );

    sram_512x32 u_mem_1 (
        .clk  (clk),
        .cs   (sram_cs[1]),
        .we   (sram_we[1]),
        .wmask(sram_wmask[7:4]),
        .addr (sram_addr[17:9]),
        .wdata(sram_wdata[63:32]),
        .rdata(sram_rdata[63:32])
    );

    mem_lane #(
        .LANE(3'd2)
    ) u_lane_2 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[2]),
        .pe_we         (pe_we[2]),
        .pe_addr       (pe_addr[26:18]),
        .pe_wmask      (pe_wmask[11:8]),
        .pe_wdata      (pe_wdata[95:64]),
        .pe_rdata      (pe_rdata[95:64]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[95:64]),
        .rx_valid      (rx_valid[11:8]),
        .rx_slot       (rx_slot[59:40]),
        .rx_data       (rx_data[191:128]),
        .rx_pop        (rx_pop[11:8]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[2]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[2]),
        .sram_cs       (sram_cs[2]),
        .sram_we       (sram_we[2]),
        .sram_wmask    (sram_wmask[11:8]),
        .sram_addr     (sram_addr[26:18]),
        .sram_wdata    (sram_wdata[95:64]),
        .sram_rdata    (sram_rdata[95:64])
    );

    sram_512x32 u_mem_2 (
        .clk  (clk),
        .cs   (sram_cs[2]),
        .we   (sram_we[2]),
        .wmask(sram_wmask[11:8]),
        .addr (sram_addr[26:18]),
        .wdata(sram_wdata[95:64]),
        .rdata(sram_rdata[95:64])
    );

    mem_lane #(
        .LANE(3'd3)
    ) u_lane_3 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[3]),
        .pe_we         (pe_we[3]),
        .pe_addr       (pe_addr[35:27]),
        .pe_wmask      (pe_wmask[15:12]),
        .pe_wdata      (pe_wdata[127:96]),
        .pe_rdata      (pe_rdata[127:96]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[127:96]),
        .rx_valid      (rx_valid[15:12]),
        .rx_slot       (rx_slot[79:60]),
        .rx_data       (rx_data[255:192]),
        .rx_pop        (rx_pop[15:12]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[3]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[3]),
        .sram_cs       (sram_cs[3]),
        .sram_we       (sram_we[3]),
        .sram_wmask    (sram_wmask[15:12]),
        .sram_addr     (sram_addr[35:27]),
        .sram_wdata    (sram_wdata[127:96]),
        .sram_rdata    (sram_rdata[127:96])
    );

    sram_512x32 u_mem_3 (
        .clk  (clk),
        .cs   (sram_cs[3]),
        .we   (sram_we[3]),
        .wmask(sram_wmask[15:12]),
        .addr (sram_addr[35:27]),
        .wdata(sram_wdata[127:96]),
        .rdata(sram_rdata[127:96])
    );

    mem_lane #(
        .LANE(3'd4)
    ) u_lane_4 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[4]),
        .pe_we         (pe_we[4]),
        .pe_addr       (pe_addr[44:36]),
        .pe_wmask      (pe_wmask[19:16]),
        .pe_wdata      (pe_wdata[159:128]),
        .pe_rdata      (pe_rdata[159:128]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[159:128]),
        .rx_valid      (rx_valid[19:16]),
        .rx_slot       (rx_slot[99:80]),
        .rx_data       (rx_data[319:256]),
        .rx_pop        (rx_pop[19:16]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[4]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[4]),
        .sram_cs       (sram_cs[4]),
        .sram_we       (sram_we[4]),
        .sram_wmask    (sram_wmask[19:16]),
        .sram_addr     (sram_addr[44:36]),
        .sram_wdata    (sram_wdata[159:128]),
        .sram_rdata    (sram_rdata[159:128])
    );

    sram_512x32 u_mem_4 (
        .clk  (clk),
        .cs   (sram_cs[4]),
        .we   (sram_we[4]),
        .wmask(sram_wmask[19:16]),
        .addr (sram_addr[44:36]),
        .wdata(sram_wdata[159:128]),
        .rdata(sram_rdata[159:128])
    );

    mem_lane #(
        .LANE(3'd5)
    ) u_lane_5 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[5]),
        .pe_we         (pe_we[5]),
        .pe_addr       (pe_addr[53:45]),
        .pe_wmask      (pe_wmask[23:20]),
        .pe_wdata      (pe_wdata[191:160]),
        .pe_rdata      (pe_rdata[191:160]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[191:160]),
        .rx_valid      (rx_valid[23:20]),
        .rx_slot       (rx_slot[119:100]),
        .rx_data       (rx_data[383:320]),
        .rx_pop        (rx_pop[23:20]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[5]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[5]),
        .sram_cs       (sram_cs[5]),
        .sram_we       (sram_we[5]),
        .sram_wmask    (sram_wmask[23:20]),
        .sram_addr     (sram_addr[53:45]),
        .sram_wdata    (sram_wdata[191:160]),
        .sram_rdata    (sram_rdata[191:160])
    );

    sram_512x32 u_mem_5 (
        .clk  (clk),
        .cs   (sram_cs[5]),
        .we   (sram_we[5]),
        .wmask(sram_wmask[23:20]),
        .addr (sram_addr[53:45]),
        .wdata(sram_wdata[191:160]),
        .rdata(sram_rdata[191:160])
    );

    mem_lane #(
        .LANE(3'd6)
    ) u_lane_6 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[6]),
        .pe_we         (pe_we[6]),
        .pe_addr       (pe_addr[62:54]),
        .pe_wmask      (pe_wmask[27:24]),
        .pe_wdata      (pe_wdata[223:192]),
        .pe_rdata      (pe_rdata[223:192]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[223:192]),
        .rx_valid      (rx_valid[27:24]),
        .rx_slot       (rx_slot[139:120]),
        .rx_data       (rx_data[447:384]),
        .rx_pop        (rx_pop[27:24]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[6]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[6]),
        .sram_cs       (sram_cs[6]),
        .sram_we       (sram_we[6]),
        .sram_wmask    (sram_wmask[27:24]),
        .sram_addr     (sram_addr[62:54]),
        .sram_wdata    (sram_wdata[223:192]),
        .sram_rdata    (sram_rdata[223:192])
    );

    sram_512x32 u_mem_6 (
        .clk  (clk),
        .cs   (sram_cs[6]),
        .we   (sram_we[6]),
        .wmask(sram_wmask[27:24]),
        .addr (sram_addr[62:54]),
        .wdata(sram_wdata[223:192]),
        .rdata(sram_rdata[223:192])
    );

    mem_lane #(
        .LANE(3'd7)
    ) u_lane_7 (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .pe_cs         (pe_cs[7]),
        .pe_we         (pe_we[7]),
        .pe_addr       (pe_addr[71:63]),
        .pe_wmask      (pe_wmask[31:28]),
        .pe_wdata      (pe_wdata[255:224]),
        .pe_rdata      (pe_rdata[255:224]),
        .load_valid    (load_word_valid),
        .load_lane     (load_word_lane),
        .load_set      (load_word_set),
        .load_word     (load_word),
        .row_write     (row_write),
        .row_write_set (row_write_set),
        .row_write_addr(row_write_addr),
        .row_read      (row_read),
        .row_read_set  (row_read_set),
        .row_read_addr (row_read_addr),
        .send_set      (send_set),
        .send_word     (lane_words[255:224]),
        .rx_valid      (rx_valid[31:28]),
        .rx_slot       (rx_slot[159:140]),
        .rx_data       (rx_data[511:448]),
        .rx_pop        (rx_pop[31:28]),
        .rx_base       (rx_base),
        .drain_busy    (drain_busy[7]),
        .bist_cs       (bist_cs),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wmask    (bist_wmask),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_fail     (lane_fail[7]),
        .sram_cs       (sram_cs[7]),
        .sram_we       (sram_we[7]),
        .sram_wmask    (sram_wmask[31:28]),
        .sram_addr     (sram_addr[71:63]),
        .sram_wdata    (sram_wdata[255:224]),
        .sram_rdata    (sram_rdata[255:224])
    );

    sram_512x32 u_mem_7 (
        .clk  (clk),
        .cs   (sram_cs[7]),
        .we   (sram_we[7]),
        .wmask(sram_wmask[31:28]),
        .addr (sram_addr[71:63]),
        .wdata(sram_wdata[255:224]),
        .rdata(sram_rdata[255:224])
    );

endmodule
