// ============================================================================
// ddc_sram_256x32.sv
// Wrapper of one capture history bank
// ============================================================================

module ddc_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic clk_bank;

    // The macro's clock pin takes energy at every edge, enabled or not, so
    // its clock passes only the edges at which the bank is accessed. The
    // macro has no reset and its enable is low from the first reset edge, so
    // the gate leaves the reset out; the clk_core reset path would otherwise
    // reach each macro row's gates late (run l4).
    ddc_clock_gate u_gate (
        .clk       (clk),
        .rst       (1'b0),
        .enable    (enable),
        .scan_en   (scan_en),
        .clk_gated (clk_bank)
    );

    fakeram7_256x32 u_macro (
        .clk     (clk_bank),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
