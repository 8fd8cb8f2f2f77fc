// Port 0 of one line-memory SRAM with its row and drain logic
//
// Each cycle port 0 serves a PE load or store, a loader row write, a reader
// row read or a message drain write, in that order, and in BIST mode a
// second multiplexer level hands the pins to bist_ctrl. The PE and row
// requests are scheduled by op_issue, the loader and the reader, so only the
// drain has to wait for a free cycle here. Read data is captured at X+2 and
// feeds the partition, the reader's row registers and the BIST compare.
module mem_lane #(
    parameter [2:0] LANE = 3'd0
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,
    input  wire        bist_en,

    // PE requests
    input  wire        pe_cs,
    input  wire        pe_we,
    input  wire [8:0]  pe_addr,
    input  wire [3:0]  pe_wmask,
    input  wire [31:0] pe_wdata,
    output wire [31:0] pe_rdata,

    // loader
    input  wire        load_valid,
    input  wire [2:0]  load_lane,
    input  wire        load_set,
    input  wire [31:0] load_word,
    input  wire        row_write,
    input  wire        row_write_set,
    input  wire [8:0]  row_write_addr,

    // reader
    input  wire        row_read,
    input  wire        row_read_set,
    input  wire [8:0]  row_read_addr,
    input  wire        send_set,
    output wire [31:0] send_word,

    // message drain
    input  wire [3:0]  rx_valid,
    input  wire [19:0] rx_slot,
    input  wire [63:0] rx_data,
    output wire [3:0]  rx_pop,
    input  wire [8:0]  rx_base,
    output wire        drain_busy,

    // BIST
    input  wire        bist_cs,
    input  wire        bist_we,
    input  wire [8:0]  bist_addr,
    input  wire [3:0]  bist_wmask,
    input  wire        bist_data,
    input  wire [3:0]  bist_expect,
    input  wire        bist_compare,
    input  wire        bist_clear,
    output reg         bist_fail,

    // SRAM pins
    output wire        sram_cs,
    output wire        sram_we,
    output wire [3:0]  sram_wmask,
    output wire [8:0]  sram_addr,
    output wire [31:0] sram_wdata,
    input  wire [31:0] sram_rdata
);

    localparam [1:0] DRAIN_IDLE = 2'd0;
    localparam [1:0] DRAIN_LOW  = 2'd1;
    localparam [1:0] DRAIN_HIGH = 2'd2;

    // Loader row registers
    wire [1:0]  load_row_clk;
    reg  [31:0] load_row_0;
    reg  [31:0] load_row_1;

    wire load_here = load_valid & (load_lane == LANE);

    clock_gate u_load_gate_0 (
        .clk        (clk),
        .enable     (load_here & ~load_set),
        .test_enable(test_mode),
        .gated_clk  (load_row_clk[0])
    );

    clock_gate u_load_gate_1 (
        .clk        (clk),
        .enable     (load_here & load_set),
        .test_enable(test_mode),
        .gated_clk  (load_row_clk[1])
    );

    always @(posedge load_row_clk[0])
        load_row_0 <= load_word;

    always @(posedge load_row_clk[1])
        load_row_1 <= load_word;

    // Drain group selection
    reg [1:0]  drain_state;
    reg [3:0]  drain_mask;
    reg [8:0]  drain_addr;

    // We pick the next group in the cycle of the current group's second
    // write, from the heads that this write does not pop, so its first write
    // can take the very next port-0 cycle.
    wire       group_written;
    wire [3:0] candidates = rx_valid & ~(drain_busy ? drain_mask : 4'b0000);

    wire [1:0] first_head = candidates[0] ? 2'd0 :
                            candidates[1] ? 2'd1 :
                            candidates[2] ? 2'd2 : 2'd3;
    wire [4:0] first_slot = rx_slot[5*first_head +: 5];

    wire [3:0] group;

    genvar head;
    generate
        for (head = 0; head < 4; head = head + 1) begin : g_group
            assign group[head] = candidates[head] & (rx_slot[5*head +: 5] == first_slot);
        end
    endgenerate

    wire drain_request = (drain_state == DRAIN_LOW) | (drain_state == DRAIN_HIGH);
    wire drain_grant = drain_request & ~bist_en & ~pe_cs & ~row_write & ~row_read;
    assign group_written = (drain_state == DRAIN_HIGH) & drain_grant;

    always @(posedge clk) begin
        if (!reset_n) begin
            drain_state <= DRAIN_IDLE;
        end else begin
            case (drain_state)
                DRAIN_IDLE:
                    if (|candidates)
                        drain_state <= DRAIN_LOW;
                DRAIN_LOW:
                    if (drain_grant)
                        drain_state <= DRAIN_HIGH;
                default:
                    if (drain_grant)
                        drain_state <= (|candidates) ? DRAIN_LOW : DRAIN_IDLE;
            endcase
        end
    end

    // We fix both addresses and the mask when the group is picked, before
    // its first write, so a head that turns valid later waits for the next
    // group.
    always @(posedge clk) begin
        if ((drain_state == DRAIN_IDLE) | group_written) begin
            drain_mask <= group;
            drain_addr <= rx_base + {4'd0, first_slot};
        end else if ((drain_state == DRAIN_LOW) & drain_grant) begin
            drain_addr <= drain_addr + 9'd20;
        end
    end

    assign rx_pop = group_written ? drain_mask : 4'b0000;
    assign drain_busy = (drain_state == DRAIN_HIGH);

    wire [31:0] drain_low_bytes = {rx_data[55:48], rx_data[39:32], rx_data[23:16], rx_data[7:0]};
    wire [31:0] drain_high_bytes = {rx_data[63:56], rx_data[47:40], rx_data[31:24], rx_data[15:8]};

    // Port-0 arbitration
    reg        port_cs;
    reg        port_we;
    reg [3:0]  port_wmask;
    reg [8:0]  port_addr;
    reg [31:0] port_wdata;

    always @* begin
        port_cs = 1'b1;
        port_we = 1'b1;
        port_wmask = 4'b1111;
        port_addr = row_write_addr;
        port_wdata = row_write_set ? load_row_1 : load_row_0;
        if (pe_cs) begin
            port_we = pe_we;
            port_wmask = pe_wmask;
            port_addr = pe_addr;
            port_wdata = pe_wdata;
        end else if (row_write) begin
            port_we = 1'b1;
        end else if (row_read) begin
            port_we = 1'b0;
            port_addr = row_read_addr;
        end else if (drain_request) begin
            port_wmask = drain_mask;
            port_addr = drain_addr;
            port_wdata = (drain_state == DRAIN_HIGH) ? drain_high_bytes : drain_low_bytes;
        end else begin
            port_cs = 1'b0;
        end
    end

    // BIST multiplexer
    assign sram_cs = bist_en ? bist_cs : port_cs;
    assign sram_we = bist_en ? bist_we : port_we;
    assign sram_wmask = bist_en ? bist_wmask : port_wmask;
    assign sram_addr = bist_en ? bist_addr : port_addr;
    assign sram_wdata = bist_en ? {32{bist_data}} : port_wdata;

    // Read capture at X+2. In test mode it takes a compression of our own
    // SRAM input pins, so scan observes the logic that ends at the macro.
    reg         read_last;
    wire        capture_clk;
    reg  [31:0] capture;

    wire [31:0] pin_signature = sram_wdata ^ {17'd0, sram_cs, sram_we, sram_wmask, sram_addr};

    always @(posedge clk) begin
        if (!reset_n)
            read_last <= 1'b0;
        else
            read_last <= sram_cs & ~sram_we;
    end

    clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_last),
        .test_enable(test_mode),
        .gated_clk  (capture_clk)
    );

    always @(posedge capture_clk)
        capture <= test_mode ? pin_signature : sram_rdata;

    assign pe_rdata = capture;

    // Reader row registers
    reg [1:0]   reader_fill_1;
    reg [1:0]   reader_fill_2;
    wire [1:0]  reader_row_clk;
    reg  [31:0] reader_row_0;
    reg  [31:0] reader_row_1;

    wire reader_served = row_read & ~row_write & ~pe_cs & ~bist_en;

    always @(posedge clk) begin
        if (!reset_n) begin
            reader_fill_1 <= 2'b00;
            reader_fill_2 <= 2'b00;
        end else begin
            reader_fill_1 <= {reader_served & row_read_set, reader_served & ~row_read_set};
            reader_fill_2 <= reader_fill_1;
        end
    end

    clock_gate u_reader_gate_0 (
        .clk        (clk),
        .enable     (reader_fill_2[0]),
        .test_enable(test_mode),
        .gated_clk  (reader_row_clk[0])
    );

    clock_gate u_reader_gate_1 (
        .clk        (clk),
        .enable     (reader_fill_2[1]),
        .test_enable(test_mode),
        .gated_clk  (reader_row_clk[1])
    );

    always @(posedge reader_row_clk[0])
        reader_row_0 <= capture;

    always @(posedge reader_row_clk[1])
        reader_row_1 <= capture;

    assign send_word = send_set ? reader_row_1 : reader_row_0;

    // BIST compare
    wire [31:0] expected = {{8{bist_expect[3]}}, {8{bist_expect[2]}}, {8{bist_expect[1]}}, {8{bist_expect[0]}}};

    always @(posedge clk) begin
        if (!reset_n)
            bist_fail <= 1'b0;
        else if (bist_clear)
            bist_fail <= 1'b0;
        else if (bist_compare & (capture != expected))
            bist_fail <= 1'b1;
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
            port_rows_scheduled: assert (!(pe_cs & (row_write | row_read)));
            port_bist_alone: assert (!(bist_en & pe_cs));
            drain_pops_valid: assert ((rx_pop & ~rx_valid) == 4'b0000);
            drain_group_held: assert (!drain_request | ((rx_valid & drain_mask) == drain_mask));
        end
    end

endmodule
