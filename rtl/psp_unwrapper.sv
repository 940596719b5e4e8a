// =============================================================================
// psp_unwrapper.sv : heterodyne fringe order and pixel weight
// =============================================================================

module psp_unwrapper (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [2:0]  stage_enable,
    input  logic [15:0] phase,
    input  logic [15:0] modulation,
    input  logic [31:0] phase_word,
    input  logic [15:0] ratio,
    input  logic [15:0] threshold,
    input  logic [3:0]  shift,
    output logic [19:0] unwrapped_phase,
    output logic [5:0]  weight
);

    // Stage clocks
    logic [2:0] stage_clk;

    for (genvar stage = 0; stage < 3; stage++) begin : g_gate
        psp_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[stage])
        );
    end

    // -------------------------------------------------------------------------
    // Beat phase and smaller modulation
    // -------------------------------------------------------------------------

    logic [15:0] reference_phase;
    logic [15:0] reference_modulation;

    assign reference_phase      = phase_word[15:0];
    assign reference_modulation = phase_word[31:16];

    logic [15:0] beat_phase_q;
    logic [15:0] minimum_q;
    logic [2:1][15:0] reference_phase_q;

    always_ff @(posedge stage_clk[0]) begin
        beat_phase_q         <= reference_phase - phase;
        minimum_q            <= (reference_modulation < modulation) ? reference_modulation : modulation;
        reference_phase_q[1] <= reference_phase;
    end

    // -------------------------------------------------------------------------
    // Scaled beat phase and weight
    // -------------------------------------------------------------------------

    logic [19:0] scaled_beat;
    logic [11:0] unused_beat_fraction;
    logic [15:0] shifted_minimum;

    assign {scaled_beat, unused_beat_fraction} = ratio * beat_phase_q;
    assign shifted_minimum                     = minimum_q >> shift;

    logic [19:0] scaled_beat_q;
    logic [3:2][5:0]  weight_q;

    always_ff @(posedge stage_clk[1]) begin
        scaled_beat_q        <= scaled_beat;
        reference_phase_q[2] <= reference_phase_q[1];
        if (minimum_q < threshold)
            weight_q[2] <= 6'd0;
        else if (shifted_minimum > 16'd63)
            weight_q[2] <= 6'd63;
        else
            weight_q[2] <= shifted_minimum[5:0];
    end

    // -------------------------------------------------------------------------
    // Fringe order
    // -------------------------------------------------------------------------

    // Only bits 19:16 of the sum are kept, which is the fringe order modulo
    // 16 also where the sum is negative.
    logic [3:0]  fringe_order;
    logic [15:0] unused_order_fraction;

    assign {fringe_order, unused_order_fraction} = scaled_beat_q - {4'd0, reference_phase_q[2]} + 20'h08000;

    logic [19:0] unwrapped_phase_q;

    always_ff @(posedge stage_clk[2]) begin
        unwrapped_phase_q <= {fringe_order, reference_phase_q[2]};
        weight_q[3]       <= weight_q[2];
    end

    assign unwrapped_phase = unwrapped_phase_q;
    assign weight          = weight_q[3];

endmodule
