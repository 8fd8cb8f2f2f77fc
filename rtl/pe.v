// Processing element: register file, ALU, flag, MAC, outbox and receive buffer.
//
// The op in the partition's op register executes here in X: we read both
// operands, compute the result and write it back at the end of the same
// cycle. MUL and MAC multiply in X and accumulate in X+1. The load byte
// arrives from the partition at X+4 on a second write port, and messages
// enter the five-entry receive buffer from the bus node.
module pe #(
    parameter RF_ENTRIES = 8
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,
    input  wire [4:0]  pe_index,

    input  wire        op_valid,
    input  wire [39:0] op_data,
    input  wire        ctl_gor,
    output wire        cond_true,
    output wire [7:0]  store_byte,

    input  wire        load_write,
    input  wire [3:0]  load_rd,
    input  wire [7:0]  load_byte,

    output reg         outbox_valid,
    output reg  [25:0] outbox_msg,
    input  wire        outbox_take,

    input  wire        deliver_first,
    input  wire [20:0] deliver_first_entry,
    input  wire        deliver_second,
    input  wire [20:0] deliver_second_entry,
    output wire        head_valid,
    output wire [20:0] head_entry,
    input  wire        head_pop,

    output reg         stall_flag,
    output wire        stall_flag_next
);

    localparam [5:0] OP_ADD    = 6'h01;
    localparam [5:0] OP_SUB    = 6'h02;
    localparam [5:0] OP_AND    = 6'h03;
    localparam [5:0] OP_OR     = 6'h04;
    localparam [5:0] OP_XOR    = 6'h05;
    localparam [5:0] OP_SHL    = 6'h06;
    localparam [5:0] OP_SHR    = 6'h07;
    localparam [5:0] OP_SRA    = 6'h08;
    localparam [5:0] OP_MIN    = 6'h09;
    localparam [5:0] OP_MAX    = 6'h0A;
    localparam [5:0] OP_ABSD   = 6'h0B;
    localparam [5:0] OP_MOV    = 6'h0C;
    localparam [5:0] OP_CMPEQ  = 6'h0D;
    localparam [5:0] OP_CMPLT  = 6'h0E;
    localparam [5:0] OP_CMPLTU = 6'h0F;
    localparam [5:0] OP_MUL    = 6'h10;
    localparam [5:0] OP_MAC    = 6'h11;
    localparam [5:0] OP_RDACC  = 6'h12;
    localparam [5:0] OP_PEID   = 6'h13;
    localparam [5:0] OP_SEND   = 6'h16;

    localparam [2:0] BUFFER_DEPTH = 3'd5;

    // Op fields
    wire        accsat_mode = op_data[39];
    wire        sat_mode    = op_data[38];
    wire [5:0]  opcode      = op_data[37:32];
    wire [3:0]  rd          = op_data[31:28];
    wire [3:0]  ra          = op_data[27:24];
    wire [3:0]  rb          = op_data[23:20];
    wire [1:0]  bsel        = op_data[19:18];
    wire [1:0]  cond        = op_data[17:16];
    wire [15:0] imm         = op_data[15:0];

    // Condition
    reg flag;

    assign cond_true = (cond == 2'b00) |
                       (cond == 2'b01 & flag) |
                       (cond == 2'b10 & ~flag) |
                       (cond == 2'b11 & ctl_gor);

    wire op_enabled = op_valid & cond_true;

    // Register file read
    wire [16*RF_ENTRIES-1:0] register_bits;

    reg [15:0] operand_a;
    reg [15:0] register_b;
    integer read_index;

    always @* begin
        operand_a = 16'h0000;
        register_b = 16'h0000;
        for (read_index = 0; read_index < RF_ENTRIES; read_index = read_index + 1) begin
            if (ra == read_index[3:0])
                operand_a = register_bits[16*read_index +: 16];
            if (rb == read_index[3:0])
                register_b = register_bits[16*read_index +: 16];
        end
    end

    wire [15:0] operand_b = (bsel == 2'b00) ? register_b : imm;

    assign store_byte = operand_a[7:0];

    // Adders; ADD and SUB get an adder each, so the opcode selects only
    // their results and never the operand
    wire [16:0] wide_a = {operand_a[15], operand_a};
    wire [16:0] wide_b = {operand_b[15], operand_b};
    wire [16:0] sum = wide_a + wide_b;
    wire [16:0] difference = wide_a - wide_b;
    wire [15:0] reverse_difference = operand_b - operand_a;

    wire less_signed = difference[16];
    wire less_unsigned = (operand_a[15] ^ operand_b[15]) ? operand_b[15] : difference[16];
    wire equal = (operand_a == operand_b);

    // On overflow the true result has the sign of A, for ADD and SUB alike,
    // so the limit does not wait for the adder
    wire [16:0] add_result = (opcode == OP_ADD) ? sum : difference;
    wire        overflow = add_result[16] ^ add_result[15];
    wire [15:0] limit = operand_a[15] ? 16'h8000 : 16'h7FFF;
    wire [15:0] add_saturated = (sat_mode & overflow) ? limit : add_result[15:0];

    wire [15:0] absolute_difference = difference[16] ? reverse_difference : difference[15:0];

    // Shifters; SHR and SRA share one, with the fill bit chosen by the opcode
    wire [3:0]  shift = operand_b[3:0];
    wire        shift_fill = (opcode == OP_SRA) & operand_a[15];
    wire [15:0] shifted_left = operand_a << shift;
    wire [15:0] right_by_1 = shift[0] ? {shift_fill, operand_a[15:1]} : operand_a;
    wire [15:0] right_by_2 = shift[1] ? {{2{shift_fill}}, right_by_1[15:2]} : right_by_1;
    wire [15:0] right_by_4 = shift[2] ? {{4{shift_fill}}, right_by_2[15:4]} : right_by_2;
    wire [15:0] shifted_right = shift[3] ? {{8{shift_fill}}, right_by_4[15:8]} : right_by_4;

    // Accumulator read
    reg [23:0] accumulator;

    wire [23:0] accumulator_shifted = $signed(accumulator) >>> shift;
    wire        accumulator_in_range = (accumulator_shifted[23:15] == {9{accumulator_shifted[15]}});
    wire [15:0] accumulator_limit = accumulator_shifted[23] ? 16'h8000 : 16'h7FFF;
    wire [15:0] accumulator_result = (accsat_mode & ~accumulator_in_range) ?
                                     accumulator_limit : accumulator_shifted[15:0];

    // Results that do not wait for the adder
    reg [15:0] early_result;

    always @* begin
        case (opcode)
            OP_AND:   early_result = operand_a & operand_b;
            OP_OR:    early_result = operand_a | operand_b;
            OP_XOR:   early_result = operand_a ^ operand_b;
            OP_SHL:   early_result = shifted_left;
            OP_SHR,
            OP_SRA:   early_result = shifted_right;
            OP_RDACC: early_result = accumulator_result;
            OP_PEID:  early_result = {11'b0, pe_index};
            default:  early_result = operand_b;
        endcase
    end

    // Adder results last
    reg [15:0] alu_result;

    always @* begin
        case (opcode)
            OP_ADD,
            OP_SUB:  alu_result = add_saturated;
            OP_MIN:  alu_result = less_signed ? operand_a : operand_b;
            OP_MAX:  alu_result = less_signed ? operand_b : operand_a;
            OP_ABSD: alu_result = absolute_difference;
            default: alu_result = early_result;
        endcase
    end

    wire writes_register = ((opcode >= OP_ADD) & (opcode <= OP_MOV)) |
                           (opcode == OP_RDACC) |
                           (opcode == OP_PEID);
    wire alu_write = op_enabled & writes_register;

    // Register file write, one gated entry per register
    genvar entry;
    generate
        for (entry = 0; entry < RF_ENTRIES; entry = entry + 1) begin : g_entry
            localparam [3:0] INDEX = entry;

            wire       alu_hit = alu_write & (rd == INDEX);
            wire       load_hit = load_write & (load_rd == INDEX);
            wire       entry_clk;
            reg [15:0] value;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (alu_hit | load_hit),
                .test_enable(test_mode),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk)
                value <= load_hit ? {8'h00, load_byte} : alu_result;

            assign register_bits[16*entry +: 16] = value;
        end
    endgenerate

    // Flag
    wire compare = (opcode == OP_CMPEQ) | (opcode == OP_CMPLT) | (opcode == OP_CMPLTU);

    always @(posedge clk) begin
        if (!reset_n)
            flag <= 1'b0;
        else if (op_enabled & compare)
            case (opcode)
                OP_CMPEQ: flag <= equal;
                OP_CMPLT: flag <= less_signed;
                default:  flag <= less_unsigned;
            endcase
    end

    // Multiply in X
    wire        multiply = (opcode == OP_MUL) | (opcode == OP_MAC);
    wire [15:0] product_next = $signed({1'b0, operand_a[7:0]}) * $signed(operand_b[7:0]);

    reg        product_valid;
    reg        product_accumulate;
    reg [15:0] product;

    always @(posedge clk) begin
        if (!reset_n)
            product_valid <= 1'b0;
        else
            product_valid <= op_enabled & multiply;
        product_accumulate <= (opcode == OP_MAC);
        product <= product_next;
    end

    // Accumulate in X+1
    wire [23:0] product_wide = {{8{product[15]}}, product};

    always @(posedge clk) begin
        if (product_valid)
            accumulator <= product_accumulate ? accumulator + product_wide : product_wide;
    end

    // Outbox
    wire outbox_load = op_enabled & (opcode == OP_SEND);

    always @(posedge clk) begin
        if (!reset_n)
            outbox_valid <= 1'b0;
        else if (outbox_load)
            outbox_valid <= 1'b1;
        else if (outbox_take)
            outbox_valid <= 1'b0;
        if (outbox_load)
            outbox_msg <= {operand_b[4:0], operand_b[9:5], operand_a};
    end

    // Receive buffer
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [2:0] buffer_count;

    wire [2:0] write_pointer_step = (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
    wire [2:0] second_pointer = deliver_first ? write_pointer_step : write_pointer;
    wire [2:0] second_pointer_step = (second_pointer == 3'd4) ? 3'd0 : second_pointer + 3'd1;
    wire [2:0] read_pointer_step = (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;

    reg [2:0] write_pointer_next;

    always @* begin
        if (deliver_second)
            write_pointer_next = second_pointer_step;
        else if (deliver_first)
            write_pointer_next = write_pointer_step;
        else
            write_pointer_next = write_pointer;
    end

    wire [2:0] buffer_count_next = buffer_count + {2'b00, deliver_first} +
                                   {2'b00, deliver_second} - {2'b00, head_pop};

    wire [21*5-1:0] buffer_bits;

    genvar slot;
    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : g_buffer
            localparam [2:0] INDEX = slot;

            wire       write_first = deliver_first & (write_pointer == INDEX);
            wire       write_second = deliver_second & (second_pointer == INDEX);
            reg [20:0] value;

            always @(posedge clk) begin
                if (write_first)
                    value <= deliver_first_entry;
                else if (write_second)
                    value <= deliver_second_entry;
            end

            assign buffer_bits[21*slot +: 21] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            buffer_count <= 3'd0;
        end else begin
            write_pointer <= write_pointer_next;
            if (head_pop)
                read_pointer <= read_pointer_step;
            buffer_count <= buffer_count_next;
        end
    end

    reg [20:0] head_value;

    always @* begin
        case (read_pointer)
            3'd1:    head_value = buffer_bits[21 +: 21];
            3'd2:    head_value = buffer_bits[42 +: 21];
            3'd3:    head_value = buffer_bits[63 +: 21];
            3'd4:    head_value = buffer_bits[84 +: 21];
            default: head_value = buffer_bits[0 +: 21];
        endcase
    end

    assign head_valid = (buffer_count != 3'd0);
    assign head_entry = head_value;

    // Stall flag; the reset is part of the next value so that the partition's
    // stall assertion can use it
    assign stall_flag_next = reset_n & (buffer_count_next >= 3'd2);

    always @(posedge clk)
        stall_flag <= stall_flag_next;

    // Checks
    wire [3:0] buffer_demand = {1'b0, buffer_count} + {3'b000, deliver_first} + {3'b000, deliver_second};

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
            receive_buffer_bound: assert (buffer_count <= BUFFER_DEPTH);
            receive_buffer_room: assert (buffer_demand <= {1'b0, BUFFER_DEPTH});
            outbox_free_on_load: assert (!(outbox_load & outbox_valid));
        end
    end

endmodule
