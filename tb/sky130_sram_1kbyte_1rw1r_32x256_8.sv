// =============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv : checking model of the SRAM macro
// =============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    inout  wire        vccd1,
    inout  wire        vssd1,
`endif
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    reg  [31:0] mem [0:255];
    reg  [3:0]  written [0:255];

    reg         csb0_reg;
    reg         web0_reg;
    reg  [3:0]  wmask0_reg;
    reg  [7:0]  addr0_reg;
    reg  [31:0] din0_reg;
    reg         csb1_reg;
    reg  [7:0]  addr1_reg;

    // Each output is made unknown 1 ns after the rising edge that follows a
    // read, which is the only time it holds data
    reg         dout0_driven;
    reg         dout1_driven;

    int         memory;
    string      port0_fault;
    string      port1_fault;

    initial begin
        for (int i = 0; i < 256; i++) begin
            written[i] = 4'b0000;
            mem[i]     = 32'bx;
        end
        csb0_reg      = 1'b1;
        web0_reg      = 1'b1;
        csb1_reg      = 1'b1;
        dout0_driven  = 1'b0;
        dout1_driven  = 1'b0;
        memory        = psp_memory_schedule_pkg::memory_index($sformatf("%m"));
    end

    // -------------------------------------------------------------------------
    // Port 0, read and write
    // -------------------------------------------------------------------------

    always @(posedge clk0) begin
        csb0_reg   = csb0;
        web0_reg   = web0;
        wmask0_reg = wmask0;
        addr0_reg  = addr0;
        din0_reg   = din0;

        if ($isunknown(csb0) || (csb0 === 1'b0 && $isunknown({web0, addr0})))
            $error("%m: unknown port-0 control, csb0 %b web0 %b addr0 %h", csb0, web0, addr0);

        if (csb0 === 1'b0 && web0 === 1'b0 && (wmask0 === 4'b0000 || $isunknown(wmask0)))
            $error("%m: write at %0d with mask %b", addr0, wmask0);

        if (csb0 === 1'b0 && web0 === 1'b1 && written[addr0] !== 4'b1111)
            $error("%m: port 0 reads word %0d, written bytes %b", addr0, written[addr0]);

        // Access schedule
        if (csb0 === 1'b0) begin
            port0_fault = psp_memory_schedule_pkg::take(memory, 0, web0 === 1'b0, addr0, wmask0, din0);
            if (port0_fault != "")
                $error("%m: %s", port0_fault);
        end

        if (dout0_driven) begin
            dout0_driven = 1'b0;
            dout0 <= #1ns 32'bx;
        end
    end

    always @(negedge clk0) begin
        if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
            for (int i = 0; i < 4; i++) begin
                if (wmask0_reg[i]) begin
                    mem[addr0_reg][8*i +: 8] = din0_reg[8*i +: 8];
                    written[addr0_reg][i]    = 1'b1;
                end
            end
        end
    end

    always @(negedge clk0) begin
        if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
            dout0_driven = 1'b1;
            dout0 <= #3ns mem[addr0_reg];
        end
    end

    // -------------------------------------------------------------------------
    // Port 1, read only
    // -------------------------------------------------------------------------

    always @(posedge clk1) begin
        csb1_reg  = csb1;
        addr1_reg = addr1;

        if ($isunknown(csb1) || (csb1 === 1'b0 && $isunknown(addr1)))
            $error("%m: unknown port-1 control, csb1 %b addr1 %h", csb1, addr1);

        if (csb1 === 1'b0) begin
            if (written[addr1] !== 4'b1111)
                $error("%m: port 1 reads word %0d, written bytes %b", addr1, written[addr1]);

            // The port-0 pins still hold their values from before this edge
            if (clk0 === 1'b1 && csb0 === 1'b0 && web0 === 1'b0 && addr0 === addr1)
                $error("%m: read and write meet on word %0d", addr1);

            // Access schedule
            port1_fault = psp_memory_schedule_pkg::take(memory, 1, 1'b0, addr1, 4'b0000, 32'h0);
            if (port1_fault != "")
                $error("%m: %s", port1_fault);
        end

        if (dout1_driven) begin
            dout1_driven = 1'b0;
            dout1 <= #1ns 32'bx;
        end
    end

    always @(negedge clk1) begin
        if (csb1_reg === 1'b0) begin
            dout1_driven = 1'b1;
            dout1 <= #3ns mem[addr1_reg];
        end
    end

endmodule
