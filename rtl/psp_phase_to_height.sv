// =============================================================================
// psp_phase_to_height.sv : quadratic height from unwrapped phase
// =============================================================================

module psp_phase_to_height (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [2:0]  stage_enable,
    input  logic [19:0] unwrapped_phase,
    input  logic [31:0] coefficients,
    input  logic [5:0]  weight_in,
    output logic [15:0] height,
    output logic [5:0]  weight_out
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

    logic [3:1][5:0] weight_q;

    // -------------------------------------------------------------------------
    // Square and linear term
    // -------------------------------------------------------------------------

    // Coefficient fields
    logic signed [11:0] offset;
    logic signed [11:0] slope;
    logic signed [7:0]  curvature;

    assign offset    = coefficients[11:0];
    assign slope     = coefficients[23:12];
    assign curvature = coefficients[31:24];

    // Each product is formed at a width that holds it whole, 32 bits for the
    // linear term and 28 for the quadratic one, before the fraction is dropped.
    logic [19:0] square;
    logic [19:0] unused_square_fraction;
    logic [16:0] linear;
    logic [14:0] unused_linear_fraction;

    assign {square, unused_square_fraction} = unwrapped_phase * unwrapped_phase;
    assign {linear, unused_linear_fraction} = slope * $signed({1'b0, unwrapped_phase});

    logic        [19:0] square_q;
    logic signed [16:0] linear_q;
    logic signed [11:0] offset_q;
    logic signed [7:0]  curvature_q;

    always_ff @(posedge stage_clk[0]) begin
        square_q    <= square;
        linear_q    <= linear;
        offset_q    <= offset;
        curvature_q <= curvature;
        weight_q[1] <= weight_in;
    end

    // -------------------------------------------------------------------------
    // Quadratic term and offset
    // -------------------------------------------------------------------------

    logic signed [15:0] offset_scaled;
    logic        [16:0] quadratic;
    logic        [10:0] unused_quadratic_fraction;
    logic signed [17:0] base;

    assign offset_scaled                          = {offset_q, 4'b0000};
    assign {quadratic, unused_quadratic_fraction} = curvature_q * $signed({1'b0, square_q});
    assign base                                   = 18'(offset_scaled) + 18'(linear_q);

    logic signed [16:0] quadratic_q;
    logic signed [17:0] base_q;

    always_ff @(posedge stage_clk[1]) begin
        quadratic_q <= quadratic;
        base_q      <= base;
        weight_q[2] <= weight_q[1];
    end

    // -------------------------------------------------------------------------
    // Sum and clamp
    // -------------------------------------------------------------------------

    logic signed [18:0] height_sum;

    assign height_sum = 19'(base_q) + 19'(quadratic_q);

    logic [15:0] height_q;

    always_ff @(posedge stage_clk[2]) begin
        if (height_sum[18])
            height_q <= 16'd0;
        else if (height_sum[17:16] != 2'b00)
            height_q <= 16'hFFFF;
        else
            height_q <= height_sum[15:0];
        weight_q[3] <= weight_q[2];
    end

    assign height     = height_q;
    assign weight_out = weight_q[3];

endmodule
