// =============================================================================
// psp_sram_two_port.sv : sky130 write-port and read-port state memory
// =============================================================================

module psp_sram_two_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        advance,
    input  logic        write_enable,
    input  logic [3:0]  write_mask,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic        write_issue;
    logic        read_issue;
    logic [31:0] macro_read_data;
    logic [31:0] port0_read_data;

    assign write_issue = write_enable & advance;
    assign read_issue  = read_enable & advance;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_issue),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (port0_read_data),
        .clk1   (clk),
        .csb1   (~read_issue),
        .addr1  (read_address),
        .dout1  (macro_read_data)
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
    no_read_write_collision : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(write_issue && read_issue && write_address == read_address)
    ) else $error("read and write meet on address %0d", read_address);

endmodule
