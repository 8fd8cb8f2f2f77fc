// Scan shift test of the yaupon_cpa netlist: every chain returns its pattern after exactly its length
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 10;
  localparam integer PATTERN_BITS = 128;
  localparam integer MAX_CYCLES = 8192;

  // Ports
  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         pix_valid = 1'b0;
  reg  [31:0] pix_data = 32'd0;
  wire        pix_ready;
  reg         op_valid = 1'b0;
  reg  [39:0] op_data = 40'd0;
  wire        op_ready;
  wire        res_valid;
  wire [31:0] res_data;
  reg         res_ready = 1'b0;
  wire        status_pending;
  wire        status_stall;
  wire [7:0]  status_load_count;
  wire [7:0]  status_read_count;
  wire [2:0]  status_error;
  reg         scan_en = 1'b1;
  reg  [9:0]  scan_in = 10'd0;
  wire [9:0]  scan_out;
  reg         test_mode = 1'b1;
  reg         bist_en = 1'b0;
  reg         bist_start = 1'b0;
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

  // Shift clock at 20 MHz
  always #25 clk = ~clk;

  // Chain table
  // Lengths and inversions come as +chainK=LENGTH and +invertedK=0|1 from the
  // trace of the netlist.
  integer length [0:CHAINS-1];
  reg     inverted [0:CHAINS-1];
  integer longest;
  integer chain;
  integer value;
  reg     table_ok;

  task read_table;
    begin
      table_ok = 1'b1;
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value) || value < 1) begin
          $display("SCAN FAIL: no length for chain %0d", chain);
          table_ok = 1'b0;
        end
        length[chain] = value;
        if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
          $display("SCAN FAIL: no inversion for chain %0d", chain);
          table_ok = 1'b0;
        end
        inverted[chain] = value != 0;
        if (length[chain] > longest)
          longest = length[chain];
      end
      if (longest + PATTERN_BITS > MAX_CYCLES) begin
        $display("SCAN FAIL: a chain of %0d flops is longer than the bench allows", longest);
        table_ok = 1'b0;
      end
    end
  endtask

  // Patterns
  // Each chain gets its own xorshift sequence, and every bit sent is kept by cycle.
  reg [31:0]       state [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  integer          cycle;
  integer          compared [0:CHAINS-1];
  integer          errors;
  reg              expected;

  function [31:0] xorshift(input [31:0] word);
    reg [31:0] next;
    begin
      next = word ^ (word << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // Shift
  // Inputs change and outputs are read at the falling edge. After the rising
  // edge numbered cycle, scan_out shows the bit sent length cycles earlier.
  initial begin
    read_table;
    if (!table_ok)
      $finish;
    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      compared[chain] = 0;
    end

    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("SCAN FAIL: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors = errors + 1;
          end
        end
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[cycle][chain] = state[chain][0];
      end
      @(negedge clk);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      if (compared[chain] != PATTERN_BITS)
        errors = errors + 1;
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains shifted %0d bits each", CHAINS, PATTERN_BITS);
    else
      $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
