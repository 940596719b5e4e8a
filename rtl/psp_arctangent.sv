// =============================================================================
// psp_arctangent.sv : vectoring CORDIC for phase and modulation
// =============================================================================

module psp_arctangent #(
    parameter int ATAN_ITERATIONS = 18
) (
    input  logic               clk,
    input  logic               test_enable,
    input  logic [9:0]         stage_enable,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic [15:0]        phase,
    output logic [15:0]        modulation
);

    if (ATAN_ITERATIONS < 12 || ATAN_ITERATIONS > 18) begin : g_iteration_range
        $fatal(1, "ATAN_ITERATIONS is %0d, outside 12 to 18", ATAN_ITERATIONS);
    end

    // -------------------------------------------------------------------------
    // Angles and stage clocks
    // -------------------------------------------------------------------------

    localparam logic [19:0] ANGLE [0:17] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213,
        20'd2607,   20'd1304,  20'd652,   20'd326,   20'd163,   20'd81,
        20'd41,     20'd20,    20'd10,    20'd5,     20'd3,     20'd1
    };

    localparam logic [19:0] HALF_TURN = 20'h80000;

    // The phase is rounded by adding 8 to z before the iterations instead of
    // after them. z is taken modulo one turn, so the result is the same.
    localparam logic [19:0] ROUNDING = 20'd8;

    logic [9:0] stage_clk;

    for (genvar stage = 0; stage < 10; stage++) begin : g_gate
        psp_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[stage])
        );
    end

    // -------------------------------------------------------------------------
    // Quadrant fold
    // -------------------------------------------------------------------------

    // The fold keeps |C| and the sine of the folded vector without the two
    // fraction bits, which are still zero here, and the half turn as a flag.
    logic        [15:0] magnitude_q;
    logic signed [16:0] folded_sine_q;
    logic               half_turn_q;

    always_ff @(posedge stage_clk[0]) begin
        if (cosine[15]) begin
            magnitude_q   <= 16'(-17'(cosine));
            folded_sine_q <= -17'(sine);
        end else begin
            magnitude_q   <= cosine;
            folded_sine_q <= 17'(sine);
        end
        half_turn_q <= cosine[15];
    end

    // -------------------------------------------------------------------------
    // Iteration stages
    // -------------------------------------------------------------------------

    logic [8:1][19:0] x_q;
    logic [8:1][19:0] y_q;
    logic [8:1][19:0] z_q;

    // Stage s performs iterations 2s-2 and 2s-1 where they are below
    // ATAN_ITERATIONS and passes its vector on unchanged otherwise.
    for (genvar stage = 1; stage <= 9; stage++) begin : g_stage
        localparam int FIRST  = 2 * stage - 2;
        localparam int SECOND = 2 * stage - 1;

        logic signed [19:0] x_previous;
        logic signed [19:0] y_previous;
        logic        [19:0] z_previous;
        logic signed [19:0] x_middle;
        logic signed [19:0] y_middle;
        logic        [19:0] z_middle;
        logic signed [19:0] x_next;
        logic signed [19:0] y_next;
        logic        [19:0] z_next;

        if (stage == 1) begin : g_from_fold
            assign x_previous = {2'b00, magnitude_q, 2'b00};
            assign y_previous = {folded_sine_q[16], folded_sine_q, 2'b00};
            assign z_previous = half_turn_q ? HALF_TURN + ROUNDING : ROUNDING;
        end else begin : g_from_stage
            assign x_previous = x_q[stage-1];
            assign y_previous = y_q[stage-1];
            assign z_previous = z_q[stage-1];
        end

        if (FIRST < ATAN_ITERATIONS) begin : g_first
            always_comb begin
                if (y_previous[19]) begin
                    x_middle = x_previous - (y_previous >>> FIRST);
                    y_middle = y_previous + (x_previous >>> FIRST);
                    z_middle = z_previous - ANGLE[FIRST];
                end else begin
                    x_middle = x_previous + (y_previous >>> FIRST);
                    y_middle = y_previous - (x_previous >>> FIRST);
                    z_middle = z_previous + ANGLE[FIRST];
                end
            end
        end else begin : g_first_idle
            assign x_middle = x_previous;
            assign y_middle = y_previous;
            assign z_middle = z_previous;
        end

        if (SECOND < ATAN_ITERATIONS) begin : g_second
            always_comb begin
                if (y_middle[19]) begin
                    x_next = x_middle - (y_middle >>> SECOND);
                    y_next = y_middle + (x_middle >>> SECOND);
                    z_next = z_middle - ANGLE[SECOND];
                end else begin
                    x_next = x_middle + (y_middle >>> SECOND);
                    y_next = y_middle - (x_middle >>> SECOND);
                    z_next = z_middle + ANGLE[SECOND];
                end
            end
        end else begin : g_second_idle
            assign x_next = x_middle;
            assign y_next = y_middle;
            assign z_next = z_middle;
        end

        if (stage < 9) begin : g_vector
            always_ff @(posedge stage_clk[stage]) begin
                x_q[stage] <= x_next;
                y_q[stage] <= y_next;
                z_q[stage] <= z_next;
            end
        end else begin : g_result
            logic [15:0] phase_q;
            logic [15:0] modulation_q;
            logic [26:0] unused_vector;

            assign unused_vector = {y_next, x_next[19], x_next[1:0], z_next[3:0]};

            // x never falls below zero and stays under 2^19, so bit 18 alone
            // marks a modulation of 65,536 or more.
            always_ff @(posedge stage_clk[stage]) begin
                phase_q      <= z_next[19:4];
                modulation_q <= x_next[18] ? 16'hFFFF : x_next[17:2];
            end

            assign phase      = phase_q;
            assign modulation = modulation_q;
        end
    end

endmodule
