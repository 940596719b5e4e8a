// =============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS    = 8;
    localparam real PERIOD_NS = 40.0;

    logic       pix_clk = 1'b0;
    logic       pclk    = 1'b0;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] scan_out;

    int lengths [CHAINS];
    int failures [CHAINS];
    int shift_cycles;

    // -------------------------------------------------------------------------
    // Design in shift mode
    // -------------------------------------------------------------------------

    // Both resets are held high, since shift mode takes them straight from
    // their pins and a low pin would clear the flip-flops under test.
    montijo_psp dut (
        .s_sample_tdata  (32'h0),
        .s_sample_tvalid (1'b0),
        .s_sample_tready (),
        .s_sample_tlast  (1'b0),
        .s_sample_tuser  (1'b0),
        .s_coef_tdata    (64'h0),
        .s_coef_tvalid   (1'b0),
        .s_coef_tready   (),
        .s_coef_tlast    (1'b0),
        .s_coef_tuser    (1'b0),
        .m_height_tdata  (),
        .m_height_tvalid (),
        .m_height_tready (1'b0),
        .m_height_tlast  (),
        .m_height_tuser  (),
        .pix_clk         (pix_clk),
        .pix_rst_n       (1'b1),
        .pclk            (pclk),
        .presetn         (1'b1),
        .psel            (1'b0),
        .penable         (1'b0),
        .pwrite          (1'b0),
        .paddr           (12'h0),
        .pwdata          (32'h0),
        .prdata          (),
        .pready          (),
        .pslverr         (),
        .irq             (),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------

    logic patterns [CHAINS][$];

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    initial begin
        int longest;
        int total_failures;
        logic expected;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
                $fatal(1, "SCAN FAIL no length given for chain %0d", chain);
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
            failures[chain] = 0;
        end
        shift_cycles = 2 * longest + 16;

        // Eight ones, eight zeros, then a pseudo-random sequence from each
        // chain's own seed, so that a chain one flop too long or too short
        // never matches
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
            for (int index = 0; index < shift_cycles; index++) begin
                if (index < 8) begin
                    patterns[chain].push_back(1'b1);
                end else if (index < 16) begin
                    patterns[chain].push_back(1'b0);
                end else begin
                    state ^= state << 13;
                    state ^= state >> 17;
                    state ^= state << 5;
                    patterns[chain].push_back(state[0]);
                end
            end
        end

        // In cycle n scan_in changes 1 ns after the falling edge and scan_out
        // is read 1 ns before the rising edge, when the last flop of a chain
        // holds the bit shifted in at cycle n - length.
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            #(PERIOD_NS / 2.0);
            pix_clk = 1'b0;
            pclk    = 1'b0;
            #1;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = patterns[chain][cycle];
            #(PERIOD_NS / 2.0 - 2.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= lengths[chain]) begin
                    expected = patterns[chain][cycle - lengths[chain]];
                    if (scan_out[chain] !== expected) begin
                        if (failures[chain] < 5)
                            $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                                     chain, cycle, scan_out[chain], expected, cycle - lengths[chain]);
                        failures[chain]++;
                    end
                end
            end
            #1;
            pix_clk = 1'b1;
            pclk    = 1'b1;
        end

        // -------------------------------------------------------------------------
        // Verdict
        // -------------------------------------------------------------------------

        total_failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  %5d flops  %5d bits compared  %5d wrong", chain, lengths[chain],
                     shift_cycles - lengths[chain], failures[chain]);
            total_failures += failures[chain];
        end
        $display("FIGURE scan_shift_mismatches %0d", total_failures);
        if (total_failures != 0)
            $fatal(1, "SCAN FAIL %0d bits wrong at scan_out", total_failures);
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, shift_cycles);
        $finish;
    end

endmodule
