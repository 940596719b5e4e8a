// =============================================================================
// psp_reset_synchronizer.sv : asynchronous assert, synchronous release
// =============================================================================

module psp_reset_synchronizer (
    input  logic clk,
    input  logic test_mode,
    input  logic rst_n,
    output logic rst_sync_n
);

    logic first_q;
    logic second_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q  <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q  <= 1'b1;
            second_q <= first_q;
        end
    end

    // In test mode the pin drives the reset directly, so that scan controls it
    assign rst_sync_n = test_mode ? rst_n : second_q;

endmodule
