// =============================================================================
// psp_lane.sv : pixel lane with its state memories
// =============================================================================

module psp_lane #(
    parameter int ATAN_ITERATIONS = 18
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        advance,
    input  logic        in_valid,
    input  logic [4:0]  in_pass,
    input  logic [7:0]  in_beat,
    input  logic        in_filler,
    input  logic [15:0] in_sample,
    input  logic [31:0] in_coef,
    input  logic [15:0] ratio,
    input  logic [15:0] threshold,
    input  logic [3:0]  shift,
    output logic        out_valid,
    output logic [7:0]  out_beat,
    output logic [15:0] out_height,
    output logic [7:0]  out_confidence
);

    // -------------------------------------------------------------------------
    // Ranks
    // -------------------------------------------------------------------------

    // A pixel taken at an advancing edge sits in rank 0, and in rank r after
    // r more advancing edges. The ranks that the units leave free hold the
    // result, which keeps the lane at 41 ranks for every iteration count.
    localparam int LAST_RANK    = 40;
    localparam int ATAN_RANK    = 3;
    localparam int UNWRAP_RANK  = ATAN_RANK + 10;
    localparam int HEIGHT_RANK  = UNWRAP_RANK + 3;
    localparam int FUSION_RANK  = HEIGHT_RANK + 3;
    localparam int DIVIDER_RANK = FUSION_RANK + 2;
    localparam int RESULT_RANK  = DIVIDER_RANK + 9;

    if (RESULT_RANK > LAST_RANK) begin : g_latency_check
        $fatal(1, "units take %0d ranks, more than the lane latency allows", RESULT_RANK);
    end

    // A read issued at one advancing edge reaches its consumer two advancing
    // edges later, so it is issued from the tag three ranks ahead.
    localparam int PHASE_READ_RANK     = UNWRAP_RANK - 3;
    localparam int PHASE_WRITE_RANK    = UNWRAP_RANK - 1;
    localparam int COEF_READ_RANK      = HEIGHT_RANK - 3;
    localparam int WEIGHTED_READ_RANK  = FUSION_RANK + 1 - 3;
    localparam int WEIGHTED_WRITE_RANK = FUSION_RANK + 1;

    // -------------------------------------------------------------------------
    // Valid and tag pipeline
    // -------------------------------------------------------------------------

    // Only step-3 pixels stay valid past the accumulator, only period-1
    // pixels past the arctangent and only pass 31 past the sums. Fillers
    // enter as pass 31.
    logic [LAST_RANK:0]                 valid_q;
    logic [LAST_RANK:0]                 filler_q;
    logic [LAST_RANK:0][7:0]            beat_q;
    logic [ATAN_RANK-1:0][4:0]          pass_q;
    logic [UNWRAP_RANK-1:ATAN_RANK]     period_q;
    logic [DIVIDER_RANK-1:ATAN_RANK][1:0] view_q;

    logic [LAST_RANK:0] entering_valid;
    logic [LAST_RANK:0] stage_load;

    // Pixels entering each rank
    always_comb begin
        entering_valid[0] = in_valid;
        for (int rank = 1; rank <= LAST_RANK; rank++)
            entering_valid[rank] = valid_q[rank-1];
        entering_valid[ATAN_RANK]    = valid_q[ATAN_RANK-1] & (pass_q[ATAN_RANK-1][1:0] == 2'd3);
        entering_valid[UNWRAP_RANK]  = valid_q[UNWRAP_RANK-1] & period_q[UNWRAP_RANK-1];
        entering_valid[DIVIDER_RANK] = valid_q[DIVIDER_RANK-1] & (view_q[DIVIDER_RANK-1] == 2'd3);
    end

    // Data ranks load only for a pixel that uses them. Fillers load the
    // result ranks alone, with zeros.
    always_comb begin
        stage_load[0] = advance & in_valid & ~in_filler;
        for (int rank = 1; rank < RESULT_RANK; rank++)
            stage_load[rank] = advance & entering_valid[rank] & ~filler_q[rank-1];
        for (int rank = RESULT_RANK; rank <= LAST_RANK; rank++)
            stage_load[rank] = advance & entering_valid[rank];
    end

    // Valid and tag registers load on every advancing edge. Their clock also
    // runs while the lane is in reset, so that a simulation from any start
    // state resets them at a clock edge even when the reset net starts low.
    logic tag_clk;

    psp_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (advance | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int rank = 0; rank <= LAST_RANK; rank++) begin
                valid_q[rank]  <= 1'b0;
                filler_q[rank] <= 1'b0;
                beat_q[rank]   <= 8'd0;
            end
            for (int rank = 0; rank < ATAN_RANK; rank++)
                pass_q[rank] <= 5'd0;
            for (int rank = ATAN_RANK; rank < UNWRAP_RANK; rank++)
                period_q[rank] <= 1'b0;
            for (int rank = ATAN_RANK; rank < DIVIDER_RANK; rank++)
                view_q[rank] <= 2'd0;
        end else begin
            valid_q[0]  <= in_valid;
            filler_q[0] <= in_filler;
            beat_q[0]   <= in_beat;
            pass_q[0]   <= in_filler ? 5'd31 : in_pass;
            for (int rank = 1; rank <= LAST_RANK; rank++) begin
                valid_q[rank]  <= entering_valid[rank];
                filler_q[rank] <= filler_q[rank-1];
                beat_q[rank]   <= beat_q[rank-1];
            end
            for (int rank = 1; rank < ATAN_RANK; rank++)
                pass_q[rank] <= pass_q[rank-1];
            period_q[ATAN_RANK] <= pass_q[ATAN_RANK-1][2];
            view_q[ATAN_RANK]   <= pass_q[ATAN_RANK-1][4:3];
            for (int rank = ATAN_RANK + 1; rank < UNWRAP_RANK; rank++)
                period_q[rank] <= period_q[rank-1];
            for (int rank = ATAN_RANK + 1; rank < DIVIDER_RANK; rank++)
                view_q[rank] <= view_q[rank-1];
        end
    end

    // -------------------------------------------------------------------------
    // Accumulator and sine and cosine memory
    // -------------------------------------------------------------------------

    logic               sums_read;
    logic               sums_write;
    logic [3:0]         sums_mask;
    logic [31:0]        sums_word;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    assign sums_read  = in_valid & ~in_filler & in_pass[1];
    assign sums_write = valid_q[ATAN_RANK-1] & ~filler_q[ATAN_RANK-1] & (pass_q[ATAN_RANK-1][1:0] != 2'd3);
    assign sums_mask  = pass_q[ATAN_RANK-1][0] ? 4'b1100 : 4'b0011;

    psp_sram_two_port u_sc_mem (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .advance       (advance),
        .write_enable  (sums_write),
        .write_mask    (sums_mask),
        .write_address (beat_q[ATAN_RANK-1]),
        .write_data    ({cosine, cosine}),
        .read_enable   (sums_read),
        .read_address  (in_beat),
        .read_data     (sums_word)
    );

    psp_accumulator u_acc (
        .clk          (clk),
        .test_enable  (test_enable),
        .stage_enable (stage_load[ATAN_RANK-1:0]),
        .sample       (in_sample),
        .step         (pass_q[ATAN_RANK-2][1:0]),
        .state_word   (sums_word),
        .cosine       (cosine),
        .sine         (sine)
    );

    // -------------------------------------------------------------------------
    // Arctangent and phase memory
    // -------------------------------------------------------------------------

    logic [15:0] phase;
    logic [15:0] modulation;

    psp_arctangent #(
        .ATAN_ITERATIONS (ATAN_ITERATIONS)
    ) u_atan (
        .clk          (clk),
        .test_enable  (test_enable),
        .stage_enable (stage_load[ATAN_RANK +: 10]),
        .cosine       (cosine),
        .sine         (sine),
        .phase        (phase),
        .modulation   (modulation)
    );

    logic        phase_read;
    logic        phase_write;
    logic [31:0] phase_word;

    assign phase_read  = valid_q[PHASE_READ_RANK] & ~filler_q[PHASE_READ_RANK] & period_q[PHASE_READ_RANK];
    assign phase_write = valid_q[PHASE_WRITE_RANK] & ~filler_q[PHASE_WRITE_RANK] & ~period_q[PHASE_WRITE_RANK];

    psp_sram_one_port u_pm_mem (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .advance      (advance),
        .write_enable (phase_write),
        .read_enable  (phase_read),
        .address      (phase_write ? beat_q[PHASE_WRITE_RANK] : beat_q[PHASE_READ_RANK]),
        .write_data   ({modulation, phase}),
        .read_data    (phase_word)
    );

    // -------------------------------------------------------------------------
    // Unwrapper
    // -------------------------------------------------------------------------

    logic [19:0] unwrapped_phase;
    logic [5:0]  weight;

    psp_unwrapper u_unwrap (
        .clk             (clk),
        .test_enable     (test_enable),
        .stage_enable    (stage_load[UNWRAP_RANK +: 3]),
        .phase           (phase),
        .modulation      (modulation),
        .phase_word      (phase_word),
        .ratio           (ratio),
        .threshold       (threshold),
        .shift           (shift),
        .unwrapped_phase (unwrapped_phase),
        .weight          (weight)
    );

    // -------------------------------------------------------------------------
    // Coefficient memory and phase to height
    // -------------------------------------------------------------------------

    logic        coef_read;
    logic        coef_write;
    logic [31:0] coefficients;

    assign coef_read  = valid_q[COEF_READ_RANK] & ~filler_q[COEF_READ_RANK];
    assign coef_write = in_valid & ~in_filler & (in_pass[2:0] == 3'd1);

    psp_sram_one_port u_cf_mem (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .advance      (advance),
        .write_enable (coef_write),
        .read_enable  (coef_read),
        .address      (coef_write ? in_beat : beat_q[COEF_READ_RANK]),
        .write_data   (in_coef),
        .read_data    (coefficients)
    );

    logic [15:0] height;
    logic [5:0]  height_weight;

    psp_phase_to_height u_height (
        .clk             (clk),
        .test_enable     (test_enable),
        .stage_enable    (stage_load[HEIGHT_RANK +: 3]),
        .unwrapped_phase (unwrapped_phase),
        .coefficients    (coefficients),
        .weight_in       (weight),
        .height          (height),
        .weight_out      (height_weight)
    );

    // -------------------------------------------------------------------------
    // Weighted-sum memory and fusion
    // -------------------------------------------------------------------------

    logic        weighted_read;
    logic        weighted_write;
    logic [31:0] weighted_word;
    logic [31:0] weighted_update;
    logic [15:0] fused_height;
    logic [7:0]  confidence;

    assign weighted_read  = valid_q[WEIGHTED_READ_RANK] & ~filler_q[WEIGHTED_READ_RANK] & (view_q[WEIGHTED_READ_RANK] != 2'd0);
    assign weighted_write = valid_q[WEIGHTED_WRITE_RANK] & ~filler_q[WEIGHTED_WRITE_RANK] & (view_q[WEIGHTED_WRITE_RANK] != 2'd3);

    psp_sram_two_port u_wh_mem (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .advance       (advance),
        .write_enable  (weighted_write),
        .write_mask    (4'b1111),
        .write_address (beat_q[WEIGHTED_WRITE_RANK]),
        .write_data    (weighted_update),
        .read_enable   (weighted_read),
        .read_address  (beat_q[WEIGHTED_READ_RANK]),
        .read_data     (weighted_word)
    );

    psp_fusion u_fusion (
        .clk            (clk),
        .test_enable    (test_enable),
        .stage_enable   (stage_load[FUSION_RANK +: 2]),
        .divider_enable (stage_load[DIVIDER_RANK +: 9]),
        .height         (height),
        .weight         (height_weight),
        .first_view     (view_q[FUSION_RANK] == 2'd0),
        .sum_word       (weighted_word),
        .sum_update     (weighted_update),
        .fused_height   (fused_height),
        .confidence     (confidence)
    );

    // -------------------------------------------------------------------------
    // Result ranks
    // -------------------------------------------------------------------------

    // The spare ranks sit after the divider, where the data is narrowest
    logic [LAST_RANK:RESULT_RANK][15:0] result_height_q;
    logic [LAST_RANK:RESULT_RANK][7:0]  result_confidence_q;

    for (genvar rank = RESULT_RANK; rank <= LAST_RANK; rank++) begin : g_result
        logic result_clk;

        psp_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_load[rank]),
            .test_enable (test_enable),
            .gated_clk   (result_clk)
        );

        if (rank == RESULT_RANK) begin : g_first
            always_ff @(posedge result_clk) begin
                result_height_q[rank]     <= filler_q[rank-1] ? 16'd0 : fused_height;
                result_confidence_q[rank] <= filler_q[rank-1] ? 8'd0 : confidence;
            end
        end else begin : g_delay
            always_ff @(posedge result_clk) begin
                result_height_q[rank]     <= result_height_q[rank-1];
                result_confidence_q[rank] <= result_confidence_q[rank-1];
            end
        end
    end

    assign out_valid      = valid_q[LAST_RANK];
    assign out_beat       = beat_q[LAST_RANK];
    assign out_height     = result_height_q[LAST_RANK];
    assign out_confidence = result_confidence_q[LAST_RANK];

endmodule
