// ============================================================================
// ddc_engine.sv
// Tone synthesis and down-conversion engine, three channels
// ============================================================================

module ddc_engine #(
    parameter int CHANNELS = 3
) (
`include "ddc_engine_ports.svh"
);

`include "ddc_engine_body.svh"

endmodule
