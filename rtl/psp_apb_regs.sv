// =============================================================================
// psp_apb_regs.sv : APB register file on pclk
// =============================================================================

module psp_apb_regs (
    input  logic        clk,
    input  logic        rst_n,

    // APB
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    // No register stores the bits above WEIGHT
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // Events from the pixel domain, already in pclk
    input  logic        line_done,
    input  logic        sample_error,
    input  logic        coef_error,

    // Pixel-domain levels
    input  logic        running,
    input  logic        pix_released,

    // Configuration
    output logic        config_write,
    output logic        enable,
    output logic [15:0] ratio,
    output logic [19:0] weight
);

    // =========================================================================
    // Register map
    // =========================================================================

    localparam logic [31:0] IDENTIFICATION = 32'h4D50_5301;
    localparam logic [15:0] RATIO_RESET    = 16'h4000;
    localparam logic [19:0] WEIGHT_RESET   = 20'hA_0100;

    localparam logic [2:0] ADDRESS_ID         = 3'd0;
    localparam logic [2:0] ADDRESS_CTRL       = 3'd1;
    localparam logic [2:0] ADDRESS_STATUS     = 3'd2;
    localparam logic [2:0] ADDRESS_IRQ_STATUS = 3'd3;
    localparam logic [2:0] ADDRESS_IRQ_ENABLE = 3'd4;
    localparam logic [2:0] ADDRESS_RATIO      = 3'd5;
    localparam logic [2:0] ADDRESS_WEIGHT     = 3'd6;
    localparam logic [2:0] ADDRESS_LINE_COUNT = 3'd7;

    logic        pready_q;
    logic        pslverr_q;
    logic        irq_q;
    logic [31:0] prdata_q;
    logic        enable_q;
    logic [2:0]  irq_status_q;
    logic [2:0]  irq_enable_q;
    logic [15:0] ratio_q;
    logic [19:0] weight_q;
    logic [31:0] line_count_q;

    logic        running_sync;
    logic        pix_released_sync;
    logic        setup;
    logic        complete;
    logic        address_valid;
    logic [2:0]  word;
    logic        write;
    logic        write_ctrl;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        write_ratio;
    logic        write_weight;
    logic        write_line_count;
    logic [2:0]  irq_events;
    logic [2:0]  irq_clear;
    logic [31:0] status;
    logic [31:0] read_value;

    // =========================================================================
    // Transfer
    // =========================================================================

    // Handshake
    // pready rises at the end of the first selected cycle, so a transfer has
    // no wait state, and stays low while the synchronized reset holds.
    assign setup    = psel & ~pready_q;
    assign complete = psel & penable & pready_q;

    assign word          = paddr[4:2];
    assign address_valid = (paddr[11:5] == 7'd0) & (paddr[1:0] == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
        end else begin
            pready_q  <= setup;
            pslverr_q <= setup & ~address_valid;
        end
    end

    // Write decode
    assign write            = complete & pwrite & address_valid;
    assign write_ctrl       = write & (word == ADDRESS_CTRL);
    assign write_irq_status = write & (word == ADDRESS_IRQ_STATUS);
    assign write_irq_enable = write & (word == ADDRESS_IRQ_ENABLE);
    assign write_ratio      = write & (word == ADDRESS_RATIO);
    assign write_weight     = write & (word == ADDRESS_WEIGHT);
    assign write_line_count = write & (word == ADDRESS_LINE_COUNT);

    // =========================================================================
    // Registers
    // =========================================================================

    // Control and interrupts
    // A hardware event wins over a write of one to the same status bit.
    assign irq_events = {coef_error, sample_error, line_done};
    assign irq_clear  = write_irq_status ? pwdata[2:0] : 3'b000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q     <= 1'b0;
            irq_status_q <= 3'b000;
            irq_enable_q <= 3'b000;
            irq_q        <= 1'b0;
        end else begin
            if (write_ctrl)
                enable_q <= pwdata[0];
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
            if (write_irq_enable)
                irq_enable_q <= pwdata[2:0];
            irq_q <= |(irq_status_q & irq_enable_q);
        end
    end

    // Configuration and line count
    // Registers with a reset value are not clock gated, so that the reset
    // acts from every start state in simulation. A write clears the count,
    // and a line that ends at the same edge is counted after the clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_q      <= RATIO_RESET;
            weight_q     <= WEIGHT_RESET;
            line_count_q <= 32'd0;
        end else begin
            if (write_ratio)
                ratio_q <= pwdata[15:0];
            if (write_weight)
                weight_q <= pwdata[19:0];
            if (write_line_count)
                line_count_q <= {31'd0, line_done};
            else if (line_done)
                line_count_q <= line_count_q + 32'd1;
        end
    end

    // =========================================================================
    // Status and read data
    // =========================================================================

    // Pixel-domain levels
    // The reset level comes out of an APB reset low, so PIXEL_RESET reads one
    // until the pixel domain is seen out of reset.
    psp_synchronizer u_sync_running (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (running),
        .q     (running_sync)
    );

    psp_synchronizer u_sync_pixel_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pix_released),
        .q     (pix_released_sync)
    );

    assign status = {28'd0, irq_status_q[2], irq_status_q[1], ~pix_released_sync, running_sync};

    // Read multiplexer
    always_comb begin
        case (word)
            ADDRESS_ID:         read_value = IDENTIFICATION;
            ADDRESS_CTRL:       read_value = {31'd0, enable_q};
            ADDRESS_STATUS:     read_value = status;
            ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status_q};
            ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable_q};
            ADDRESS_RATIO:      read_value = {16'd0, ratio_q};
            ADDRESS_WEIGHT:     read_value = {12'd0, weight_q};
            default:            read_value = line_count_q;
        endcase
    end

    // Read data is taken with pready, so a read at the edge of an event
    // returns the value from before it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            prdata_q <= 32'd0;
        else if (setup & ~pwrite)
            prdata_q <= address_valid ? read_value : 32'd0;
    end

    // =========================================================================
    // Outputs
    // =========================================================================

    assign prdata       = prdata_q;
    assign pready       = pready_q;
    assign pslverr      = pslverr_q;
    assign irq          = irq_q;
    assign config_write = write_ctrl | write_ratio | write_weight;
    assign enable       = enable_q;
    assign ratio        = ratio_q;
    assign weight       = weight_q;

endmodule
