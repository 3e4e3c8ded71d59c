// ============================================================================
// ddc_clkgen.sv
// Clock dividers, reset sequencer and time base
// ============================================================================

module ddc_clkgen (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_mode,

    output logic        clk_div2,
    output logic        clk_div4,
    output logic        core_reset_n_async,
    output logic        rst_core,
    output logic        rst_div2,
    output logic        rst_div4,
    output logic        core_in_reset,

    output logic [5:0]  core_count,
    output logic [4:0]  div2_count,
    output logic [3:0]  div4_count,
    output logic [31:0] frame_time
);

    localparam logic [2:0] HOLD_LAST = 3'd6;
    localparam logic [2:0] HOLD_DONE = 3'd7;

    logic       divider2;
    logic       divider4;
    logic       divider2_next;
    logic       divider4_next;
    logic       dividers_started;
    logic       dividers_enabled;
    logic       dividers_running;
    logic [2:0] hold_count;
    logic       hold_core;
    logic       hold_div2;
    logic       hold_div4;

    // ------------------------------------------------------------------------
    // Core reset synchronizer
    // ------------------------------------------------------------------------

    ddc_reset_sync u_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n_async)
    );

    // ------------------------------------------------------------------------
    // Dividers
    // ------------------------------------------------------------------------

    // The dividers stop and start on dividers_started, a clk_core register
    // that has already sampled the synchronizer output. The pin clears that
    // output at any moment against clk_core, so a metastable sample then has
    // a whole clk_core period to settle before it reaches a divided clock.
    always_ff @(posedge clk_core) begin
        dividers_started <= core_reset_n_async;
    end

    // Both dividers leave reset on one clk_core edge, so clk_div2 and
    // clk_div4 rise first together and every later rising edge of each
    // falls on a clk_core rising edge. Once stopped, clk_div4 still
    // completes a high phase that has begun.
    assign divider4_next = dividers_started ? (divider4 ^ ~divider2) : (divider4 & divider2);
    assign divider2_next = dividers_started & ~divider2;

    // Blocking assignments put the divided clock edges in the same
    // simulation step as the clk_core edge, before any register updates.
    // With nonblocking ones the divided-clock registers would sample the
    // new values of clk_core registers.
    /* verilator lint_off BLKSEQ */
    always_ff @(posedge clk_core) begin
        divider4 = divider4_next;
        divider2 = divider2_next;
    end
    /* verilator lint_on BLKSEQ */

    // Divider inputs never change while clk_core is low. The simulator
    // starts every event control once at time 0, which the check leaves out.
    always @(divider2_next or divider4_next) begin
        assert (clk_core || $time == 0)
            else $error("divider input changed while clk_core was low");
    end

    // dividers_running rises one clk_core edge after the first clk_div4
    // edge, so that no clk_div4 register samples it while it changes.
    always_ff @(posedge clk_core) begin
        dividers_enabled <= dividers_started;
        dividers_running <= dividers_enabled;
    end

    ddc_clock_mux u_mux_div2 (
        .clk_divided (divider2),
        .clk_bypass  (clk_core),
        .scan_mode   (scan_mode),
        .clk_out     (clk_div2)
    );

    ddc_clock_mux u_mux_div4 (
        .clk_divided (divider4),
        .clk_bypass  (clk_core),
        .scan_mode   (scan_mode),
        .clk_out     (clk_div4)
    );

    // ------------------------------------------------------------------------
    // Reset sequencer
    // ------------------------------------------------------------------------

    // dividers_running is still low at the first clk_div4 edge, which sets
    // the hold. The release comes at the 8th clk_div4 edge, edge T = 0.
    always_ff @(posedge clk_div4) begin
        if (!dividers_running) begin
            hold_count <= 3'd0;
        end else if (hold_count != HOLD_DONE) begin
            hold_count <= hold_count + 3'd1;
        end
    end

    always_ff @(posedge clk_div4) begin
        if (!dividers_running) begin
            hold_core <= 1'b1;
            hold_div2 <= 1'b1;
            hold_div4 <= 1'b1;
        end else if (hold_count == HOLD_LAST) begin
            hold_core <= 1'b0;
            hold_div2 <= 1'b0;
            hold_div4 <= 1'b0;
        end
    end

    // Domain resets, held from the pin while the dividers are stopped
    logic reset_pin;
    logic hold_core_reset;
    logic hold_div2_reset;
    logic hold_div4_reset;

    assign reset_pin       = ~rst_core_n;
    assign hold_core_reset = hold_core | ~dividers_running;
    assign hold_div2_reset = hold_div2 | ~dividers_running;
    assign hold_div4_reset = hold_div4 | ~dividers_running;

    ddc_bypass_mux u_bypass_core (
        .functional (hold_core_reset),
        .bypass     (reset_pin),
        .scan_mode  (scan_mode),
        .selected   (rst_core)
    );

    ddc_bypass_mux u_bypass_div2 (
        .functional (hold_div2_reset),
        .bypass     (reset_pin),
        .scan_mode  (scan_mode),
        .selected   (rst_div2)
    );

    ddc_bypass_mux u_bypass_div4 (
        .functional (hold_div4_reset),
        .bypass     (reset_pin),
        .scan_mode  (scan_mode),
        .selected   (rst_div4)
    );

    always_ff @(posedge clk_core) begin
        core_in_reset <= rst_core;
    end

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            core_count <= 6'd0;
        end else begin
            core_count <= core_count + 6'd1;
        end
    end

    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            div2_count <= 5'd0;
        end else begin
            div2_count <= div2_count + 5'd1;
        end
    end

    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            div4_count <= 4'd0;
        end else begin
            div4_count <= div4_count + 4'd1;
        end
    end

    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            frame_time <= 32'd0;
        end else if (div4_count == 4'd15) begin
            frame_time <= frame_time + 32'd1;
        end
    end

endmodule
