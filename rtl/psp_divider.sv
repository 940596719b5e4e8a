// =============================================================================
// psp_divider.sv : rounded weighted mean, two quotient bits a stage
// =============================================================================

module psp_divider (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [8:0]  stage_enable,
    input  logic [7:0]  weight_sum,
    input  logic [23:0] weighted_sum,
    output logic [15:0] quotient,
    output logic [7:0]  confidence
);

    // Stage clocks
    logic [8:0] stage_clk;

    for (genvar stage = 0; stage < 9; stage++) begin : g_gate
        psp_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[stage])
        );
    end

    // -------------------------------------------------------------------------
    // Dividend and divisor
    // -------------------------------------------------------------------------

    // The rounded quotient floor((2 swh + sw) / 2 sw) is formed as
    // floor((swh + floor(sw / 2)) / sw), which is equal and one bit narrower.
    // The dividend is below 2^16 times the divisor, so the remainder fits 8
    // bits.
    logic [23:0] dividend;

    assign dividend = weighted_sum + 24'(weight_sum[7:1]);

    logic [7:0][7:0]  remainder_q;
    logic [8:0][15:0] partial_q;
    logic [8:0][7:0]  divisor_q;

    always_ff @(posedge stage_clk[0]) begin
        remainder_q[0] <= dividend[23:16];
        partial_q[0]   <= dividend[15:0];
        divisor_q[0]   <= weight_sum;
    end

    // -------------------------------------------------------------------------
    // Restoring division
    // -------------------------------------------------------------------------

    // Remainder, unused dividend bits and quotient bits share one shift register
    for (genvar stage = 1; stage <= 8; stage++) begin : g_stage
        logic [8:0]  first_trial;
        logic [8:0]  second_trial;
        logic [7:0]  remainder_middle;
        logic        first_bit;
        logic        second_bit;
        logic [15:0] partial_next;

        assign first_trial = {remainder_q[stage-1], partial_q[stage-1][15]};
        assign first_bit   = first_trial >= {1'b0, divisor_q[stage-1]};

        always_comb begin
            if (first_bit)
                remainder_middle = 8'(first_trial - {1'b0, divisor_q[stage-1]});
            else
                remainder_middle = first_trial[7:0];
        end

        assign second_trial = {remainder_middle, partial_q[stage-1][14]};
        assign second_bit   = second_trial >= {1'b0, divisor_q[stage-1]};

        assign partial_next = {partial_q[stage-1][13:0], first_bit, second_bit};

        if (stage < 8) begin : g_shift
            logic [7:0] remainder_next;

            always_comb begin
                if (second_bit)
                    remainder_next = 8'(second_trial - {1'b0, divisor_q[stage-1]});
                else
                    remainder_next = second_trial[7:0];
            end

            always_ff @(posedge stage_clk[stage]) begin
                remainder_q[stage] <= remainder_next;
                partial_q[stage]   <= partial_next;
                divisor_q[stage]   <= divisor_q[stage-1];
            end
        end else begin : g_result
            // A weight sum of zero gives height 0, not a full-scale quotient
            always_ff @(posedge stage_clk[stage]) begin
                partial_q[stage] <= (divisor_q[stage-1] == 8'd0) ? 16'd0 : partial_next;
                divisor_q[stage] <= divisor_q[stage-1];
            end
        end
    end

    assign quotient   = partial_q[8];
    assign confidence = divisor_q[8];

endmodule
