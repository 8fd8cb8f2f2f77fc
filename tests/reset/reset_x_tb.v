// Four-state reset test of yaupon_cpa: no control output is unknown from the first reset edge on
`timescale 1ns/1ps

module reset_x_tb;

  localparam integer RESET_EDGES = 2;
  localparam integer AFTER_CYCLES = 64;

  // Ports
  // Every input is idle from the start and rst_n is low for the first two
  // rising edges, while every register inside holds X until then.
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

  // Outputs judged
  // Control outputs must be 0 or 1 in every cycle from the first edge that
  // samples rst_n low: pix_ready, op_ready, res_valid, every status_* output,
  // bist_done, bist_fail and scan_out (held low in the RTL). res_data is the
  // only data word and may be unknown while res_valid is low.
  integer errors = 0;
  integer checked = 0;

  task check_outputs(input integer cycle);
    begin
      checked = checked + 1;
      if (^{pix_ready, op_ready, res_valid} === 1'bx) begin
        $display("RESET FAIL cycle %0d: pix_ready %b op_ready %b res_valid %b", cycle, pix_ready, op_ready, res_valid);
        errors = errors + 1;
      end
      if (^{status_pending, status_stall, status_load_count, status_read_count, status_error} === 1'bx) begin
        $display("RESET FAIL cycle %0d: status_pending %b status_stall %b status_load_count %b status_read_count %b status_error %b",
                 cycle, status_pending, status_stall, status_load_count, status_read_count, status_error);
        errors = errors + 1;
      end
      if (^{bist_done, bist_fail} === 1'bx) begin
        $display("RESET FAIL cycle %0d: bist_done %b bist_fail %b", cycle, bist_done, bist_fail);
        errors = errors + 1;
      end
      if (^scan_out === 1'bx) begin
        $display("RESET FAIL cycle %0d: scan_out %b", cycle, scan_out);
        errors = errors + 1;
      end
      if (res_valid === 1'b1 && ^res_data === 1'bx) begin
        $display("RESET FAIL cycle %0d: res_data %h with res_valid high", cycle, res_data);
        errors = errors + 1;
      end
    end
  endtask

  // Sequence
  // Inputs change at the falling edge and outputs are read there, half a
  // cycle after the rising edge that set them.
  integer cycle;

  initial begin
    for (cycle = 0; cycle < RESET_EDGES; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs(cycle - RESET_EDGES);
    end

    rst_n = 1'b1;
    for (cycle = 0; cycle < AFTER_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    if (errors == 0 && checked == RESET_EDGES + AFTER_CYCLES)
      $display("RESET PASS: %0d cycles checked from the first reset edge", checked);
    else
      $display("RESET FAIL: %0d errors in %0d cycles", errors, checked);
    $finish;
  end

endmodule
