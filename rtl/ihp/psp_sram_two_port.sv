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
    logic [31:0] macro_read_data;
    logic [31:0] port_a_read_data;

    assign write_issue = write_enable & advance;
    assign read_issue  = read_enable & advance;

    // Port A writes, port B reads; built-in self-test held off
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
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
        .B_CLK       (clk),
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

endmodule
