// Rate testbench of yaupon_cpa for uniform message patterns and for the line links under port-0 load
`timescale 1ns/1ps

module yaupon_cpa_rate_tb;

  // Op word kinds
  localparam [1:0] KIND_INSTRUCTION = 2'b00;
  localparam [1:0] KIND_HEADER = 2'b01;
  localparam [1:0] KIND_DATA = 2'b10;
  localparam [1:0] KIND_CRC = 2'b11;

  // Opcodes
  localparam [5:0] OP_ADD = 6'h01;
  localparam [5:0] OP_SUB = 6'h02;
  localparam [5:0] OP_AND = 6'h03;
  localparam [5:0] OP_OR = 6'h04;
  localparam [5:0] OP_XOR = 6'h05;
  localparam [5:0] OP_SHL = 6'h06;
  localparam [5:0] OP_SHR = 6'h07;
  localparam [5:0] OP_MOV = 6'h0C;
  localparam [5:0] OP_CMPEQ = 6'h0D;
  localparam [5:0] OP_PEID = 6'h13;
  localparam [5:0] OP_LD = 6'h14;
  localparam [5:0] OP_ST = 6'h15;
  localparam [5:0] OP_SEND = 6'h16;
  localparam [5:0] OP_LDLINE = 6'h20;
  localparam [5:0] OP_RDLINE = 6'h21;
  localparam [5:0] OP_SYNC = 6'h22;

  localparam [1:0] BSEL_REGISTER = 2'b00;
  localparam [1:0] BSEL_IMMEDIATE = 2'b01;

  localparam [1:0] COND_ALWAYS = 2'b00;
  localparam [1:0] COND_FLAG = 2'b01;
  localparam [1:0] COND_NO_FLAG = 2'b10;

  // Message patterns
  localparam integer PATTERN_SHIFT = 0;
  localparam integer PATTERN_SELF_PAIRS = 1;
  localparam integer PATTERN_SHIFT_WEST = 2;
  localparam integer PATTERN_SELF_ALTERNATE = 3;

  // Mixes of the LD and ST stream
  localparam integer MIX_RANDOM = 0;
  localparam integer MIX_ALTERNATE = 1;
  localparam integer MIX_STORES = 2;
  localparam integer MIX_LOADS = 3;
  localparam integer MIX_MOSTLY_STORES = 4;
  localparam integer MIX_MOSTLY_LOADS = 5;
  localparam integer MIXES = 6;

  // Word on offer at the op link
  localparam integer OFFER_NONE = 0;
  localparam integer OFFER_LDLINE = 1;
  localparam integer OFFER_RDLINE = 2;
  localparam integer OFFER_TRAFFIC = 3;

  localparam integer LINE_WORDS = 160;
  localparam integer LINES = 25;
  localparam integer PES = 32;
  localparam integer LOG_DEPTH = 65536;
  localparam integer PLAN_DEPTH = 256;
  localparam integer PROGRAM_DEPTH = 256;
  localparam integer SEND_COUNT = 19;
  localparam integer FIRST_TIMED_SEND = 3;
  localparam integer SEND_SPACING = 5;
  localparam integer MESSAGE_LINE = 14;
  localparam integer WORD_PATIENCE = 2000;
  localparam integer PRINT_LIMIT = 30;
  localparam integer PHASES = 8;
  localparam integer PHASE_ROUNDS_MAX = 16;

  // A line that was queued this many cycles before the previous one ended
  // must follow it without a gap. The queue rules leave every line here far
  // more margin than this, so the gap check never gets skipped in practice.
  localparam integer QUEUE_MARGIN = 32;

  // Ports
  reg         clk = 1'b0;
  reg         rst_n;
  reg         pix_valid;
  reg  [31:0] pix_data;
  wire        pix_ready;
  reg         op_valid;
  reg  [39:0] op_data;
  wire        op_ready;
  wire        res_valid;
  wire [31:0] res_data;
  reg         res_ready;
  wire        status_pending;
  wire        status_stall;
  wire [7:0]  status_load_count;
  wire [7:0]  status_read_count;
  wire [2:0]  status_error;
  reg         scan_en;
  reg  [9:0]  scan_in;
  wire [9:0]  scan_out;
  reg         test_mode;
  reg         bist_en;
  reg         bist_start;
  wire        bist_done;
  wire [7:0]  bist_fail;

  yaupon_cpa dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_ready         (pix_ready),
    .op_valid          (op_valid),
    .op_data           (op_data),
    .op_ready          (op_ready),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .status_pending    (status_pending),
    .status_stall      (status_stall),
    .status_load_count (status_load_count),
    .status_read_count (status_read_count),
    .status_error      (status_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // SRAM models check their ports around a reset
  always @(rst_n)
    sram_watch::bench_rst_n = rst_n;

  // Run settings
  string  test_name;
  real    period_ns;
  integer watchdog_edges;
  reg [31:0] random_state;

  // Cycle engine
  reg        started = 1'b0;
  integer    edge_count;
  reg        next_op_take;
  reg        next_pix_take;
  reg        next_res_take;
  reg [39:0] next_op_word;
  reg [31:0] next_pix_word;
  reg [31:0] next_res_word;
  reg        next_stall;
  reg        op_took;
  reg        pix_took;
  reg        res_took;

  // Transfers seen at the ports
  integer    pix_count;
  integer    res_count;
  integer    pix_total;
  integer    pix_last_edge;
  integer    res_last_edge;
  integer    pix_line_first;
  integer    res_line_first;
  reg        stall_log [0:LOG_DEPTH-1];
  integer    load_lines [0:PLAN_DEPTH-1];
  integer    load_take_edge [0:PLAN_DEPTH-1];
  integer    load_count;
  integer    read_lines [0:PLAN_DEPTH-1];
  integer    read_take_edge [0:PLAN_DEPTH-1];
  integer    read_take_pixels [0:PLAN_DEPTH-1];
  integer    read_count;
  integer    send_edges [0:PLAN_DEPTH-1];
  integer    send_count;

  // Expected line memory, with a mask of the bytes nobody has written
  reg [31:0] model_word [0:LINES-1][0:LINE_WORDS-1];
  reg [31:0] model_unknown [0:LINES-1][0:LINE_WORDS-1];

  // Tallies
  integer failures;
  integer result_words_checked;
  integer result_words_wrong;
  integer pix_bubbles;
  integer pix_line_gaps;
  integer res_bubbles;
  integer res_line_gaps;
  integer pix_lines_timed;
  integer res_lines_timed;
  integer pix_line_min;
  integer pix_line_max;
  integer res_line_min;
  integer res_line_max;
  integer gap_checks_skipped;

  // Checking and reporting

  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= PRINT_LIMIT)
      $display("BENCH FAIL %s after edge %0d: %s", test_name, edge_count, what);
  endtask

  function automatic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state;
  endfunction

  // Sensor data, a hash of the word's place in the sensor stream
  function automatic [31:0] pixel_word(input integer index);
    reg [31:0] value;
    value = 32'(index) * 32'h9E37_79B1 + 32'h2545_F491;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    pixel_word = value;
  endfunction

  // Op words

  function automatic [39:0] instruction(input [5:0] opcode, input [3:0] rd, input [3:0] ra,
                                        input [3:0] rb, input [1:0] bsel, input [1:0] cond,
                                        input [15:0] imm);
    instruction = {KIND_INSTRUCTION, opcode, rd, ra, rb, bsel, cond, imm};
  endfunction

  function automatic [39:0] immediate_op(input [5:0] opcode, input [3:0] rd, input [3:0] ra,
                                         input [15:0] imm);
    immediate_op = instruction(opcode, rd, ra, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, imm);
  endfunction

  function automatic [39:0] line_op(input [5:0] opcode, input integer line);
    line_op = instruction(opcode, 4'd0, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'(line));
  endfunction

  function automatic [15:0] crc_byte(input [15:0] crc, input [7:0] data);
    integer shift;
    crc = crc ^ {data, 8'h00};
    for (shift = 0; shift < 8; shift = shift + 1)
      crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    crc_byte = crc;
  endfunction

  function automatic [15:0] crc_word(input [15:0] crc, input [39:0] word);
    integer index;
    for (index = 4; index >= 0; index = index - 1)
      crc = crc_byte(crc, word[8*index +: 8]);
    crc_word = crc;
  endfunction

  // Program words, sent back to back
  reg [39:0] program_words [0:PROGRAM_DEPTH-1];
  integer    program_edges [0:PROGRAM_DEPTH-1];
  integer    program_length;

  task automatic add_word(input [39:0] word);
    program_words[program_length] = word;
    program_length = program_length + 1;
  endtask

  task automatic add_rx_line_packet(input integer line);
    reg [39:0] header;
    reg [39:0] data;
    reg [15:0] crc;
    header = {KIND_HEADER, 34'd0, 4'd1};
    data = {KIND_DATA, 18'd0, 4'd0, 16'(line)};
    crc = crc_word(crc_word(16'hFFFF, header), data);
    add_word(header);
    add_word(data);
    add_word({KIND_CRC, 22'd0, crc});
  endtask

  // Cycle engine
  // The bench drives at falling edges and samples the ports 1/8 period before
  // each rising edge, so every transfer is judged on values that are stable.

  always @(negedge clk) if (started) begin : sampler
    #(period_ns * 0.375);
    next_op_take = rst_n === 1'b1 && op_valid === 1'b1 && op_ready === 1'b1;
    next_pix_take = rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready === 1'b1;
    next_res_take = rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1;
    next_op_word = op_data;
    next_pix_word = pix_data;
    next_res_word = res_data;
    next_stall = status_stall === 1'b1;
  end

  always @(posedge clk) if (started) begin : edges
    edge_count = edge_count + 1;
    op_took = next_op_take;
    pix_took = next_pix_take;
    res_took = next_res_take;
    next_op_take = 1'b0;
    next_pix_take = 1'b0;
    next_res_take = 1'b0;
    if (edge_count < LOG_DEPTH)
      stall_log[edge_count] = next_stall;
    if (pix_took)
      take_pixel(next_pix_word);
    if (op_took)
      take_op(next_op_word);
    if (res_took)
      take_result(next_res_word);
    if (edge_count >= watchdog_edges) begin
      $display("BENCH FAIL %s: watchdog, %0d edges", test_name, edge_count);
      $finish;
    end
  end

  task automatic tick();
    @(negedge clk);
    pix_valid = pix_count < pix_total;
    pix_data = pixel_word(pix_count);
  endtask

  task automatic idle(input integer cycles);
    op_valid = 1'b0;
    repeat (cycles) tick();
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    op_valid = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();
  endtask

  // Line timing at one link
  // Words of a line must come in consecutive cycles. A line whose line op was
  // taken at least QUEUE_MARGIN cycles before the previous line's last word
  // must start in the cycle after that word.
  // The link's counters are read and written here by name, since a coverage
  // build of Verilator lost the writes of inout arguments.
  task automatic time_word(input string link, input integer index, input integer line,
                           input integer queued_edge);
    integer word;
    integer cycles;
    integer last_edge;
    integer line_first;
    integer bubbles;
    integer line_gaps;
    integer lines_timed;
    integer line_min;
    integer line_max;
    if (link == "pixel") begin
      last_edge = pix_last_edge;
      line_first = pix_line_first;
      bubbles = pix_bubbles;
      line_gaps = pix_line_gaps;
      lines_timed = pix_lines_timed;
      line_min = pix_line_min;
      line_max = pix_line_max;
    end else begin
      last_edge = res_last_edge;
      line_first = res_line_first;
      bubbles = res_bubbles;
      line_gaps = res_line_gaps;
      lines_timed = res_lines_timed;
      line_min = res_line_min;
      line_max = res_line_max;
    end
    word = index % LINE_WORDS;
    if (word == 0) begin
      line_first = edge_count;
      if (index > 0) begin
        if (queued_edge <= last_edge && queued_edge + QUEUE_MARGIN > last_edge)
          gap_checks_skipped = gap_checks_skipped + 1;
        else if (queued_edge + QUEUE_MARGIN <= last_edge && edge_count != last_edge + 1) begin
          line_gaps = line_gaps + 1;
          fail($sformatf("%s link: line %0d started %0d cycles after the previous line ended, though queued at edge %0d",
                         link, line, edge_count - last_edge, queued_edge));
        end
      end
    end else if (edge_count != last_edge + 1) begin
      bubbles = bubbles + 1;
      fail($sformatf("%s link: line %0d word %0d came %0d cycles after word %0d",
                     link, line, word, edge_count - last_edge, word - 1));
    end
    if (word == LINE_WORDS - 1) begin
      cycles = edge_count - line_first + 1;
      lines_timed = lines_timed + 1;
      if (cycles < line_min)
        line_min = cycles;
      if (cycles > line_max)
        line_max = cycles;
    end
    last_edge = edge_count;
    if (link == "pixel") begin
      pix_last_edge = last_edge;
      pix_line_first = line_first;
      pix_bubbles = bubbles;
      pix_line_gaps = line_gaps;
      pix_lines_timed = lines_timed;
      pix_line_min = line_min;
      pix_line_max = line_max;
    end else begin
      res_last_edge = last_edge;
      res_line_first = line_first;
      res_bubbles = bubbles;
      res_line_gaps = line_gaps;
      res_lines_timed = lines_timed;
      res_line_min = line_min;
      res_line_max = line_max;
    end
  endtask

  task automatic take_pixel(input [31:0] data);
    integer line_index;
    integer line;
    integer word;
    line_index = pix_count / LINE_WORDS;
    word = pix_count % LINE_WORDS;
    if (line_index >= load_count) begin
      fail($sformatf("pixel word %0d taken with only %0d LDLINE taken", pix_count, load_count));
    end else begin
      line = load_lines[line_index];
      model_word[line][word] = data;
      model_unknown[line][word] = 32'd0;
      time_word("pixel", pix_count, line, load_take_edge[line_index]);
    end
    pix_count = pix_count + 1;
  endtask

  task automatic take_op(input [39:0] word);
    if (word[39:38] != KIND_INSTRUCTION)
      return;
    case (word[37:32])
      OP_LDLINE: begin
        load_lines[load_count] = 32'(word[4:0]);
        load_take_edge[load_count] = edge_count;
        load_count = load_count + 1;
      end
      OP_RDLINE: begin
        read_lines[read_count] = 32'(word[4:0]);
        read_take_edge[read_count] = edge_count;
        read_take_pixels[read_count] = pix_count;
        read_count = read_count + 1;
      end
      OP_SEND: begin
        send_edges[send_count] = edge_count;
        send_count = send_count + 1;
      end
      default: ;
    endcase
  endtask

  task automatic take_result(input [31:0] data);
    integer line_index;
    integer line;
    integer word;
    reg [31:0] expected;
    reg [31:0] unknown;
    line_index = res_count / LINE_WORDS;
    word = res_count % LINE_WORDS;
    if (line_index >= read_count) begin
      fail($sformatf("result word %0d (%h) with only %0d RDLINE taken", res_count, data, read_count));
    end else begin
      line = read_lines[line_index];
      expected = model_word[line][word];
      unknown = model_unknown[line][word];
      result_words_checked = result_words_checked + 1;
      if ((data & ~unknown) !== (expected & ~unknown)) begin
        result_words_wrong = result_words_wrong + 1;
        fail($sformatf("line %0d word %0d (columns %0d to %0d): got %h expected %h (unknown bytes %h)",
                       line, word, 4 * word, 4 * word + 3, data, expected, unknown));
      end
      time_word("result", res_count, line, read_take_edge[line_index]);
    end
    res_count = res_count + 1;
  endtask

  // Sends program words first to last back to back, each held until taken
  task automatic send_program(input integer first, input integer last);
    integer index;
    integer waited;
    for (index = first; index <= last; index = index + 1) begin
      op_valid = 1'b1;
      op_data = program_words[index];
      waited = 0;
      do begin
        tick();
        waited = waited + 1;
      end while (!op_took && waited < WORD_PATIENCE);
      if (!op_took) begin
        fail($sformatf("program word %0d (%h) not taken in %0d cycles", index, program_words[index], waited));
        op_valid = 1'b0;
        return;
      end
      program_edges[index] = edge_count;
    end
    op_valid = 1'b0;
  endtask

  task automatic wait_results(input integer target, input integer patience);
    integer waited;
    waited = 0;
    while (res_count < target && waited < patience) begin
      tick();
      waited = waited + 1;
    end
    if (res_count < target)
      fail($sformatf("%0d of %0d result words after %0d cycles", res_count, target, waited));
  endtask

  // Model of one byte of line memory, column 32 slot + pe
  task automatic model_byte(input integer line, input integer slot, input integer pe, input [7:0] value);
    integer word;
    integer lane;
    word = 8 * slot + pe / 4;
    lane = pe % 4;
    model_word[line][word][8*lane +: 8] = value;
    model_unknown[line][word][8*lane +: 8] = 8'h00;
  endtask

  // Message tests

  function automatic [15:0] initial_r5(input integer pe);
    initial_r5 = (16'(pe) * 16'h0101) ^ 16'h3C5A;
  endfunction

  function automatic [7:0] marker_byte(input integer pe);
    marker_byte = 8'(pe) ^ 8'hC0;
  endfunction

  // Destination and slot of the message of PE source in SEND number send
  task automatic message_target(input integer pattern, input integer source, input integer send,
                                output integer target, output integer slot);
    case (pattern)
      PATTERN_SHIFT: begin
        target = (source + 1) % PES;
        slot = send + (source == PES - 1 ? 1 : 0);
      end
      PATTERN_SELF_PAIRS: begin
        target = source;
        slot = send + (source / 2) % 2;
      end
      PATTERN_SELF_ALTERNATE: begin
        target = source;
        slot = send + source % 2;
      end
      default: begin
        target = (source + PES - 1) % PES;
        slot = send + (source == 0 ? 1 : 0);
      end
    endcase
  endtask

  // Register r5 and the marker bytes of lines
  // 14 and 15 are set before a reset, which keeps the register files and the
  // line memory, so the program proper runs exactly as specified.
  task automatic prepare_message_state();
    integer address;
    program_length = 0;
    add_word(instruction(OP_PEID, 4'd1, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd0));
    add_word(immediate_op(OP_SHL, 4'd2, 4'd1, 16'd8));
    add_word(instruction(OP_OR, 4'd5, 4'd1, 4'd2, BSEL_REGISTER, COND_ALWAYS, 16'd0));
    add_word(immediate_op(OP_XOR, 4'd5, 4'd5, 16'h3C5A));
    add_word(immediate_op(OP_XOR, 4'd3, 4'd1, 16'h00C0));
    for (address = 20 * MESSAGE_LINE; address < 20 * (MESSAGE_LINE + 2); address = address + 1)
      add_word(instruction(OP_ST, 4'd0, 4'd3, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'(address)));
    send_program(0, program_length - 1);
    idle(16);
  endtask

  task automatic build_message_program(input integer pattern, output integer first_send_word);
    integer send;
    program_length = 0;
    add_rx_line_packet(MESSAGE_LINE);
    add_word(instruction(OP_PEID, 4'd6, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd0));
    add_word(instruction(OP_PEID, 4'd4, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd0));
    case (pattern)
      PATTERN_SHIFT: begin
        add_word(immediate_op(OP_CMPEQ, 4'd0, 4'd4, 16'd31));
        add_word(instruction(OP_ADD, 4'd6, 4'd6, 4'd0, BSEL_IMMEDIATE, COND_NO_FLAG, 16'd1));
        add_word(instruction(OP_MOV, 4'd6, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_FLAG, 16'd32));
      end
      PATTERN_SELF_PAIRS: begin
        add_word(immediate_op(OP_SHR, 4'd3, 4'd4, 16'd1));
        add_word(immediate_op(OP_AND, 4'd3, 4'd3, 16'd1));
        add_word(immediate_op(OP_SHL, 4'd3, 4'd3, 16'd5));
        add_word(instruction(OP_ADD, 4'd6, 4'd6, 4'd3, BSEL_REGISTER, COND_ALWAYS, 16'd0));
      end
      PATTERN_SELF_ALTERNATE: begin
        add_word(immediate_op(OP_AND, 4'd3, 4'd4, 16'd1));
        add_word(immediate_op(OP_SHL, 4'd3, 4'd3, 16'd5));
        add_word(instruction(OP_ADD, 4'd6, 4'd6, 4'd3, BSEL_REGISTER, COND_ALWAYS, 16'd0));
      end
      default: begin
        add_word(immediate_op(OP_CMPEQ, 4'd0, 4'd4, 16'd0));
        add_word(instruction(OP_SUB, 4'd6, 4'd6, 4'd0, BSEL_IMMEDIATE, COND_NO_FLAG, 16'd1));
        add_word(instruction(OP_MOV, 4'd6, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_FLAG, 16'd63));
      end
    endcase
    add_word(line_op(OP_SYNC, 0));

    first_send_word = program_length + 1;
    for (send = 0; send < SEND_COUNT; send = send + 1) begin
      add_word(immediate_op(OP_ADD, 4'd5, 4'd5, 16'h0101));
      add_word(instruction(OP_SEND, 4'd0, 4'd5, 4'd6, BSEL_REGISTER, COND_ALWAYS, 16'd0));
      add_word(immediate_op(OP_ADD, 4'd6, 4'd6, 16'd32));
    end

    add_word(line_op(OP_SYNC, 0));
    add_word(line_op(OP_RDLINE, MESSAGE_LINE));
    add_word(line_op(OP_RDLINE, MESSAGE_LINE + 1));
  endtask

  task automatic model_messages(input integer pattern);
    integer pe;
    integer slot;
    integer send;
    integer target;
    reg [15:0] payload;
    for (slot = 0; slot < 20; slot = slot + 1)
      for (pe = 0; pe < PES; pe = pe + 1) begin
        model_byte(MESSAGE_LINE, slot, pe, marker_byte(pe));
        model_byte(MESSAGE_LINE + 1, slot, pe, marker_byte(pe));
      end
    for (pe = 0; pe < PES; pe = pe + 1)
      for (send = 0; send < SEND_COUNT; send = send + 1) begin
        message_target(pattern, pe, send, target, slot);
        payload = initial_r5(pe) + 16'h0101 * 16'(send + 1);
        model_byte(MESSAGE_LINE, slot, target, payload[7:0]);
        model_byte(MESSAGE_LINE + 1, slot, target, payload[15:8]);
      end
  endtask

  task automatic run_messages(input integer pattern);
    integer first_send_word;
    integer sync_word;
    integer index;
    integer interval;
    integer timed_total;
    integer timed_wrong;
    integer stall_window;
    integer stall_total;
    string  intervals;
    string  timed;

    watchdog_edges = 6000;
    reset_dut();
    prepare_message_state();
    reset_dut();

    build_message_program(pattern, first_send_word);
    sync_word = first_send_word + 3 * SEND_COUNT - 1;
    model_messages(pattern);
    send_count = 0;
    send_program(0, program_length - 1);
    wait_results(2 * LINE_WORDS, 2000);
    idle(8);

    // SEND spacing
    intervals = "";
    timed = "";
    timed_total = 0;
    timed_wrong = 0;
    if (send_count != SEND_COUNT) begin
      fail($sformatf("%0d SEND words taken, expected %0d", send_count, SEND_COUNT));
    end else begin
      for (index = 1; index < SEND_COUNT; index = index + 1) begin
        interval = send_edges[index] - send_edges[index - 1];
        intervals = {intervals, $sformatf(" %0d", interval)};
        if (index > FIRST_TIMED_SEND) begin
          timed = {timed, $sformatf(" %0d", interval)};
          timed_total = timed_total + interval;
          if (interval != SEND_SPACING) begin
            timed_wrong = timed_wrong + 1;
            fail($sformatf("SEND %0d taken %0d cycles after SEND %0d, expected %0d",
                           index + 1, interval, index, SEND_SPACING));
          end
        end
      end
      if (timed_total != SEND_SPACING * (SEND_COUNT - 1 - FIRST_TIMED_SEND))
        fail($sformatf("SENDs %0d to %0d span %0d cycles, expected %0d", FIRST_TIMED_SEND + 1, SEND_COUNT,
                       timed_total, SEND_SPACING * (SEND_COUNT - 1 - FIRST_TIMED_SEND)));
    end

    // Stall cycles from the first SEND to the SYNC behind the last
    stall_window = 0;
    stall_total = 0;
    for (index = 1; index <= edge_count && index < LOG_DEPTH; index = index + 1)
      if (stall_log[index]) begin
        stall_total = stall_total + 1;
        if (send_count > 0 && index > send_edges[0] && index <= program_edges[sync_word])
          stall_window = stall_window + 1;
      end

    if (status_error !== 3'b000)
      fail($sformatf("status_error %b after the messages, expected 000", status_error));
    if (status_read_count !== 8'd2)
      fail($sformatf("status_read_count %0d after two RDLINE, expected 2", status_read_count));

    $display("SEND intervals, SEND 1 to %0d:%s", SEND_COUNT, intervals);
    $display("summary %s: SEND %0d to %0d intervals%s, total %0d cycles (expected %0d, %0d off), status_stall high in %0d cycles from the first SEND to the SYNC (%0d in the run), %0d messages, %0d of %0d result words wrong, result lines %0d to %0d cycles, %0d edges",
             test_name, FIRST_TIMED_SEND + 1, SEND_COUNT, timed, timed_total,
             SEND_SPACING * (SEND_COUNT - 1 - FIRST_TIMED_SEND), timed_wrong, stall_window, stall_total,
             PES * SEND_COUNT, result_words_wrong, result_words_checked, res_line_min, res_line_max, edge_count);
  endtask

  // Line traffic
  // The loader takes the lines of load_plan and the reader those of
  // read_plan. Each LDLINE and RDLINE is offered only once its queue has
  // room, judged from status_load_count and status_read_count, so the op
  // link is never blocked by a line op. With traffic on, every cycle without
  // a line op offers a LD or ST to addresses 400 to 511. LDs write r2 to r7 in
  // turn and read nothing, STs store r0 or r1, so no op depends on another.
  integer load_plan [0:PLAN_DEPTH-1];
  integer load_plan_length;
  integer read_plan [0:PLAN_DEPTH-1];
  integer read_plan_length;

  // Per call
  integer stream_loads;
  integer stream_stores;
  integer stream_held;
  integer stream_cycles;
  integer stream_phase;
  integer load_rotation;

  function automatic reg pick_store(input integer mix, input integer index);
    reg [31:0] draw;
    draw = next_random();
    case (mix)
      MIX_ALTERNATE: pick_store = index % 2 == 0;
      MIX_STORES: pick_store = 1'b1;
      MIX_LOADS: pick_store = 1'b0;
      MIX_MOSTLY_STORES: pick_store = draw[1:0] != 2'b00;
      MIX_MOSTLY_LOADS: pick_store = draw[1:0] == 2'b00;
      default: pick_store = draw[0];
    endcase
  endfunction

  function automatic string mix_name(input integer mix);
    case (mix)
      MIX_ALTERNATE: mix_name = "ST and LD alternating";
      MIX_STORES: mix_name = "ST only";
      MIX_LOADS: mix_name = "LD only";
      MIX_MOSTLY_STORES: mix_name = "3 ST to 1 LD";
      MIX_MOSTLY_LOADS: mix_name = "1 ST to 3 LD";
      default: mix_name = "random ST and LD";
    endcase
  endfunction

  // ST model: PE p stores p from r0 and p ^ A5 from r1
  task automatic model_store(input [39:0] word);
    integer address;
    integer pe;
    address = 32'(word[8:0]);
    if (address >= 20 * LINES)
      return;
    for (pe = 0; pe < PES; pe = pe + 1)
      model_byte(address / 20, address % 20, pe, word[27:24] == 4'd0 ? 8'(pe) : 8'(pe) ^ 8'hA5);
  endtask

  // target_phase below zero offers the first RDLINE at once. Otherwise it is
  // offered for the edge at which the loader takes word trigger or later of
  // this call, with that count modulo 8 equal to target_phase. stream_phase
  // returns the count modulo 8 at the edge that took it.
  //
  // Under full traffic the LD and ST holds for the loader's rows keep op_ready
  // low at one phase of every row, so a RDLINE aimed there is taken a cycle
  // late. clear_cycles leaves the link idle for that many cycles before the
  // aimed edge, so the buffer has room for the RDLINE.
  task automatic stream_lines(input reg traffic, input integer mix, input integer target_phase,
                              input integer trigger, input integer clear_cycles);
    integer    pix_base;
    integer    res_target;
    integer    load_base;
    integer    read_base;
    integer    first_read;
    integer    loads_sent;
    integer    reads_sent;
    integer    loads_done;
    integer    reads_done;
    integer    predicted;
    integer    aimed;
    reg        clearing;
    integer    offer;
    integer    traffic_index;
    integer    start_edge;
    integer    waited;
    reg [31:0] draw;
    reg [39:0] word;

    pix_base = pix_count;
    pix_total = pix_total + LINE_WORDS * load_plan_length;
    res_target = res_count + LINE_WORDS * read_plan_length;
    load_base = 32'(status_load_count);
    read_base = 32'(status_read_count);
    first_read = read_count;
    loads_sent = 0;
    reads_sent = 0;
    offer = OFFER_NONE;
    traffic_index = 0;
    stream_loads = 0;
    stream_stores = 0;
    stream_held = 0;
    stream_phase = -1;
    start_edge = edge_count;
    waited = 0;
    op_valid = 1'b0;
    aimed = trigger + (target_phase - trigger % PHASES + PHASES) % PHASES;

    while (!(loads_sent == load_plan_length && reads_sent == read_plan_length && pix_count >= pix_total &&
             res_count >= res_target) && waited < 4000) begin
      tick();
      waited = waited + 1;

      // word taken at the last edge
      if (op_took) begin
        case (offer)
          OFFER_LDLINE: loads_sent = loads_sent + 1;
          OFFER_RDLINE: reads_sent = reads_sent + 1;
          OFFER_TRAFFIC: begin
            if (op_data[37:32] == OP_ST) begin
              stream_stores = stream_stores + 1;
              model_store(op_data);
            end else begin
              stream_loads = stream_loads + 1;
              load_rotation = load_rotation + 1;
            end
            traffic_index = traffic_index + 1;
          end
          default: ;
        endcase
        offer = OFFER_NONE;
      end else if (offer != OFFER_NONE) begin
        stream_held = stream_held + 1;
      end

      // line ops once their queue has room
      loads_done = 32'(8'(status_load_count - 8'(load_base)));
      reads_done = 32'(8'(status_read_count - 8'(read_base)));
      predicted = pix_count - pix_base + ((pix_ready === 1'b1 && pix_count < pix_total) ? 1 : 0);
      clearing = reads_sent == 0 && target_phase >= 0 && predicted >= aimed - clear_cycles && predicted < aimed;
      if (clearing && offer == OFFER_TRAFFIC)
        offer = OFFER_NONE;
      if (offer == OFFER_NONE || offer == OFFER_TRAFFIC) begin
        if (loads_sent < load_plan_length && loads_done >= loads_sent - 1) begin
          offer = OFFER_LDLINE;
          op_data = line_op(OP_LDLINE, load_plan[loads_sent]);
        end else if (reads_sent < read_plan_length && reads_done >= reads_sent - 1 &&
                     (reads_sent > 0 || target_phase < 0 ||
                      (predicted >= aimed && predicted % PHASES == target_phase))) begin
          offer = OFFER_RDLINE;
          op_data = line_op(OP_RDLINE, read_plan[reads_sent]);
        end else if (offer == OFFER_NONE && traffic && !clearing) begin
          offer = OFFER_TRAFFIC;
          draw = next_random();
          word = pick_store(mix, traffic_index) ?
                 instruction(OP_ST, 4'd0, {3'd0, draw[16]}, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS,
                             16'(400 + 32'(draw[31:8]) % 112)) :
                 instruction(OP_LD, 4'(2 + load_rotation % 6), 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS,
                             16'(400 + 32'(draw[31:8]) % 112));
          op_data = word;
        end
      end
      op_valid = offer != OFFER_NONE;
    end
    op_valid = 1'b0;
    stream_cycles = edge_count - start_edge;

    if (waited >= 4000)
      fail($sformatf("line traffic not done in %0d cycles: %0d of %0d LDLINE and %0d of %0d RDLINE taken, %0d of %0d pixel words, %0d result words to go",
                     waited, loads_sent, load_plan_length, reads_sent, read_plan_length, pix_count - pix_base,
                     LINE_WORDS * load_plan_length, res_target - res_count));
    else if (read_plan_length > 0 && target_phase >= 0)
      stream_phase = (read_take_pixels[first_read] - pix_base) % PHASES;
  endtask

  task automatic plan_loads(input integer first, input integer count);
    integer index;
    load_plan_length = count;
    for (index = 0; index < count; index = index + 1)
      load_plan[index] = first + index;
  endtask

  task automatic plan_reads(input integer first, input integer count);
    integer index;
    read_plan_length = count;
    for (index = 0; index < count; index = index + 1)
      read_plan[index] = first + index;
  endtask

  // Registers for the ST stream and lines 10 to 15 loaded without traffic
  task automatic prepare_reader();
    program_length = 0;
    add_word(instruction(OP_PEID, 4'd0, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd0));
    add_word(immediate_op(OP_XOR, 4'd1, 4'd0, 16'h00A5));
    send_program(0, program_length - 1);
    plan_loads(10, 6);
    plan_reads(0, 0);
    stream_lines(1'b0, MIX_RANDOM, -1, 0, 0);
    idle(16);
    if (status_load_count !== 8'd6)
      fail($sformatf("status_load_count %0d after lines 10 to 15, expected 6", status_load_count));
  endtask

  // Lines 0 to 5 in at the full pixel rate while lines 10 to 15 go out
  task automatic traffic_round(input integer mix, input integer target_phase, input integer trigger,
                               input integer clear_cycles);
    plan_loads(0, 6);
    plan_reads(10, 6);
    stream_lines(1'b1, mix, target_phase, trigger, clear_cycles);
    $display("round: %s, first RDLINE at loader word %0d (row phase %0d, aimed at %0d, link idle for %0d cycles before), %0d LD and %0d ST taken, %0d cycles with a word held at the link, %0d cycles",
             mix_name(mix), read_take_pixels[read_count - 6] - (pix_count - LINE_WORDS * 6), stream_phase,
             target_phase, clear_cycles, stream_loads, stream_stores, stream_held, stream_cycles);
  endtask

  function automatic string line_summary();
    line_summary = $sformatf("pixel lines %0d at %0d to %0d cycles (%0d bubbles, %0d gaps), result lines %0d at %0d to %0d cycles (%0d bubbles, %0d gaps), %0d of %0d result words wrong",
                             pix_lines_timed, pix_line_min, pix_line_max, pix_bubbles, pix_line_gaps,
                             res_lines_timed, res_line_min, res_line_max, res_bubbles, res_line_gaps,
                             result_words_wrong, result_words_checked);
  endfunction

  task automatic run_reader();
    integer index;
    integer mix_loads;
    integer mix_stores;
    integer first_phase;
    watchdog_edges = 8000;
    reset_dut();
    prepare_reader();
    traffic_round(MIX_RANDOM, 4, 40, 0);
    mix_loads = stream_loads;
    mix_stores = stream_stores;
    first_phase = stream_phase;
    if (first_phase < 2 || first_phase > 6)
      fail($sformatf("RDLINE 10 taken at loader row phase %0d, not in the middle of a row", first_phase));

    // Lines loaded under traffic, and the STs
    plan_loads(0, 0);
    read_plan_length = 11;
    for (index = 0; index < 6; index = index + 1)
      read_plan[index] = index;
    for (index = 0; index < 5; index = index + 1)
      read_plan[6 + index] = 20 + index;
    stream_lines(1'b0, MIX_RANDOM, -1, 0, 0);
    idle(8);
    if (status_error !== 3'b000)
      fail($sformatf("status_error %b, expected 000", status_error));

    $display("summary %s: RDLINE 10 at loader row phase %0d, %0d LD and %0d ST taken under the lines, %s, %0d gap checks skipped, %0d edges",
             test_name, first_phase, mix_loads, mix_stores, line_summary(), gap_checks_skipped, edge_count);
  endtask

  task automatic run_reader_phase();
    integer round;
    integer phase;
    integer target;
    integer reached;
    integer attempts [0:PHASES-1];
    reg [PHASES-1:0] covered;
    string  phases;
    watchdog_edges = 24000;
    reset_dut();
    prepare_reader();

    covered = '0;
    phases = "";
    round = 0;
    for (phase = 0; phase < PHASES; phase = phase + 1)
      attempts[phase] = 0;
    while (covered != {PHASES{1'b1}} && round < PHASE_ROUNDS_MAX) begin
      target = 0;
      while (covered[target])
        target = target + 1;
      traffic_round(round % MIXES, target, 40 + 40 * (round % 3), attempts[target]);
      attempts[target] = attempts[target] + 1;
      if (stream_phase >= 0)
        covered[stream_phase] = 1'b1;
      phases = {phases, $sformatf(" %0d", stream_phase)};
      round = round + 1;
    end
    idle(8);

    reached = 0;
    for (phase = 0; phase < PHASES; phase = phase + 1)
      reached = reached + covered[phase];
    if (reached < PHASES)
      fail($sformatf("first RDLINE reached %0d of %0d loader row phases in %0d rounds", reached, PHASES, round));
    if (status_error !== 3'b000)
      fail($sformatf("status_error %b, expected 000", status_error));

    $display("summary %s: %0d rounds, RDLINE 10 at loader row phases%s (%0d distinct), %s, %0d gap checks skipped, %0d edges",
             test_name, round, phases, reached, line_summary(), gap_checks_skipped, edge_count);
  endtask

  // Main
  initial begin
    integer line;
    integer word;
    reg [15:0] crc;

    rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = 32'd0;
    op_valid = 1'b0;
    op_data = 40'd0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 10'd0;
    test_mode = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;

    edge_count = 0;
    next_op_take = 1'b0;
    next_pix_take = 1'b0;
    next_res_take = 1'b0;
    next_stall = 1'b0;
    op_took = 1'b0;
    pix_took = 1'b0;
    res_took = 1'b0;
    pix_count = 0;
    res_count = 0;
    pix_total = 0;
    pix_last_edge = -1;
    res_last_edge = -1;
    pix_line_first = -1;
    res_line_first = -1;
    load_count = 0;
    read_count = 0;
    send_count = 0;
    program_length = 0;
    load_rotation = 0;
    failures = 0;
    result_words_checked = 0;
    result_words_wrong = 0;
    pix_bubbles = 0;
    pix_line_gaps = 0;
    res_bubbles = 0;
    res_line_gaps = 0;
    pix_lines_timed = 0;
    res_lines_timed = 0;
    pix_line_min = 1 << 30;
    pix_line_max = 0;
    res_line_min = 1 << 30;
    res_line_max = 0;
    gap_checks_skipped = 0;
    watchdog_edges = 2000;
    random_state = 32'h3A5C_96E1;
    for (line = 0; line < LINES; line = line + 1)
      for (word = 0; word < LINE_WORDS; word = word + 1) begin
        model_word[line][word] = 32'd0;
        model_unknown[line][word] = 32'hFFFF_FFFF;
      end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, using 12.5 ns");
      period_ns = 12.5;
    end
    $display("test %s period %f ns", test_name, period_ns);

    started = 1'b1;
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    join_none

    // CRC check value
    crc = 16'hFFFF;
    for (word = 1; word <= 9; word = word + 1)
      crc = crc_byte(crc, 8'h30 + 8'(word));
    if (crc != 16'h29B1)
      fail($sformatf("CRC of 123456789 is %h, expected 29B1", crc));

    tick();
    if (test_name == "shift")
      run_messages(PATTERN_SHIFT);
    else if (test_name == "self_pairs")
      run_messages(PATTERN_SELF_PAIRS);
    else if (test_name == "shift_west")
      run_messages(PATTERN_SHIFT_WEST);
    else if (test_name == "self_alternate")
      run_messages(PATTERN_SELF_ALTERNATE);
    else if (test_name == "reader")
      run_reader();
    else if (test_name == "reader_phase")
      run_reader_phase();
    else
      fail({"unknown test '", test_name, "'"});

    idle(4);
    if (sram_watch::model_count != 8 || sram_watch::checked_edges == 0)
      fail($sformatf("SRAM reset check did not run: %0d models, %0d edges checked",
                     sram_watch::model_count, sram_watch::checked_edges));
    if (sram_watch::access_errors != 0)
      fail($sformatf("%0d SRAM accesses in reset", sram_watch::access_errors));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

endmodule
