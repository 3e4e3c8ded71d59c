// ============================================================================
// cell_icg.sv
// Functional model of the kit's integrated clock gate
// ============================================================================

// The kit's model is built from primitives that the proof's reader does not
// take, so the cell is written out from its function.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;

    // Latch open while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
