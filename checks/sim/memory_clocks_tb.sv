// ============================================================================
// memory_clocks_tb.sv
// Memory clock gates against the memory accesses
// ============================================================================

`timescale 1ps/1ps

// Runs as a second top beside the engine's testbench and reaches the
// memory wrappers of its design by hierarchical names.
module memory_clocks_tb;

    localparam int CHANNELS  = ddc_tb_pkg::CHANNELS;
    localparam int BANKS     = 8;
    localparam int CAPTURES  = CHANNELS * BANKS;
    localparam int MEMORIES  = CAPTURES + 2 * CHANNELS;

    string  names        [MEMORIES];
    bit     started      [MEMORIES];
    longint input_edges  [MEMORIES];
    longint memory_edges [MEMORIES];
    longint accesses     [MEMORIES];
    longint held_edges   [MEMORIES];
    longint read_edges   [MEMORIES];
    int     errors       [MEMORIES];

    // ------------------------------------------------------------------------
    // Capture banks
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < CHANNELS; c++) begin : channel
        for (genvar b = 0; b < BANKS; b++) begin : bank
            localparam int INDEX = c * BANKS + b;

            initial names[INDEX] = $sformatf("channel[%0d].u_channel.u_capture.bank[%0d].u_bank.u_macro", c, b);

            memory_clock_monitor u_monitor (
                .name         (names[INDEX]),
                .clk_in       (ddc_engine_tb.dut.channel[c].u_channel.u_capture.bank[b].u_bank.clk),
                .clk_memory   (ddc_engine_tb.dut.channel[c].u_channel.u_capture.bank[b].u_bank.u_macro.clk),
                .access       (ddc_engine_tb.dut.channel[c].u_channel.u_capture.bank[b].u_bank.u_macro.ce_in),
                .unit_reset   (ddc_engine_tb.dut.channel[c].u_channel.u_capture.rst),
                .gate_reset   (ddc_engine_tb.dut.channel[c].u_channel.u_capture.bank[b].u_bank.u_gate.rst),
                .scan_en      (ddc_engine_tb.dut.channel[c].u_channel.u_capture.bank[b].u_bank.u_gate.scan_en),
                .clk_read     (1'b0),
                .started      (started[INDEX]),
                .input_edges  (input_edges[INDEX]),
                .memory_edges (memory_edges[INDEX]),
                .accesses     (accesses[INDEX]),
                .held_edges   (held_edges[INDEX]),
                .read_edges   (read_edges[INDEX]),
                .errors       (errors[INDEX])
            );
        end

        // --------------------------------------------------------------------
        // FIR histories, write clocks gated
        // --------------------------------------------------------------------

        localparam int HISTORY_A = CAPTURES + 2 * c;
        localparam int HISTORY_B = CAPTURES + 2 * c + 1;

        initial names[HISTORY_A] = $sformatf("channel[%0d].u_channel.u_fir.u_history_a.u_macro", c);
        initial names[HISTORY_B] = $sformatf("channel[%0d].u_channel.u_fir.u_history_b.u_macro", c);

        memory_clock_monitor #(.READ_PORT(1'b1)) u_history_a (
            .name         (names[HISTORY_A]),
            .clk_in       (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_a.clk),
            .clk_memory   (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_a.u_macro.wclk),
            .access       (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_a.u_macro.wen_in),
            .unit_reset   (ddc_engine_tb.dut.channel[c].u_channel.u_fir.rst),
            .gate_reset   (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_a.u_write_gate.rst),
            .scan_en      (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_a.u_write_gate.scan_en),
            .clk_read     (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_a.u_macro.rclk),
            .started      (started[HISTORY_A]),
            .input_edges  (input_edges[HISTORY_A]),
            .memory_edges (memory_edges[HISTORY_A]),
            .accesses     (accesses[HISTORY_A]),
            .held_edges   (held_edges[HISTORY_A]),
            .read_edges   (read_edges[HISTORY_A]),
            .errors       (errors[HISTORY_A])
        );

        memory_clock_monitor #(.READ_PORT(1'b1)) u_history_b (
            .name         (names[HISTORY_B]),
            .clk_in       (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_b.clk),
            .clk_memory   (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_b.u_macro.wclk),
            .access       (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_b.u_macro.wen_in),
            .unit_reset   (ddc_engine_tb.dut.channel[c].u_channel.u_fir.rst),
            .gate_reset   (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_b.u_write_gate.rst),
            .scan_en      (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_b.u_write_gate.scan_en),
            .clk_read     (ddc_engine_tb.dut.channel[c].u_channel.u_fir.u_history_b.u_macro.rclk),
            .started      (started[HISTORY_B]),
            .input_edges  (input_edges[HISTORY_B]),
            .memory_edges (memory_edges[HISTORY_B]),
            .accesses     (accesses[HISTORY_B]),
            .held_edges   (held_edges[HISTORY_B]),
            .read_edges   (read_edges[HISTORY_B]),
            .errors       (errors[HISTORY_B])
        );
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    function automatic string share(input longint part, input longint whole);
        if (whole == 0) begin
            return "-";
        end
        return $sformatf("%0.1f%%", 100.0 * real'(part) / real'(whole));
    endfunction

    function automatic string padded(input string text, input int width);
        string line;
        line = text;
        while (line.len() < width) begin
            line = {line, " "};
        end
        return line;
    endfunction

    // A memory that the run never clocked or accessed proves nothing, so
    // it fails.
    final begin
        longint total_input  [2];
        longint total_edges  [2];
        longint total_access [2];
        longint total_held   [2];
        string  totals       [2];
        int     failed;
        int     kind;
        bit     idle;

        total_input  = '{0, 0};
        total_edges  = '{0, 0};
        total_access = '{0, 0};
        total_held   = '{0, 0};
        totals       = '{"total, capture clk", "total, history wclk"};
        failed       = 0;

        // held: edges passed while the gate's reset or scan_en held it open
        $display("memory_clocks: %s %10s %10s %10s %8s %7s %10s", padded("memory", 52), "clk_in", "clk_pin",
                 "accesses", "held", "passed", "rclk");
        for (int m = 0; m < MEMORIES; m++) begin
            kind = m < CAPTURES ? 0 : 1;
            idle = !started[m] || input_edges[m] == 0 || accesses[m] == 0;
            if (idle) begin
                $error("memory_clocks: %s never saw its unit's reset or was never accessed", names[m]);
            end
            if (idle || errors[m] != 0) begin
                failed++;
            end
            total_input[kind]  += input_edges[m];
            total_edges[kind]  += memory_edges[m];
            total_access[kind] += accesses[m];
            total_held[kind]   += held_edges[m];
            $display("memory_clocks: %s %10d %10d %10d %8d %7s %10s%s", padded(names[m], 52), input_edges[m],
                     memory_edges[m], accesses[m], held_edges[m], share(memory_edges[m], input_edges[m]),
                     kind == 0 ? "-" : $sformatf("%0d", read_edges[m]),
                     errors[m] != 0 ? $sformatf("  %0d errors", errors[m]) : "");
        end
        for (kind = 0; kind < 2; kind++) begin
            $display("memory_clocks: %s %10d %10d %10d %8d %7s", padded(totals[kind], 52), total_input[kind],
                     total_edges[kind], total_access[kind], total_held[kind],
                     share(total_edges[kind], total_input[kind]));
        end

        if (failed == 0) begin
            $display("memory_clocks: PASS %0d memories", MEMORIES);
        end else begin
            $error("memory_clocks: %0d of %0d memories failed", failed, MEMORIES);
            $display("memory_clocks: FAIL %0d of %0d memories", failed, MEMORIES);
        end
    end

endmodule
