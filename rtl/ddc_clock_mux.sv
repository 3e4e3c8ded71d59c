// ============================================================================
// ddc_clock_mux.sv
// Static clock select for the divided clocks
// ============================================================================

module ddc_clock_mux (
    input  logic clk_divided,
    input  logic clk_bypass,
    input  logic scan_mode,
    output logic clk_out
);

    logic scan_mode_n;

    // The kit has no two-input mux cell. scan_mode is static, so an AO22
    // with an inverted select needs no glitch protection.
    assign scan_mode_n = ~scan_mode;

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_bypass),
        .A2 (scan_mode),
        .B1 (clk_divided),
        .B2 (scan_mode_n),
        .Y  (clk_out)
    );

endmodule
