// Clock gate: the kit's scan latch gate, enabled in test mode
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The kit has this cell only in sizes 1, 2 and 4. Size 4 keeps the
    // clock slew of one 16-flop register entry low without a buffer.
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK (clk),
        .GATE(enable),
        .SCE (test_enable),
        .GCLK(gated_clk)
    );

endmodule
