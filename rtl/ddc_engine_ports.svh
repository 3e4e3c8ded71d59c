// ============================================================================
// ddc_engine_ports.svh
// Port list of the engine top levels
// ============================================================================

    // Clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // Converter PHY
    input  logic [15:0] adc_i,
    input  logic [15:0] adc_q,
    output logic [15:0] dac_i,
    output logic [15:0] dac_q,
    output logic        adc_clk,

    // Event frames
    output logic [63:0] frame_data,
    output logic        frame_valid,
    output logic        frame_first,
    input  logic        frame_ready,
    output logic        clk_div4_out,

    // AHB-Lite slave
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [17:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [17:0] scan_out
