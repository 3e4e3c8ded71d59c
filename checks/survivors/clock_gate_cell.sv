// ============================================================================
// clock_gate_cell.sv
// Kit clock gate cell as an open gate, for the proofs
// ============================================================================

// The proofs clock every register of both copies on every step. Each proved
// relation between the copies holds for any one register's step, so it also
// holds where a gated or divided clock has no edge, as long as the copies'
// gate enables agree, which the proofs assert.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    assign GCLK = CLK;

endmodule
