// =============================================================================
// ihp_compare_tb.sv : IHP netlist beside the bench's sky130 design
// =============================================================================

`timescale 1ns / 1ps

// The bench's top, montijo_psp_tb, runs unchanged as a second root and
// drives and checks the sky130 netlist. The IHP netlist takes its inputs
// from the ports of that design, and the outputs are compared where the
// bench samples them, 0.1 ns before each rising edge.
module ihp_compare_tb;

    import psp_bench_pkg::*;

    // The bench's workload sends four lines
    localparam int LINES          = 4;
    localparam int EXPECTED_BEATS = LINES * BEATS;
    localparam int REPORTED       = 10;

    // -------------------------------------------------------------------------
    // IHP netlist
    // -------------------------------------------------------------------------

    logic        s_sample_tready;
    logic        s_coef_tready;
    logic [47:0] m_height_tdata;
    logic        m_height_tvalid;
    logic        m_height_tlast;
    logic        m_height_tuser;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;

    montijo_psp_ihp dut_ihp (
        .s_sample_tdata  (montijo_psp_tb.dut.s_sample_tdata),
        .s_sample_tvalid (montijo_psp_tb.dut.s_sample_tvalid),
        .s_sample_tready (s_sample_tready),
        .s_sample_tlast  (montijo_psp_tb.dut.s_sample_tlast),
        .s_sample_tuser  (montijo_psp_tb.dut.s_sample_tuser),
        .s_coef_tdata    (montijo_psp_tb.dut.s_coef_tdata),
        .s_coef_tvalid   (montijo_psp_tb.dut.s_coef_tvalid),
        .s_coef_tready   (s_coef_tready),
        .s_coef_tlast    (montijo_psp_tb.dut.s_coef_tlast),
        .s_coef_tuser    (montijo_psp_tb.dut.s_coef_tuser),
        .m_height_tdata  (m_height_tdata),
        .m_height_tvalid (m_height_tvalid),
        .m_height_tready (montijo_psp_tb.dut.m_height_tready),
        .m_height_tlast  (m_height_tlast),
        .m_height_tuser  (m_height_tuser),
        .pix_clk         (montijo_psp_tb.dut.pix_clk),
        .pix_rst_n       (montijo_psp_tb.dut.pix_rst_n),
        .pclk            (montijo_psp_tb.dut.pclk),
        .presetn         (montijo_psp_tb.dut.presetn),
        .psel            (montijo_psp_tb.dut.psel),
        .penable         (montijo_psp_tb.dut.penable),
        .pwrite          (montijo_psp_tb.dut.pwrite),
        .paddr           (montijo_psp_tb.dut.paddr),
        .pwdata          (montijo_psp_tb.dut.pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .scan_en         (montijo_psp_tb.dut.scan_en),
        .test_mode       (montijo_psp_tb.dut.test_mode),
        .scan_in         (montijo_psp_tb.dut.scan_in),
        .scan_out        ()
    );

    // -------------------------------------------------------------------------
    // Outputs side by side
    // -------------------------------------------------------------------------

    // Height stream as {tvalid, tlast, tuser, tdata}. scan_out is left out,
    // because only the sky130 netlist has its chains stitched and the IHP
    // netlist ties it to 0.
    wire [50:0] height_sky130 = {montijo_psp_tb.dut.m_height_tvalid, montijo_psp_tb.dut.m_height_tlast,
                                 montijo_psp_tb.dut.m_height_tuser, montijo_psp_tb.dut.m_height_tdata};
    wire [50:0] height_ihp    = {m_height_tvalid, m_height_tlast, m_height_tuser, m_height_tdata};
    wire [52:0] pixel_sky130  = {montijo_psp_tb.dut.s_sample_tready, montijo_psp_tb.dut.s_coef_tready,
                                 height_sky130};
    wire [52:0] pixel_ihp     = {s_sample_tready, s_coef_tready, height_ihp};
    wire [34:0] apb_sky130    = {montijo_psp_tb.dut.pready, montijo_psp_tb.dut.pslverr, montijo_psp_tb.dut.irq,
                                 montijo_psp_tb.dut.prdata};
    wire [34:0] apb_ihp       = {pready, pslverr, irq, prdata};

    // -------------------------------------------------------------------------
    // Counts
    // -------------------------------------------------------------------------

    bit      pix_comparing    = 1'b0;
    bit      apb_comparing    = 1'b0;
    longint  pix_cycles       = 0;
    longint  pclk_cycles      = 0;
    longint  beats            = 0;
    longint  lines_out        = 0;
    longint  beat_mismatches  = 0;
    longint  pixel_mismatches = 0;
    longint  apb_mismatches   = 0;
    realtime first_mismatch   = -1.0;
    logic [47:0] seen_one     = '0;
    logic [47:0] seen_zero    = '0;

    // The first few of each kind are reported
    function void note_mismatch(input longint count, input string message);
        if (first_mismatch < 0.0)
            first_mismatch = $realtime;
        if (count <= REPORTED)
            $display("MISMATCH %.1f ns %s", $realtime, message);
    endfunction

    // -------------------------------------------------------------------------
    // Pixel clock domain
    // -------------------------------------------------------------------------

    // Comparison starts at the first sample with the pixel reset asserted
    always @(montijo_psp_tb.bus.pix_sample) begin
        logic offered;
        logic height_differs;

        if (montijo_psp_tb.dut.pix_rst_n === 1'b0)
            pix_comparing = 1'b1;
        if (pix_comparing) begin
            pix_cycles++;

            // Height stream, with data, tlast and tuser while either side offers a beat
            offered        = height_sky130[50] === 1'b1 || height_ihp[50] === 1'b1;
            height_differs = height_sky130[50] !== height_ihp[50]
                             || (offered && (height_sky130 !== height_ihp || $isunknown(height_sky130)));
            if (height_differs) begin
                beat_mismatches++;
                note_mismatch(beat_mismatches,
                              $sformatf("height beat %0d: sky130 valid %b last %b user %b data %h, IHP valid %b last %b user %b data %h",
                                        beats, height_sky130[50], height_sky130[49], height_sky130[48],
                                        height_sky130[47:0], height_ihp[50], height_ihp[49], height_ihp[48],
                                        height_ihp[47:0]));
            end
            if (height_sky130[50] === 1'b1 && montijo_psp_tb.dut.m_height_tready === 1'b1) begin
                beats++;
                seen_one  |= height_sky130[47:0];
                seen_zero |= ~height_sky130[47:0];
                if (height_sky130[49] === 1'b1)
                    lines_out++;
            end

            // Both tready outputs, and the height data between beats
            if (!height_differs && pixel_sky130 !== pixel_ihp) begin
                pixel_mismatches++;
                note_mismatch(pixel_mismatches, $sformatf("pixel outputs in cycle %0d: sky130 %h, IHP %h", pix_cycles,
                                                          pixel_sky130, pixel_ihp));
            end
        end
    end

    // -------------------------------------------------------------------------
    // APB clock domain
    // -------------------------------------------------------------------------

    always @(montijo_psp_tb.bus.pclk_sample) begin
        if (montijo_psp_tb.dut.presetn === 1'b0)
            apb_comparing = 1'b1;
        if (apb_comparing) begin
            pclk_cycles++;
            if (apb_sky130 !== apb_ihp) begin
                apb_mismatches++;
                note_mismatch(apb_mismatches,
                              $sformatf("APB outputs in cycle %0d: sky130 pready %b pslverr %b irq %b prdata %h, IHP %b %b %b %h",
                                        pclk_cycles, apb_sky130[34], apb_sky130[33], apb_sky130[32], apb_sky130[31:0],
                                        apb_ihp[34], apb_ihp[33], apb_ihp[32], apb_ihp[31:0]));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    // The bench ends the run, with $finish when it passes and $fatal when it
    // fails, so the verdict is given here.
    final begin
        bit    bench_passed;
        string reasons [$];
        string verdict;

        bench_passed = montijo_psp_tb.bench != null && montijo_psp_tb.bench.finished
                       && montijo_psp_tb.bench.failures == 0;

        $display("compared %0d height beats of %0d expected, %0d lines of %0d, %0d pix_clk and %0d pclk cycles",
                 beats, EXPECTED_BEATS, lines_out, LINES, pix_cycles, pclk_cycles);
        $display("FIGURE ihp_beats %0d", beats);
        $display("FIGURE ihp_lines %0d", lines_out);
        $display("FIGURE ihp_cycles %0d", pix_cycles);
        $display("FIGURE ihp_mismatches %0d", beat_mismatches);
        $display("FIGURE ihp_port_mismatches %0d", pixel_mismatches + apb_mismatches);

        // A bit that never changes in the compared beats is not compared at all
        $display("FIGURE ihp_fixed_height_bits %0d", $countones(~(seen_one & seen_zero)));
        for (int bit_index = 0; bit_index < 48; bit_index++)
            if (!(seen_one[bit_index] && seen_zero[bit_index]))
                $display("height bit %0d is %0d in every compared beat", bit_index, seen_one[bit_index]);

        if (!bench_passed)
            reasons.push_back("the bench did not pass on the sky130 netlist");
        if (beat_mismatches != 0)
            reasons.push_back($sformatf("%0d cycles differ on the height stream", beat_mismatches));
        if (pixel_mismatches + apb_mismatches != 0)
            reasons.push_back($sformatf("%0d pix_clk and %0d pclk cycles differ on other outputs", pixel_mismatches,
                                        apb_mismatches));
        if (first_mismatch >= 0.0)
            reasons.push_back($sformatf("the first difference at %.1f ns", first_mismatch));
        if (beats != EXPECTED_BEATS || lines_out != LINES)
            reasons.push_back($sformatf("%0d beats in %0d lines", beats, lines_out));

        if (reasons.size() == 0) begin
            $display("COMPARE PASS");
        end else begin
            verdict = reasons[0];
            for (int i = 1; i < reasons.size(); i++)
                verdict = {verdict, ", ", reasons[i]};
            $display("COMPARE FAIL: %s", verdict);
            $error("the IHP comparison failed");
        end
    end

endmodule
