// Scan capture test of the yaupon_cpa netlist: each lane's read-capture register unloads the compression of its SRAM's input pins
`timescale 1ns/1ps

module scan_capture_tb;

  localparam integer CHAINS = 10;
  localparam integer LANES = 8;
  localparam integer CAPTURE_BITS = 32;
  localparam integer LANE_PINS = 47;
  localparam integer MAX_LENGTH = 4096;
  localparam integer HALF_PERIOD = 25;
  localparam integer REPORTED = 20;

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
  always #HALF_PERIOD clk = ~clk;

  // SRAM pins by lane
  wire [LANES-1:0]    csb0_pins;
  wire [LANES-1:0]    web0_pins;
  wire [4*LANES-1:0]  wmask0_pins;
  wire [9*LANES-1:0]  addr0_pins;
  wire [32*LANES-1:0] din0_pins;

  // Netlist map
  // capture_map.vh, written by tests/scan/capture_map.py for the netlist,
  // connects the pins and calls place_capture for every capture flop with the
  // shift after the capture edge at which scan_out shows it.
  integer       length [0:CHAINS-1];
  integer       unloaded [0:CHAINS*MAX_LENGTH-1];
  reg           unloaded_inverted [0:CHAINS*MAX_LENGTH-1];
  reg [8*16-1:0] lane_name [0:LANES-1];
  reg [8*32-1:0] macro_name [0:LANES-1];
  integer       placed;
  reg           map_ok;

  task place_capture(input integer lane, input integer bit_index, input integer chain, input integer shift,
                     input reg inverted);
    begin
      if (lane < 0 || lane >= LANES || bit_index < 0 || bit_index >= CAPTURE_BITS || chain < 0 || chain >= CHAINS ||
          shift < 0 || shift >= MAX_LENGTH || unloaded[chain*MAX_LENGTH + shift] >= 0) begin
        $display("SCAN CAPTURE FAIL: lane %0d bit %0d cannot sit at chain %0d shift %0d", lane, bit_index, chain, shift);
        map_ok = 1'b0;
      end else begin
        unloaded[chain*MAX_LENGTH + shift] = lane*CAPTURE_BITS + bit_index;
        unloaded_inverted[chain*MAX_LENGTH + shift] = inverted;
        placed = placed + 1;
      end
    end
  endtask

  `include "capture_map.vh"

  // Settings
  integer patterns;
  integer seed;
  integer longest;
  integer chain;
  integer index;

  task read_map;
    begin
      map_ok = 1'b1;
      placed = 0;
      for (index = 0; index < CHAINS*MAX_LENGTH; index = index + 1)
        unloaded[index] = -1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        length[chain] = 0;
      load_map;
      if (placed != LANES*CAPTURE_BITS) begin
        $display("SCAN CAPTURE FAIL: %0d of %0d capture flops placed on the chains", placed, LANES*CAPTURE_BITS);
        map_ok = 1'b0;
      end
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
          $display("SCAN CAPTURE FAIL: chain %0d has %0d flops", chain, length[chain]);
          map_ok = 1'b0;
        end
        if (length[chain] > longest)
          longest = length[chain];
      end
      if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
        $display("SCAN CAPTURE FAIL: no pattern count");
        map_ok = 1'b0;
      end
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    end
  endtask

  // Patterns
  // Each chain and the functional inputs get their own xorshift sequence.
  reg [31:0] state [0:CHAINS];

  function [31:0] xorshift(input [31:0] word);
    reg [31:0] next;
    begin
      next = word ^ (word << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // The functional inputs take random values for the capture edge, as a
  // tester would drive them. Test mode, BIST enable and scan enable stay put.
  task drive_inputs;
    begin
      state[CHAINS] = xorshift(state[CHAINS]);
      {rst_n, pix_valid, op_valid, res_ready, bist_start} = state[CHAINS][4:0];
      state[CHAINS] = xorshift(state[CHAINS]);
      pix_data = state[CHAINS];
      state[CHAINS] = xorshift(state[CHAINS]);
      op_data[31:0] = state[CHAINS];
      state[CHAINS] = xorshift(state[CHAINS]);
      op_data[39:32] = state[CHAINS][7:0];
    end
  endtask

  // Expected capture
  // The lane's signals are the macro pins undone by the wrapper's inversions,
  // compressed as mem_lane does: write data XOR {cs, we, wmask, addr}.
  reg [CAPTURE_BITS-1:0] signature [0:LANES-1];
  integer                high_count [0:LANES*LANE_PINS-1];
  integer                low_count [0:LANES*LANE_PINS-1];
  integer                lane;
  integer                pin;

  task sample_pins;
    reg [LANE_PINS-1:0] pins;
    reg                 lane_cs;
    reg                 lane_we;
    reg [3:0]           lane_wmask;
    reg [8:0]           lane_addr;
    reg [31:0]          lane_wdata;
    begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        pins = {csb0_pins[lane], web0_pins[lane], wmask0_pins[4*lane +: 4], addr0_pins[9*lane +: 9],
                din0_pins[32*lane +: 32]};
        lane_cs = csb0_pins[lane] ^ CSB0_INVERTED;
        lane_we = web0_pins[lane] ^ WEB0_INVERTED;
        lane_wmask = wmask0_pins[4*lane +: 4] ^ WMASK0_INVERTED;
        lane_addr = addr0_pins[9*lane +: 9] ^ ADDR0_INVERTED;
        lane_wdata = din0_pins[32*lane +: 32] ^ DIN0_INVERTED;
        signature[lane] = lane_wdata ^ {17'd0, lane_cs, lane_we, lane_wmask, lane_addr};
        for (pin = 0; pin < LANE_PINS; pin = pin + 1) begin
          if (pins[pin] === 1'b1)
            high_count[lane*LANE_PINS + pin] = high_count[lane*LANE_PINS + pin] + 1;
          else if (pins[pin] === 1'b0)
            low_count[lane*LANE_PINS + pin] = low_count[lane*LANE_PINS + pin] + 1;
        end
      end
    end
  endtask

  function string pin_label(input integer lane_pin);
    begin
      if (lane_pin == 46)
        pin_label = "csb0";
      else if (lane_pin == 45)
        pin_label = "web0";
      else if (lane_pin >= 41)
        pin_label = $sformatf("wmask0[%0d]", lane_pin - 41);
      else if (lane_pin >= 32)
        pin_label = $sformatf("addr0[%0d]", lane_pin - 32);
      else
        pin_label = $sformatf("din0[%0d]", lane_pin);
    end
  endfunction

  // Run
  // Inputs change and outputs are read at the falling edge. Every pattern is
  // shifted in over the longest chain while the last capture is shifted out,
  // then one rising edge with scan_en low captures.
  integer pattern;
  integer shift;
  integer entry;
  integer errors;
  integer compared;
  integer covered;
  integer rarest;
  integer rarest_pin;
  integer seen;
  reg     expected;

  initial begin
    read_map;
    if (!map_ok) begin
      $display("SCAN CAPTURE FAIL: the netlist map is incomplete");
      $finish;
    end
    for (chain = 0; chain <= CHAINS; chain = chain + 1)
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + seed);
    for (index = 0; index < LANES*LANE_PINS; index = index + 1) begin
      high_count[index] = 0;
      low_count[index] = 0;
    end
    errors = 0;
    compared = 0;

    for (pattern = 0; pattern <= patterns; pattern = pattern + 1) begin
      for (shift = 0; shift < longest; shift = shift + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          entry = shift < length[chain] ? unloaded[chain*MAX_LENGTH + shift] : -1;
          if (pattern > 0 && entry >= 0) begin
            lane = entry / CAPTURE_BITS;
            expected = signature[lane][entry % CAPTURE_BITS] ^ unloaded_inverted[chain*MAX_LENGTH + shift];
            compared = compared + 1;
            if (scan_out[chain] !== expected) begin
              if (errors < REPORTED)
                $display("SCAN CAPTURE FAIL: pattern %0d, %0s capture[%0d] (chain %0d, shift %0d): scan_out %b, expected %b",
                         pattern - 1, lane_name[lane], entry % CAPTURE_BITS, chain, shift, scan_out[chain], expected);
              errors = errors + 1;
            end
          end
          state[chain] = xorshift(state[chain]);
          scan_in[chain] = state[chain][0];
        end
        @(negedge clk);
      end

      if (pattern < patterns) begin
        scan_en = 1'b0;
        drive_inputs;
        #(HALF_PERIOD - 5);
        sample_pins;
        @(negedge clk);
        scan_en = 1'b1;
      end
    end

    // Coverage
    // With one XOR bit per pin, a stuck-at fault on a pin shows in the capture
    // exactly when the pin held the other value, so each pin needs both.
    covered = 0;
    rarest = patterns + 1;
    rarest_pin = 0;
    for (index = 0; index < LANES*LANE_PINS; index = index + 1) begin
      if (high_count[index] > 0 && low_count[index] > 0) begin
        covered = covered + 1;
      end else begin
        $display("SCAN CAPTURE FAIL: %0s %0s never seen at %0d", macro_name[index / LANE_PINS],
                 pin_label(index % LANE_PINS), high_count[index] > 0 ? 0 : 1);
      end
      $display("count: %0s %0s at 0 %0d, at 1 %0d", macro_name[index / LANE_PINS], pin_label(index % LANE_PINS),
               low_count[index], high_count[index]);
      seen = high_count[index] < low_count[index] ? high_count[index] : low_count[index];
      if (seen < rarest) begin
        rarest = seen;
        rarest_pin = index;
      end
    end
    if (compared != patterns*LANES*CAPTURE_BITS) begin
      $display("SCAN CAPTURE FAIL: %0d capture bits compared, expected %0d", compared, patterns*LANES*CAPTURE_BITS);
      errors = errors + 1;
    end

    $display("figure: %0d SRAM input pins, %0d seen at 0 and at 1 (%0.1f%%) in %0d patterns; rarest value %0d times (%0s %0s)",
             LANES*LANE_PINS, covered, 100.0*covered/(LANES*LANE_PINS), patterns, rarest,
             macro_name[rarest_pin / LANE_PINS], pin_label(rarest_pin % LANE_PINS));
    $display("figure: %0d capture bits compared, %0d mismatches", compared, errors);
    if (errors == 0 && covered == LANES*LANE_PINS)
      $display("SCAN CAPTURE PASS: %0d capture flops matched their SRAM pins in %0d patterns", LANES*CAPTURE_BITS, patterns);
    else
      $display("SCAN CAPTURE FAIL: %0d mismatches, %0d pins not seen at both values", errors, LANES*LANE_PINS - covered);
    $finish;
  end

endmodule
