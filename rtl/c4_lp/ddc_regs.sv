// ============================================================================
// ddc_regs.sv
// AHB-Lite slave with staging and status registers
// ============================================================================

module ddc_regs #(
    parameter int CHANNELS = 4
) (
    input  logic                          hclk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                          hresetn,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                          scan_mode,
    input  logic                          scan_en,

    input  logic                          ahb_hsel,
    input  logic [11:0]                   ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]                    ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  WORD_ID         = 10'h000;
    localparam logic [9:0]  WORD_STATUS     = 10'h001;
    localparam logic [9:0]  WORD_APPLY      = 10'h002;
    localparam logic [9:0]  WORD_APPLY_TIME = 10'h003;

    localparam logic [2:0]  CHANNEL_FREQ     = 3'd0;
    localparam logic [2:0]  CHANNEL_PHASE    = 3'd1;
    localparam logic [2:0]  CHANNEL_AMPL     = 3'd2;
    localparam logic [2:0]  CHANNEL_DELAY    = 3'd3;
    localparam logic [2:0]  CHANNEL_CTRL     = 3'd4;
    localparam logic [2:0]  CHANNEL_BASELINE = 3'd5;
    localparam logic [2:0]  CHANNEL_THRESH   = 3'd6;
    localparam logic [2:0]  CHANNEL_RECORD   = 3'd7;

    localparam logic [31:0] ID_VALUE    = {16'h5DDC, 8'h02, 8'(CHANNELS)};
    localparam logic [31:0] APPLY_BITS  = 32'h0000_0100 | 32'((1 << CHANNELS) - 1);
    localparam logic [31:0] AMPL_BITS   = 32'h0000_FFFF;
    localparam logic [31:0] CTRL_BITS   = 32'h0000_0003;
    localparam logic [31:0] RECORD_BITS = 32'h01FF_01FF;
    localparam logic [31:0] COEF_BITS   = 32'h0003_FFFF;

    // Word address decode
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic is_coef(input logic [9:0] word);
        return word[9:4] == 6'b000001;
    endfunction

    function automatic logic is_channel(input logic [9:0] word);
        return (word[9:6] == 4'h1) && (32'(word[5:3]) < CHANNELS);
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // Registers that refuse writes while an apply is busy
    function automatic logic is_locked(input logic [9:0] word);
        return (word == WORD_APPLY) || is_coef(word) || is_channel(word);
    endfunction

    // Writable bits of a word, zero where writes are ignored
    function automatic logic [31:0] write_bits(input logic [9:0] word);
        logic [31:0] bits;
        bits = 32'd0;
        if (word == WORD_APPLY) begin
            bits = APPLY_BITS;
        end else if (is_coef(word)) begin
            bits = COEF_BITS;
        end else if (is_channel(word)) begin
            case (word[2:0])
                CHANNEL_AMPL:   bits = AMPL_BITS;
                CHANNEL_CTRL:   bits = CTRL_BITS;
                CHANNEL_RECORD: bits = RECORD_BITS;
                default:        bits = 32'hFFFF_FFFF;
            endcase
        end
        return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------

    logic hreset_n_sync;
    logic hreset_active;
    logic ack_sync;
    logic core_reset_sync;

    ddc_reset_sync u_reset_sync (
        .clk         (hclk),
        .reset_n_in  (hresetn),
        .scan_mode   (scan_mode),
        .reset_n_out (hreset_n_sync)
    );

    assign hreset_active = ~hreset_n_sync;

    ddc_sync u_ack_sync (
        .clk      (hclk),
        .data_in  (apply_ack),
        .data_out (ack_sync)
    );

    ddc_sync u_core_reset_sync (
        .clk      (hclk),
        .data_in  (core_in_reset),
        .data_out (core_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    logic [9:0]  address_word;
    logic        accept;
    logic        bad_format;
    logic        apply_starting;
    logic        busy;
    logic        refuse;
    logic        error_start;
    logic        write_accept;
    logic        read_accept;

    logic        write_pending;
    logic        write_commit;
    logic [9:0]  write_word;
    logic        req_q;
    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;

    assign address_word = ahb_haddr[11:2];

    // Transfers are gated by the pin, not by the synchronized reset, so a
    // transfer in the first cycle after the release is served. The bus
    // releases hresetn on an hclk edge.
    assign accept     = ahb_hsel & ahb_htrans[1] & ahb_hready & hresetn;
    assign bad_format = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);

    // An APPLY write in its data phase counts as busy already, so a locked
    // write right behind it is refused.
    assign apply_starting = write_commit & (write_word == WORD_APPLY) & ((ahb_hwdata & APPLY_BITS) != 32'd0);
    assign busy           = req_q | ack_sync | apply_starting;

    assign refuse       = ahb_hwrite & is_locked(address_word) & busy;
    assign error_start  = accept & (bad_format | refuse);
    assign write_accept = accept & ahb_hwrite & ~error_start;
    assign read_accept  = accept & ~ahb_hwrite & ~error_start;

    always_ff @(posedge hclk) begin
        write_pending <= write_accept;
    end

    // A data phase cut by the reset writes nothing
    assign write_commit = write_pending & hresetn;

    always_ff @(posedge hclk) begin
        if (write_accept) begin
            write_word <= address_word;
        end
    end

    // Two-cycle ERROR response
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
        end else if (error_start) begin
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
        end else if (!hreadyout_q) begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b1;
        end else begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
        end
    end

    // The pin forces the idle response from the moment hresetn falls,
    // ahead of the first hclk edge of the reset.
    assign ahb_hreadyout = hreadyout_q | ~hresetn;
    assign ahb_hresp     = hresp_q & hresetn;
    assign ahb_hrdata    = hrdata_q;

    // ------------------------------------------------------------------------
    // Apply request
    // ------------------------------------------------------------------------

    logic                clear_registers;
    logic                apply_start;
    logic                apply_done;
    logic [31:0]         apply_time_q;
    logic [CHANNELS-1:0] apply_mask_q;
    logic                apply_coef_q;

    assign apply_start = apply_starting;
    assign apply_done  = req_q & ack_sync;

    // The request drops at the first edge of the reset. Registers are
    // cleared only once neither the request nor the acknowledge is up, so a
    // destination still loading never sees its staged data change.
    assign clear_registers = hreset_active & ~req_q & ~ack_sync;

    always_ff @(posedge hclk) begin
        if (apply_start) begin
            req_q <= 1'b1;
        end else if (hreset_active || ack_sync) begin
            req_q <= 1'b0;
        end
    end

    assign apply_req = req_q;

    // Writes take priority over the clear, which can still be running in
    // the two synchronizer cycles after the release.
    always_ff @(posedge hclk) begin
        if (write_commit && write_word == WORD_APPLY) begin
            apply_mask_q <= ahb_hwdata[CHANNELS-1:0];
            apply_coef_q <= ahb_hwdata[8];
        end else if (clear_registers) begin
            apply_mask_q <= '0;
            apply_coef_q <= 1'b0;
        end
    end

    assign apply_mask = apply_mask_q;
    assign apply_coef = apply_coef_q;

    // APPLY_TIME is held by the core while its acknowledge is up
    logic clk_apply_time;

    ddc_clock_gate u_gate_apply_time (
        .clk       (hclk),
        .rst       (clear_registers),
        .enable    (apply_done & hreset_n_sync),
        .scan_en   (scan_en),
        .clk_gated (clk_apply_time)
    );

    always_ff @(posedge clk_apply_time) begin
        if (clear_registers) begin
            apply_time_q <= 32'd0;
        end else begin
            apply_time_q <= apply_time;
        end
    end

    // ------------------------------------------------------------------------
    // Staging banks
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < CHANNELS; c++) begin : channel_bank
        logic [31:0] freq_q;
        logic [31:0] phase_q;
        logic [15:0] ampl_q;
        logic [31:0] delay_q;
        logic [31:0] baseline_q;
        logic [31:0] thresh_q;
        logic [17:0] record_q;
        logic [1:0]  ctrl_q;
        logic        write_channel;
        logic       clk_freq;
        logic       clk_phase;
        logic       clk_ampl;
        logic       clk_delay;
        logic       clk_baseline;
        logic       clk_thresh;
        logic       clk_record;

        logic        write_freq;
        logic        write_phase;
        logic        write_ampl;
        logic        write_delay;
        logic        write_baseline;
        logic        write_thresh;
        logic        write_record;

        assign write_channel  = write_commit & (write_word[9:3] == 7'h08 + 7'(c));
        assign write_freq     = write_channel & (write_word[2:0] == CHANNEL_FREQ);
        assign write_phase    = write_channel & (write_word[2:0] == CHANNEL_PHASE);
        assign write_ampl     = write_channel & (write_word[2:0] == CHANNEL_AMPL);
        assign write_delay    = write_channel & (write_word[2:0] == CHANNEL_DELAY);
        assign write_baseline = write_channel & (write_word[2:0] == CHANNEL_BASELINE);
        assign write_thresh   = write_channel & (write_word[2:0] == CHANNEL_THRESH);
        assign write_record   = write_channel & (write_word[2:0] == CHANNEL_RECORD);

        ddc_clock_gate u_gate_freq (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_freq),
            .scan_en   (scan_en),
            .clk_gated (clk_freq)
        );

        ddc_clock_gate u_gate_phase (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_phase),
            .scan_en   (scan_en),
            .clk_gated (clk_phase)
        );

        ddc_clock_gate u_gate_ampl (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_ampl),
            .scan_en   (scan_en),
            .clk_gated (clk_ampl)
        );

        ddc_clock_gate u_gate_delay (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_delay),
            .scan_en   (scan_en),
            .clk_gated (clk_delay)
        );

        ddc_clock_gate u_gate_baseline (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_baseline),
            .scan_en   (scan_en),
            .clk_gated (clk_baseline)
        );

        ddc_clock_gate u_gate_thresh (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_thresh),
            .scan_en   (scan_en),
            .clk_gated (clk_thresh)
        );

        ddc_clock_gate u_gate_record (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_record),
            .scan_en   (scan_en),
            .clk_gated (clk_record)
        );

        // Each gated bank clocks only on its write or on the clear
        always_ff @(posedge clk_freq) begin
            freq_q <= write_freq ? ahb_hwdata : 32'd0;
        end

        always_ff @(posedge clk_phase) begin
            phase_q <= write_phase ? ahb_hwdata : 32'd0;
        end

        always_ff @(posedge clk_ampl) begin
            ampl_q <= write_ampl ? ahb_hwdata[15:0] : 16'd0;
        end

        always_ff @(posedge clk_delay) begin
            delay_q <= write_delay ? ahb_hwdata : 32'd0;
        end

        always_ff @(posedge clk_baseline) begin
            baseline_q <= write_baseline ? ahb_hwdata : 32'd0;
        end

        always_ff @(posedge clk_thresh) begin
            thresh_q <= write_thresh ? ahb_hwdata : 32'd0;
        end

        always_ff @(posedge clk_record) begin
            record_q <= write_record ? {ahb_hwdata[24:16], ahb_hwdata[8:0]} : 18'd0;
        end

        assign stage_freq[c]       = freq_q;
        assign stage_phase[c]      = phase_q;
        assign stage_ampl[c]       = ampl_q;
        assign stage_delay[c]      = delay_q;
        assign stage_base_i[c]     = baseline_q[15:0];
        assign stage_base_q[c]     = baseline_q[31:16];
        assign stage_thresh[c]     = thresh_q;
        assign stage_pre_pairs[c]  = record_q[8:0];
        assign stage_post_pairs[c] = record_q[17:9];

        // CTRL is too narrow to pay for a gate
        always_ff @(posedge hclk) begin
            if (write_channel && write_word[2:0] == CHANNEL_CTRL) begin
                ctrl_q <= ahb_hwdata[1:0];
            end else if (clear_registers) begin
                ctrl_q <= 2'd0;
            end
        end

        assign stage_ctrl[c] = ctrl_q;
    end

    for (genvar j = 0; j < 16; j++) begin : coef_bank
        logic        clk_coef;
        logic        write_coef;
        logic [17:0] coef_q;

        assign write_coef = write_commit & (write_word == 10'h010 + 10'(j));

        ddc_clock_gate u_gate_coef (
            .clk       (hclk),
            .rst       (clear_registers),
            .enable    (write_coef),
            .scan_en   (scan_en),
            .clk_gated (clk_coef)
        );

        always_ff @(posedge clk_coef) begin
            coef_q <= write_coef ? ahb_hwdata[17:0] : 18'd0;
        end

        assign stage_coef[j] = coef_q;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] register_value;
    logic [31:0] read_value;
    logic        forward_write;
    logic [2:0]  read_channel;

    assign read_channel = address_word[5:3];

    always_comb begin
        register_value = 32'd0;
        if (address_word == WORD_ID) begin
            register_value = ID_VALUE;
        end else if (address_word == WORD_STATUS) begin
            register_value = {30'd0, core_reset_sync, busy};
        end else if (address_word == WORD_APPLY) begin
            register_value = {23'd0, apply_coef_q, 8'(apply_mask_q)};
        end else if (address_word == WORD_APPLY_TIME) begin
            register_value = apply_time_q;
        end else if (is_coef(address_word)) begin
            register_value = {14'd0, stage_coef[address_word[3:0]]};
        end else if (is_channel(address_word)) begin
            case (address_word[2:0])
                CHANNEL_FREQ:     register_value = stage_freq[read_channel];
                CHANNEL_PHASE:    register_value = stage_phase[read_channel];
                CHANNEL_AMPL:     register_value = {16'd0, stage_ampl[read_channel]};
                CHANNEL_DELAY:    register_value = stage_delay[read_channel];
                CHANNEL_CTRL:     register_value = {30'd0, stage_ctrl[read_channel]};
                CHANNEL_BASELINE: register_value = {stage_base_q[read_channel], stage_base_i[read_channel]};
                CHANNEL_THRESH:   register_value = stage_thresh[read_channel];
                default:          register_value = {7'd0, stage_post_pairs[read_channel], 7'd0, stage_pre_pairs[read_channel]};
            endcase
        end
    end

    // A read right behind a write to the same word returns the new value,
    // which is still on ahb_hwdata during the read's address phase.
    assign forward_write = write_commit & (write_word == address_word) & (write_bits(address_word) != 32'd0);
    assign read_value    = forward_write ? (ahb_hwdata & write_bits(address_word)) : register_value;

    always_ff @(posedge hclk) begin
        if (read_accept) begin
            hrdata_q <= read_value;
        end else if (!hresetn) begin
            hrdata_q <= 32'd0;
        end
    end

endmodule
