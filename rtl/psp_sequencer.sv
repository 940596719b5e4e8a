// =============================================================================
// psp_sequencer.sv : line framing, pass counting and pixel issue
// =============================================================================

module psp_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        advance,

    // Received configuration
    input  logic        enable,
    input  logic [15:0] config_ratio,
    input  logic [19:0] config_weight,

    // Sample slice
    input  logic        sample_valid,
    output logic        sample_ready,
    input  logic [31:0] sample_data,
    input  logic        sample_last,
    input  logic        sample_user,

    // Coefficient slice
    input  logic        coef_valid,
    output logic        coef_ready,
    input  logic [63:0] coef_data,
    input  logic        coef_last,
    input  logic        coef_user,

    // Issue to both lanes
    output logic        issue_valid,
    output logic [4:0]  issue_pass,
    output logic [7:0]  issue_beat,
    output logic        issue_filler,
    output logic [31:0] issue_sample,
    output logic [63:0] issue_coef,

    // Working configuration
    output logic [15:0] ratio,
    output logic [15:0] threshold,
    output logic [3:0]  shift,

    // Status and events
    output logic        running,
    output logic        sample_error,
    output logic        coef_error
);

    // =========================================================================
    // State
    // =========================================================================

    // Waiting states have the upper bit clear, so running is a register bit
    typedef enum logic [1:0] {
        STATE_DISCARD = 2'b00,
        STATE_IDLE    = 2'b01,
        STATE_LINE    = 2'b10,
        STATE_FILL    = 2'b11
    } state_t;

    state_t      state_q;
    state_t      state_next;
    logic [12:0] position_q;
    logic [12:0] position_next;
    logic        aligned_q;
    logic        aligned_next;
    logic        beat_last_q;
    logic        beat_last_next;

    logic        issue_valid_q;
    logic [4:0]  issue_pass_q;
    logic [7:0]  issue_beat_q;
    logic        issue_filler_q;
    logic [31:0] issue_sample_q;
    logic [63:0] issue_coef_q;
    logic [15:0] holding_ratio_q;
    logic [19:0] holding_weight_q;
    logic [15:0] working_ratio_q;
    logic [19:0] working_weight_q;

    logic        waiting;
    logic        in_line;
    logic        filling;
    logic [4:0]  pass;
    logic [7:0]  beat;
    logic        beat_last;
    logic        pass_last;
    logic        coef_pass;
    logic        coef_first;
    logic        line_end;
    logic        sample_fault;
    logic        coef_fault;
    logic        line_start;
    logic        start_fault;
    logic        stray;
    logic        stray_fault;
    logic        restart;
    logic        pair;
    logic        single;
    logic        taken;
    logic        taken_fault;
    logic        coef_drop;
    logic        abandon;
    logic        issue;
    logic        issue_any;
    logic        load_coef;
    logic        load_holding;
    logic        load_working;
    logic        coef_clk;
    logic        holding_clk;
    logic        working_clk;

    // Position in the line, {pass, beat} of the next beat
    assign pass       = position_q[12:8];
    assign beat       = position_q[7:0];
    assign beat_last  = beat_last_q;
    assign pass_last  = &pass;
    assign coef_pass  = pass[2:0] == 3'd1;
    assign coef_first = position_q == 13'h0100;
    assign line_end   = pass_last & beat_last;

    assign waiting = ~state_q[1];
    assign in_line = state_q == STATE_LINE;
    assign filling = state_q == STATE_FILL;

    // =========================================================================
    // Beat decisions
    // =========================================================================

    // Framing checks of a taken beat
    assign sample_fault = sample_last ^ beat_last;
    assign coef_fault   = (coef_last ^ beat_last) | (coef_user ^ coef_first);

    // Waiting for a start of line
    // A start beat waits in the slice while the received ENABLE is low.
    assign line_start  = waiting & sample_valid & sample_user & enable;
    assign start_fault = line_start & sample_last;
    assign stray       = waiting & sample_valid & ~sample_user;
    assign stray_fault = stray & (state_q == STATE_IDLE);

    // Inside a line
    // A tuser beat ends the line without being taken. It is taken again in
    // the next cycle as the start of the new line, or after the fillers when
    // the line was in pass 31. Without alignment only the coefficient beat
    // with tuser pairs with beat 0 of pass 1, and those before it are dropped.
    assign restart     = in_line & sample_valid & sample_user;
    assign pair        = in_line & coef_pass & sample_valid & ~sample_user & coef_valid & (aligned_q | coef_user);
    assign single      = in_line & ~coef_pass & sample_valid & ~sample_user;
    assign taken       = pair | single;
    assign taken_fault = taken & (sample_fault | (pair & coef_fault));
    assign coef_drop   = coef_valid & ((state_q == STATE_DISCARD) | (in_line & ~aligned_q & ~coef_user));

    assign abandon   = start_fault | stray_fault | restart | taken_fault;
    assign issue     = (line_start & ~start_fault) | (taken & ~taken_fault);
    assign issue_any = issue | filling;

    // Slice handshakes
    assign sample_ready = advance & (line_start | stray | taken);
    assign coef_ready   = advance & (pair | coef_drop);

    // Events
    assign sample_error = advance & (start_fault | stray_fault | restart | (taken & sample_fault));
    assign coef_error   = advance & pair & coef_fault;

    // =========================================================================
    // Next state
    // =========================================================================

    always_comb begin
        state_next     = state_q;
        position_next  = position_q;
        aligned_next   = aligned_q;
        beat_last_next = beat_last_q;

        if (issue_any) begin
            position_next  = position_q + 13'd1;
            beat_last_next = beat == 8'd254;
        end

        if (line_start & ~start_fault)
            state_next = STATE_LINE;
        else if (in_line & issue & line_end)
            state_next = STATE_IDLE;
        else if (filling & beat_last)
            state_next = STATE_DISCARD;

        if (pair & ~taken_fault)
            aligned_next = 1'b1;

        // An abandoned line in pass 31 is completed with fillers from the
        // beat that was not taken
        if (abandon) begin
            aligned_next = 1'b0;
            if (in_line & pass_last) begin
                state_next = STATE_FILL;
            end else begin
                state_next     = STATE_DISCARD;
                position_next  = 13'd0;
                beat_last_next = 1'b0;
            end
        end
    end

    // Beat 255 is decoded one beat ahead, which keeps the position counter
    // out of the framing checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q     <= STATE_DISCARD;
            position_q  <= 13'd0;
            aligned_q   <= 1'b0;
            beat_last_q <= 1'b0;
        end else if (advance) begin
            state_q     <= state_next;
            position_q  <= position_next;
            aligned_q   <= aligned_next;
            beat_last_q <= beat_last_next;
        end
    end

    // =========================================================================
    // Issue registers
    // =========================================================================

    // Valid and tag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid_q  <= 1'b0;
            issue_pass_q   <= 5'd0;
            issue_beat_q   <= 8'd0;
            issue_filler_q <= 1'b0;
        end else if (advance) begin
            issue_valid_q <= issue_any;
            if (issue_any) begin
                issue_pass_q   <= pass;
                issue_beat_q   <= beat;
                issue_filler_q <= filling;
            end
        end
    end

    // Samples
    // The sample register loads on every advancing edge, because a slot
    // without a pixel carries no valid and its data is never used
    always_ff @(posedge clk) begin
        if (advance)
            issue_sample_q <= sample_data;
    end

    // Coefficients, loaded in one pass of eight
    assign load_coef = advance & pair & ~taken_fault;

    psp_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (load_coef),
        .test_enable (test_enable),
        .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk)
        issue_coef_q <= coef_data;

    // =========================================================================
    // Configuration copies
    // =========================================================================

    // The holding copy is taken at the start of line and the working copy at
    // beat 0 of pass 1. The previous line has then left the unwrapper, and
    // pass 7 is the first to use the working copy.
    assign load_holding = advance & line_start & ~start_fault;
    assign load_working = advance & in_line & issue & coef_first;

    psp_clock_gate u_holding_gate (
        .clk         (clk),
        .enable      (load_holding),
        .test_enable (test_enable),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding_ratio_q  <= config_ratio;
        holding_weight_q <= config_weight;
    end

    psp_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (load_working),
        .test_enable (test_enable),
        .gated_clk   (working_clk)
    );

    always_ff @(posedge working_clk) begin
        working_ratio_q  <= holding_ratio_q;
        working_weight_q <= holding_weight_q;
    end

    // =========================================================================
    // Outputs
    // =========================================================================

    assign issue_valid  = issue_valid_q;
    assign issue_pass   = issue_pass_q;
    assign issue_beat   = issue_beat_q;
    assign issue_filler = issue_filler_q;
    assign issue_sample = issue_sample_q;
    assign issue_coef   = issue_coef_q;
    assign ratio        = working_ratio_q;
    assign threshold    = working_weight_q[15:0];
    assign shift        = working_weight_q[19:16];
    assign running      = state_q[1];

endmodule
