// =============================================================================
// psp_read_capture.sv : memory read capture and stall hold registers
// =============================================================================

module psp_read_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        advance,
    input  logic        read_issue,
    input  logic [31:0] macro_read_data,
    output logic [31:0] read_data
);

    logic        read_issued_q;
    logic        use_hold_q;
    logic        capture_clk;
    logic        hold_clk;
    logic [31:0] capture_q;
    logic [31:0] hold_q;

    // The sky130 macro drives its output only until just after the next
    // rising edge, so a word is always captured there, stalled or not. On
    // the first stalled edge the capture register may still hold a word that
    // its consumer has not taken; the hold register keeps it until the next
    // advance, and the consumer takes it first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
            use_hold_q    <= 1'b0;
        end else begin
            read_issued_q <= read_issue;
            if (advance)
                use_hold_q <= 1'b0;
            else if (read_issued_q)
                use_hold_q <= 1'b1;
        end
    end

    psp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued_q),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    psp_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (read_issued_q & ~advance),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge capture_clk)
        capture_q <= macro_read_data;

    always_ff @(posedge hold_clk)
        hold_q <= capture_q;

    assign read_data = use_hold_q ? hold_q : capture_q;

endmodule
