// ============================================================================
// channel_inputs.svh
// ddc_channel input ports shared by both copies
// ============================================================================

    // Clocks and resets
    input  logic              clk_core,
    input  logic              clk_div2,
    input  logic              clk_div4,
    input  logic              rst_core,
    input  logic              rst_div2,
    input  logic              rst_div4,
    input  logic              scan_en,

    // Time base
    input  logic [5:0]        core_count,
    input  logic [4:0]        div2_count,
    input  logic [3:0]        div4_count,
    input  logic [31:0]       frame_time,

    // Active clk_core configuration
    input  logic [31:0]       freq,
    input  logic [31:0]       phase,
    input  logic [15:0]       ampl,
    input  logic [31:0]       delay,
    input  logic              enable,
    input  logic              reload,
    input  logic              apply_strobe,
    input  logic              apply_window,
    input  logic              apply_core,

    // Active clk_div4 configuration
    input  logic [15:0]       base_i,
    input  logic [15:0]       base_q,
    input  logic [31:0]       thresh,
    input  logic [8:0]        pre_pairs,
    input  logic [8:0]        post_pairs,
    input  logic              enable_div4,
    input  logic              apply_hit,
    input  logic [15:0][17:0] coef,

    // Converter side
    input  logic [15:0]       adc_i,
    input  logic [15:0]       adc_q,

    // Record readout
    input  logic              rec_read,
    input  logic              rec_done
