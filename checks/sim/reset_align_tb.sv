// ============================================================================
// reset_align_tb.sv
// Divider alignment and reset release after core resets
// ============================================================================

`timescale 1ps/1ps

module reset_align_tb;

    localparam int CORE_PERIOD   = 714;
    localparam int CORE_HALF     = CORE_PERIOD / 2;
    localparam int HCLK_HALF     = 2000;
    localparam int ALIGN_LIMIT   = 8;
    localparam int RELEASE_EDGE  = 8;
    localparam int RUN_CYCLES    = 400;
    localparam int RESETS        = 3;

    // Hold in clk_core cycles, offsets in ps after a clk_core rising edge
    localparam int HOLD_CYCLES   [RESETS] = '{12, 8, 8};
    localparam int ASSERT_SHIFT  [RESETS] = '{0, 500, 90};
    localparam int RELEASE_SHIFT [RESETS] = '{200, 61, 650};

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------

    logic        clk_core     = 1'b0;
    logic        rst_core_n;
    logic        hclk         = 1'b0;
    logic        hresetn;
    logic [15:0] dac_i;
    logic [15:0] dac_q;
    logic        adc_clk;
    logic [63:0] frame_data;
    logic        frame_valid;
    logic        frame_first;
    logic        clk_div4_out;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic [17:0] scan_out;

    // Top module of the level, named by the check script
    `DDC_TOP dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .adc_i         (16'd0),
        .adc_q         (16'd0),
        .dac_i         (dac_i),
        .dac_q         (dac_q),
        .adc_clk       (adc_clk),
        .frame_data    (frame_data),
        .frame_valid   (frame_valid),
        .frame_first   (frame_first),
        .frame_ready   (1'b1),
        .clk_div4_out  (clk_div4_out),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (18'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk_core rises at CORE_HALF + k x CORE_PERIOD, which numbers its edges
    always #CORE_HALF clk_core = ~clk_core;
    always #HCLK_HALF hclk = ~hclk;

    function automatic int core_edge_index(input longint at);
        return int'((at - CORE_HALF) / CORE_PERIOD);
    endfunction

    function automatic bit on_core_edge(input longint at);
        return (at >= CORE_HALF) && ((at - CORE_HALF) % CORE_PERIOD == 0);
    endfunction

    // ------------------------------------------------------------------------
    // Observation state
    // ------------------------------------------------------------------------

    int errors         = 0;
    int reset_number   = -1;
    bit in_reset       = 1'b0;
    bit reset_acted    = 1'b0;
    int sample_edge    = -1;
    int first_div2     = -1;
    int first_div4     = -1;
    int first_div4_out = -1;
    int last_div2      = -1;
    int last_div4      = -1;
    int last_div4_out  = -1;
    int div4_edges     = 0;
    int release_edge   = -1;
    int stop_edge      = -1;
    int reset_edges    = 0;
    int worst_align    = 0;

    task automatic report_error(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR  reset %0d  t=%0t  %s", reset_number, $time, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset sampling
    // ------------------------------------------------------------------------

    // rst_core_n only moves between clk_core edges, so sampling here is safe
    always @(posedge clk_core) begin
        if (in_reset) begin
            reset_acted <= 1'b1;
            reset_edges <= reset_edges + 1;
        end
        if (!in_reset && sample_edge < 0 && rst_core_n === 1'b1) begin
            sample_edge = core_edge_index($time);
        end
    end

    // ------------------------------------------------------------------------
    // Divided clock edges
    // ------------------------------------------------------------------------

    task automatic divided_edge(input string name, input int period, ref int first, ref int last);
        int edge_index;
        if (!on_core_edge($time)) begin
            report_error($sformatf("%s rises off a clk_core rising edge", name));
            return;
        end
        edge_index = core_edge_index($time);
        // The dividers still count at the first clk_core edge of a reset
        if (in_reset && stop_edge >= 0 && edge_index == stop_edge) begin
            last = edge_index;
            return;
        end
        if (in_reset || sample_edge < 0 || edge_index <= sample_edge) begin
            report_error($sformatf("%s rises while the core reset is held", name));
            return;
        end
        if (first < 0) begin
            first = edge_index;
        end else if (edge_index - last != period) begin
            report_error($sformatf("%s rises %0d clk_core edges after its last rise, not %0d",
                                   name, edge_index - last, period));
        end
        last = edge_index;
    endtask

    always @(posedge dut.u_clkgen.clk_div2) begin
        if (dut.u_clkgen.clk_div2 === 1'b1) begin
            divided_edge("clk_div2", 2, first_div2, last_div2);
        end
    end

    always @(posedge dut.u_clkgen.clk_div4) begin
        if (dut.u_clkgen.clk_div4 === 1'b1) begin
            divided_edge("clk_div4", 4, first_div4, last_div4);
            div4_edges++;
        end
    end

    always @(posedge clk_div4_out) begin
        if (clk_div4_out === 1'b1) begin
            divided_edge("clk_div4_out", 4, first_div4_out, last_div4_out);
        end
    end

    // ------------------------------------------------------------------------
    // Mid-cycle levels
    // ------------------------------------------------------------------------

    // Levels settle by the falling edge of clk_core. The value after rising
    // edge n is checked here against the edge count of the release.
    always @(negedge clk_core) begin
        int edge_index;
        int time_base;
        edge_index = core_edge_index($time - CORE_HALF);

        // The dividers stop at the second clk_core edge of a reset and let a
        // clk_div4 high phase that has begun run to its end, so the divided
        // clocks are low from the third edge on
        if (in_reset && reset_edges == 2 && last_div4 == stop_edge && last_div4 >= 0) begin
            if (dut.u_clkgen.clk_div4 !== 1'b1) begin
                report_error("clk_div4 cut short by the core reset");
            end
        end

        if (in_reset && reset_edges >= 3) begin
            if (dut.u_clkgen.clk_div2 !== 1'b0 || dut.u_clkgen.clk_div4 !== 1'b0 || clk_div4_out !== 1'b0) begin
                report_error("a divided clock is not low while rst_core_n is held");
            end
        end

        if (reset_acted && (!in_reset || reset_edges >= 3)) begin
            if ($isunknown({dut.u_clkgen.clk_div2, dut.u_clkgen.clk_div4, clk_div4_out})) begin
                report_error("a divided clock is unknown");
            end
            if (clk_div4_out !== dut.u_clkgen.clk_div4) begin
                report_error("clk_div4_out differs from clk_div4");
            end
        end

        if (!in_reset && first_div4 >= 0) begin
            if (div4_edges < RELEASE_EDGE) begin
                if ({dut.u_clkgen.rst_core, dut.u_clkgen.rst_div2, dut.u_clkgen.rst_div4} !== 3'b111) begin
                    report_error($sformatf("a domain reset is released after clk_div4 edge %0d", div4_edges));
                end
            end else begin
                if (release_edge < 0) begin
                    release_edge = last_div4;
                end
                if ({dut.u_clkgen.rst_core, dut.u_clkgen.rst_div2, dut.u_clkgen.rst_div4} !== 3'b000) begin
                    report_error($sformatf("a domain reset is still held after clk_div4 edge %0d", div4_edges));
                end

                // Time base, T = 0 at the release edge
                time_base = edge_index - release_edge;
                if (dut.u_clkgen.core_count !== 6'(time_base % 64)) begin
                    report_error($sformatf("core_count %0d at T = %0d", dut.u_clkgen.core_count, time_base));
                end
                if (dut.u_clkgen.div2_count !== 5'((time_base / 2) % 32)) begin
                    report_error($sformatf("div2_count %0d at T = %0d", dut.u_clkgen.div2_count, time_base));
                end
                if (dut.u_clkgen.div4_count !== 4'((time_base / 4) % 16)) begin
                    report_error($sformatf("div4_count %0d at T = %0d", dut.u_clkgen.div4_count, time_base));
                end
                if (dut.u_clkgen.frame_time !== 32'(time_base / 64)) begin
                    report_error($sformatf("frame_time %0d at T = %0d", dut.u_clkgen.frame_time, time_base));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic summarize();
        int align_div2;
        int align_div4;
        int align_div4_out;
        if (first_div2 < 0 || first_div4 < 0 || first_div4_out < 0) begin
            report_error("a divided clock never rose after the release");
            return;
        end
        if (first_div2 != first_div4) begin
            report_error("clk_div2 and clk_div4 do not start on the same clk_core edge");
        end
        if (release_edge < 0) begin
            report_error("the domain resets were never released");
        end
        align_div2     = first_div2 - sample_edge;
        align_div4     = first_div4 - sample_edge;
        align_div4_out = first_div4_out - sample_edge;
        if (align_div2 > worst_align) worst_align = align_div2;
        if (align_div4 > worst_align) worst_align = align_div4;
        if (align_div4_out > worst_align) worst_align = align_div4_out;
        if (align_div2 > ALIGN_LIMIT || align_div4 > ALIGN_LIMIT || align_div4_out > ALIGN_LIMIT) begin
            report_error($sformatf("first divided edge later than %0d clk_core cycles", ALIGN_LIMIT));
        end
        $display("reset %0d  sampled high at edge %0d  first rise clk_div2 +%0d  clk_div4 +%0d  clk_div4_out +%0d  release at clk_div4 edge %0d (+%0d)",
                 reset_number, sample_edge, align_div2, align_div4, align_div4_out,
                 RELEASE_EDGE, release_edge - sample_edge);
    endtask

    // AHB reset for its minimum length, the bus stays idle
    initial begin
        hresetn = 1'bx;
        #1;
        hresetn = 1'b0;
        repeat (32) @(posedge hclk);
        #100;
        hresetn = 1'b1;
    end

    initial begin
        rst_core_n = 1'bx;

        for (int index = 0; index < RESETS; index++) begin
            // Assert off the clock edges
            if (index == 0) begin
                #1;
            end else begin
                @(posedge clk_core);
                #(ASSERT_SHIFT[index]);
            end
            reset_number = index;
            rst_core_n   = 1'b0;
            in_reset       = 1'b1;
            reset_acted    = 1'b0;
            stop_edge      = ($time < CORE_HALF) ? 0 : core_edge_index($time) + 1;
            reset_edges    = 0;
            sample_edge    = -1;
            first_div2     = -1;
            first_div4     = -1;
            first_div4_out = -1;
            div4_edges     = 0;
            release_edge   = -1;

            repeat (HOLD_CYCLES[index]) @(posedge clk_core);
            #(RELEASE_SHIFT[index]);
            rst_core_n = 1'b1;
            in_reset   = 1'b0;

            repeat (RUN_CYCLES) @(posedge clk_core);
            summarize();
        end

        $display("divider_align_cycles %0d", worst_align);
        if (errors == 0) begin
            $display("reset_align: %0d resets checked, no errors", RESETS);
        end else begin
            $error("reset_align: %0d errors", errors);
        end
        $finish;
    end

endmodule
