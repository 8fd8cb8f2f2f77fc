// Gate-level memory BIST run of the yaupon_cpa netlist: March C- and byte masks on all eight SRAMs
`timescale 1ns/1ps

module bist_gates_tb;

  localparam integer BIST_CYCLES = 22 * 512;
  localparam integer PIPELINE_CYCLES = 64;
  localparam integer HOLD_CYCLES = 16;

  // Ports
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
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
  reg         scan_en = 1'b0;
  reg  [9:0]  scan_in = 10'd0;
  wire [9:0]  scan_out;
  reg         test_mode = 1'b0;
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

  always #6.25 clk = ~clk;

  // Expected result
  // +bist_fault=K makes the SRAM model of u_mem_K read one bit stuck at one,
  // so exactly bist_fail[K] must be set; without it every bit stays low.
  integer    fault_mem;
  reg [7:0]  expected_fail;
  integer    cycle;
  integer    start_cycle;
  integer    done_cycle;
  integer    errors;
  integer    wrong;

  task ticks(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(negedge clk);
        cycle = cycle + 1;
      end
    end
  endtask

  // Run
  // Inputs change at the falling edge, and outputs are read there.
  initial begin
    errors = 0;
    cycle = 0;
    expected_fail = 8'd0;
    if ($value$plusargs("bist_fault=%d", fault_mem)) begin
      if (fault_mem < 0 || fault_mem > 7) begin
        $display("BIST FAIL: +bist_fault=%0d names no SRAM", fault_mem);
        $finish;
      end
      expected_fail = 8'd1 << fault_mem;
    end

    // reset, then BIST mode on an idle array
    ticks(4);
    rst_n = 1'b1;
    ticks(4);
    bist_en = 1'b1;
    ticks(4);

    bist_start = 1'b1;
    ticks(1);
    bist_start = 1'b0;
    start_cycle = cycle;

    done_cycle = -1;
    while (done_cycle < 0 && cycle < start_cycle + BIST_CYCLES + PIPELINE_CYCLES) begin
      ticks(1);
      if (bist_done === 1'b1)
        done_cycle = cycle;
    end

    if (done_cycle < 0) begin
      $display("BIST FAIL: bist_done not high %0d cycles after the start, bist_fail %b", cycle - start_cycle, bist_fail);
      errors = errors + 1;
    end else begin
      $display("bist_done %0d cycles after the start, bist_fail %b", done_cycle - start_cycle, bist_fail);
      if (done_cycle - start_cycle < BIST_CYCLES) begin
        $display("BIST FAIL: a run takes at least %0d cycles", BIST_CYCLES);
        errors = errors + 1;
      end
      wrong = 0;
      repeat (HOLD_CYCLES) begin
        if (bist_done !== 1'b1 || bist_fail !== expected_fail) begin
          if (wrong == 0)
            $display("BIST FAIL: cycle %0d: bist_done %b bist_fail %b, expected done 1 fail %b",
                     cycle, bist_done, bist_fail, expected_fail);
          wrong = wrong + 1;
        end
        ticks(1);
      end
      if (wrong != 0)
        $display("BIST FAIL: the result was wrong in %0d of %0d cycles", wrong, HOLD_CYCLES);
      errors = errors + wrong;
    end

    if (errors == 0)
      $display("BIST PASS: bist_fail %b as expected", bist_fail);
    else
      $display("BIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
