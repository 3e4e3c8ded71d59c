// ============================================================================
// ddc_clock_gate.sv
// Integrated clock gate with scan enable
// ============================================================================

module ddc_clock_gate (
    input  logic clk,
    input  logic rst,
    input  logic enable,
    input  logic scan_en,
    output logic clk_gated
);

    logic enable_or_reset;

    // Keep the clock running while the domain is held in reset, so gated
    // registers see their synchronous reset.
    assign enable_or_reset = enable | rst;

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable_or_reset),
        .SE   (scan_en),
        .GCLK (clk_gated)
    );

endmodule
