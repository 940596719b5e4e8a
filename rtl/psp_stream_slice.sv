// =============================================================================
// psp_stream_slice.sv : two-entry stream register slice
// =============================================================================

module psp_stream_slice #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             accept,

    // Upstream
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_last,
    input  logic             in_user,

    // Downstream
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,
    output logic             out_last,
    output logic             out_user
);

    logic             ready_q;
    logic             out_valid_q;
    logic             out_last_q;
    logic             out_user_q;
    logic [WIDTH-1:0] out_data_q;
    logic             skid_valid_q;
    logic             skid_last_q;
    logic             skid_user_q;
    logic [WIDTH-1:0] skid_data_q;

    logic push;
    logic output_free;
    logic load_flags;
    logic out_valid_next;
    logic skid_valid_next;

    // Occupancy
    // The ready register is low whenever both entries are full, so a beat is
    // never pushed while the skid entry holds one. The data registers load
    // without regard to the valid inputs, which keeps the input ports and
    // out_ready off their enables: the skid entry follows the input while it
    // is empty, and the output entry loads whenever it is free. The framing
    // flags load only with a beat, so that they are never unknown.
    assign push            = in_valid & ready_q;
    assign output_free     = ~out_valid_q | out_ready;
    assign load_flags      = output_free & (skid_valid_q | push);
    assign out_valid_next  = ~output_free | skid_valid_q | push;
    assign skid_valid_next = ~output_free & (skid_valid_q | push);

    // Handshake and framing flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q      <= 1'b0;
            out_valid_q  <= 1'b0;
            out_last_q   <= 1'b0;
            out_user_q   <= 1'b0;
            skid_valid_q <= 1'b0;
            skid_last_q  <= 1'b0;
            skid_user_q  <= 1'b0;
        end else begin
            ready_q      <= accept & ~(out_valid_next & skid_valid_next);
            out_valid_q  <= out_valid_next;
            skid_valid_q <= skid_valid_next;
            if (load_flags) begin
                out_last_q <= skid_valid_q ? skid_last_q : in_last;
                out_user_q <= skid_valid_q ? skid_user_q : in_user;
            end
            if (push) begin
                skid_last_q <= in_last;
                skid_user_q <= in_user;
            end
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (output_free)
            out_data_q <= skid_valid_q ? skid_data_q : in_data;
        if (ready_q)
            skid_data_q <= in_data;
    end

    assign in_ready  = ready_q;
    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;
    assign out_last  = out_last_q;
    assign out_user  = out_user_q;

endmodule
