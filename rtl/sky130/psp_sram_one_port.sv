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
    logic        port0_enable;
    logic        port0_clk;
    logic [31:0] macro_read_data;
    logic [31:0] port1_read_data;

    assign write_issue = write_enable & advance;
    assign read_issue  = read_enable & advance & ~write_enable;

    // The macro clock pin has its own gate, open on exactly the edges that
    // carry an access. The enable is the issue for the coming edge, the
    // signal that also drives the chip select. The capture and hold
    // registers stay on the ungated clock, since the edge that captures a
    // read usually carries no access of its own. The macro is on no scan
    // chain, so shift needs no memory clock and the test enable is low.
    assign port0_enable = write_issue | read_issue;

    psp_clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (port0_enable),
        .test_enable (1'b0),
        .gated_clk   (port0_clk)
    );

    // Port 1 is unused: chip select high, clock held low
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (port0_clk),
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

    // Clock gating rules: an edge that carries an access has the gate open,
    // and an edge that carries none has it closed
    port0_gate_open : assert property (
        @(posedge clk) disable iff (!rst_n)
        (write_issue || read_issue) |-> port0_enable
    ) else $error("access issued with the port 0 clock gate closed");

    port0_gate_closed : assert property (
        @(posedge clk) disable iff (!rst_n)
        port0_enable |-> (write_issue || read_issue)
    ) else $error("port 0 clock gate open without an access");

endmodule
