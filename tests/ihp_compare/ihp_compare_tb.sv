// =============================================================================
// ihp_compare_tb.sv : sky130 and IHP netlists on one workload
// =============================================================================

`timescale 1ns / 1ps

module ihp_compare_tb;

    import psp_model_pkg::*;
    import psp_bench_pkg::*;

    localparam realtime PIX_PERIOD  = 12.5ns;
    localparam realtime PCLK_PERIOD = 25.0ns;
    localparam realtime PCLK_PHASE  = 7.3ns;
    localparam realtime RESET_MIN   = 75ns;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic pix_clk = 1'b0;
    logic pclk    = 1'b0;
    logic pix_rst_n;
    logic presetn;

    always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

    initial begin
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // Both resets fall from unknown at time zero, which the asynchronous
    // clears take as an edge, and are held for their minimum length.
    initial begin
        pix_rst_n = 1'b0;
        presetn   = 1'b0;
        #(RESET_MIN);
        pix_rst_n = 1'b1;
        presetn   = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Shared inputs
    // -------------------------------------------------------------------------

    logic [31:0] s_sample_tdata  = 32'h0;
    logic        s_sample_tvalid = 1'b0;
    logic        s_sample_tlast  = 1'b0;
    logic        s_sample_tuser  = 1'b0;
    logic [63:0] s_coef_tdata    = 64'h0;
    logic        s_coef_tvalid   = 1'b0;
    logic        s_coef_tlast    = 1'b0;
    logic        s_coef_tuser    = 1'b0;
    logic        m_height_tready = 1'b1;
    logic        psel            = 1'b0;
    logic        penable         = 1'b0;
    logic        pwrite          = 1'b0;
    logic [11:0] paddr           = 12'h0;
    logic [31:0] pwdata          = 32'h0;

    // -------------------------------------------------------------------------
    // Netlists
    // -------------------------------------------------------------------------

    typedef struct packed {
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
    } outputs_t;

    outputs_t sky130;
    outputs_t ihp;

    montijo_psp dut_sky130 (
        .s_sample_tdata  (s_sample_tdata),
        .s_sample_tvalid (s_sample_tvalid),
        .s_sample_tready (sky130.s_sample_tready),
        .s_sample_tlast  (s_sample_tlast),
        .s_sample_tuser  (s_sample_tuser),
        .s_coef_tdata    (s_coef_tdata),
        .s_coef_tvalid   (s_coef_tvalid),
        .s_coef_tready   (sky130.s_coef_tready),
        .s_coef_tlast    (s_coef_tlast),
        .s_coef_tuser    (s_coef_tuser),
        .m_height_tdata  (sky130.m_height_tdata),
        .m_height_tvalid (sky130.m_height_tvalid),
        .m_height_tready (m_height_tready),
        .m_height_tlast  (sky130.m_height_tlast),
        .m_height_tuser  (sky130.m_height_tuser),
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (sky130.prdata),
        .pready          (sky130.pready),
        .pslverr         (sky130.pslverr),
        .irq             (sky130.irq),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        ()
    );

    montijo_psp_ihp dut_ihp (
        .s_sample_tdata  (s_sample_tdata),
        .s_sample_tvalid (s_sample_tvalid),
        .s_sample_tready (ihp.s_sample_tready),
        .s_sample_tlast  (s_sample_tlast),
        .s_sample_tuser  (s_sample_tuser),
        .s_coef_tdata    (s_coef_tdata),
        .s_coef_tvalid   (s_coef_tvalid),
        .s_coef_tready   (ihp.s_coef_tready),
        .s_coef_tlast    (s_coef_tlast),
        .s_coef_tuser    (s_coef_tuser),
        .m_height_tdata  (ihp.m_height_tdata),
        .m_height_tvalid (ihp.m_height_tvalid),
        .m_height_tready (m_height_tready),
        .m_height_tlast  (ihp.m_height_tlast),
        .m_height_tuser  (ihp.m_height_tuser),
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (ihp.prdata),
        .pready          (ihp.pready),
        .pslverr         (ihp.pslverr),
        .irq             (ihp.irq),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        ()
    );

    // -------------------------------------------------------------------------
    // Comparison
    // -------------------------------------------------------------------------

    longint cycles           = 0;
    longint beats            = 0;
    longint lines_out        = 0;
    longint mismatches       = 0;
    longint other_mismatches = 0;
    bit     comparing        = 1'b0;

    // The height stream is compared in every pix_clk cycle after reset, its
    // tvalid always and its data, tlast and tuser on valid beats. Unknown
    // bits count as a difference. The scan outputs are left out, because only the
    // sky130 netlist has its chains stitched.
    always @(negedge pix_clk) begin
        if (comparing) begin
            cycles++;
            if (sky130.m_height_tvalid !== ihp.m_height_tvalid
                || $isunknown(sky130.m_height_tvalid)
                || (sky130.m_height_tvalid === 1'b1
                    && ({sky130.m_height_tdata, sky130.m_height_tlast, sky130.m_height_tuser}
                        !== {ihp.m_height_tdata, ihp.m_height_tlast, ihp.m_height_tuser}
                        || $isunknown({sky130.m_height_tdata, sky130.m_height_tlast, sky130.m_height_tuser})))) begin
                if (mismatches < 10)
                    $display("COMPARE FAIL %t beat %0d: sky130 valid %b last %b user %b data %h, IHP valid %b last %b user %b data %h",
                             $realtime, beats, sky130.m_height_tvalid, sky130.m_height_tlast, sky130.m_height_tuser,
                             sky130.m_height_tdata, ihp.m_height_tvalid, ihp.m_height_tlast, ihp.m_height_tuser,
                             ihp.m_height_tdata);
                mismatches++;
            end
            if (sky130.m_height_tvalid === 1'b1 && m_height_tready === 1'b1) begin
                beats++;
                if (sky130.m_height_tlast === 1'b1)
                    lines_out++;
            end
            if ({sky130.s_sample_tready, sky130.s_coef_tready} !== {ihp.s_sample_tready, ihp.s_coef_tready}) begin
                if (other_mismatches < 10)
                    $display("COMPARE FAIL %t tready sky130 %b %b, IHP %b %b", $realtime, sky130.s_sample_tready,
                             sky130.s_coef_tready, ihp.s_sample_tready, ihp.s_coef_tready);
                other_mismatches++;
            end
        end
    end

    always @(negedge pclk) begin
        if (comparing) begin
            if ({sky130.pready, sky130.pslverr, sky130.irq} !== {ihp.pready, ihp.pslverr, ihp.irq}
                || (sky130.pready === 1'b1 && sky130.prdata !== ihp.prdata)) begin
                if (other_mismatches < 10)
                    $display("COMPARE FAIL %t APB sky130 %b %b %b %h, IHP %b %b %b %h", $realtime, sky130.pready,
                             sky130.pslverr, sky130.irq, sky130.prdata, ihp.pready, ihp.pslverr, ihp.irq,
                             ihp.prdata);
                other_mismatches++;
            end
        end
    end

    // -------------------------------------------------------------------------
    // APB
    // -------------------------------------------------------------------------

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        psel   = 1'b1;
        pwrite = 1'b1;
        paddr  = address;
        pwdata = data;
        @(negedge pclk);
        penable = 1'b1;
        while (sky130.pready !== 1'b1)
            @(negedge pclk);
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Streams
    // -------------------------------------------------------------------------

    // Lines follow back to back. Each coefficient block is offered once the
    // samples of pass 8v have gone, as the frame store does, and both
    // sources hold their beat until the sky130 netlist takes it.
    psp_line lines [$];
    longint  samples_sent = 0;

    task automatic send_samples();
        foreach (lines[index]) begin
            for (int pass = 0; pass < PSP_PASSES; pass++) begin
                for (int beat = 0; beat < BEATS; beat++) begin
                    s_sample_tvalid = 1'b1;
                    s_sample_tdata  = {lines[index].samples[2 * beat + 1][pass], lines[index].samples[2 * beat][pass]};
                    s_sample_tlast  = beat == BEATS - 1;
                    s_sample_tuser  = pass == 0 && beat == 0;
                    wait_transfer(1'b0);
                    samples_sent++;
                end
            end
        end
        s_sample_tvalid = 1'b0;
    endtask

    task automatic send_coefficients();
        foreach (lines[index]) begin
            for (int view = 0; view < PSP_VIEWS; view++) begin
                s_coef_tvalid = 1'b0;
                while (samples_sent < longint'(index) * PSP_PASSES * BEATS + (8 * view + 1) * BEATS)
                    @(negedge pix_clk);
                for (int beat = 0; beat < BEATS; beat++) begin
                    s_coef_tvalid = 1'b1;
                    s_coef_tdata  = {lines[index].coefs[2 * beat + 1][view], lines[index].coefs[2 * beat][view]};
                    s_coef_tlast  = beat == BEATS - 1;
                    s_coef_tuser  = view == 0 && beat == 0;
                    wait_transfer(1'b1);
                end
            end
        end
        s_coef_tvalid = 1'b0;
    endtask

    // tready changes only at rising edges, so its value at a falling edge
    // tells whether the next rising edge takes the beat
    task automatic wait_transfer(input bit coefficient);
        bit taken;
        do begin
            taken = (coefficient ? sky130.s_coef_tready : sky130.s_sample_tready) === 1'b1;
            @(negedge pix_clk);
        end while (!taken);
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    int line_count = 4;
    int seed       = 1;
    int min_beats;

    initial begin
        psp_line line;

        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("lines=%d", line_count));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (line_count < 1)
            $fatal(1, "COMPARE FAIL no lines to send");
        min_beats = line_count * BEATS;

        for (int index = 0; index < line_count; index++) begin
            line = new(index);
            line.fill(15, 10);
            lines.push_back(line);
        end

        @(posedge presetn);
        comparing = 1'b1;

        // Random ratio, threshold and weight shift, as in the workload
        apb_write(12'h010, 32'h0000_0007);
        apb_write(12'h014, {16'b0, 16'($urandom_range(16'hF000, 16'h1000))});
        apb_write(12'h018, {12'b0, 4'($urandom_range(11, 6)), 16'($urandom_range(2048, 128))});
        apb_write(12'h004, 32'h0000_0001);
        #300ns;

        @(negedge pix_clk);
        fork
            send_samples();
            send_coefficients();
        join
        fork : draining
            wait (lines_out >= line_count);
            #(2 * PSP_PASSES * BEATS * PIX_PERIOD);
        join_any
        disable draining;
        repeat (100)
            @(negedge pix_clk);

        // ---------------------------------------------------------------------
        // Verdict
        // ---------------------------------------------------------------------

        $display("compared %0d cycles, %0d lines of %0d sent", cycles, lines_out, line_count);
        $display("FIGURE ihp_beats %0d", beats);
        $display("FIGURE ihp_mismatches %0d", mismatches);
        $display("FIGURE ihp_port_mismatches %0d", other_mismatches);
        if (mismatches != 0 || other_mismatches != 0)
            $fatal(1, "COMPARE FAIL the netlists differ in %0d height cycles and %0d other port samples",
                   mismatches, other_mismatches);
        if (beats < min_beats)
            $fatal(1, "COMPARE FAIL %0d height beats, at least %0d expected", beats, min_beats);
        $display("COMPARE PASS");
        $finish;
    end

endmodule
