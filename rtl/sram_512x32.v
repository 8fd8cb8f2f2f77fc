// Wrapper of the 512x32 line-memory SRAM, port 0 only
module sram_512x32 (
    input  wire        clk,
    input  wire        cs,
    input  wire        we,
    input  wire [3:0]  wmask,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    wire [31:0] port1_rdata;

    // Port 1 is tied off with its clock held low. Its pins face the die edge,
    // so a clock there would need its own branch around the macro, and with
    // no clock edge the port never enables a word line.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (clk),
        .csb0  (~cs),
        .web0  (~we),
        .wmask0(wmask),
        .addr0 (addr),
        .din0  (wdata),
        .dout0 (rdata),
        .clk1  (1'b0),
        .csb1  (1'b1),
        .addr1 (9'd0),
        .dout1 (port1_rdata)
    );

endmodule
