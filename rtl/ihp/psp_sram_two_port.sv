// =============================================================================
// psp_sram_two_port.sv : IHP write-port and read-port state memory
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
    logic        port0_enable;
    logic        port1_enable;
    logic        port0_clk;
    logic        port1_clk;
    logic [31:0] macro_read_data;
    logic [31:0] port_a_read_data;

    assign write_issue = write_enable & advance;
    assign read_issue  = read_enable & advance;

    // Each macro clock pin has its own gate, open on exactly the edges that
    // carry an access of its port. The enable is the port's issue for the
    // coming edge, the signal that also drives its chip select. The capture
    // and hold registers stay on the ungated clock, since the edge that
    // captures a read usually carries no access of its own. No macro is on a
    // scan chain, so shift needs no memory clock and the test enable is low.
    assign port0_enable = write_issue;
    assign port1_enable = read_issue;

    psp_clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (port0_enable),
        .test_enable (1'b0),
        .gated_clk   (port0_clk)
    );

    psp_clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (port1_enable),
        .test_enable (1'b0),
        .gated_clk   (port1_clk)
    );

    // Port A writes, port B reads; built-in self-test held off
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (port0_clk),
        .A_MEN       (write_issue),
        .A_WEN       (write_issue),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (port_a_read_data),
        .A_BM        ({{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (port1_clk),
        .B_MEN       (read_issue),
        .B_WEN       (1'b0),
        .B_REN       (read_issue),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_read_data),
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
    no_read_write_collision : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(write_issue && read_issue && write_address == read_address)
    ) else $error("read and write meet on address %0d", read_address);

    // Clock gating rules: a port that is issued at an edge has its gate
    // open, and a port that is not has it closed
    port0_gate_open : assert property (
        @(posedge clk) disable iff (!rst_n)
        write_issue |-> port0_enable
    ) else $error("write issued with the port 0 clock gate closed");

    port1_gate_open : assert property (
        @(posedge clk) disable iff (!rst_n)
        read_issue |-> port1_enable
    ) else $error("read issued with the port 1 clock gate closed");

    port0_gate_closed : assert property (
        @(posedge clk) disable iff (!rst_n)
        port0_enable |-> write_issue
    ) else $error("port 0 clock gate open without a write");

    port1_gate_closed : assert property (
        @(posedge clk) disable iff (!rst_n)
        port1_enable |-> read_issue
    ) else $error("port 1 clock gate open without a read");

endmodule
