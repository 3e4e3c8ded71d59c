// ============================================================================
// ddc_sync.sv
// Two-flop synchronizer for one level signal
// ============================================================================

module ddc_sync (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic sync_stage1;
    logic sync_stage2;

    // sync_stage1 stays off the scan chains
    always_ff @(posedge clk) begin
        sync_stage1 <= data_in;
        sync_stage2 <= sync_stage1;
    end

    assign data_out = sync_stage2;

endmodule
