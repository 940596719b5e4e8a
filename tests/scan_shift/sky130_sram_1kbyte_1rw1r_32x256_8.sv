// =============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv : SRAM black box for shift tests
// =============================================================================

// Read data is unknown throughout, because no scan path passes through the
// macro and shift mode reads nothing from it.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output wire [31:0] dout1
);

    assign dout0 = 32'bx;
    assign dout1 = 32'bx;

endmodule
