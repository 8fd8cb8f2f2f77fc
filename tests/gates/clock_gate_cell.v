// Integrated clock gate of the kit, which its Liberty view gives no function for: the enable
// (GATE or SCE) is latched while CLK is low, and GCLK is CLK gated by it.
module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
