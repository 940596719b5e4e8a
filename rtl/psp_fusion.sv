// =============================================================================
// psp_fusion.sv : weighted height sums and their division
// =============================================================================

module psp_fusion (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [1:0]  stage_enable,
    input  logic [8:0]  divider_enable,
    input  logic [15:0] height,
    input  logic [5:0]  weight,
    input  logic        first_view,
    input  logic [31:0] sum_word,
    output logic [31:0] sum_update,
    output logic [15:0] fused_height,
    output logic [7:0]  confidence
);

    // Stage clocks
    logic [1:0] stage_clk;

    for (genvar stage = 0; stage < 2; stage++) begin : g_gate
        psp_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[stage])
        );
    end

    // Weighted height
    logic [21:0] weighted_height_q;
    logic [5:0]  weight_q;

    always_ff @(posedge stage_clk[0]) begin
        weighted_height_q <= weight * height;
        weight_q          <= weight;
    end

    // View 0 starts the sums without a read
    logic [7:0]  stored_weight_sum;
    logic [23:0] stored_weighted_sum;

    assign stored_weight_sum   = first_view ? 8'd0 : sum_word[31:24];
    assign stored_weighted_sum = first_view ? 24'd0 : sum_word[23:0];

    logic [7:0]  weight_sum_q;
    logic [23:0] weighted_sum_q;

    always_ff @(posedge stage_clk[1]) begin
        weight_sum_q   <= stored_weight_sum + 8'(weight_q);
        weighted_sum_q <= stored_weighted_sum + 24'(weighted_height_q);
    end

    assign sum_update = {weight_sum_q, weighted_sum_q};

    // Division on the last view
    psp_divider u_divider (
        .clk          (clk),
        .test_enable  (test_enable),
        .stage_enable (divider_enable),
        .weight_sum   (weight_sum_q),
        .weighted_sum (weighted_sum_q),
        .quotient     (fused_height),
        .confidence   (confidence)
    );

endmodule
