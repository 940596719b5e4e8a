// =============================================================================
// montijo_psp_tb.sv : self-checking top-level testbench of the engine
// =============================================================================

module montijo_psp_tb;

    import psp_bench_tests_pkg::*;

    psp_bench_if bus ();
    psp_bench    bench;

    logic [7:0] scan_out;

    // =========================================================================
    // Clocks
    // =========================================================================

    // Every check samples the ports 0.1 ns before a rising edge, where they
    // hold the values that the edge takes.
    real pix_period_ns  = 12.5;
    real pclk_period_ns = 25.0;
    real pclk_phase_ns  = 7.3;

    initial begin
        void'($value$plusargs("period_ns=%f", pix_period_ns));
        void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
        fork
            forever begin
                #(pix_period_ns * 1ns / 2.0 - 0.1ns);
                bus.pix_edge++;
                ->bus.pix_sample;
                #(0.1ns);
                bus.pix_clk = 1'b1;
                #(pix_period_ns * 1ns / 2.0);
                bus.pix_clk = 1'b0;
            end
            begin
                #(pclk_phase_ns * 1ns - 0.1ns);
                forever begin
                    bus.pclk_edge++;
                    ->bus.pclk_sample;
                    #(0.1ns);
                    bus.pclk = 1'b1;
                    #(pclk_period_ns * 1ns / 2.0);
                    bus.pclk = 1'b0;
                    #(pclk_period_ns * 1ns / 2.0 - 0.1ns);
                end
            end
        join_none
    end

    // =========================================================================
    // Inputs of the design
    // =========================================================================

    // The bench drives the port bundle, and these processes pass it on half
    // a nanosecond after each falling edge, resets with the pixel streams.
    // Values that the bench wrote straight into the design's ports did not
    // always reach the design's combinational logic in one simulator, so
    // every input is driven from here.
    logic [31:0] s_sample_tdata;
    logic        s_sample_tvalid;
    logic        s_sample_tlast;
    logic        s_sample_tuser;
    logic [63:0] s_coef_tdata;
    logic        s_coef_tvalid;
    logic        s_coef_tlast;
    logic        s_coef_tuser;
    logic        m_height_tready;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic        pix_rst_n = 1'b1;
    logic        presetn   = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic        starting  = 1'b1;

    always @(negedge bus.pix_clk) begin
        #0.5ns;
        s_sample_tdata  = bus.s_sample_tdata;
        s_sample_tvalid = bus.s_sample_tvalid;
        s_sample_tlast  = bus.s_sample_tlast;
        s_sample_tuser  = bus.s_sample_tuser;
        s_coef_tdata    = bus.s_coef_tdata;
        s_coef_tvalid   = bus.s_coef_tvalid;
        s_coef_tlast    = bus.s_coef_tlast;
        s_coef_tuser    = bus.s_coef_tuser;
        m_height_tready = bus.m_height_tready;
        test_mode       = bus.test_mode;
        scan_en         = bus.scan_en;
        if (!starting) begin
            pix_rst_n = bus.pix_rst_n;
            presetn   = bus.presetn;
        end
    end

    always @(negedge bus.pclk) begin
        #0.5ns;
        psel    = bus.psel;
        penable = bus.penable;
        pwrite  = bus.pwrite;
        paddr   = bus.paddr;
        pwdata  = bus.pwdata;
    end

    // Both resets fall just after the start, so that every register sees
    // the edge, and are held for their minimum length. A change at time 0
    // is not an edge in every simulator.
    initial begin
        #0.2ns;
        pix_rst_n = 1'b0;
        presetn   = 1'b0;
        #75ns;
        pix_rst_n = 1'b1;
        presetn   = 1'b1;
        starting  = 1'b0;
    end

    // =========================================================================
    // Design
    // =========================================================================

    montijo_psp dut (
        .s_sample_tdata  (s_sample_tdata),
        .s_sample_tvalid (s_sample_tvalid),
        .s_sample_tready (bus.s_sample_tready),
        .s_sample_tlast  (s_sample_tlast),
        .s_sample_tuser  (s_sample_tuser),
        .s_coef_tdata    (s_coef_tdata),
        .s_coef_tvalid   (s_coef_tvalid),
        .s_coef_tready   (bus.s_coef_tready),
        .s_coef_tlast    (s_coef_tlast),
        .s_coef_tuser    (s_coef_tuser),
        .m_height_tdata  (bus.m_height_tdata),
        .m_height_tvalid (bus.m_height_tvalid),
        .m_height_tready (m_height_tready),
        .m_height_tlast  (bus.m_height_tlast),
        .m_height_tuser  (bus.m_height_tuser),
        .pix_clk         (bus.pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pclk            (bus.pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (bus.prdata),
        .pready          (bus.pready),
        .pslverr         (bus.pslverr),
        .irq             (bus.irq),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    initial begin
        bench = new(bus);
        bench.run();
    end

endmodule
