// ============================================================================
// ddc_bypass_mux.sv
// Static scan bypass select for reset signals
// ============================================================================

module ddc_bypass_mux (
    input  logic functional,
    input  logic bypass,
    input  logic scan_mode,
    output logic selected
);

    logic scan_mode_n;

    // One kit cell keeps the select visible to case analysis. A mux left to
    // synthesis gets a consensus term that carries the bypass input on into
    // functional mode, so the raw reset pin would reach every register that
    // the selected reset feeds.
    assign scan_mode_n = ~scan_mode;

    AO22x1_ASAP7_75t_R u_cell (
        .A1 (bypass),
        .A2 (scan_mode),
        .B1 (functional),
        .B2 (scan_mode_n),
        .Y  (selected)
    );

endmodule
