// ============================================================================
// regs_copy.sv
// One copy of the split register block
// ============================================================================

module regs_copy #(
    parameter int CHANNELS   = 3,
    parameter bit EARLY_VIEW = 1'b0,
    parameter int USE_BITS   = 1
) (
    input  logic                          hclk,
    input  logic                          hresetn,
    input  logic                          hresetn_next,
    input  logic [3:0]                    early_choice,
    input  logic                          scan_mode,
    input  logic                          scan_en,

    input  logic                          ahb_hsel,
    input  logic [11:0]                   ahb_haddr,
    input  logic [1:0]                    ahb_htrans,
    input  logic                          ahb_hwrite,
    input  logic [2:0]                    ahb_hsize,
    input  logic [31:0]                   ahb_hwdata,
    input  logic                          ahb_hready,
    output logic                          ahb_hreadyout,
    output logic [31:0]                   ahb_hrdata,
    output logic                          ahb_hresp,

    input  logic                          core_in_reset,
    input  logic                          apply_ack,
    input  logic [31:0]                   apply_time,
    output logic                          apply_req,

    output logic [CHANNELS-1:0][31:0]     stage_freq,
    output logic [CHANNELS-1:0][31:0]     stage_phase,
    output logic [CHANNELS-1:0][15:0]     stage_ampl,
    output logic [CHANNELS-1:0][31:0]     stage_delay,
    output logic [CHANNELS-1:0][1:0]      stage_ctrl,
    output logic [CHANNELS-1:0][15:0]     stage_base_i,
    output logic [CHANNELS-1:0][15:0]     stage_base_q,
    output logic [CHANNELS-1:0][31:0]     stage_thresh,
    output logic [CHANNELS-1:0][8:0]      stage_pre_pairs,
    output logic [CHANNELS-1:0][8:0]      stage_post_pairs,
    output logic [15:0][17:0]             stage_coef,
    output logic [CHANNELS-1:0]           apply_mask,
    output logic                          apply_coef
);

    logic [USE_BITS-1:0] hresetn_sync_use;

    // The early view takes the pin's next value in the last reset cycle
    // only, as a register with a hold miss on the release edge would. With
    // a bit for each use, early_choice picks the uses that miss.
    if (EARLY_VIEW) begin : early_view
        assign hresetn_sync_use = {USE_BITS{hresetn}}
                                | ({USE_BITS{hresetn_next}} & early_choice[USE_BITS-1:0]);
    end else begin : pin_view
        assign hresetn_sync_use = {USE_BITS{hresetn}};
    end

    ddc_regs_split #(
        .CHANNELS (CHANNELS)
    ) u_regs (
        .hresetn_sync_use (hresetn_sync_use),
        .*
    );

endmodule
