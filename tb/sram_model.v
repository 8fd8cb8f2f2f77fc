// Behavioural model of the 512x32 SRAM macro for the testbench
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input             clk0,
    input             csb0,
    input             web0,
    input      [3:0]  wmask0,
    input      [8:0]  addr0,
    input      [31:0] din0,
    output reg [31:0] dout0,
    input             clk1,
    input             csb1,
    input      [8:0]  addr1,
    output reg [31:0] dout1
);

  parameter DELAY = 3;
  parameter T_HOLD = 1;

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  // Stuck read bit for +bist_fault=K
  // We match u_mem_K followed by a non-digit, so that u_mem_1 never picks up a
  // u_mem_1x, and also accept the escaped names of a flattened netlist.
  reg [31:0] stuck_one;
  integer    fault_mem;
  string     path;
  string     key;
  integer    index;
  integer    after;

  initial begin
    stuck_one = 32'd0;
    if ($value$plusargs("bist_fault=%d", fault_mem)) begin
      path = $sformatf("%m");
      key = $sformatf("u_mem_%0d", fault_mem);
      for (index = 0; index + key.len() <= path.len(); index = index + 1) begin
        after = index + key.len();
        if (path.substr(index, after - 1) == key &&
            (after == path.len() || path[after] < 8'h30 || path[after] > 8'h39))
          stuck_one = 32'd1;
      end
    end
  end

  // Port 0
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg] | stuck_one;
  end

  // Port 1, read only
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) 32'bx;
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(DELAY) mem[addr1_reg] | stuck_one;
  end

endmodule
