// ============================================================================
// ddc_engine_c4.sv
// Tone synthesis and down-conversion engine, four channels
// ============================================================================

module ddc_engine_c4 #(
    parameter int CHANNELS = 4
) (
`include "ddc_engine_ports.svh"
);

`include "ddc_engine_body.svh"

endmodule
