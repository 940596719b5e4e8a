// =============================================================================
// reset_x_tb.sv : four-state check of the outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    localparam realtime PIX_PERIOD  = 12.5ns;
    localparam realtime PCLK_PERIOD = 25.0ns;
    localparam realtime RESET_MIN   = 75ns;
    localparam int      BEATS       = 256;
    localparam int      PASSES      = 32;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    logic pix_clk = 1'b0;
    logic pclk    = 1'b0;

    always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

    initial begin
        #7.3ns;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    // Data inputs are unknown whenever they are not valid, so that any
    // control output that depends on them shows up as unknown too.
    logic [31:0] s_sample_tdata  = 'x;
    logic        s_sample_tvalid = 1'b0;
    logic        s_sample_tready;
    logic        s_sample_tlast  = 1'bx;
    logic        s_sample_tuser  = 1'bx;
    logic [63:0] s_coef_tdata    = 'x;
    logic        s_coef_tvalid   = 1'b0;
    logic        s_coef_tready;
    logic        s_coef_tlast    = 1'bx;
    logic        s_coef_tuser    = 1'bx;
    logic [47:0] m_height_tdata;
    logic        m_height_tvalid;
    logic        m_height_tready = 1'b1;
    logic        m_height_tlast;
    logic        m_height_tuser;
    logic        pix_rst_n;
    logic        presetn;
    logic        psel            = 1'b0;
    logic        penable         = 1'b0;
    logic        pwrite          = 1'bx;
    logic [11:0] paddr           = 'x;
    logic [31:0] pwdata          = 'x;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;
    logic [7:0]  scan_out;

    montijo_psp dut (
        .s_sample_tdata  (s_sample_tdata),
        .s_sample_tvalid (s_sample_tvalid),
        .s_sample_tready (s_sample_tready),
        .s_sample_tlast  (s_sample_tlast),
        .s_sample_tuser  (s_sample_tuser),
        .s_coef_tdata    (s_coef_tdata),
        .s_coef_tvalid   (s_coef_tvalid),
        .s_coef_tready   (s_coef_tready),
        .s_coef_tlast    (s_coef_tlast),
        .s_coef_tuser    (s_coef_tuser),
        .m_height_tdata  (m_height_tdata),
        .m_height_tvalid (m_height_tvalid),
        .m_height_tready (m_height_tready),
        .m_height_tlast  (m_height_tlast),
        .m_height_tuser  (m_height_tuser),
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // -------------------------------------------------------------------------
    // Output checks
    // -------------------------------------------------------------------------

    bit      checking   = 1'b0;
    int      unknowns   = 0;
    longint  height_beats = 0;
    longint  apb_reads  = 0;

    function void unknown(input string name, input logic [63:0] value);
        if (unknowns < 20)
            $display("RESET FAIL %t %s is unknown (%h)", $realtime, name, value);
        unknowns++;
    endfunction

    always @(negedge pix_clk) begin
        if (checking) begin
            if ($isunknown(s_sample_tready)) unknown("s_sample_tready", 64'(s_sample_tready));
            if ($isunknown(s_coef_tready))   unknown("s_coef_tready", 64'(s_coef_tready));
            if ($isunknown(m_height_tvalid)) unknown("m_height_tvalid", 64'(m_height_tvalid));
            if ($isunknown(m_height_tlast))  unknown("m_height_tlast", 64'(m_height_tlast));
            if ($isunknown(m_height_tuser))  unknown("m_height_tuser", 64'(m_height_tuser));
            if ($isunknown(scan_out))        unknown("scan_out", 64'(scan_out));
            if (m_height_tvalid === 1'b1 && $isunknown(m_height_tdata))
                unknown("m_height_tdata of a valid beat", 64'(m_height_tdata));
            if (m_height_tvalid === 1'b1 && m_height_tready === 1'b1)
                height_beats++;
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            if ($isunknown(pready))  unknown("pready", 64'(pready));
            if ($isunknown(pslverr)) unknown("pslverr", 64'(pslverr));
            if ($isunknown(irq))     unknown("irq", 64'(irq));
            if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && pwrite === 1'b0) begin
                apb_reads++;
                if ($isunknown(prdata))
                    unknown($sformatf("prdata of a read at %h", paddr), 64'(prdata));
            end
        end
    end

    // -------------------------------------------------------------------------
    // APB
    // -------------------------------------------------------------------------

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        psel   = 1'b1;
        pwrite = write;
        paddr  = address;
        pwdata = write ? data : 'x;
        @(negedge pclk);
        penable = 1'b1;
        while (pready !== 1'b1)
            @(negedge pclk);
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'bx;
        paddr   = 'x;
        pwdata  = 'x;
    endtask

    task automatic configure();
        apb_transfer(1'b1, 12'h010, 32'h7);
        apb_transfer(1'b1, 12'h014, 32'h0000_5A00);
        apb_transfer(1'b1, 12'h018, 32'h0008_0200);
        apb_transfer(1'b1, 12'h004, 32'h1);
        for (logic [11:0] address = 12'h000; address <= 12'h01C; address += 12'h004)
            apb_transfer(1'b0, address, 'x);
    endtask

    // -------------------------------------------------------------------------
    // Streams
    // -------------------------------------------------------------------------

    // Samples of pass p, beat b are pseudo-random. Coefficient blocks follow
    // the frame store's rule and are offered only once pass 8v has been sent.
    bit stop_line = 1'b0;
    int samples_sent;

    // Beats change just after a falling edge. tready changes only at rising
    // edges, so its value there tells whether the next rising edge takes the
    // beat.
    task automatic wait_transfer(ref logic ready);
        bit taken;
        do begin
            taken = ready === 1'b1;
            @(negedge pix_clk);
        end while (!taken && !stop_line);
    endtask

    task automatic send_samples();
        for (int position = 0; position < PASSES * BEATS && !stop_line; position++) begin
            s_sample_tvalid = 1'b1;
            s_sample_tdata  = $urandom;
            s_sample_tlast  = (position % BEATS) == BEATS - 1;
            s_sample_tuser  = position == 0;
            wait_transfer(s_sample_tready);
            samples_sent = position + 1;
        end
        s_sample_tvalid = 1'b0;
        s_sample_tdata  = 'x;
        s_sample_tlast  = 1'bx;
        s_sample_tuser  = 1'bx;
    endtask

    task automatic send_coefficients();
        for (int view = 0; view < 4 && !stop_line; view++) begin
            s_coef_tvalid = 1'b0;
            s_coef_tdata  = 'x;
            s_coef_tlast  = 1'bx;
            s_coef_tuser  = 1'bx;
            while (samples_sent < (8 * view + 1) * BEATS && !stop_line)
                @(negedge pix_clk);
            for (int beat = 0; beat < BEATS && !stop_line; beat++) begin
                s_coef_tvalid = 1'b1;
                s_coef_tdata  = {$urandom, $urandom};
                s_coef_tlast  = beat == BEATS - 1;
                s_coef_tuser  = view == 0 && beat == 0;
                wait_transfer(s_coef_tready);
            end
        end
        s_coef_tvalid = 1'b0;
        s_coef_tdata  = 'x;
        s_coef_tlast  = 1'bx;
        s_coef_tuser  = 1'bx;
    endtask

    task automatic send_line();
        stop_line    = 1'b0;
        samples_sent = 0;
        @(negedge pix_clk);
        fork
            send_samples();
            send_coefficients();
        join
    endtask

    // Until the run has given this many height beats in all
    task automatic wait_heights(input longint total);
        fork : waiting
            wait (height_beats >= total);
            begin
                #(2 * PASSES * BEATS * PIX_PERIOD);
                $display("RESET FAIL %t %0d height beats, expected %0d", $realtime, height_beats, total);
                unknowns++;
            end
        join_any
        disable waiting;
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        $timeformat(-9, 1, " ns", 12);

        // Both resets together from power-up. They fall from unknown at time
        // zero, which the asynchronous clears see as an edge.
        pix_rst_n = 1'b0;
        presetn   = 1'b0;
        #(RESET_MIN);
        pix_rst_n = 1'b1;
        presetn   = 1'b1;
        checking  = 1'b1;
        #(PCLK_PERIOD * 8);

        configure();
        send_line();
        wait_heights(BEATS);

        // Pixel reset alone in mid-line, then a new line
        samples_sent = 0;
        fork
            send_line();
            begin
                wait (samples_sent >= 5 * BEATS + 17);
                @(posedge pix_clk);
                #3ns;
                pix_rst_n = 1'b0;
                stop_line = 1'b1;
                #(RESET_MIN);
                pix_rst_n = 1'b1;
            end
        join
        #(PCLK_PERIOD * 8);

        // APB reset alone in mid-line. The line completes on the held copy.
        samples_sent = 0;
        fork
            send_line();
            begin
                wait (samples_sent >= 9 * BEATS + 100);
                @(posedge pclk);
                #3ns;
                presetn = 1'b0;
                #(RESET_MIN);
                presetn = 1'b1;
            end
        join
        wait_heights(2 * BEATS);
        apb_transfer(1'b0, 12'h008, 'x);
        apb_transfer(1'b0, 12'h01C, 'x);
        #(PCLK_PERIOD * 8);

        $display("FIGURE reset_x_unknowns %0d", unknowns);
        $display("height beats %0d, APB reads %0d", height_beats, apb_reads);
        if (height_beats < 2 * BEATS || apb_reads < 10)
            $fatal(1, "RESET FAIL the run produced %0d height beats and %0d reads", height_beats, apb_reads);
        if (unknowns != 0)
            $fatal(1, "RESET FAIL %0d unknown output samples", unknowns);
        $display("RESET PASS");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "RESET FAIL watchdog");
    end

endmodule
