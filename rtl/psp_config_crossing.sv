// =============================================================================
// psp_config_crossing.sv : configuration handshake from APB to pixel domain
// =============================================================================

module psp_config_crossing (
    input  logic        test_enable,

    // APB domain
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        send,
    input  logic        apb_enable,
    input  logic [15:0] apb_ratio,
    input  logic [19:0] apb_weight,

    // Pixel domain
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        apb_rst_pix_n,
    output logic        configured,
    output logic        enable,
    output logic [15:0] ratio,
    output logic [19:0] weight
);

    // APB side
    logic        pending_q;
    logic        loaded_q;
    logic        request_q;
    logic        acknowledge;
    logic        need;
    logic        in_flight;
    logic        start;
    logic        held_clk;
    logic        held_enable_q;
    logic [15:0] held_ratio_q;
    logic [19:0] held_weight_q;

    // Pixel side
    logic        request;
    logic [2:0]  pix_settle_q;
    logic [2:0]  apb_settle_q;
    logic        load;
    logic        acknowledge_q;
    logic        need_q;
    logic        received_clk;
    logic        enable_q;
    logic [15:0] ratio_q;
    logic [19:0] weight_q;

    // =========================================================================
    // APB side
    // =========================================================================

    // Transfer control
    // The pending flag comes out of reset set, so the reset values are sent.
    // A transfer also starts while the pixel side reports that it needs one.
    assign in_flight = request_q ^ acknowledge;
    assign start     = (pending_q | need) & ~in_flight & ~loaded_q;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pending_q <= 1'b1;
            loaded_q  <= 1'b0;
            request_q <= 1'b0;
        end else begin
            pending_q <= send | (pending_q & ~start);
            loaded_q  <= start;
            if (loaded_q)
                request_q <= ~request_q;
        end
    end

    // Held data
    // The request toggles one cycle after the load, so the data is stable
    // before the pixel side can see the request.
    psp_clock_gate u_held_gate (
        .clk         (pclk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_enable_q <= apb_enable;
        held_ratio_q  <= apb_ratio;
        held_weight_q <= apb_weight;
    end

    psp_synchronizer u_sync_acknowledge (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge)
    );

    psp_synchronizer u_sync_need (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (need_q),
        .q     (need)
    );

    // =========================================================================
    // Pixel side
    // =========================================================================

    psp_synchronizer u_sync_request (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (request_q),
        .q     (request)
    );

    // Settling after either reset
    // While either domain is in reset, and for three cycles after the later
    // release, the acknowledge follows the request without a load, so a
    // reset on either side never creates a transfer. Each reset clears its
    // own chain, which keeps the two resets apart.
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n)
            pix_settle_q <= 3'b000;
        else
            pix_settle_q <= {pix_settle_q[1:0], 1'b1};
    end

    always_ff @(posedge pix_clk or negedge apb_rst_pix_n) begin
        if (!apb_rst_pix_n)
            apb_settle_q <= 3'b000;
        else
            apb_settle_q <= {apb_settle_q[1:0], 1'b1};
    end

    assign load = pix_settle_q[2] & apb_settle_q[2] & (request ^ acknowledge_q);

    // Acknowledge, need and ENABLE
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            acknowledge_q <= 1'b0;
            need_q        <= 1'b1;
            enable_q      <= 1'b0;
        end else begin
            acknowledge_q <= request;
            if (load) begin
                need_q   <= 1'b0;
                enable_q <= held_enable_q;
            end
        end
    end

    // Received ratio and weight
    psp_clock_gate u_received_gate (
        .clk         (pix_clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (received_clk)
    );

    always_ff @(posedge received_clk) begin
        ratio_q  <= held_ratio_q;
        weight_q <= held_weight_q;
    end

    assign configured = ~need_q;
    assign enable     = enable_q;
    assign ratio      = ratio_q;
    assign weight     = weight_q;

endmodule
