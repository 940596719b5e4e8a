// =============================================================================
// psp_accumulator.sv : phase-step sample sums
// =============================================================================

module psp_accumulator (
    input  logic               clk,
    input  logic               test_enable,
    input  logic [2:0]         stage_enable,
    input  logic [15:0]        sample,
    input  logic [1:0]         step,
    input  logic [31:0]        state_word,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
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

    // Sample held while the state word is read
    logic [1:0][15:0] sample_q;

    always_ff @(posedge stage_clk[0])
        sample_q[0] <= sample;

    always_ff @(posedge stage_clk[1])
        sample_q[1] <= sample_q[0];

    // Half differences
    logic [15:0] cosine_half;
    logic [15:0] sine_half;
    logic        unused_cosine_bit;
    logic        unused_sine_bit;

    assign {cosine_half, unused_cosine_bit} = {1'b0, state_word[15:0]} - {1'b0, sample_q[1]};
    assign {sine_half, unused_sine_bit}     = {1'b0, state_word[31:16]} - {1'b0, sample_q[1]};

    // Steps 0 and 1 keep the raw sample, which is also the word written back
    logic signed [15:0] cosine_q;
    logic signed [15:0] sine_q;

    always_ff @(posedge stage_clk[2]) begin
        case (step)
            2'd2:    cosine_q <= cosine_half;
            2'd3:    cosine_q <= state_word[15:0];
            default: cosine_q <= sample_q[1];
        endcase
        sine_q <= sine_half;
    end

    assign cosine = cosine_q;
    assign sine   = sine_q;

endmodule
