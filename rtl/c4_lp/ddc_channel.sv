// ============================================================================
// ddc_channel.sv
// One receive and tone channel with its clock gates
// ============================================================================

module ddc_channel (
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
    output logic [17:0]       tone_i,
    output logic [17:0]       tone_q,
    output logic              tone_live,

    // Record readout
    output logic              rec_request,
    output logic              rec_changed,
    output logic [31:0]       rec_timestamp,
    output logic [8:0]        rec_pre_pairs,
    output logic [8:0]        rec_post_pairs,
    input  logic              rec_read,
    input  logic              rec_done,
    output logic [63:0]       rec_data
);

    // Drains after the effective enable falls, in cycles of each gate's clock
    localparam logic [4:0] DRAIN_CORE = 5'd24;
    localparam logic [4:0] DRAIN_DIV2 = 5'd24;
    localparam logic [4:0] DRAIN_DIV4 = 5'd24;
    localparam logic [4:0] IDLE_LAST  = 5'd31;

    // ------------------------------------------------------------------------
    // Effective enable and clock gates
    // ------------------------------------------------------------------------

    logic [15:0] ampl_q;
    logic        enable_q;
    logic        record_busy;
    logic        effective_enable;
    logic [4:0]  idle_core;
    logic [4:0]  idle_div2;
    logic [4:0]  idle_div4;
    logic        gate_core_open;
    logic        gate_div2_open;
    logic        gate_div4_open;
    logic        clk_core_gated;
    logic        clk_div2_gated;
    logic        clk_div4_gated;

    // AMPL and ENABLE were loaded at T_a, one edge ahead of acc(T_a + 1)
    always_ff @(posedge clk_core) begin
        ampl_q <= ampl;
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            enable_q <= 1'b0;
        end else begin
            enable_q <= enable;
        end
    end

    assign effective_enable = enable_q | record_busy;
    assign tone_live        = effective_enable;

    // Each domain counts its own idle cycles, so no gate enable is sampled
    // by a divided clock at the clk_core edge where it changes.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            idle_core <= IDLE_LAST;
        end else if (effective_enable) begin
            idle_core <= 5'd0;
        end else if (idle_core != IDLE_LAST) begin
            idle_core <= idle_core + 5'd1;
        end
    end

    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            idle_div2 <= IDLE_LAST;
        end else if (effective_enable) begin
            idle_div2 <= 5'd0;
        end else if (idle_div2 != IDLE_LAST) begin
            idle_div2 <= idle_div2 + 5'd1;
        end
    end

    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            idle_div4 <= IDLE_LAST;
        end else if (effective_enable) begin
            idle_div4 <= 5'd0;
        end else if (idle_div4 != IDLE_LAST) begin
            idle_div4 <= idle_div4 + 5'd1;
        end
    end

    // Each gate also opens around an apply that includes the channel. The
    // divided gates take the window from edge T_a - 1 to T_a + 1, which
    // changes at no divided edge.
    assign gate_core_open = effective_enable | (idle_core < DRAIN_CORE) | apply_strobe | apply_core;
    assign gate_div2_open = effective_enable | (idle_div2 < DRAIN_DIV2) | apply_window;
    assign gate_div4_open = effective_enable | (idle_div4 < DRAIN_DIV4) | apply_window | apply_hit;

    ddc_clock_gate u_gate_core (
        .clk       (clk_core),
        .rst       (rst_core),
        .enable    (gate_core_open),
        .scan_en   (scan_en),
        .clk_gated (clk_core_gated)
    );

    ddc_clock_gate u_gate_div2 (
        .clk       (clk_div2),
        .rst       (rst_div2),
        .enable    (gate_div2_open),
        .scan_en   (scan_en),
        .clk_gated (clk_div2_gated)
    );

    ddc_clock_gate u_gate_div4 (
        .clk       (clk_div4),
        .rst       (rst_div4),
        .enable    (gate_div4_open),
        .scan_en   (scan_en),
        .clk_gated (clk_div4_gated)
    );

    // ------------------------------------------------------------------------
    // Phase accumulator and CORDICs
    // ------------------------------------------------------------------------

    logic [31:0] acc;
    logic [31:0] mix_angle;
    logic [17:0] mix_i;
    logic [17:0] mix_q;

    ddc_phase_acc u_phase_acc (
        .clk        (clk_core),
        .rst        (rst_core),
        .apply_core (apply_core),
        .reload     (reload),
        .freq       (freq),
        .phase      (phase),
        .delay      (delay),
        .acc        (acc),
        .mix_angle  (mix_angle)
    );

    ddc_cordic u_tone_cordic (
        .clk   (clk_core_gated),
        .x_in  (ampl_q),
        .y_in  (16'd0),
        .angle (acc),
        .x_out (tone_i),
        .y_out (tone_q)
    );

    ddc_cordic u_mixer_cordic (
        .clk   (clk_core_gated),
        .x_in  (adc_i),
        .y_in  (adc_q),
        .angle (mix_angle),
        .x_out (mix_i),
        .y_out (mix_q)
    );

    // ------------------------------------------------------------------------
    // Decimation
    // ------------------------------------------------------------------------

    logic [29:0] integ_i;
    logic [29:0] integ_q;
    logic [23:0] comb_i;
    logic [23:0] comb_q;
    logic [23:0] hb1_i;
    logic [23:0] hb1_q;
    logic [31:0] hb2_i;
    logic [31:0] hb2_q;
    logic [15:0] y_i;
    logic [15:0] y_q;
    logic        y_valid;
    logic [31:0] y_index;

    ddc_cic_integ u_cic_integ (
        .clk        (clk_core_gated),
        .rst        (rst_core),
        .core_count (core_count),
        .mix_i      (mix_i),
        .mix_q      (mix_q),
        .integ_i    (integ_i),
        .integ_q    (integ_q)
    );

    ddc_cic_comb u_cic_comb (
        .clk        (clk_div2_gated),
        .div2_count (div2_count),
        .integ_i    (integ_i),
        .integ_q    (integ_q),
        .comb_i     (comb_i),
        .comb_q     (comb_q)
    );

    ddc_halfband #(
        .TAPS (11)
    ) u_hb1 (
        .clk   (clk_div2_gated),
        .phase (div2_count[2:0]),
        .in_i  (comb_i),
        .in_q  (comb_q),
        .out_i (hb1_i),
        .out_q (hb1_q)
    );

    ddc_halfband #(
        .TAPS (15)
    ) u_hb2 (
        .clk   (clk_div4_gated),
        .phase (div4_count[2:0]),
        .in_i  (hb1_i),
        .in_q  (hb1_q),
        .out_i (hb2_i),
        .out_q (hb2_q)
    );

    ddc_fir u_fir (
        .clk        (clk_div4_gated),
        .rst        (rst_div4),
        .scan_en    (scan_en),
        .div4_count (div4_count),
        .frame_time (frame_time),
        .in_i       (hb2_i),
        .in_q       (hb2_q),
        .coef       (coef),
        .y_i        (y_i),
        .y_q        (y_q),
        .y_valid    (y_valid),
        .y_index    (y_index)
    );

    // ------------------------------------------------------------------------
    // Trigger and capture
    // ------------------------------------------------------------------------

    logic hit_valid;
    logic hit;

    ddc_trigger u_trigger (
        .clk       (clk_div4_gated),
        .rst       (rst_div4),
        .y_i       (y_i),
        .y_q       (y_q),
        .y_valid   (y_valid),
        .base_i    (base_i),
        .base_q    (base_q),
        .thresh    (thresh),
        .hit_valid (hit_valid),
        .hit       (hit)
    );

    ddc_capture u_capture (
        .clk            (clk_div4_gated),
        .rst            (rst_div4),
        .scan_en        (scan_en),
        .y_i            (y_i),
        .y_q            (y_q),
        .y_valid        (y_valid),
        .y_index        (y_index),
        .hit_valid      (hit_valid),
        .hit            (hit),
        .frame_time     (frame_time),
        .pre_pairs      (pre_pairs),
        .post_pairs     (post_pairs),
        .enable         (enable_div4),
        .apply_hit      (apply_hit),
        .record_busy    (record_busy),
        .rec_request    (rec_request),
        .rec_changed    (rec_changed),
        .rec_timestamp  (rec_timestamp),
        .rec_pre_pairs  (rec_pre_pairs),
        .rec_post_pairs (rec_post_pairs),
        .rec_read       (rec_read),
        .rec_done       (rec_done),
        .rec_data       (rec_data)
    );

endmodule
