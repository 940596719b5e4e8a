// =============================================================================
// psp_model_pkg.sv : bit-exact reference arithmetic of the engine
// =============================================================================

package psp_model_pkg;

    // -------------------------------------------------------------------------
    // Formats
    // -------------------------------------------------------------------------

    localparam int PSP_PASSES         = 32;
    localparam int PSP_VIEWS          = 4;
    localparam int PSP_MAX_ITERATIONS = 18;

    typedef logic [PSP_PASSES-1:0][15:0] psp_samples_t;
    typedef logic [PSP_VIEWS-1:0][31:0]  psp_coefs_t;

    // -------------------------------------------------------------------------
    // Accumulator
    // -------------------------------------------------------------------------

    // The word argument is the sine and cosine word read at this step, and
    // next_word is the word left in memory after the step.
    task automatic psp_accumulate(
        input  logic [1:0]         step,
        input  logic [31:0]        word,
        input  logic [15:0]        sample,
        output logic [31:0]        next_word,
        output logic signed [15:0] c,
        output logic signed [15:0] s
    );
        logic signed [16:0] difference;

        next_word = word;
        c         = '0;
        s         = '0;

        case (step)
            2'd0: next_word[15:0] = sample;
            2'd1: next_word[31:16] = sample;
            2'd2: begin
                difference      = $signed({1'b0, word[15:0]}) - $signed({1'b0, sample});
                difference      = difference >>> 1;
                next_word[15:0] = difference[15:0];
            end
            default: begin
                difference = $signed({1'b0, word[31:16]}) - $signed({1'b0, sample});
                difference = difference >>> 1;
                c          = $signed(word[15:0]);
                s          = difference[15:0];
            end
        endcase
    endtask

    // -------------------------------------------------------------------------
    // Arctangent
    // -------------------------------------------------------------------------

    function automatic logic [19:0] psp_atan_angle(input int i);
        case (i)
            0:       return 20'd131072;
            1:       return 20'd77376;
            2:       return 20'd40884;
            3:       return 20'd20753;
            4:       return 20'd10417;
            5:       return 20'd5213;
            6:       return 20'd2607;
            7:       return 20'd1304;
            8:       return 20'd652;
            9:       return 20'd326;
            10:      return 20'd163;
            11:      return 20'd81;
            12:      return 20'd41;
            13:      return 20'd20;
            14:      return 20'd10;
            15:      return 20'd5;
            16:      return 20'd3;
            17:      return 20'd1;
            default: return 20'd0;
        endcase
    endfunction

    task automatic psp_atan(
        input  logic signed [15:0] c,
        input  logic signed [15:0] s,
        input  int                 iterations,
        output logic [15:0]        phase,
        output logic [16:0]        modulation
    );
        logic signed [19:0] c_wide;
        logic signed [19:0] s_wide;
        logic signed [19:0] x;
        logic signed [19:0] y;
        logic signed [19:0] x_next;
        logic signed [19:0] y_next;
        logic [19:0]        z;
        logic [20:0]        z_rounded;

        c_wide = 20'(c);
        s_wide = 20'(s);

        // Quadrant fold
        if (c_wide < 0) begin
            x = -c_wide;
            y = -s_wide;
            z = 20'h80000;
        end else begin
            x = c_wide;
            y = s_wide;
            z = 20'h00000;
        end
        x = x <<< 2;
        y = y <<< 2;

        // Iterations
        for (int i = 0; i < iterations && i < PSP_MAX_ITERATIONS; i++) begin
            if (y < 0) begin
                x_next = x - (y >>> i);
                y_next = y + (x >>> i);
                z      = z - psp_atan_angle(i);
            end else begin
                x_next = x + (y >>> i);
                y_next = y - (x >>> i);
                z      = z + psp_atan_angle(i);
            end
            x = x_next;
            y = y_next;
        end

        // Results
        z_rounded  = {1'b0, z} + 21'd8;
        phase      = z_rounded[19:4];
        modulation = x[18:2];
    endtask

    function automatic logic [15:0] psp_store_modulation(input logic [16:0] modulation);
        return modulation[16] ? 16'hFFFF : modulation[15:0];
    endfunction

    // -------------------------------------------------------------------------
    // Unwrapper
    // -------------------------------------------------------------------------

    task automatic psp_unwrap(
        input  logic [15:0] phi0,
        input  logic [15:0] m0,
        input  logic [15:0] phi1,
        input  logic [15:0] m1,
        input  logic [15:0] ratio,
        input  logic [15:0] threshold,
        input  logic [3:0]  shift,
        output logic [19:0] unwrapped,
        output logic [5:0]  weight
    );
        logic [15:0]        beat;
        logic [31:0]        product;
        logic [19:0]        t;
        logic signed [21:0] order_sum;
        logic [15:0]        mmin;
        logic [15:0]        scaled;

        // Fringe order
        beat      = phi0 - phi1;
        product   = ratio * beat;
        t         = product[31:12];
        order_sum = $signed({2'b00, t}) - $signed({6'b0, phi0}) + 22'sd32768;
        unwrapped = {order_sum[19:16], phi0};

        // Weight
        mmin   = (m0 < m1) ? m0 : m1;
        scaled = mmin >> shift;
        if (mmin < threshold)
            weight = 6'd0;
        else if (scaled > 16'd63)
            weight = 6'd63;
        else
            weight = scaled[5:0];
    endtask

    // -------------------------------------------------------------------------
    // Phase to height
    // -------------------------------------------------------------------------

    function automatic logic [15:0] psp_height(input logic [19:0] unwrapped, input logic [31:0] coef);
        longint p;
        longint q;
        longint c0;
        longint c1;
        longint c2;
        longint linear;
        longint quadratic;
        longint sum;

        p  = longint'(unwrapped);
        c0 = longint'($signed(coef[11:0]));
        c1 = longint'($signed(coef[23:12]));
        c2 = longint'($signed(coef[31:24]));

        q         = (p * p) >>> 20;
        linear    = (c1 * p) >>> 15;
        quadratic = (c2 * q) >>> 11;
        sum       = c0 * 16 + linear + quadratic;

        if (sum < 0)
            return 16'd0;
        if (sum > 65535)
            return 16'hFFFF;
        return sum[15:0];
    endfunction

    // -------------------------------------------------------------------------
    // Fusion and division
    // -------------------------------------------------------------------------

    task automatic psp_fuse(
        input  logic [7:0]  sw_read,
        input  logic [23:0] swh_read,
        input  logic [5:0]  weight,
        input  logic [15:0] height,
        output logic [7:0]  sw,
        output logic [23:0] swh
    );
        sw  = sw_read + 8'(weight);
        swh = swh_read + 24'(weight) * 24'(height);
    endtask

    task automatic psp_divide(
        input  logic [7:0]  sw,
        input  logic [23:0] swh,
        output logic [15:0] height,
        output logic [7:0]  confidence
    );
        longint quotient;

        if (sw == 8'd0) begin
            quotient = 0;
        end else begin
            quotient = (2 * longint'(swh) + longint'(sw)) / (2 * longint'(sw));
        end
        height     = quotient[15:0];
        confidence = sw;
    endtask

    // -------------------------------------------------------------------------
    // One pixel through a line
    // -------------------------------------------------------------------------

    // samples[p] is the pixel's sample of pass p, coefs[v] its word of view v.
    task automatic psp_pixel(
        input  psp_samples_t samples,
        input  psp_coefs_t   coefs,
        input  logic [15:0] ratio,
        input  logic [15:0] threshold,
        input  logic [3:0]  shift,
        input  int          iterations,
        output logic [15:0] height,
        output logic [7:0]  confidence
    );
        logic [31:0]        sums_word;
        logic [31:0]        phase_word;
        logic [7:0]         sw;
        logic [23:0]        swh;
        logic signed [15:0] c;
        logic signed [15:0] s;
        logic [15:0]        phase;
        logic [16:0]        modulation;
        logic [19:0]        unwrapped;
        logic [5:0]         weight;
        logic [15:0]        view_height;

        sums_word  = '0;
        phase_word = '0;
        sw         = '0;
        swh        = '0;

        for (int p = 0; p < PSP_PASSES; p++) begin
            psp_accumulate(p[1:0], sums_word, samples[p], sums_word, c, s);
            if (p[1:0] == 2'd3) begin
                psp_atan(c, s, iterations, phase, modulation);

                // Period 0 is stored, period 1 completes the view
                if (p[2] == 1'b0) begin
                    phase_word = {psp_store_modulation(modulation), phase};
                end else begin
                    psp_unwrap(phase_word[15:0], phase_word[31:16], phase,
                               psp_store_modulation(modulation), ratio, threshold, shift,
                               unwrapped, weight);
                    view_height = psp_height(unwrapped, coefs[p[4:3]]);
                    psp_fuse(sw, swh, weight, view_height, sw, swh);
                end
            end
        end

        psp_divide(sw, swh, height, confidence);

        // Unknown inputs give an unknown pixel
        if ($isunknown(samples) || $isunknown(coefs) || $isunknown({ratio, threshold, shift})) begin
            height     = 'x;
            confidence = 'x;
        end
    endtask

endpackage
