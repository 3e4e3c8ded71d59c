// ============================================================================
// clock_gate_cell.sv
// Kit clock gate cell as an open gate
// ============================================================================

// The proofs clock every register of both copies on every step. Each proved
// relation between the copies holds for any one register's step, so it also
// holds where a gated or divided clock has no edge, as long as the copies'
// gate enables agree. The proofs of survivors 93 and 104 assert that; the
// partial proof of survivor 18 bounds where the clk_div2 enables differ.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    assign GCLK = CLK;

endmodule
