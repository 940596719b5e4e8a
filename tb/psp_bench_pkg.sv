// =============================================================================
// psp_bench_pkg.sv : line records and register map of the testbench
// =============================================================================

package psp_bench_pkg;

    import psp_model_pkg::*;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_STATUS     = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_RATIO      = 12'h014;
    localparam logic [11:0] REG_WEIGHT     = 12'h018;
    localparam logic [11:0] REG_LINE_COUNT = 12'h01C;

    localparam logic [31:0] ID_VALUE     = 32'h4D50_5301;
    localparam logic [31:0] RATIO_RESET  = 32'h0000_4000;
    localparam logic [31:0] WEIGHT_RESET = 32'h000A_0100;

    localparam int EVENT_LINE_DONE    = 0;
    localparam int EVENT_SAMPLE_ERROR = 1;
    localparam int EVENT_COEF_ERROR   = 2;

    localparam int PIXELS = 512;
    localparam int BEATS  = 256;

    // Configuration as the pixel domain uses it, with the time of the write
    // that made it the register contents
    typedef struct {
        realtime     written_at;
        logic        enable;
        logic [15:0] ratio;
        logic [15:0] threshold;
        logic [3:0]  shift;
    } config_version_t;

    typedef struct {
        int          kind;
        realtime     at;
        bit          certain;
    } event_record_t;

    // -------------------------------------------------------------------------
    // Stream beats
    // -------------------------------------------------------------------------

    typedef struct {
        logic [31:0] data;
        logic        user;
        logic        last;
        int          line;
        int          pass;
        int          beat;
    } sample_beat_t;

    // gate is the last sample position (pass x 256 + beat) of the same line
    // that must have been transferred before the beat is offered
    typedef struct {
        logic [63:0] data;
        logic        user;
        logic        last;
        int          line;
        int          view;
        int          beat;
        int          gate;
    } coef_beat_t;

    // -------------------------------------------------------------------------
    // Faults
    // -------------------------------------------------------------------------

    typedef enum int {
        FAULT_NONE,
        FAULT_SAMPLE_TLAST_EARLY,
        FAULT_SAMPLE_TLAST_MISSING,
        FAULT_EARLY_TUSER,
        FAULT_COEF_SHORT_BLOCK,
        FAULT_COEF_TLAST_MISSING,
        FAULT_COEF_TUSER_EXTRA,
        FAULT_COEF_TUSER_MISSING,
        FAULT_BOTH_TLAST
    } fault_t;

    typedef enum int {
        PIXEL_FRINGE,
        PIXEL_UNIFORM,
        PIXEL_DARK,
        PIXEL_CLIPPED,
        PIXEL_PARTLY_DARK
    } pixel_kind_t;

    // -------------------------------------------------------------------------
    // One line, as sent and as received
    // -------------------------------------------------------------------------

    class psp_line;

        int              id;
        psp_samples_t    samples [PIXELS];
        psp_coefs_t      coefs [PIXELS];

        // Sending
        fault_t          fault;
        int              fault_pass;
        int              fault_view;
        int              fault_beat;
        bit              cut_after_fault;
        int              extra_beats_after;
        int              stale_coef_beats;

        // Receiving
        int              next_position;
        bit              abandoned;
        bit              in_pass31;
        int              real_beats;
        bit              complete;
        longint          pass31_edge [BEATS];
        realtime         started_at;
        bit              config_chosen;
        config_version_t candidates [$];
        longint          candidate_mask;
        longint          output_start_edge;

        function new(int id);
            this.id                = id;
            this.fault             = FAULT_NONE;
            this.fault_pass        = -1;
            this.fault_view        = -1;
            this.fault_beat        = -1;
            this.cut_after_fault   = 1'b0;
            this.extra_beats_after = 0;
            this.stale_coef_beats  = 0;
            this.next_position     = 0;
            this.abandoned         = 1'b0;
            this.in_pass31         = 1'b0;
            this.real_beats        = 0;
            this.complete          = 1'b0;
            this.started_at        = 0.0;
            this.config_chosen     = 1'b0;
            this.candidate_mask    = 0;
            this.output_start_edge = -1;
        endfunction

        // ---------------------------------------------------------------------
        // Faults
        // ---------------------------------------------------------------------

        // Sample position (pass x 256 + beat) at which the fault abandons the
        // line, or -1
        function int fault_position();
            case (fault)
                FAULT_SAMPLE_TLAST_EARLY:   return fault_pass * BEATS + fault_beat;
                FAULT_SAMPLE_TLAST_MISSING: return fault_pass * BEATS + BEATS - 1;
                FAULT_EARLY_TUSER:          return fault_pass * BEATS + fault_beat;
                FAULT_COEF_SHORT_BLOCK:     return (8 * fault_view + 1) * BEATS + BEATS - 2;
                FAULT_COEF_TLAST_MISSING:   return (8 * fault_view + 1) * BEATS + BEATS - 1;
                FAULT_COEF_TUSER_EXTRA:     return (8 * fault_view + 1) * BEATS + fault_beat;
                FAULT_COEF_TUSER_MISSING:   return BEATS;
                FAULT_BOTH_TLAST:           return (8 * fault_view + 1) * BEATS + fault_beat;
                default:                    return -1;
            endcase
        endfunction

        function bit coef_fault();
            return fault inside {FAULT_COEF_SHORT_BLOCK, FAULT_COEF_TLAST_MISSING,
                                 FAULT_COEF_TUSER_EXTRA, FAULT_COEF_TUSER_MISSING, FAULT_BOTH_TLAST};
        endfunction

        // ---------------------------------------------------------------------
        // Pixel contents
        // ---------------------------------------------------------------------

        // One period of a fringe as steps A + a, A - b, A - a, A + b, so that
        // the accumulator sees C = a and S = -b
        static function psp_samples_t fringe_period(input psp_samples_t pixel, input int first_pass,
                                                    input int offset, input int amplitude);
            int a;
            int b;

            a = $urandom_range(2 * amplitude, 0) - amplitude;
            b = $urandom_range(2 * amplitude, 0) - amplitude;
            pixel[first_pass]     = 16'(offset + a);
            pixel[first_pass + 1] = 16'(offset - b);
            pixel[first_pass + 2] = 16'(offset - a);
            pixel[first_pass + 3] = 16'(offset + b);
            return pixel;
        endfunction

        static function psp_samples_t clipped_period(input psp_samples_t pixel, input int first_pass);
            int rotation;

            rotation = $urandom_range(3, 0);
            for (int k = 0; k < 4; k++)
                pixel[first_pass + k] = (((k + rotation) % 4) < 2) ? 16'hFFFF : 16'h0000;
            return pixel;
        endfunction

        static function psp_samples_t view_pixel(input psp_samples_t pixel, input int view,
                                                 input pixel_kind_t kind);
            int amplitude;
            int offset;
            int first_pass;

            for (int period = 0; period < 2; period++) begin
                first_pass = 8 * view + 4 * period;
                case (kind)
                    PIXEL_FRINGE: begin
                        amplitude = $urandom_range(20000, 300);
                        offset    = $urandom_range(65535 - amplitude, amplitude);
                        pixel     = fringe_period(pixel, first_pass, offset, amplitude);
                    end
                    PIXEL_DARK: begin
                        offset = $urandom_range(65000, 500);
                        pixel  = fringe_period(pixel, first_pass, offset, 30);
                    end
                    PIXEL_CLIPPED: begin
                        pixel = clipped_period(pixel, first_pass);
                    end
                    default: begin
                        for (int k = 0; k < 4; k++)
                            pixel[first_pass + k] = 16'($urandom);
                    end
                endcase
            end
            return pixel;
        endfunction

        static function logic [31:0] random_coef();
            logic [7:0]  c2;
            logic [11:0] c1;
            logic [11:0] c0;

            c0 = 12'($urandom_range(2047, 0));
            if ($urandom_range(3, 0) == 0)
                c0 = 12'($urandom);
            c1 = 12'($urandom);
            c2 = 8'($urandom);
            if ($urandom_range(1, 0) == 0) begin
                c1 = 12'($signed(c1) >>> 3);
                c2 = 8'($signed(c2) >>> 2);
            end
            return {c2, c1, c0};
        endfunction

        // Percentages of dark and clipped pixels, the rest mixed
        function void fill(input int dark_pct, input int clipped_pct);
            int          draw;
            pixel_kind_t kind;

            for (int x = 0; x < PIXELS; x++) begin
                draw = $urandom_range(99, 0);
                if (draw < dark_pct)
                    kind = PIXEL_DARK;
                else if (draw < dark_pct + clipped_pct)
                    kind = PIXEL_CLIPPED;
                else if (draw < dark_pct + clipped_pct + 10)
                    kind = PIXEL_UNIFORM;
                else if (draw < dark_pct + clipped_pct + 20)
                    kind = PIXEL_PARTLY_DARK;
                else
                    kind = PIXEL_FRINGE;

                for (int view = 0; view < PSP_VIEWS; view++) begin
                    if (kind == PIXEL_PARTLY_DARK)
                        samples[x] = view_pixel(samples[x], view,
                                                ($urandom_range(1, 0) != 0) ? PIXEL_DARK : PIXEL_FRINGE);
                    else
                        samples[x] = view_pixel(samples[x], view, kind);
                    coefs[x][view] = random_coef();
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Expected results
        // ---------------------------------------------------------------------

        task expected_pixel(input int x, input config_version_t cfg, input int iterations,
                            output logic [23:0] result);
            logic [15:0] height;
            logic [7:0]  confidence;

            psp_pixel(samples[x], coefs[x], cfg.ratio, cfg.threshold, cfg.shift, iterations,
                      height, confidence);
            result = {confidence, height};
        endtask

    endclass

endpackage
