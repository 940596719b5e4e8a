// =============================================================================
// psp_sram_one_port.sv : sky130 memory used on its read-write port
// =============================================================================

module psp_sram_one_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        advance,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic        write_issue;
    logic        read_issue;
    logic [31:0] macro_read_data;
    logic [31:0] port1_read_data;

    assign write_issue = write_enable & advance;
    assign read_issue  = read_enable & advance & ~write_enable;

    // Port 1 is unused: chip select high, clock held low
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~(write_issue | read_issue)),
        .web0   (~write_issue),
        .wmask0 (4'b1111),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (port1_read_data)
    );

    psp_read_capture u_capture (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .advance         (advance),
        .read_issue      (read_issue),
        .macro_read_data (macro_read_data),
        .read_data       (read_data)
    );

    // Access rules
    no_read_during_write : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(write_enable && read_enable && advance)
    ) else $error("read and write requested together at address %0d", address);

endmodule
