// =============================================================================
// psp_sram_one_port.sv : IHP memory used on one port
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
    logic [31:0] port_b_read_data;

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

    // Port A only; port B and built-in self-test held off
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (port0_clk),
        .A_MEN       (write_issue | read_issue),
        .A_WEN       (write_issue),
        .A_REN       (read_issue),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (1'b0),
        .B_MEN       (1'b0),
        .B_WEN       (1'b0),
        .B_REN       (1'b0),
        .B_ADDR      (8'd0),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (port_b_read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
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
