// ============================================================================
// ddc_cfg_xfer.sv
// Apply handshake and active configuration registers
// ============================================================================

module ddc_cfg_xfer #(
    parameter int CHANNELS = 4
) (
    input  logic                          clk_core,
    input  logic                          clk_div4,
    input  logic                          rst_core,
    input  logic                          rst_div4,
    input  logic                          core_reset_n_async,
    input  logic                          scan_en,
    input  logic [5:0]                    core_count,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]                   frame_time,
    /* verilator lint_on UNUSEDSIGNAL */

    // Staging side, held stable while the request is up
    input  logic                          apply_req,
    input  logic [CHANNELS-1:0]           apply_mask,
    input  logic                          apply_coef,
    input  logic [CHANNELS-1:0][31:0]     stage_freq,
    input  logic [CHANNELS-1:0][31:0]     stage_phase,
    input  logic [CHANNELS-1:0][15:0]     stage_ampl,
    input  logic [CHANNELS-1:0][31:0]     stage_delay,
    input  logic [CHANNELS-1:0][1:0]      stage_ctrl,
    input  logic [CHANNELS-1:0][15:0]     stage_base_i,
    input  logic [CHANNELS-1:0][15:0]     stage_base_q,
    input  logic [CHANNELS-1:0][31:0]     stage_thresh,
    input  logic [CHANNELS-1:0][8:0]      stage_pre_pairs,
    input  logic [CHANNELS-1:0][8:0]      stage_post_pairs,
    input  logic [15:0][17:0]             stage_coef,
    output logic                          apply_ack,
    output logic [31:0]                   apply_time,

    // Active clk_core configuration
    output logic [CHANNELS-1:0][31:0]     active_freq,
    output logic [CHANNELS-1:0][31:0]     active_phase,
    output logic [CHANNELS-1:0][15:0]     active_ampl,
    output logic [CHANNELS-1:0][31:0]     active_delay,
    output logic [CHANNELS-1:0]           active_enable,
    output logic [CHANNELS-1:0]           active_reload,
    output logic [CHANNELS-1:0]           apply_strobe,
    output logic [CHANNELS-1:0]           apply_window,
    output logic [CHANNELS-1:0]           apply_core,

    // Active clk_div4 configuration
    output logic [CHANNELS-1:0][15:0]     active_base_i,
    output logic [CHANNELS-1:0][15:0]     active_base_q,
    output logic [CHANNELS-1:0][31:0]     active_thresh,
    output logic [CHANNELS-1:0][8:0]      active_pre_pairs,
    output logic [CHANNELS-1:0][8:0]      active_post_pairs,
    output logic [CHANNELS-1:0]           active_enable_div4,
    output logic [CHANNELS-1:0]           apply_hit,
    output logic [15:0][17:0]             active_coef
);

    // ------------------------------------------------------------------------
    // Request and load strobe
    // ------------------------------------------------------------------------

    logic                req_sync;
    logic                load_next;
    logic                load_done;
    logic [CHANNELS-1:0] load_channel;
    logic [CHANNELS-1:0] load_window;
    logic                coef_window;
    logic                ack_q;

    ddc_sync u_req_sync (
        .clk      (clk_core),
        .data_in  (apply_req),
        .data_out (req_sync)
    );

    // Decide one cycle ahead of the output boundary T_a. A request that has
    // dropped by then loads nothing.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            load_next <= 1'b0;
            load_done <= 1'b0;
        end else begin
            load_next <= req_sync & ~ack_q & (core_count == 6'd62);
            load_done <= load_next;
        end
    end

    assign load_channel = apply_mask & {CHANNELS{load_next}};
    assign apply_strobe = load_channel;

    // The clk_div4 side samples a window from edge T_a - 1 to edge T_a + 1,
    // which changes at no clk_div4 edge and holds only the edge T_a.
    assign load_window = apply_mask & {CHANNELS{load_next | load_done}};
    assign coef_window = apply_coef & (load_next | load_done);
    assign apply_window = load_window;

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            apply_core <= '0;
        end else begin
            apply_core <= load_channel;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge and APPLY_TIME
    // ------------------------------------------------------------------------

    // frame_time changed at edge T_a, so it holds T_a / 64 here. APPLY_TIME
    // keeps its value through a core reset, because hclk may be copying it
    // while the acknowledge is still up when the reset arrives.
    always_ff @(posedge clk_core) begin
        if (load_done) begin
            apply_time <= {frame_time[25:0], 6'd0};
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= load_done | (ack_q & req_sync);
        end
    end

    // A stopped or resetting core never shows an acknowledge
    assign apply_ack = ack_q & core_reset_n_async;

    // ------------------------------------------------------------------------
    // Active banks
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < CHANNELS; c++) begin : channel_bank
        logic        clk_core_bank;
        logic        clk_div4_bank;
        logic [31:0] freq_q;
        logic [31:0] phase_q;
        logic [15:0] ampl_q;
        logic [31:0] delay_q;
        logic        enable_q;
        logic        reload_q;
        logic [15:0] base_i_q;
        logic [15:0] base_q_q;
        logic [31:0] thresh_q;
        logic [8:0]  pre_pairs_q;
        logic [8:0]  post_pairs_q;
        logic        enable_div4_q;

        ddc_clock_gate u_gate_core_bank (
            .clk       (clk_core),
            .rst       (rst_core),
            .enable    (load_channel[c]),
            .scan_en   (scan_en),
            .clk_gated (clk_core_bank)
        );

        always_ff @(posedge clk_core_bank) begin
            if (rst_core) begin
                freq_q   <= 32'd0;
                phase_q  <= 32'd0;
                ampl_q   <= 16'd0;
                delay_q  <= 32'd0;
                enable_q <= 1'b0;
                reload_q <= 1'b0;
            end else begin
                freq_q   <= stage_freq[c];
                phase_q  <= stage_phase[c];
                ampl_q   <= stage_ampl[c];
                delay_q  <= stage_delay[c];
                enable_q <= stage_ctrl[c][0];
                reload_q <= stage_ctrl[c][1];
            end
        end

        assign active_freq[c]   = freq_q;
        assign active_phase[c]  = phase_q;
        assign active_ampl[c]   = ampl_q;
        assign active_delay[c]  = delay_q;
        assign active_enable[c] = enable_q;
        assign active_reload[c] = reload_q;

        // The clk_div4 bank loads at edge T_a from the clk_core window, an
        // ordinary single-cycle path into the clk_div4 gate.
        ddc_clock_gate u_gate_div4_bank (
            .clk       (clk_div4),
            .rst       (rst_div4),
            .enable    (load_window[c]),
            .scan_en   (scan_en),
            .clk_gated (clk_div4_bank)
        );

        always_ff @(posedge clk_div4_bank) begin
            if (rst_div4) begin
                base_i_q      <= 16'd0;
                base_q_q      <= 16'd0;
                thresh_q      <= 32'd0;
                pre_pairs_q   <= 9'd0;
                post_pairs_q  <= 9'd0;
                enable_div4_q <= 1'b0;
            end else begin
                base_i_q      <= stage_base_i[c];
                base_q_q      <= stage_base_q[c];
                thresh_q      <= stage_thresh[c];
                pre_pairs_q   <= stage_pre_pairs[c];
                post_pairs_q  <= stage_post_pairs[c];
                enable_div4_q <= stage_ctrl[c][0];
            end
        end

        assign active_base_i[c]      = base_i_q;
        assign active_base_q[c]      = base_q_q;
        assign active_thresh[c]      = thresh_q;
        assign active_pre_pairs[c]   = pre_pairs_q;
        assign active_post_pairs[c]  = post_pairs_q;
        assign active_enable_div4[c] = enable_div4_q;
    end

    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            apply_hit <= '0;
        end else begin
            apply_hit <= load_window | {CHANNELS{coef_window}};
        end
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    logic clk_coef_bank;

    ddc_clock_gate u_gate_coef_bank (
        .clk       (clk_div4),
        .rst       (rst_div4),
        .enable    (coef_window),
        .scan_en   (scan_en),
        .clk_gated (clk_coef_bank)
    );

    always_ff @(posedge clk_coef_bank) begin
        if (rst_div4) begin
            active_coef <= '0;
        end else begin
            active_coef <= stage_coef;
        end
    end

endmodule
