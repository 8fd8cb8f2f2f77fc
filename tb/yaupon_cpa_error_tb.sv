`timescale 1ns/1ps

module yaupon_cpa_error_tb;

  // Op word kinds
  localparam [1:0] KIND_INSTRUCTION = 2'b00;
  localparam [1:0] KIND_HEADER = 2'b01;
  localparam [1:0] KIND_DATA = 2'b10;
  localparam [1:0] KIND_CRC = 2'b11;

  // Opcodes
  localparam [5:0] OP_ADD = 6'h01;
  localparam [5:0] OP_AND = 6'h03;
  localparam [5:0] OP_OR = 6'h04;
  localparam [5:0] OP_XOR = 6'h05;
  localparam [5:0] OP_MOV = 6'h0C;
  localparam [5:0] OP_CMPEQ = 6'h0D;
  localparam [5:0] OP_PEID = 6'h13;
  localparam [5:0] OP_LD = 6'h14;
  localparam [5:0] OP_ST = 6'h15;
  localparam [5:0] OP_SEND = 6'h16;
  localparam [5:0] OP_LDLINE = 6'h20;
  localparam [5:0] OP_RDLINE = 6'h21;
  localparam [5:0] OP_CLRERR = 6'h23;

  localparam [1:0] BSEL_REGISTER = 2'b00;
  localparam [1:0] BSEL_IMMEDIATE = 2'b01;
  localparam [1:0] BSEL_COEFFICIENT = 2'b10;
  localparam [1:0] BSEL_ILLEGAL = 2'b11;

  localparam [1:0] COND_ALWAYS = 2'b00;
  localparam [1:0] COND_FLAG = 2'b01;

  // What a word does to status_error once taken
  localparam integer EFFECT_NONE = 0;
  localparam integer EFFECT_CLEAR = 1;
  localparam integer EFFECT_ILLEGAL = 2;
  localparam integer EFFECT_BAD_CONFIG = 3;
  localparam integer EFFECT_BAD_MESSAGE = 4;
  localparam integer EFFECT_PACKET_OPEN = 5;
  localparam integer EFFECT_PACKET_CLOSE = 6;

  localparam integer HISTORY_DEPTH = 65536;
  localparam integer WATCHDOG_EDGES = 60000;
  localparam integer WORD_PATIENCE = 400;
  localparam integer QUIET_EDGES = 8;
  localparam integer PRINT_LIMIT = 40;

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
  reg     trace;
  reg [31:0] random_state;

  // Cycle state
  integer edge_count;
  integer sample_edge;
  reg     edge_rst_n;
  reg     took_word;
  integer taken_edge;
  reg     sampled_ready;
  reg     sampled_pending;
  reg     sampled_stall;
  reg [2:0] sampled_error;
  reg [7:0] sampled_load;
  reg [7:0] sampled_read;
  reg       sampled_idle;
  reg [2:0] error_history [0:HISTORY_DEPTH-1];
  reg       pending_history [0:HISTORY_DEPTH-1];

  // Error register model
  reg       model_valid;
  reg [2:0] model_error;
  reg [2:0] may_rise;
  reg       packet_open;
  integer   word_effect;
  reg [2:0] word_mask;
  // Words taken and not yet acted on, by acting edge modulo 4
  integer   slot_edge [0:3];
  integer   slot_effect [0:3];
  reg [2:0] slot_mask [0:3];
  reg       slot_cut [0:3];
  reg       slot_stall [0:3];
  reg       slot_uncertain [0:3];
  integer   act_effect;
  reg [2:0] act_mask;
  reg       act_cut;
  reg       act_stall;
  integer   act_taken;

  // A CLRERR that may sit behind an earlier word acts at an edge the bench cannot tell
  reg       pushback;
  reg       uncertain_active;
  reg [2:0] uncertain_mask;
  reg [2:0] uncertain_sourced;
  integer   uncertain_taken;
  integer   uncertain_words;
  integer   last_message_edge;
  integer   pending_low_run;

  // Tallies
  integer checks;
  integer cycle_checks;
  integer failures;
  integer groups;
  integer group_checks;
  integer group_failures;
  string  group_name;

  // Set once the bench's state is initialised
  reg started = 1'b0;

  // Checking and reporting

  task automatic check(input bit ok, input string what);
    checks = checks + 1;
    group_checks = group_checks + 1;
    if (!ok) begin
      failures = failures + 1;
      group_failures = group_failures + 1;
      if (failures <= PRINT_LIMIT)
        $display("BENCH FAIL %s/%s after edge %0d: %s", test_name, group_name, sample_edge, what);
    end
  endtask

  task automatic begin_group(input string name);
    group_name = name;
    group_checks = 0;
    group_failures = 0;
  endtask

  task automatic end_group(input string what);
    groups = groups + 1;
    $display("check %s/%s: %s: %0d checks, %0d failed", test_name, group_name, what,
             group_checks, group_failures);
  endtask

  function automatic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = random_state;
  endfunction

  // Op words

  function automatic [39:0] instruction(input [5:0] opcode, input [3:0] rd, input [3:0] ra,
                                        input [3:0] rb, input [1:0] bsel, input [1:0] cond,
                                        input [15:0] imm);
    instruction = {KIND_INSTRUCTION, opcode, rd, ra, rb, bsel, cond, imm};
  endfunction

  // CLRERR with random rd, ra, rb, cond and a legal bsel, which it never judges
  function automatic [39:0] clrerr_word(input [15:0] imm);
    reg [31:0] draw;
    reg [1:0]  bsel;
    draw = next_random();
    bsel = (draw[13:12] == BSEL_ILLEGAL) ? BSEL_IMMEDIATE : draw[13:12];
    clrerr_word = instruction(OP_CLRERR, draw[3:0], draw[7:4], draw[11:8], bsel, draw[15:14], imm);
  endfunction

  // CRC-16/CCITT by table, built once, so that the many inlined CRC calls stay small
  reg [15:0] crc_table [0:255];

  task automatic build_crc_table();
    integer    index;
    integer    shift;
    reg [15:0] crc;
    for (index = 0; index < 256; index = index + 1) begin
      crc = {8'(index), 8'h00};
      for (shift = 0; shift < 8; shift = shift + 1)
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
      crc_table[index] = crc;
    end
  endtask

  function automatic [15:0] crc_byte(input [15:0] crc, input [7:0] data);
    crc_byte = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ data];
  endfunction

  function automatic [15:0] crc_word(input [15:0] crc, input [39:0] word);
    integer index;
    for (index = 4; index >= 0; index = index - 1)
      crc = crc_byte(crc, word[8*index +: 8]);
    crc_word = crc;
  endfunction

  function automatic [39:0] header_word(input [3:0] count);
    reg [31:0] draw;
    draw = next_random();
    header_word = {KIND_HEADER, draw[31:0], draw[1:0] ^ 2'b10, count};
  endfunction

  function automatic [39:0] data_word(input [3:0] address, input [15:0] value);
    reg [31:0] draw;
    draw = next_random();
    data_word = {KIND_DATA, draw[17:0], address, value};
  endfunction

  function automatic [39:0] crc_check_word(input [15:0] crc);
    reg [31:0] draw;
    draw = next_random();
    crc_check_word = {KIND_CRC, draw[21:0], crc};
  endfunction

  // SEND from PE 0 alone (its flag is the only one set) to PE 31
  function automatic [39:0] lone_message(input [4:0] slot);
    lone_message = instruction(OP_SEND, 4'd0, 4'd4, 4'd0, BSEL_IMMEDIATE, COND_FLAG,
                               {6'd0, slot, 5'd31});
  endfunction

  // Cycle engine
  // The bench drives at falling edges. Outputs are sampled 1/8 period before each rising
  // edge and show the state after the previous one.

  reg sample_took;
  reg sample_stall;
  reg sample_rst_n;

  always @(negedge clk) if (started) begin : sampler
    #(period_ns * 0.375);
    sample_edge = edge_count;
    sampled_ready = op_ready;
    sampled_pending = status_pending;
    sampled_stall = status_stall;
    sampled_error = status_error;
    sampled_load = status_load_count;
    sampled_read = status_read_count;
    sampled_idle = !pix_ready && !res_valid && !bist_done && bist_fail == 8'd0;
    monitor();
    if (trace)
      $display("trace edge %0d: rst_n %b op_valid %b op_ready %b op_data %h error %b pending %b stall %b",
               sample_edge, edge_rst_n, op_valid, sampled_ready, op_data, sampled_error, sampled_pending,
               sampled_stall);
    sample_took = op_valid && sampled_ready && rst_n;
    sample_stall = sampled_stall;
    sample_rst_n = rst_n;
    if (slot_edge[(edge_count + 1) % 4] == edge_count + 1) begin
      if (sampled_stall)
        slot_stall[(edge_count + 1) % 4] = 1'b1;
      if (!sampled_ready || pushback)
        slot_uncertain[(edge_count + 1) % 4] = 1'b1;
    end

    // While messages are in flight, a link that pushes back may hold a SEND that is not
    // yet in its outboxes, and every later word waits behind it.
    if (!sampled_pending || !edge_rst_n)
      pushback = 1'b0;
    else if (!sampled_ready)
      pushback = 1'b1;
  end

  always @(posedge clk) if (started) begin : edges
    edge_count = edge_count + 1;
    edge_rst_n = sample_rst_n;
    took_word = sample_took;
    sample_took = 1'b0;
    if (took_word)
      accept_word(sample_stall);
    if (edge_count >= WATCHDOG_EDGES) begin
      $display("BENCH FAIL %s: watchdog, %0d edges", test_name, edge_count);
      $finish;
    end
  end

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic accept_word(input reg stall_before);
    integer slot;
    taken_edge = edge_count;
    slot = (edge_count + 1) % 4;
    slot_edge[slot] = edge_count + 1;
    slot_effect[slot] = word_effect;
    slot_mask[slot] = word_mask;
    slot_stall[slot] = stall_before;
    slot_cut[slot] = 1'b0;
    slot_uncertain[slot] = pushback;
    case (word_effect)
      EFFECT_CLEAR, EFFECT_ILLEGAL: begin
        slot_cut[slot] = packet_open;
        packet_open = 1'b0;
      end
      EFFECT_BAD_CONFIG: begin
        may_rise[0] = 1'b1;
        packet_open = 1'b0;
      end
      EFFECT_BAD_MESSAGE: begin
        may_rise[1] = 1'b1;
        last_message_edge = edge_count;
        pending_low_run = 0;
      end
      EFFECT_PACKET_OPEN:
        packet_open = 1'b1;
      EFFECT_PACKET_CLOSE:
        packet_open = 1'b0;
      default: ;
    endcase
  endtask

  // Every cycle: each bit either has an exact expected value or, while an error of
  // unknown timing is outstanding, may rise.

  task automatic monitor();
    reg       acting;
    reg [2:0] expected;
    reg [2:0] free;
    string    reason [0:2];
    integer   bit_index;
    reg       clear_bit;

    if (sample_edge >= 0 && sample_edge < HISTORY_DEPTH) begin
      error_history[sample_edge] = sampled_error;
      pending_history[sample_edge] = sampled_pending;
    end
    if (sample_edge < 1)
      return;

    if (!edge_rst_n) begin
      cycle_checks = cycle_checks + 1;
      check(sampled_error == 3'b000 && !sampled_pending && !sampled_stall && sampled_load == 8'd0 &&
            sampled_read == 8'd0 && !sampled_ready && sampled_idle,
            $sformatf("after an edge that sampled rst_n low: status_error %b pending %b stall %b load %0d read %0d op_ready %b, pix_ready, res_valid and BIST outputs low %b, expected all low",
                      sampled_error, sampled_pending, sampled_stall, sampled_load, sampled_read, sampled_ready, sampled_idle));
      model_valid = 1'b1;
      model_error = 3'b000;
      may_rise = 3'b000;
      packet_open = 1'b0;
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
        slot_edge[bit_index] = -1;
      pending_low_run = 0;
      uncertain_active = 1'b0;
      uncertain_mask = 3'b000;
      return;
    end
    if (!model_valid)
      return;

    // No legal LDLINE, RDLINE or BIST run is ever sent
    cycle_checks = cycle_checks + 1;
    check(sampled_idle, "pix_ready, res_valid, bist_done or bist_fail high with no LDLINE, RDLINE or BIST run");

    acting = (slot_edge[sample_edge % 4] == sample_edge);
    act_effect = slot_effect[sample_edge % 4];
    act_mask = slot_mask[sample_edge % 4];
    act_cut = slot_cut[sample_edge % 4];
    act_stall = slot_stall[sample_edge % 4];
    act_taken = sample_edge - 1;
    if (acting && (act_stall || slot_uncertain[sample_edge % 4])) begin
      uncertain_words = uncertain_words + 1;
      if (act_effect == EFFECT_CLEAR) begin
        uncertain_active = 1'b1;
        uncertain_mask = uncertain_mask | act_mask;
        uncertain_sourced = may_rise;
        uncertain_taken = act_taken;
      end else if (act_effect == EFFECT_ILLEGAL)
        may_rise[2] = 1'b1;
      acting = 1'b0;
    end
    if (uncertain_active)
      uncertain_sourced = uncertain_sourced | may_rise;

    free = 3'b000;
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
      clear_bit = acting && act_effect == EFFECT_CLEAR && act_mask[bit_index];
      if (acting && act_effect == EFFECT_ILLEGAL && bit_index == 2) begin
        expected[bit_index] = 1'b1;
        reason[bit_index] = $sformatf("illegal instruction taken at edge %0d", act_taken);
      end else if (acting && act_effect == EFFECT_CLEAR && act_cut && bit_index == 0) begin
        expected[bit_index] = !act_mask[0];
        reason[bit_index] = $sformatf("CLRERR imm[0]=%b taken at edge %0d cut a packet short", act_mask[0], act_taken);
      end else if (clear_bit && !may_rise[bit_index]) begin
        expected[bit_index] = 1'b0;
        reason[bit_index] = $sformatf("CLRERR imm[%0d]=1 taken at edge %0d", bit_index, act_taken);
      end else if (clear_bit || (!model_error[bit_index] && may_rise[bit_index]) ||
                   (uncertain_active && uncertain_mask[bit_index] && model_error[bit_index])) begin
        free[bit_index] = 1'b1;
        expected[bit_index] = sampled_error[bit_index];
      end else begin
        expected[bit_index] = model_error[bit_index];
        if (acting && act_effect == EFFECT_CLEAR)
          reason[bit_index] = $sformatf("CLRERR imm[%0d]=0 taken at edge %0d", bit_index, act_taken);
        else if (model_error[bit_index])
          reason[bit_index] = "set and no CLRERR selects it";
        else
          reason[bit_index] = "no error outstanding";
      end
      if (acting && act_effect == EFFECT_ILLEGAL && act_cut)
        may_rise[0] = 1'b1;
    end

    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1)
      if (!free[bit_index]) begin
        cycle_checks = cycle_checks + 1;
        check(sampled_error[bit_index] == expected[bit_index],
              $sformatf("status_error[%0d] is %b, expected %b (%s)", bit_index,
                        sampled_error[bit_index], expected[bit_index], reason[bit_index]));
      end

    // The held CLRERR acts at one edge for every bit it selects
    if (uncertain_active && (model_error & ~sampled_error & uncertain_mask) != 3'b000) begin
      cycle_checks = cycle_checks + 1;
      check((sampled_error & uncertain_mask & ~uncertain_sourced) == 3'b000,
            $sformatf("CLRERR imm[2:0]=%b taken at edge %0d: status_error %b, selected bits fell at different edges",
                      uncertain_mask, uncertain_taken, sampled_error));
      uncertain_active = 1'b0;
      uncertain_mask = 3'b000;
    end
    model_error = sampled_error;

    // A dropped message sets bit 1 no later than a few cycles after pending falls
    if (may_rise[1]) begin
      if (!sampled_pending && sample_edge > last_message_edge + 2)
        pending_low_run = pending_low_run + 1;
      else
        pending_low_run = 0;
      if (pending_low_run >= QUIET_EDGES)
        may_rise[1] = 1'b0;
    end
  endtask

  // Link helpers
  // Words are queued and sent by one loop, each as soon as the link takes it. Inlined
  // sending loops at every call site made the Verilator build many times larger.

  reg [39:0] queue_words [0:31];
  integer    queue_effects [0:31];
  reg [2:0]  queue_masks [0:31];
  integer    queue_taken [0:31];
  integer    queue_length;

  task automatic queue(input [39:0] word, input integer effect, input [2:0] mask);
    queue_words[queue_length] = word;
    queue_effects[queue_length] = effect;
    queue_masks[queue_length] = mask;
    queue_length = queue_length + 1;
  endtask

  task automatic queue_clear(input [15:0] imm);
    queue(clrerr_word(imm), EFFECT_CLEAR, imm[2:0]);
  endtask

  task automatic send_queue();
    integer index;
    integer waited;
    for (index = 0; index < queue_length; index = index + 1) begin
      op_valid = 1'b1;
      op_data = queue_words[index];
      word_effect = queue_effects[index];
      word_mask = queue_masks[index];
      waited = 0;
      do begin
        tick();
        waited = waited + 1;
      end while (!took_word && waited < WORD_PATIENCE);
      if (!took_word)
        check(1'b0, $sformatf("op word %h not taken in %0d cycles", queue_words[index], WORD_PATIENCE));
      queue_taken[index] = taken_edge;
    end
    op_valid = 1'b0;
    word_effect = EFFECT_NONE;
    word_mask = 3'b000;
    queue_length = 0;
  endtask

  task automatic idle(input integer cycles);
    op_valid = 1'b0;
    repeat (cycles) tick();
  endtask

  // Runs until the sample shows the state after the given edge
  task automatic run_to(input integer edge_number);
    op_valid = 1'b0;
    while (sample_edge < edge_number)
      tick();
  endtask

  // Waits until every outstanding error has had its chance to set
  task automatic settle();
    integer guard;
    idle(QUIET_EDGES);
    guard = 0;
    while (may_rise[1] && guard < 4000) begin
      tick();
      guard = guard + 1;
    end
    check(!may_rise[1], "status_pending did not fall after the messages");
    if (uncertain_active) begin
      check((model_error & uncertain_mask & ~uncertain_sourced) == 3'b000,
            $sformatf("CLRERR imm[2:0]=%b taken at edge %0d never acted", uncertain_mask, uncertain_taken));
      uncertain_active = 1'b0;
      uncertain_mask = 3'b000;
    end
    if (may_rise[0])
      check(model_error[0], "a bad configuration word did not set status_error[0]");
    may_rise = 3'b000;
  endtask

  task automatic expect_error(input [2:0] expected, input string what);
    check(sampled_error === expected,
          $sformatf("status_error is %b, expected %b: %s", sampled_error, expected, what));
  endtask

  // Every edge from first_edge to the last sample
  task automatic expect_error_since(input integer first_edge, input [2:0] expected, input string what);
    integer edge_number;
    for (edge_number = first_edge; edge_number <= sample_edge; edge_number = edge_number + 1)
      check(error_history[edge_number] === expected,
            $sformatf("status_error is %b after edge %0d, expected %b: %s", error_history[edge_number],
                      edge_number, expected, what));
  endtask

  // Sends the queue and a CLRERR behind it, then checks the result after the CLRERR acts
  task automatic clear_and_check(input [15:0] imm, input [2:0] expected, input string what,
                                 output integer acting_edge);
    queue_clear(imm);
    send_queue();
    acting_edge = taken_edge + 1;
    run_to(acting_edge);
    expect_error(expected, $sformatf("after CLRERR imm %h acts (%s)", imm, what));
  endtask

  // Error sources

  task automatic compose_bad_instruction(input integer variant);
    reg [39:0] word;
    case (variant % 9)
      0: word = instruction(6'h3F, 4'd1, 4'd2, 4'd3, BSEL_REGISTER, COND_ALWAYS, 16'h0000);
      1: word = instruction(6'h17, 4'd0, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'h0001);
      2: word = instruction(OP_ADD, 4'd5, 4'd1, 4'd1, BSEL_ILLEGAL, COND_ALWAYS, 16'h0003);
      3: word = instruction(OP_LD, 4'd5, 4'd0, 4'd1, BSEL_REGISTER, COND_ALWAYS, 16'd500);
      4: word = instruction(OP_ST, 4'd0, 4'd4, 4'd1, BSEL_REGISTER, COND_ALWAYS, 16'd501);
      5: word = instruction(OP_LDLINE, 4'd0, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd25);
      6: word = instruction(OP_RDLINE, 4'd0, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd31);
      7: word = instruction(OP_CLRERR, 4'd0, 4'd0, 4'd0, BSEL_ILLEGAL, COND_ALWAYS, 16'h0007);
      default: word = instruction(6'h24, 4'd0, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'h0000);
    endcase
    queue(word, EFFECT_ILLEGAL, 3'b000);
  endtask

  // Packet words with a correct CRC, or a kind of bad packet
  task automatic queue_packet(input integer count, input [39:0] header, input [39:0] first,
                              input [39:0] second, input [39:0] third, input integer effect,
                              input integer crc_effect, input [15:0] crc_error);
    reg [15:0] crc;
    crc = crc_word(16'hFFFF, header);
    queue(header, effect, 3'b000);
    if (count > 0) begin
      crc = crc_word(crc, first);
      queue(first, effect, 3'b000);
    end
    if (count > 1) begin
      crc = crc_word(crc, second);
      queue(second, effect, 3'b000);
    end
    if (count > 2) begin
      crc = crc_word(crc, third);
      queue(third, effect, 3'b000);
    end
    queue(crc_check_word(crc ^ crc_error), crc_effect, 3'b000);
  endtask

  task automatic compose_bad_packet(input integer variant);
    reg [39:0] first;
    reg [39:0] second;
    first = data_word(4'd2, 16'h0F0F);
    second = data_word(4'd5, 16'h2222);
    case (variant % 9)
      0: queue(data_word(4'd1, 16'h1234), EFFECT_BAD_CONFIG, 3'b000);
      1: queue(crc_check_word(16'hBEEF), EFFECT_BAD_CONFIG, 3'b000);
      2: queue_packet(1, header_word(4'd1), first, second, second, EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0100);
      3: queue_packet(0, header_word(4'd0), first, second, second, EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0000);
      4: queue_packet(1, header_word(4'd1), data_word(4'd12, 16'h0001), second, second,
                      EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0000);
      5: queue_packet(1, header_word(4'd1), data_word(4'd0, 16'd24), second, second,
                      EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0000);
      6: queue_packet(1, header_word(4'd1), data_word(4'd9, 16'h0004), second, second,
                      EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0000);
      // CRC before N data words
      7: queue_packet(1, header_word(4'd3), first, second, second, EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0000);
      // data word after N data words
      default: queue_packet(2, header_word(4'd1), first, second, second,
                            EFFECT_BAD_CONFIG, EFFECT_BAD_CONFIG, 16'h0000);
    endcase
  endtask

  // Coefficient and MODE writes, which change nothing that the bench uses
  task automatic compose_good_packet();
    reg [31:0] draw;
    draw = next_random();
    queue_packet(2, header_word(4'd2), data_word(4'd1 + 4'(draw[2:0]), draw[31:16]), data_word(4'd9, 16'h0000),
                 40'd0, EFFECT_PACKET_OPEN, EFFECT_PACKET_CLOSE, 16'h0000);
  endtask

  // Header of a packet of three and its data words
  task automatic compose_open_packet();
    integer index;
    reg [31:0] draw;
    queue(header_word(4'd3), EFFECT_PACKET_OPEN, 3'b000);
    for (index = 0; index < 3; index = index + 1) begin
      draw = next_random();
      queue(data_word(4'd1 + 4'(index), draw[15:0]), EFFECT_PACKET_OPEN, 3'b000);
    end
  endtask

  // Configuration words whose bits [37:32] and [2:0] read as CLRERR imm 7
  function automatic [39:0] clrerr_lookalike(input [39:0] word);
    clrerr_lookalike = {word[39:38], OP_CLRERR, word[31:3], 3'b111};
  endfunction

  // Packet of seven in such words, every data word to a coefficient. The last value is
  // stepped until the matching CRC also ends in 111.
  task automatic queue_lookalike_packet(input reg matching);
    integer    index;
    reg [39:0] word;
    reg [15:0] crc;
    reg [15:0] trial;
    word = clrerr_lookalike(header_word(4'd7));
    crc = crc_word(16'hFFFF, word);
    queue(word, EFFECT_PACKET_OPEN, 3'b000);
    for (index = 0; index < 6; index = index + 1) begin
      word = clrerr_lookalike(data_word(4'd1 + 4'(index), 16'(next_random())));
      crc = crc_word(crc, word);
      queue(word, EFFECT_PACKET_OPEN, 3'b000);
    end

    word = clrerr_lookalike(data_word(4'd8, 16'h0007));
    trial = crc_word(crc, word);
    while (trial[2:0] != 3'b111) begin
      word[15:3] = word[15:3] + 13'd1;
      trial = crc_word(crc, word);
    end
    queue(word, EFFECT_PACKET_OPEN, 3'b000);
    if (matching)
      queue(clrerr_lookalike(crc_check_word(trial)), EFFECT_PACKET_CLOSE, 3'b000);
    else
      queue(clrerr_lookalike(crc_check_word(trial ^ 16'h0100)), EFFECT_BAD_CONFIG, 3'b000);
  endtask

  // A header that cuts a packet short drops it and opens its own. The model only opens
  // the new packet, which is exact while bit 0 is already set.
  task automatic compose_lookalike(input integer variant);
    case (variant)
      0: queue_lookalike_packet(1'b0);
      1: begin
        queue(header_word(4'd3), EFFECT_PACKET_OPEN, 3'b000);
        queue(data_word(4'd1, 16'h1234), EFFECT_PACKET_OPEN, 3'b000);
        queue_lookalike_packet(1'b1);
      end
      2: queue(clrerr_lookalike(data_word(4'd3, 16'h5A5F)), EFFECT_BAD_CONFIG, 3'b000);
      3: queue(clrerr_lookalike(crc_check_word(16'hBEEF)), EFFECT_BAD_CONFIG, 3'b000);
      4: begin
        queue(header_word(4'd1), EFFECT_PACKET_OPEN, 3'b000);
        queue(data_word(4'd2, 16'h0F0F), EFFECT_PACKET_OPEN, 3'b000);
        queue(clrerr_lookalike(data_word(4'd4, 16'h00FF)), EFFECT_BAD_CONFIG, 3'b000);
      end
      default: begin
        queue(header_word(4'd3), EFFECT_PACKET_OPEN, 3'b000);
        queue(data_word(4'd2, 16'h0F0F), EFFECT_PACKET_OPEN, 3'b000);
        queue(clrerr_lookalike(crc_check_word(16'h0F0F)), EFFECT_BAD_CONFIG, 3'b000);
      end
    endcase
  endtask

  function automatic string lookalike_context(input integer variant);
    case (variant)
      0: lookalike_context = "header opening a packet of 7, its 7 data words, CRC not matching";
      1: lookalike_context = "header cutting a packet of 3 short, its 7 data words, CRC matching";
      2: lookalike_context = "data word outside any packet";
      3: lookalike_context = "CRC word outside any packet";
      4: lookalike_context = "data word after N = 1 data words";
      default: lookalike_context = "CRC word after 1 of N = 3 data words";
    endcase
  endfunction

  // Stored word sequences
  // Every packet and illegal instruction is composed once at the start. Composing them
  // inline at each use made the Verilator build many times larger.
  localparam integer BAD_KINDS = 9;
  localparam integer GOOD_PACKETS = 8;
  localparam integer LOOKALIKE_KINDS = 6;

  reg [39:0] stored_words [0:127];
  integer    stored_effects [0:127];
  integer    stored_length;
  integer    bad_start [0:BAD_KINDS-1];
  integer    bad_length [0:BAD_KINDS-1];
  integer    good_start [0:GOOD_PACKETS-1];
  integer    good_length [0:GOOD_PACKETS-1];
  integer    good_next;
  integer    open_start;
  integer    lookalike_start [0:LOOKALIKE_KINDS-1];
  integer    lookalike_length [0:LOOKALIKE_KINDS-1];
  reg [39:0] illegal_words [0:BAD_KINDS-1];

  task automatic store_queue(output integer start, output integer length);
    integer index;
    start = stored_length;
    length = queue_length;
    for (index = 0; index < queue_length; index = index + 1) begin
      stored_words[stored_length] = queue_words[index];
      stored_effects[stored_length] = queue_effects[index];
      stored_length = stored_length + 1;
    end
    queue_length = 0;
  endtask

  task automatic compose_sequences();
    integer kind;
    integer length;
    stored_length = 0;
    good_next = 0;
    queue_length = 0;
    for (kind = 0; kind < BAD_KINDS; kind = kind + 1) begin
      compose_bad_packet(kind);
      store_queue(bad_start[kind], bad_length[kind]);
      compose_bad_instruction(kind);
      illegal_words[kind] = queue_words[0];
      queue_length = 0;
    end
    for (kind = 0; kind < GOOD_PACKETS; kind = kind + 1) begin
      compose_good_packet();
      store_queue(good_start[kind], good_length[kind]);
    end
    compose_open_packet();
    store_queue(open_start, length);
    for (kind = 0; kind < LOOKALIKE_KINDS; kind = kind + 1) begin
      compose_lookalike(kind);
      store_queue(lookalike_start[kind], lookalike_length[kind]);
    end
  endtask

  task automatic queue_stored(input integer start, input integer length);
    integer index;
    for (index = start; index < start + length; index = index + 1)
      queue(stored_words[index], stored_effects[index], 3'b000);
  endtask

  task automatic queue_bad_packet(input integer variant);
    queue_stored(bad_start[variant % BAD_KINDS], bad_length[variant % BAD_KINDS]);
  endtask

  task automatic queue_bad_instruction(input integer variant);
    queue(illegal_words[variant % BAD_KINDS], EFFECT_ILLEGAL, 3'b000);
  endtask

  task automatic queue_good_packet();
    queue_stored(good_start[good_next % GOOD_PACKETS], good_length[good_next % GOOD_PACKETS]);
    good_next = good_next + 1;
  endtask

  // Header of a packet of three, then the given number of its data words
  task automatic queue_open_packet(input integer data_words);
    queue_stored(open_start, 1 + data_words);
  endtask

  task automatic queue_lookalike(input integer variant);
    queue_stored(lookalike_start[variant], lookalike_length[variant]);
  endtask

  task automatic queue_errors(input [2:0] mask, input integer variant);
    if (mask[0])
      queue_bad_packet(variant);
    if (mask[2])
      queue_bad_instruction(variant);
    if (mask[1])
      queue(lone_message(5'd20 + 5'(variant % 12)), EFFECT_BAD_MESSAGE, 3'b000);
  endtask

  // Sets the bits of mask and waits for them
  task automatic make_errors(input [2:0] mask, input integer variant);
    reg [2:0] prior;
    prior = sampled_error;
    queue_errors(mask, variant);
    send_queue();
    settle();
    expect_error(prior | mask, $sformatf("after error sources for bits %b", mask));
  endtask

  // Registers for the SENDs: r1 PE index, r2 and r3 far targets with slots 20 and 31,
  // r4 payload, and the flag in PE 0 alone
  task automatic setup_registers();
    queue(instruction(OP_PEID, 4'd1, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd0), EFFECT_NONE, 3'b000);
    queue(instruction(OP_CMPEQ, 4'd0, 4'd1, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd0), EFFECT_NONE, 3'b000);
    queue(instruction(OP_ADD, 4'd2, 4'd1, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd16), EFFECT_NONE, 3'b000);
    queue(instruction(OP_AND, 4'd2, 4'd2, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd31), EFFECT_NONE, 3'b000);
    queue(instruction(OP_OR, 4'd2, 4'd2, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd20 << 5), EFFECT_NONE, 3'b000);
    queue(instruction(OP_XOR, 4'd3, 4'd1, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd31), EFFECT_NONE, 3'b000);
    queue(instruction(OP_OR, 4'd3, 4'd3, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'd31 << 5), EFFECT_NONE, 3'b000);
    queue(instruction(OP_MOV, 4'd4, 4'd0, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, 16'hA55A), EFFECT_NONE, 3'b000);
    send_queue();
    idle(2);
  endtask

  // Every PE sends three messages with slots 20 or more, most of them across the array
  task automatic queue_far_drops();
    queue(instruction(OP_SEND, 4'd0, 4'd4, 4'd2, BSEL_REGISTER, COND_ALWAYS, 16'd0), EFFECT_BAD_MESSAGE, 3'b000);
    queue(instruction(OP_SEND, 4'd0, 4'd4, 4'd3, BSEL_REGISTER, COND_ALWAYS, 16'd0), EFFECT_BAD_MESSAGE, 3'b000);
    queue(instruction(OP_SEND, 4'd0, 4'd4, 4'd0, BSEL_IMMEDIATE, COND_ALWAYS, {6'd0, 5'd27, 5'd0}),
          EFFECT_BAD_MESSAGE, 3'b000);
  endtask

  // Reset, with a CLRERR offered from the first cycle after the first edge that samples
  // rst_n high. That edge is where rst_n returns high, and the word must be taken at the
  // second edge after it.
  task automatic reset_with(input integer low_edges, input [15:0] imm, input reg offer_in_reset);
    integer high_edge;
    rst_n = 1'b0;
    op_valid = offer_in_reset;
    op_data = clrerr_word(imm);
    word_effect = EFFECT_CLEAR;
    word_mask = imm[2:0];
    repeat (low_edges) begin
      tick();
      check(!took_word, "word taken at an edge that sampled rst_n low");
    end

    rst_n = 1'b1;
    tick();
    high_edge = edge_count;
    check(!took_word, "word taken at the first edge that samples rst_n high");
    op_valid = 1'b1;
    tick();
    check(!took_word, "word taken at the first edge after rst_n returned high");
    tick();
    check(took_word && taken_edge == high_edge + 2,
          $sformatf("CLRERR offered in the first cycle after reset not taken at edge %0d", high_edge + 2));
    op_valid = 1'b0;
    word_effect = EFFECT_NONE;
    word_mask = 3'b000;
  endtask

  task automatic start_run();
    reset_with(4, 16'h0007, 1'b0);
    idle(2);
    expect_error(3'b000, "after the first reset");
    setup_registers();
  endtask

  // Runs

  task automatic run_select();
    integer imm_low;
    integer start;
    integer acting;
    integer clears;
    integer kind;
    integer first_edge;
    reg [15:0] imm;
    reg [2:0]  prior;

    begin_group("all_set");
    for (imm_low = 0; imm_low < 8; imm_low = imm_low + 1) begin
      make_errors(3'b111 & ~sampled_error, imm_low);
      imm = 16'(imm_low);
      clear_and_check(imm, 3'b111 & ~imm[2:0], "all bits set", acting);
      idle(4);
      expect_error(3'b111 & ~imm[2:0], "four cycles after the CLRERR acted");
    end
    end_group("all three bits set, CLRERR imm 0 to 7 with imm[15:3] zero, each bit checked after it acts");

    begin_group("high_imm");
    for (imm_low = 0; imm_low < 8; imm_low = imm_low + 1) begin
      make_errors(3'b111 & ~sampled_error, imm_low + 3);
      imm = 16'(next_random());
      imm[2:0] = 3'(imm_low);
      if (imm[15:3] == 13'd0)
        imm[15] = 1'b1;
      clear_and_check(imm, 3'b111 & ~imm[2:0], "imm[15:3] nonzero", acting);
    end
    end_group("all three bits set, CLRERR imm[2:0] 0 to 7 with imm[15:3] nonzero and random rd, ra, rb, cond, bsel");

    begin_group("matrix");
    clears = 0;
    for (start = 0; start < 8; start = start + 1)
      for (imm_low = 0; imm_low < 8; imm_low = imm_low + 1) begin
        if (sampled_error != 3'b000)
          clear_and_check(16'h0007, 3'b000, "clear before the next start state", acting);
        make_errors(3'(start), start * 8 + imm_low);
        imm = 16'(next_random());
        imm[2:0] = 3'(imm_low);
        prior = sampled_error;
        clear_and_check(imm, prior & ~imm[2:0], $sformatf("start state %b", prior), acting);
        clears = clears + 1;
      end
    end_group($sformatf("%0d CLRERRs over every start state and every imm[2:0], every bad-packet and illegal-instruction kind", clears));

    begin_group("back_to_back");
    make_errors(3'b111 & ~sampled_error, 1);
    queue_clear(16'h0001);
    queue_clear(16'h0004);
    send_queue();
    start = queue_taken[0];
    check(queue_taken[1] == start + 1, "second CLRERR not taken at the next edge");
    run_to(start + 1);
    expect_error(3'b110, "after the first of two back-to-back CLRERRs (imm 1)");
    run_to(start + 2);
    expect_error(3'b010, "after the second of two back-to-back CLRERRs (imm 4)");
    queue_clear(16'h0002);
    queue_clear(16'h0002);
    send_queue();
    run_to(taken_edge + 1);
    expect_error(3'b000, "after two CLRERRs with imm 2");
    end_group("two CLRERRs on consecutive edges, each acting at its own edge");

    begin_group("no_false_set");
    make_errors(3'b101, 4);
    queue_good_packet();
    queue(instruction(OP_SEND, 4'd0, 4'd4, 4'd0, BSEL_IMMEDIATE, COND_FLAG, {6'd0, 5'd19, 5'd31}), EFFECT_NONE, 3'b000);
    queue(instruction(OP_ADD, 4'd5, 4'd1, 4'd1, BSEL_COEFFICIENT, COND_ALWAYS, 16'd2), EFFECT_NONE, 3'b000);
    send_queue();
    settle();
    expect_error(3'b101, "a good packet, a slot-19 message and a legal instruction set nothing");
    clear_and_check(16'h0005, 3'b000, "bits 0 and 2", acting);
    queue_good_packet();
    send_queue();
    settle();
    expect_error(3'b000, "a good packet after the clear");
    end_group("a good packet, a message with slot 19 and legal instructions set no error bit");

    // Header, data and CRC words that carry the CLRERR opcode and imm 7
    begin_group("config_opcode");
    for (kind = 0; kind < LOOKALIKE_KINDS; kind = kind + 1) begin
      make_errors(3'b111 & ~sampled_error, kind + 2);
      queue_lookalike(kind);
      send_queue();
      first_edge = queue_taken[0];
      settle();
      expect_error_since(first_edge, 3'b111, lookalike_context(kind));
      clear_and_check(16'h0007, 3'b000, {"after the ", lookalike_context(kind)}, acting);
      idle(4);
      expect_error(3'b000, "four cycles after the CLRERR acted");
    end
    end_group("all three bits set, header, data and CRC words with [37:32] 0x23 and [2:0] 111 in six packet contexts clear nothing, then CLRERR imm 7 clears all");
  endtask

  // The CLRERR may wait behind a SEND whose outboxes are full, so these checks take the
  // edge where it acted from the selected bits falling, and judge every other bit on
  // every cycle.
  task automatic run_drops();
    integer variant;
    integer taken;
    integer rise;
    integer guard;
    integer landing;
    integer edge_number;
    integer delay;
    integer delay_low;
    integer delay_high;
    reg [2:0] imm;
    reg [2:0] prior;
    reg [2:0] expected;

    begin_group("behind_sends");
    landing = 0;
    delay_low = WATCHDOG_EDGES;
    delay_high = 0;
    for (variant = 0; variant < 4; variant = variant + 1) begin
      imm = (variant == 0) ? 3'b000 : (variant == 1) ? 3'b001 : (variant == 2) ? 3'b100 : 3'b101;
      if (sampled_error[1])
        clear_and_check(16'h0002, sampled_error & 3'b101, "bit 1 cleared before the drops", taken);
      make_errors(3'b101 & ~sampled_error, variant);
      prior = sampled_error;
      queue_far_drops();
      queue_clear({10'h380, 3'(variant), imm});
      send_queue();
      taken = taken_edge;
      settle();
      expected = {prior[2] & !imm[2], 1'b1, prior[0] & !imm[0]};
      expect_error(expected, $sformatf("drops landed around CLRERR imm %b", imm));

      // Drops landing after the CLRERR was taken, and the edge where it acted
      rise = -1;
      for (edge_number = taken; edge_number <= sample_edge; edge_number = edge_number + 1)
        if (rise < 0 && error_history[edge_number][1])
          rise = edge_number;
      if (pending_history[taken - 1] && rise > taken)
        landing = landing + 1;
      if (imm != 3'b000) begin
        delay = -1;
        for (edge_number = sample_edge; edge_number > taken; edge_number = edge_number - 1)
          if ((error_history[edge_number - 1] & imm) != 3'b000 && (error_history[edge_number] & imm) == 3'b000)
            delay = edge_number - taken;
        if (delay < delay_low)
          delay_low = delay;
        if (delay > delay_high)
          delay_high = delay;
      end
    end
    check(landing == 4, $sformatf("bit 1 rose after the CLRERR was taken in only %0d of 4 runs", landing));
    $display("note %s/behind_sends: the CLRERR acted %0d to %0d edges after it was taken", test_name,
             delay_low, delay_high);
    end_group($sformatf("three far SENDs from every PE, CLRERR with imm[1]=0 right behind, bit 1 set after the CLRERR in %0d of 4, bit 1 ends set", landing));

    begin_group("already_set");
    for (variant = 0; variant < 2; variant = variant + 1) begin
      imm = (variant != 0) ? 3'b101 : 3'b001;
      make_errors(3'b111 & ~sampled_error, variant + 5);
      queue_far_drops();
      queue_clear({13'h0AAA, imm});
      send_queue();
      settle();
      expect_error({!imm[2], 1'b1, !imm[0]}, "bit 1 already set, after the drops");
    end
    end_group("bit 1 already set, CLRERR with imm[1]=0 during drops never lowers it");

    begin_group("after_first_drop");
    for (variant = 0; variant < 2; variant = variant + 1) begin
      imm = (variant != 0) ? 3'b100 : 3'b000;
      clear_and_check(16'h0007, 3'b000, "start clear", taken);
      make_errors(3'b101, variant + 2);
      queue_far_drops();
      send_queue();
      guard = 0;
      while (!sampled_error[1] && guard < 2000) begin
        tick();
        guard = guard + 1;
      end
      rise = sample_edge;
      check(sampled_error[1] && sampled_pending,
            $sformatf("bit 1 %b pending %b: the first drop should land while others are in flight",
                      sampled_error[1], sampled_pending));
      queue_clear({13'h0155, imm});
      send_queue();
      check(pending_history[taken_edge - 1], "pending low when the CLRERR was taken");
      settle();
      expect_error({!imm[2], 1'b1, 1'b1}, $sformatf("CLRERR imm %b after the first drop at edge %0d", imm, rise));
    end
    end_group("CLRERR with imm[1]=0 taken after bit 1 rose and while drops still land keeps bit 1");
  endtask

  task automatic run_same_edge();
    integer send_edge;
    integer rise;
    integer reference [0:1];
    integer offset;
    integer variant;
    integer acting;
    integer edge_number;
    integer last_edge;
    integer hits_selected;
    integer hits_unselected;
    integer earlier;
    integer later;
    integer first_offset;
    integer last_offset;
    integer runs;
    integer held_before;
    reg [2:0] imm;
    reg [2:0] prior;
    reg       ok;

    // Bit 1: drop latency of one message, PE 0 to PE 31, slot 21
    begin_group("bit1_reference");
    for (variant = 0; variant < 2; variant = variant + 1) begin
      if (sampled_error != 3'b000)
        clear_and_check(16'h0007, 3'b000, "start clear", acting);
      queue(lone_message(5'd21), EFFECT_BAD_MESSAGE, 3'b000);
      send_queue();
      send_edge = taken_edge;
      settle();
      rise = -1;
      for (edge_number = send_edge; edge_number <= sample_edge; edge_number = edge_number + 1)
        if (rise < 0 && error_history[edge_number][1])
          rise = edge_number;
      check(rise > send_edge, "the dropped message never set status_error[1]");
      reference[variant] = rise - send_edge;
    end
    check(reference[0] == reference[1],
          $sformatf("drop latency differs between two identical messages: %0d and %0d", reference[0], reference[1]));
    end_group($sformatf("one dropped message sets bit 1 %0d edges after its SEND is taken", reference[0]));

    // Bit 1 sweep of the CLRERR's acting edge
    begin_group("bit1_sweep");
    hits_selected = 0;
    hits_unselected = 0;
    earlier = 0;
    later = 0;
    runs = 0;
    held_before = uncertain_words;
    first_offset = (reference[0] - 4 < 2) ? 2 : reference[0] - 4;
    last_offset = reference[0] + 3;
    for (offset = first_offset; offset <= last_offset; offset = offset + 1)
      for (variant = 0; variant < 4; variant = variant + 1) begin
        if (variant < 2 || (offset >= reference[0] - 1 && offset <= reference[0] + 1)) begin
          imm = (variant == 0) ? 3'b010 : (variant == 1) ? 3'b111 : (variant == 2) ? 3'b101 : 3'b011;
          if (sampled_error[1])
            clear_and_check(16'h0002, sampled_error & 3'b101, "bit 1 clear before the message", acting);
          make_errors(3'b101 & ~sampled_error, offset + variant);
          prior = sampled_error;

          queue(lone_message(5'd21), EFFECT_BAD_MESSAGE, 3'b000);
          send_queue();
          send_edge = taken_edge;
          idle(offset - 2);
          queue_clear({13'h1555, imm});
          send_queue();
          acting = taken_edge + 1;
          run_to(acting + 2);
          settle();
          last_edge = sample_edge;
          runs = runs + 1;

          rise = -1;
          for (edge_number = send_edge; edge_number <= last_edge; edge_number = edge_number + 1)
            if (rise < 0 && error_history[edge_number][1])
              rise = edge_number;
          check(rise > send_edge,
                $sformatf("bit 1 never rose (SEND edge %0d, CLRERR imm %b acting at edge %0d)", send_edge, imm, acting));
          if (rise == acting) begin
            if (imm[1])
              hits_selected = hits_selected + 1;
            else
              hits_unselected = hits_unselected + 1;
          end else if (rise >= 0 && rise < acting)
            earlier = earlier + 1;
          else if (rise > acting)
            later = later + 1;

          // Bit 1 from the observed rise against the acting edge
          ok = (rise > send_edge);
          for (edge_number = rise; rise > send_edge && edge_number <= last_edge; edge_number = edge_number + 1)
            if (edge_number < acting || rise >= acting || !imm[1])
              ok = ok && error_history[edge_number][1];
            else
              ok = ok && !error_history[edge_number][1];
          check(ok, $sformatf("bit 1 rose at edge %0d, CLRERR imm %b acting at edge %0d: %s",
                              rise, imm, acting,
                              (rise >= acting || !imm[1]) ? "must stay set" : "must be set until the CLRERR, then clear"));

          ok = 1'b1;
          for (edge_number = send_edge; edge_number <= last_edge; edge_number = edge_number + 1)
            if (edge_number < acting)
              ok = ok && error_history[edge_number][0] == prior[0] && error_history[edge_number][2] == prior[2];
            else
              ok = ok && error_history[edge_number][0] == (prior[0] & !imm[0]) &&
                   error_history[edge_number][2] == (prior[2] & !imm[2]);
          check(ok, $sformatf("bits 0 and 2 around CLRERR imm %b acting at edge %0d", imm, acting));
        end
      end
    check(uncertain_words == held_before,
          $sformatf("%0d words of the sweep were held by the link, so their acting edges are not known",
                    uncertain_words - held_before));
    check(hits_selected > 0, "the sweep never put a CLRERR with imm[1]=1 at the edge where bit 1 sets");
    check(hits_unselected > 0, "the sweep never put a CLRERR with imm[1]=0 at the edge where bit 1 sets");
    $display("note %s/bit1_sweep: CLRERR acting %0d to %0d edges after the SEND, drop seen %0d edges after it: common edge hit %0d times with imm[1]=1 and %0d with imm[1]=0, drop before the CLRERR %0d, after it %0d",
             test_name, first_offset, last_offset, reference[0], hits_selected, hits_unselected, earlier, later);
    end_group($sformatf("%0d runs over CLRERR acting edges around one drop, each outcome predicted from the observed rise",
                        runs));

    // Bit 0: the CLRERR is the word that cuts the packet short
    begin_group("bit0_cut");
    for (variant = 0; variant < 4; variant = variant + 1) begin
      imm = {variant[1], 1'b0, variant[0]};
      if (sampled_error != 3'b000)
        clear_and_check(16'h0007, 3'b000, "start clear", acting);
      make_errors(3'b110, variant);
      queue_open_packet(1);
      queue_clear({13'h0F0F, imm});
      send_queue();
      acting = taken_edge + 1;
      run_to(acting - 1);
      expect_error(3'b110, "edge before the cutting CLRERR acts");
      run_to(acting);
      expect_error({!imm[2], 1'b1, !imm[0]}, $sformatf("at the edge where CLRERR imm %b cuts the packet", imm));
      idle(6);
      expect_error({!imm[2], 1'b1, !imm[0]}, "six cycles after the cut");
      queue_good_packet();
      send_queue();
      settle();
      expect_error({!imm[2], 1'b1, !imm[0]}, "a good packet after the cut is accepted");
    end
    end_group("CLRERR cutting a packet: bit 0 set after its edge with imm[0]=0, clear with imm[0]=1");

    // Bit 2: an illegal instruction and a CLRERR on adjacent edges
    begin_group("bit2_adjacent");
    for (variant = 0; variant < 4; variant = variant + 1) begin
      imm = variant[0] ? 3'b100 : 3'b011;
      if (sampled_error != 3'b000)
        clear_and_check(16'h0007, 3'b000, "start clear", acting);
      make_errors(3'b011, variant);
      queue_bad_instruction(variant);
      queue_clear({13'h0777, imm});
      send_queue();
      send_edge = queue_taken[0];
      check(queue_taken[1] == send_edge + 1, "CLRERR not taken right behind the illegal instruction");
      run_to(send_edge + 1);
      expect_error(3'b111, "after the illegal instruction's edge");
      run_to(send_edge + 2);
      expect_error({!imm[2], 2'b11 & ~imm[1:0]}, $sformatf("after CLRERR imm %b right behind it", imm));
      idle(4);
      expect_error({!imm[2], 2'b11 & ~imm[1:0]}, "four cycles later");
    end
    for (variant = 0; variant < 2; variant = variant + 1) begin
      make_errors(3'b111 & ~sampled_error, variant + 4);
      queue_clear(16'h0004);
      queue_bad_instruction(variant + 4);
      send_queue();
      send_edge = queue_taken[0];
      check(queue_taken[1] == send_edge + 1, "illegal instruction not taken right behind the CLRERR");
      run_to(send_edge + 1);
      expect_error(3'b011, "after CLRERR imm 4");
      run_to(send_edge + 2);
      expect_error(3'b111, "illegal instruction right behind CLRERR imm 4 sets bit 2 again");
    end
    make_errors(3'b111 & ~sampled_error, 6);
    clear_and_check(16'h0004, 3'b011, "bit 2 only", acting);
    queue(instruction(OP_CLRERR, 4'd0, 4'd0, 4'd0, BSEL_ILLEGAL, COND_ALWAYS, 16'hFFFF), EFFECT_ILLEGAL, 3'b000);
    send_queue();
    run_to(taken_edge + 1);
    expect_error(3'b111, "CLRERR with bsel 11 and imm FFFF sets bit 2 and clears nothing");
    end_group("illegal instruction and CLRERR on consecutive edges, and CLRERR with bsel 11");
  endtask

  task automatic run_packet();
    integer cut_point;
    integer variant;
    integer acting;
    integer data_words;
    integer cuts;
    reg [15:0] high_imm;
    reg [2:0]  start;
    reg [2:0]  imm;
    reg [2:0]  expected;

    begin_group("cut");
    cuts = 0;
    for (cut_point = 0; cut_point < 3; cut_point = cut_point + 1)
      for (variant = 0; variant < 8; variant = variant + 1) begin
        start = 3'(variant);
        imm = {2'b00, start[0] ^ start[1]};
        data_words = (cut_point == 0) ? 0 : cut_point + 1;
        if (sampled_error != 3'b000)
          clear_and_check(16'h0007, 3'b000, "start clear", acting);
        make_errors(start, variant + cut_point);

        // Header of N = 3, then none, two or all three data words
        queue_open_packet(data_words);
        send_queue();
        idle(variant % 3);
        high_imm = 16'(next_random());
        queue_clear({high_imm[15:3], imm});
        send_queue();
        acting = taken_edge + 1;
        run_to(acting - 1);
        expect_error(start, "before the cutting CLRERR acts");
        run_to(acting);
        expected = {start[2:1], !imm[0]};
        expect_error(expected, $sformatf("CLRERR imm[0]=%b cut the packet after %0d data words", imm[0], data_words));
        queue_good_packet();
        send_queue();
        settle();
        expect_error(expected, "a good packet after the cut");
        cuts = cuts + 1;
      end
    end_group($sformatf("%0d CLRERRs with imm[2:1]=0 cutting a packet of 3 after 0, 2 and 3 data words, each start state", cuts));

    begin_group("cut_selects");
    for (variant = 0; variant < 4; variant = variant + 1) begin
      imm = {variant[1], variant[1], variant[0]};
      make_errors(3'b111 & ~sampled_error, variant);
      queue(header_word(4'd1), EFFECT_PACKET_OPEN, 3'b000);
      clear_and_check({13'h1001, imm}, ~imm, "cut a packet after its header", acting);
      settle();
      expect_error(~imm, "after the cut");
    end
    end_group("CLRERR cutting a packet after its header, with bits 1 and 2 selected or not");
  endtask

  task automatic run_reset();
    integer acting;
    integer cycles;
    reg     quiet;

    begin_group("bits_before");
    make_errors(3'b111, 0);
    reset_with(2, 16'h0007, 1'b1);
    setup_registers();
    expect_error(3'b000, "after a 2-edge reset with all bits set before it");
    make_errors(3'b111, 1);
    clear_and_check(16'h0002, 3'b101, "bits set after the reset", acting);
    clear_and_check(16'h0005, 3'b000, "bits set after the reset", acting);
    end_group("all bits set, 2-edge reset with CLRERR offered through it, CLRERR taken at the second edge after, bits set again");

    begin_group("first_cycle");
    make_errors(3'b011, 2);
    reset_with(3, 16'h0004, 1'b0);
    acting = taken_edge;
    queue(instruction(6'h3F, 4'd0, 4'd0, 4'd0, BSEL_REGISTER, COND_ALWAYS, 16'h0000), EFFECT_ILLEGAL, 3'b000);
    send_queue();
    check(taken_edge == acting + 1, "illegal instruction not taken right behind the first CLRERR");
    run_to(taken_edge + 1);
    expect_error(3'b100, "illegal instruction right behind the first CLRERR after reset");
    setup_registers();
    make_errors(3'b011, 3);
    clear_and_check(16'h0003, 3'b100, "bits 0 and 1 after the reset", acting);
    clear_and_check(16'h0004, 3'b000, "bit 2 after the reset", acting);
    end_group("3-edge reset, CLRERR imm 4 in the first cycle, illegal instruction right behind, then CLRERRs by bit");

    begin_group("pending_cut");
    make_errors(3'b111 & ~sampled_error, 4);
    queue_clear(16'h0000);
    send_queue();
    rst_n = 1'b0;
    reset_with(2, 16'h0000, 1'b0);
    setup_registers();
    make_errors(3'b111, 5);
    idle(24);
    expect_error(3'b111, "no CLRERR from before the reset acts after it");
    queue_clear(16'h0007);
    send_queue();
    rst_n = 1'b0;
    reset_with(4, 16'h0006, 1'b1);
    setup_registers();
    make_errors(3'b111, 6);
    idle(24);
    expect_error(3'b111, "no CLRERR from before the reset acts after it");
    end_group("CLRERR taken one edge before rst_n is sampled low is dropped, bits then set again stay set");

    begin_group("messages_cut");
    clear_and_check(16'h0007, 3'b000, "start clear", acting);
    queue_far_drops();
    send_queue();
    reset_with(2, 16'h0000, 1'b0);
    quiet = 1'b1;
    for (cycles = 0; cycles < 60; cycles = cycles + 1) begin
      tick();
      quiet = quiet && sampled_error == 3'b000 && !sampled_pending;
    end
    check(quiet, "status_error or status_pending rose after a reset that dropped the messages");
    setup_registers();
    end_group("far drops in flight cut by a 2-edge reset set nothing afterwards");

    begin_group("packet_cut");
    make_errors(3'b110, 7);
    queue_open_packet(1);
    send_queue();
    reset_with(2, 16'h0000, 1'b0);
    idle(8);
    expect_error(3'b000, "CLRERR after a reset that dropped an open packet does not cut it");
    setup_registers();
    queue_good_packet();
    send_queue();
    settle();
    expect_error(3'b000, "a good packet after the reset");
    end_group("a packet open at reset is dropped, so the first CLRERR cuts nothing");
  endtask

  // Main
  initial begin
    reg [15:0] crc_value;
    integer    index;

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
    sample_edge = -1;
    edge_rst_n = 1'b0;
    took_word = 1'b0;
    sample_took = 1'b0;
    sample_stall = 1'b0;
    sample_rst_n = 1'b0;
    taken_edge = -1;
    model_valid = 1'b0;
    model_error = 3'b000;
    may_rise = 3'b000;
    packet_open = 1'b0;
    queue_length = 0;
    word_effect = EFFECT_NONE;
    word_mask = 3'b000;
    for (index = 0; index < 4; index = index + 1) begin
      slot_edge[index] = -1;
      slot_effect[index] = EFFECT_NONE;
      slot_mask[index] = 3'b000;
      slot_cut[index] = 1'b0;
      slot_stall[index] = 1'b0;
      slot_uncertain[index] = 1'b0;
    end
    pushback = 1'b0;
    uncertain_active = 1'b0;
    uncertain_mask = 3'b000;
    uncertain_sourced = 3'b000;
    uncertain_taken = -1;
    uncertain_words = 0;
    act_effect = EFFECT_NONE;
    act_mask = 3'b000;
    act_cut = 1'b0;
    act_stall = 1'b0;
    act_taken = -1;
    last_message_edge = -1;
    pending_low_run = 0;
    checks = 0;
    cycle_checks = 0;
    failures = 0;
    groups = 0;
    group_checks = 0;
    group_failures = 0;
    group_name = "setup";
    random_state = 32'h6B1D_3A95;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, using 12.5 ns");
      period_ns = 12.5;
    end
    trace = $test$plusargs("trace");
    $display("test %s period %f ns", test_name, period_ns);

    started = 1'b1;
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    join_none

    // CRC check value
    build_crc_table();
    compose_sequences();
    crc_value = 16'hFFFF;
    crc_value = crc_byte(crc_value, "1");
    crc_value = crc_byte(crc_value, "2");
    crc_value = crc_byte(crc_value, "3");
    crc_value = crc_byte(crc_value, "4");
    crc_value = crc_byte(crc_value, "5");
    crc_value = crc_byte(crc_value, "6");
    crc_value = crc_byte(crc_value, "7");
    crc_value = crc_byte(crc_value, "8");
    crc_value = crc_byte(crc_value, "9");
    check(crc_value == 16'h29B1, $sformatf("CRC of 123456789 is %h, expected 29B1", crc_value));

    start_run();
    if (test_name == "select")
      run_select();
    else if (test_name == "drops")
      run_drops();
    else if (test_name == "same_edge")
      run_same_edge();
    else if (test_name == "packet")
      run_packet();
    else if (test_name == "reset")
      run_reset();
    else
      check(1'b0, {"unknown test '", test_name, "'"});

    idle(4);
    if (sram_watch::model_count != 8 || sram_watch::checked_edges == 0)
      check(1'b0, $sformatf("SRAM reset check did not run: %0d models, %0d edges checked",
                            sram_watch::model_count, sram_watch::checked_edges));
    if (sram_watch::access_errors != 0)
      check(1'b0, $sformatf("%0d SRAM accesses in reset", sram_watch::access_errors));
    $display("summary %s: %0d groups, %0d checks (%0d of them per cycle), %0d failed, %0d words with an unpredictable acting edge, %0d edges, %0.0f ns",
             test_name, groups, checks, cycle_checks, failures, uncertain_words, edge_count, $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
