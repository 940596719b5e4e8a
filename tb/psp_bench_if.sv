// =============================================================================
// psp_bench_if.sv : port bundle of the testbench
// =============================================================================

interface psp_bench_if;

    // Streams
    logic [31:0] s_sample_tdata;
    logic        s_sample_tvalid = 1'b0;
    logic        s_sample_tready;
    logic        s_sample_tlast;
    logic        s_sample_tuser;
    logic [63:0] s_coef_tdata;
    logic        s_coef_tvalid = 1'b0;
    logic        s_coef_tready;
    logic        s_coef_tlast;
    logic        s_coef_tuser;
    logic [47:0] m_height_tdata;
    logic        m_height_tvalid;
    logic        m_height_tready = 1'b1;
    logic        m_height_tlast;
    logic        m_height_tuser;

    // Clocks and resets
    logic        pix_clk = 1'b0;
    logic        pix_rst_n = 1'b1;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;

    // Test
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;

    // APB
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = 12'h000;
    logic [31:0] pwdata = 32'h0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;

    // Bench timing: edge counters, the moments just before each rising
    // edge, and the end of each APB transfer
    longint      pix_edge = 0;
    longint      pclk_edge = 0;
    event        pix_sample;
    event        pclk_sample;
    event        apb_done;

endinterface
