// ============================================================================
// ddc_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module ddc_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Scan bypass, the tester drives the reset pin directly
    ddc_bypass_mux u_bypass (
        .functional (sync_stage2),
        .bypass     (reset_n_in),
        .scan_mode  (scan_mode),
        .selected   (reset_n_out)
    );

endmodule
