// =============================================================================
// montijo_psp.sv : phase-shift fringe height engine, one stripe
// =============================================================================

module montijo_psp (
    // Sample stream
    input  logic [31:0] s_sample_tdata,
    input  logic        s_sample_tvalid,
    output logic        s_sample_tready,
    input  logic        s_sample_tlast,
    input  logic        s_sample_tuser,

    // Coefficient stream
    input  logic [63:0] s_coef_tdata,
    input  logic        s_coef_tvalid,
    output logic        s_coef_tready,
    input  logic        s_coef_tlast,
    input  logic        s_coef_tuser,

    // Height stream
    output logic [47:0] m_height_tdata,
    output logic        m_height_tvalid,
    input  logic        m_height_tready,
    output logic        m_height_tlast,
    output logic        m_height_tuser,

    // Pixel clock and reset
    input  logic        pix_clk,
    input  logic        pix_rst_n,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
