// ============================================================================
// ddc_engine_body.svh
// Units and wiring of the engine top levels
// ============================================================================

    // ------------------------------------------------------------------------
    // Clocks, resets and time base
    // ------------------------------------------------------------------------

    logic        clk_div2;
    logic        clk_div4;
    // The dividers use the synchronized reset as data, the pin registers as
    // their asynchronous clear
    /* verilator lint_off SYNCASYNCNET */
    logic        core_reset_n_async;
    /* verilator lint_on SYNCASYNCNET */
    logic        rst_core;
    logic        rst_div2;
    logic        rst_div4;
    logic        core_in_reset;
    logic [5:0]  core_count;
    logic [4:0]  div2_count;
    logic [3:0]  div4_count;
    logic [31:0] frame_time;

    ddc_clkgen u_clkgen (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .scan_mode          (scan_mode),
        .clk_div2           (clk_div2),
        .clk_div4           (clk_div4),
        .core_reset_n_async (core_reset_n_async),
        .rst_core           (rst_core),
        .rst_div2           (rst_div2),
        .rst_div4           (rst_div4),
        .core_in_reset      (core_in_reset),
        .core_count         (core_count),
        .div2_count         (div2_count),
        .div4_count         (div4_count),
        .frame_time         (frame_time)
    );

    assign adc_clk      = clk_core;
    assign clk_div4_out = clk_div4;

    // Chains are stitched after placement
    assign scan_out = 18'd0;

    // ------------------------------------------------------------------------
    // Registers and configuration transfer
    // ------------------------------------------------------------------------

    logic                      apply_req;
    logic                      apply_ack;
    logic [31:0]               apply_time;
    logic [CHANNELS-1:0]       apply_mask;
    logic                      apply_coef;
    logic [CHANNELS-1:0][31:0] stage_freq;
    logic [CHANNELS-1:0][31:0] stage_phase;
    logic [CHANNELS-1:0][15:0] stage_ampl;
    logic [CHANNELS-1:0][31:0] stage_delay;
    logic [CHANNELS-1:0][1:0]  stage_ctrl;
    logic [CHANNELS-1:0][15:0] stage_base_i;
    logic [CHANNELS-1:0][15:0] stage_base_q;
    logic [CHANNELS-1:0][31:0] stage_thresh;
    logic [CHANNELS-1:0][8:0]  stage_pre_pairs;
    logic [CHANNELS-1:0][8:0]  stage_post_pairs;
    logic [15:0][17:0]         stage_coef;

    logic [CHANNELS-1:0][31:0] active_freq;
    logic [CHANNELS-1:0][31:0] active_phase;
    logic [CHANNELS-1:0][15:0] active_ampl;
    logic [CHANNELS-1:0][31:0] active_delay;
    logic [CHANNELS-1:0]       active_enable;
    logic [CHANNELS-1:0]       active_reload;
    logic [CHANNELS-1:0]       apply_strobe;
    logic [CHANNELS-1:0]       apply_window;
    logic [CHANNELS-1:0]       apply_core;
    logic [CHANNELS-1:0][15:0] active_base_i;
    logic [CHANNELS-1:0][15:0] active_base_q;
    logic [CHANNELS-1:0][31:0] active_thresh;
    logic [CHANNELS-1:0][8:0]  active_pre_pairs;
    logic [CHANNELS-1:0][8:0]  active_post_pairs;
    logic [CHANNELS-1:0]       active_enable_div4;
    logic [CHANNELS-1:0]       apply_hit;
    logic [15:0][17:0]         active_coef;

    ddc_regs #(
        .CHANNELS (CHANNELS)
    ) u_regs (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .core_in_reset    (core_in_reset),
        .apply_ack        (apply_ack),
        .apply_time       (apply_time),
        .apply_req        (apply_req),
        .stage_freq       (stage_freq),
        .stage_phase      (stage_phase),
        .stage_ampl       (stage_ampl),
        .stage_delay      (stage_delay),
        .stage_ctrl       (stage_ctrl),
        .stage_base_i     (stage_base_i),
        .stage_base_q     (stage_base_q),
        .stage_thresh     (stage_thresh),
        .stage_pre_pairs  (stage_pre_pairs),
        .stage_post_pairs (stage_post_pairs),
        .stage_coef       (stage_coef),
        .apply_mask       (apply_mask),
        .apply_coef       (apply_coef)
    );

    ddc_cfg_xfer #(
        .CHANNELS (CHANNELS)
    ) u_cfg_xfer (
        .clk_core           (clk_core),
        .clk_div4           (clk_div4),
        .rst_core           (rst_core),
        .rst_div4           (rst_div4),
        .core_reset_n_async (core_reset_n_async),
        .scan_en            (scan_en),
        .core_count         (core_count),
        .frame_time         (frame_time),
        .apply_req          (apply_req),
        .apply_mask         (apply_mask),
        .apply_coef         (apply_coef),
        .stage_freq         (stage_freq),
        .stage_phase        (stage_phase),
        .stage_ampl         (stage_ampl),
        .stage_delay        (stage_delay),
        .stage_ctrl         (stage_ctrl),
        .stage_base_i       (stage_base_i),
        .stage_base_q       (stage_base_q),
        .stage_thresh       (stage_thresh),
        .stage_pre_pairs    (stage_pre_pairs),
        .stage_post_pairs   (stage_post_pairs),
        .stage_coef         (stage_coef),
        .apply_ack          (apply_ack),
        .apply_time         (apply_time),
        .active_freq        (active_freq),
        .active_phase       (active_phase),
        .active_ampl        (active_ampl),
        .active_delay       (active_delay),
        .active_enable      (active_enable),
        .active_reload      (active_reload),
        .apply_strobe       (apply_strobe),
        .apply_window       (apply_window),
        .apply_core         (apply_core),
        .active_base_i      (active_base_i),
        .active_base_q      (active_base_q),
        .active_thresh      (active_thresh),
        .active_pre_pairs   (active_pre_pairs),
        .active_post_pairs  (active_post_pairs),
        .active_enable_div4 (active_enable_div4),
        .apply_hit          (apply_hit),
        .active_coef        (active_coef)
    );

    // ------------------------------------------------------------------------
    // Converter interface and tone adder
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0][15:0] adc_bcast_i;
    logic [CHANNELS-1:0][15:0] adc_bcast_q;
    logic [CHANNELS-1:0][17:0] tone_i;
    logic [CHANNELS-1:0][17:0] tone_q;
    logic [CHANNELS-1:0]       tone_live;
    logic [15:0]               dac_sum_i;
    logic [15:0]               dac_sum_q;

    ddc_conv_if #(
        .CHANNELS (CHANNELS)
    ) u_conv (
        .clk                (clk_core),
        .core_reset_n_async (core_reset_n_async),
        .adc_i              (adc_i),
        .adc_q              (adc_q),
        .dac_sum_i          (dac_sum_i),
        .dac_sum_q          (dac_sum_q),
        .adc_bcast_i        (adc_bcast_i),
        .adc_bcast_q        (adc_bcast_q),
        .dac_i              (dac_i),
        .dac_q              (dac_q)
    );

    ddc_tone_sum #(
        .CHANNELS (CHANNELS)
    ) u_tone_sum (
        .clk       (clk_core),
        .rst       (rst_core),
        .tone_i    (tone_i),
        .tone_q    (tone_q),
        .tone_live (tone_live),
        .sum_i     (dac_sum_i),
        .sum_q     (dac_sum_q)
    );

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0]       rec_request;
    logic [CHANNELS-1:0]       rec_changed;
    logic [CHANNELS-1:0][31:0] rec_timestamp;
    logic [CHANNELS-1:0][8:0]  rec_pre_pairs;
    logic [CHANNELS-1:0][8:0]  rec_post_pairs;
    logic [CHANNELS-1:0]       rec_read;
    logic [CHANNELS-1:0]       rec_done;
    logic [CHANNELS-1:0][63:0] rec_data;

    for (genvar c = 0; c < CHANNELS; c++) begin : channel
        ddc_channel u_channel (
            .clk_core       (clk_core),
            .clk_div2       (clk_div2),
            .clk_div4       (clk_div4),
            .rst_core       (rst_core),
            .rst_div2       (rst_div2),
            .rst_div4       (rst_div4),
            .scan_en        (scan_en),
            .core_count     (core_count),
            .div2_count     (div2_count),
            .div4_count     (div4_count),
            .frame_time     (frame_time),
            .freq           (active_freq[c]),
            .phase          (active_phase[c]),
            .ampl           (active_ampl[c]),
            .delay          (active_delay[c]),
            .enable         (active_enable[c]),
            .reload         (active_reload[c]),
            .apply_strobe   (apply_strobe[c]),
            .apply_window   (apply_window[c]),
            .apply_core     (apply_core[c]),
            .base_i         (active_base_i[c]),
            .base_q         (active_base_q[c]),
            .thresh         (active_thresh[c]),
            .pre_pairs      (active_pre_pairs[c]),
            .post_pairs     (active_post_pairs[c]),
            .enable_div4    (active_enable_div4[c]),
            .apply_hit      (apply_hit[c]),
            .coef           (active_coef),
            .adc_i          (adc_bcast_i[c]),
            .adc_q          (adc_bcast_q[c]),
            .tone_i         (tone_i[c]),
            .tone_q         (tone_q[c]),
            .tone_live      (tone_live[c]),
            .rec_request    (rec_request[c]),
            .rec_changed    (rec_changed[c]),
            .rec_timestamp  (rec_timestamp[c]),
            .rec_pre_pairs  (rec_pre_pairs[c]),
            .rec_post_pairs (rec_post_pairs[c]),
            .rec_read       (rec_read[c]),
            .rec_done       (rec_done[c]),
            .rec_data       (rec_data[c])
        );
    end

    // ------------------------------------------------------------------------
    // Framer
    // ------------------------------------------------------------------------

    ddc_framer #(
        .CHANNELS (CHANNELS)
    ) u_framer (
        .clk                (clk_div4),
        .rst                (rst_div4),
        .core_reset_n_async (core_reset_n_async),
        .reset_pin_n        (rst_core_n),
        .rec_request        (rec_request),
        .rec_changed        (rec_changed),
        .rec_timestamp      (rec_timestamp),
        .rec_pre_pairs      (rec_pre_pairs),
        .rec_post_pairs     (rec_post_pairs),
        .rec_read           (rec_read),
        .rec_done           (rec_done),
        .rec_data           (rec_data),
        .frame_ready        (frame_ready),
        .frame_data         (frame_data),
        .frame_valid        (frame_valid),
        .frame_first        (frame_first)
    );
