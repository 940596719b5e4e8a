// =============================================================================
// montijo_psp.sv : phase-shift fringe height engine, one stripe
// =============================================================================

module montijo_psp #(
    parameter int ATAN_ITERATIONS = 18
) (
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic        test_enable;
    // The pixel reset is also read as APB status and by the lane check
    /* verilator lint_off SYNCASYNCNET */
    logic        pix_rst_sync_n;
    /* verilator lint_on SYNCASYNCNET */
    logic        apb_rst_sync_n;
    logic        apb_rst_pix_n;

    logic        configured;
    logic        config_enable;
    logic [15:0] config_ratio;
    logic [19:0] config_weight;
    logic        config_write;
    logic        apb_enable;
    logic [15:0] apb_ratio;
    logic [19:0] apb_weight;

    logic        sample_valid;
    logic        sample_ready;
    logic [31:0] sample_data;
    logic        sample_last;
    logic        sample_user;
    logic        coef_valid;
    logic        coef_ready;
    logic [63:0] coef_data;
    logic        coef_last;
    logic        coef_user;

    logic        advance;
    logic        issue_valid;
    logic [4:0]  issue_pass;
    logic [7:0]  issue_beat;
    logic        issue_filler;
    logic [31:0] issue_sample;
    logic [63:0] issue_coef;
    logic [15:0] ratio;
    logic [15:0] threshold;
    logic [3:0]  shift;
    logic        running;
    logic        sample_error;
    logic        coef_error;

    logic        lane0_valid;
    logic [7:0]  lane0_beat;
    logic [15:0] lane0_height;
    logic [7:0]  lane0_confidence;
    logic        lane1_valid;
    logic [7:0]  lane1_beat;
    logic [15:0] lane1_height;
    logic [7:0]  lane1_confidence;

    logic        line_done;
    logic        line_done_apb;
    logic        sample_error_apb;
    logic        coef_error_apb;

    // =========================================================================
    // Test control and resets
    // =========================================================================

    assign test_enable = test_mode | scan_en;

    psp_reset_synchronizer u_sync_pix_reset (
        .clk        (pix_clk),
        .test_mode  (test_mode),
        .rst_n      (pix_rst_n),
        .rst_sync_n (pix_rst_sync_n)
    );

    psp_reset_synchronizer u_sync_apb_reset (
        .clk        (pclk),
        .test_mode  (test_mode),
        .rst_n      (presetn),
        .rst_sync_n (apb_rst_sync_n)
    );

    // The APB reset also clears the pixel ends of the event crossings
    psp_reset_synchronizer u_sync_apb_reset_pix (
        .clk        (pix_clk),
        .test_mode  (test_mode),
        .rst_n      (presetn),
        .rst_sync_n (apb_rst_pix_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // =========================================================================
    // Input slices
    // =========================================================================

    // Both inputs stay closed after a pixel reset until the configuration has
    // been received again
    psp_stream_slice #(
        .WIDTH (32)
    ) u_sample_slice (
        .clk       (pix_clk),
        .rst_n     (pix_rst_sync_n),
        .accept    (configured),
        .in_valid  (s_sample_tvalid),
        .in_ready  (s_sample_tready),
        .in_data   (s_sample_tdata),
        .in_last   (s_sample_tlast),
        .in_user   (s_sample_tuser),
        .out_valid (sample_valid),
        .out_ready (sample_ready),
        .out_data  (sample_data),
        .out_last  (sample_last),
        .out_user  (sample_user)
    );

    psp_stream_slice #(
        .WIDTH (64)
    ) u_coef_slice (
        .clk       (pix_clk),
        .rst_n     (pix_rst_sync_n),
        .accept    (configured),
        .in_valid  (s_coef_tvalid),
        .in_ready  (s_coef_tready),
        .in_data   (s_coef_tdata),
        .in_last   (s_coef_tlast),
        .in_user   (s_coef_tuser),
        .out_valid (coef_valid),
        .out_ready (coef_ready),
        .out_data  (coef_data),
        .out_last  (coef_last),
        .out_user  (coef_user)
    );

    // =========================================================================
    // Sequencer
    // =========================================================================

    psp_sequencer u_seq (
        .clk           (pix_clk),
        .rst_n         (pix_rst_sync_n),
        .test_enable   (test_enable),
        .advance       (advance),
        .enable        (config_enable),
        .config_ratio  (config_ratio),
        .config_weight (config_weight),
        .sample_valid  (sample_valid),
        .sample_ready  (sample_ready),
        .sample_data   (sample_data),
        .sample_last   (sample_last),
        .sample_user   (sample_user),
        .coef_valid    (coef_valid),
        .coef_ready    (coef_ready),
        .coef_data     (coef_data),
        .coef_last     (coef_last),
        .coef_user     (coef_user),
        .issue_valid   (issue_valid),
        .issue_pass    (issue_pass),
        .issue_beat    (issue_beat),
        .issue_filler  (issue_filler),
        .issue_sample  (issue_sample),
        .issue_coef    (issue_coef),
        .ratio         (ratio),
        .threshold     (threshold),
        .shift         (shift),
        .running       (running),
        .sample_error  (sample_error),
        .coef_error    (coef_error)
    );

    // =========================================================================
    // Lanes
    // =========================================================================

    psp_lane #(
        .ATAN_ITERATIONS (ATAN_ITERATIONS)
    ) u_lane0 (
        .clk            (pix_clk),
        .rst_n          (pix_rst_sync_n),
        .test_enable    (test_enable),
        .advance        (advance),
        .in_valid       (issue_valid),
        .in_pass        (issue_pass),
        .in_beat        (issue_beat),
        .in_filler      (issue_filler),
        .in_sample      (issue_sample[15:0]),
        .in_coef        (issue_coef[31:0]),
        .ratio          (ratio),
        .threshold      (threshold),
        .shift          (shift),
        .out_valid      (lane0_valid),
        .out_beat       (lane0_beat),
        .out_height     (lane0_height),
        .out_confidence (lane0_confidence)
    );

    psp_lane #(
        .ATAN_ITERATIONS (ATAN_ITERATIONS)
    ) u_lane1 (
        .clk            (pix_clk),
        .rst_n          (pix_rst_sync_n),
        .test_enable    (test_enable),
        .advance        (advance),
        .in_valid       (issue_valid),
        .in_pass        (issue_pass),
        .in_beat        (issue_beat),
        .in_filler      (issue_filler),
        .in_sample      (issue_sample[31:16]),
        .in_coef        (issue_coef[63:32]),
        .ratio          (ratio),
        .threshold      (threshold),
        .shift          (shift),
        .out_valid      (lane1_valid),
        .out_beat       (lane1_beat),
        .out_height     (lane1_height),
        .out_confidence (lane1_confidence)
    );

    // Lane 0 alone frames the output, because both lanes carry the same tags
    lanes_in_step : assert property (
        @(posedge pix_clk) disable iff (!pix_rst_sync_n)
        lane1_valid == lane0_valid && (!lane0_valid || lane1_beat == lane0_beat)
    ) else $error("lane tags differ");

    // =========================================================================
    // Output slice
    // =========================================================================

    // The slice's ready register is the advance enable of the whole pipeline
    psp_stream_slice #(
        .WIDTH (48)
    ) u_height_slice (
        .clk       (pix_clk),
        .rst_n     (pix_rst_sync_n),
        .accept    (1'b1),
        .in_valid  (lane0_valid),
        .in_ready  (advance),
        .in_data   ({lane1_confidence, lane1_height, lane0_confidence, lane0_height}),
        .in_last   (lane0_beat == 8'd255),
        .in_user   (lane0_beat == 8'd0),
        .out_valid (m_height_tvalid),
        .out_ready (m_height_tready),
        .out_data  (m_height_tdata),
        .out_last  (m_height_tlast),
        .out_user  (m_height_tuser)
    );

    // =========================================================================
    // Clock-domain crossings
    // =========================================================================

    // Configuration
    psp_config_crossing u_config_crossing (
        .test_enable   (test_enable),
        .pclk          (pclk),
        .apb_rst_n     (apb_rst_sync_n),
        .send          (config_write),
        .apb_enable    (apb_enable),
        .apb_ratio     (apb_ratio),
        .apb_weight    (apb_weight),
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_sync_n),
        .apb_rst_pix_n (apb_rst_pix_n),
        .configured    (configured),
        .enable        (config_enable),
        .ratio         (config_ratio),
        .weight        (config_weight)
    );

    // Events, reset by the APB reset alone at both ends
    assign line_done = m_height_tvalid & m_height_tready & m_height_tlast;

    psp_event_crossing u_line_done_crossing (
        .source_clk        (pix_clk),
        .source_rst_n      (apb_rst_pix_n),
        .source_event      (line_done),
        .destination_clk   (pclk),
        .destination_rst_n (apb_rst_sync_n),
        .destination_event (line_done_apb)
    );

    psp_event_crossing u_sample_error_crossing (
        .source_clk        (pix_clk),
        .source_rst_n      (apb_rst_pix_n),
        .source_event      (sample_error),
        .destination_clk   (pclk),
        .destination_rst_n (apb_rst_sync_n),
        .destination_event (sample_error_apb)
    );

    psp_event_crossing u_coef_error_crossing (
        .source_clk        (pix_clk),
        .source_rst_n      (apb_rst_pix_n),
        .source_event      (coef_error),
        .destination_clk   (pclk),
        .destination_rst_n (apb_rst_sync_n),
        .destination_event (coef_error_apb)
    );

    // =========================================================================
    // APB registers
    // =========================================================================

    psp_apb_regs u_regs (
        .clk          (pclk),
        .rst_n        (apb_rst_sync_n),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .irq          (irq),
        .line_done    (line_done_apb),
        .sample_error (sample_error_apb),
        .coef_error   (coef_error_apb),
        .running      (running),
        .pix_released (pix_rst_sync_n),
        .config_write (config_write),
        .enable       (apb_enable),
        .ratio        (apb_ratio),
        .weight       (apb_weight)
    );

endmodule
