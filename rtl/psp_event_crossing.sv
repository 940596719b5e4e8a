// =============================================================================
// psp_event_crossing.sv : event toggle crossing with acknowledge
// =============================================================================

module psp_event_crossing (
    // Source domain
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic source_event,

    // Destination domain
    input  logic destination_clk,
    input  logic destination_rst_n,
    output logic destination_event
);

    logic pending_q;
    logic toggle_q;
    logic acknowledge;
    logic send;
    logic toggle;
    logic seen_q;

    // Source side
    // An event that arrives while the previous toggle is unacknowledged stays
    // pending and merges with any later one.
    assign send = pending_q & (toggle_q == acknowledge);

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            pending_q <= 1'b0;
            toggle_q  <= 1'b0;
        end else begin
            pending_q <= source_event | (pending_q & ~send);
            if (send)
                toggle_q <= ~toggle_q;
        end
    end

    psp_synchronizer u_sync_acknowledge (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (seen_q),
        .q     (acknowledge)
    );

    // Destination side
    psp_synchronizer u_sync_toggle (
        .clk   (destination_clk),
        .rst_n (destination_rst_n),
        .d     (toggle_q),
        .q     (toggle)
    );

    always_ff @(posedge destination_clk or negedge destination_rst_n) begin
        if (!destination_rst_n)
            seen_q <= 1'b0;
        else
            seen_q <= toggle;
    end

    assign destination_event = toggle ^ seen_q;

endmodule
