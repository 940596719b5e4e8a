// =============================================================================
// psp_model_test.sv : known vectors of the reference arithmetic
// =============================================================================

module psp_model_test;

    import psp_model_pkg::*;

    int failures = 0;

    task automatic expect_value(input string name, input longint actual, input longint expected);
        if (actual !== expected) begin
            $display("MODEL FAIL %s: %0d, expected %0d", name, actual, expected);
            failures++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Arctangent
    // -------------------------------------------------------------------------

    task automatic check_atan(input int c, input int s, input int iterations,
                              input int phase_expected, input int modulation_expected);
        logic [15:0] phase;
        logic [16:0] modulation;

        psp_atan(16'(c), 16'(s), iterations, phase, modulation);
        expect_value($sformatf("atan(%0d, %0d, %0d) phase", c, s, iterations), phase, phase_expected);
        expect_value($sformatf("atan(%0d, %0d, %0d) modulation", c, s, iterations), modulation,
                     modulation_expected);
    endtask

    // -------------------------------------------------------------------------
    // Unwrapper
    // -------------------------------------------------------------------------

    task automatic check_unwrap(input int phi0, input int m0, input int phi1, input int m1,
                                input int ratio, input int threshold, input int shift,
                                input int unwrapped_expected, input int weight_expected);
        logic [19:0] unwrapped;
        logic [5:0]  weight;

        psp_unwrap(16'(phi0), 16'(m0), 16'(phi1), 16'(m1), 16'(ratio), 16'(threshold), 4'(shift),
                   unwrapped, weight);
        expect_value($sformatf("unwrap(%h, %h, ratio %h) phase", phi0, phi1, ratio), unwrapped,
                     unwrapped_expected);
        expect_value($sformatf("unwrap(%0d, %0d, %0d, %0d) weight", m0, m1, threshold, shift), weight,
                     weight_expected);
    endtask

    // -------------------------------------------------------------------------
    // Phase to height and division
    // -------------------------------------------------------------------------

    task automatic check_height(input int unwrapped, input logic [31:0] coef, input int expected);
        expect_value($sformatf("height(%h, %h)", unwrapped, coef), psp_height(20'(unwrapped), coef),
                     expected);
    endtask

    task automatic check_divide(input int sw, input int swh, input int height_expected);
        logic [15:0] height;
        logic [7:0]  confidence;

        psp_divide(8'(sw), 24'(swh), height, confidence);
        expect_value($sformatf("divide(%0d, %0d) height", sw, swh), height, height_expected);
        expect_value($sformatf("divide(%0d, %0d) confidence", sw, swh), confidence, sw);
    endtask

    // -------------------------------------------------------------------------
    // Whole pixels
    // -------------------------------------------------------------------------

    // Views are either clipped, with steps (65535, 65535, 0, 0) in both
    // periods, or dark, with every sample at 1000.
    task automatic check_pixel(input logic [3:0] clipped_views, input psp_coefs_t coef_words,
                               input int height_expected, input int confidence_expected);
        psp_samples_t samples;
        logic [15:0]  height;
        logic [7:0]   confidence;

        for (int p = 0; p < 32; p++) begin
            if (clipped_views[p / 8])
                samples[p] = (p % 4 < 2) ? 16'hFFFF : 16'h0000;
            else
                samples[p] = 16'd1000;
        end
        psp_pixel(samples, coef_words, 16'h4000, 16'h0100, 4'hA, 16, height, confidence);
        expect_value($sformatf("pixel(views %b) height", clipped_views), height, height_expected);
        expect_value($sformatf("pixel(views %b) confidence", clipped_views), confidence,
                     confidence_expected);
    endtask

    initial begin
        psp_coefs_t   coefs_same;
        psp_coefs_t   coefs_mixed;
        psp_samples_t random_samples;
        psp_coefs_t   random_coefs;
        logic [15:0]  height;
        logic [7:0]   confidence;

        // Arctangent
        check_atan(32767, 32767, 16, 8192, 76310);
        check_atan(-32768, -32768, 16, 40960, 76312);
        check_atan(0, 0, 16, 18183, 0);
        check_atan(0, 0, 12, 18178, 0);
        check_atan(100, 0, 16, 65528, 166);
        check_atan(0, 100, 16, 16393, 166);
        check_atan(-100, 0, 16, 32760, 166);
        expect_value("stored modulation", psp_store_modulation(17'd76310), 65535);
        expect_value("stored modulation in range", psp_store_modulation(17'd65534), 65534);

        // Unwrapper
        check_unwrap(16'h4000, 1000, 16'h4000, 2000, 16'h4000, 256, 4, 20'h04000, 62);
        check_unwrap(16'hC000, 1000, 16'hC000, 2000, 16'h4000, 256, 3, 20'hFC000, 63);
        check_unwrap(16'h0000, 1000, 16'hF000, 2000, 16'h4000, 1001, 4, 20'h00000, 0);
        check_unwrap(16'h2000, 2000, 16'h0000, 1000, 16'hA000, 1000, 4, 20'h12000, 62);
        check_unwrap(16'h0000, 65535, 16'h1000, 65535, 16'hF000, 256, 10, 20'hE0000, 63);

        // Phase to height
        check_height(0, 32'h0000_0064, 1600);
        check_height(0, 32'h0000_0FFF, 0);
        check_height(20'hFFFFF, 32'h007F_F7FF, 65535);
        check_height(8192, 32'h4040_03E8, 16258);
        check_height(1, 32'h00FF_F001, 15);
        check_height(20'hFFFFF, 32'hFF00_07FF, 32240);

        // Division
        check_divide(0, 0, 0);
        check_divide(3, 10, 3);
        check_divide(4, 10, 3);
        check_divide(2, 3, 2);
        check_divide(1, 65535, 65535);
        check_divide(252, 252 * 65535, 65535);

        // Whole pixels
        for (int v = 0; v < 4; v++)
            coefs_same[v] = 32'h4040_03E8;
        coefs_mixed[0] = 32'h0000_03E8;
        coefs_mixed[1] = 32'h0000_07D0;
        coefs_mixed[2] = 32'h0000_0000;
        coefs_mixed[3] = 32'h0000_0000;
        check_pixel(4'b0000, coefs_same, 0, 0);
        check_pixel(4'b1111, coefs_same, 16258, 252);
        check_pixel(4'b0011, coefs_mixed, 24000, 126);

        // Bounds on random pixels
        for (int trial = 0; trial < 2000; trial++) begin
            for (int p = 0; p < 32; p++)
                random_samples[p] = 16'($urandom);
            for (int v = 0; v < 4; v++)
                random_coefs[v] = $urandom;
            psp_pixel(random_samples, random_coefs, 16'($urandom), 16'($urandom_range(0, 4096)),
                      4'($urandom), 12 + trial % 7, height, confidence);
            if (confidence > 252 || (confidence == 0 && height != 0) || $isunknown({height, confidence})) begin
                $display("MODEL FAIL random pixel %0d: height %0d, confidence %0d", trial, height,
                         confidence);
                failures++;
            end
        end

`ifdef PSP_MODEL_TEST_BAD_VECTOR
        check_divide(4, 10, 2);
`endif

        if (failures == 0)
            $display("MODEL PASS");
        else
            $display("MODEL FAIL %0d mismatches", failures);
        $finish;
    end

endmodule
