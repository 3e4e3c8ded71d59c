// ============================================================================
// xprop_tb.sv
// Control outputs known after reset, from unknown state
// ============================================================================

`timescale 1ps/1ps

module xprop_tb;

    localparam int CORE_PERIOD    = 714;
    localparam int CORE_HALF      = CORE_PERIOD / 2;
    localparam int HCLK_PERIOD    = 4000;
    localparam int HCLK_HALF      = HCLK_PERIOD / 2;
    localparam int CORE_HOLD      = 8;
    localparam int HCLK_HOLD      = 32;
    localparam int RUN_CYCLES     = 600;
    localparam int STROBE_OFFSET  = 100;
    localparam int DRIVE_OFFSET   = 500;
    localparam int OUTPUTS        = 11;

    localparam logic [23:0] ID_PREFIX = 24'h5DDC_01;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------

    logic        clk_core      = 1'b0;
    logic        rst_core_n;
    logic [15:0] adc_i         = 16'd0;
    logic [15:0] adc_q         = 16'd0;
    logic [15:0] dac_i;
    logic [15:0] dac_q;
    logic        adc_clk;
    logic [63:0] frame_data;
    logic        frame_valid;
    logic        frame_first;
    logic        clk_div4_out;
    logic        hclk          = 1'b0;
    logic        hresetn;
    logic        ahb_hsel      = 1'b0;
    logic [11:0] ahb_haddr     = 12'd0;
    logic [1:0]  ahb_htrans    = 2'd0;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic [17:0] scan_out;

    // Top module of the level, named by the check script
    `DDC_TOP dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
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
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (18'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks and ADC samples
    // ------------------------------------------------------------------------

    always #CORE_HALF clk_core = ~clk_core;
    always #HCLK_HALF hclk = ~hclk;

    always @(posedge clk_core) begin
        adc_i <= adc_i + 16'h3B1D;
        adc_q <= adc_q - 16'h1F07;
    end

    int core_edges = 0;
    int hclk_edges = 0;

    always @(posedge clk_core) core_edges++;
    always @(posedge hclk) hclk_edges++;

    // ------------------------------------------------------------------------
    // Checked outputs
    // ------------------------------------------------------------------------

    // Each output is checked from the moment its reset has acted
    typedef enum int {
        FROM_START,
        FROM_CORE_ASSERT,
        FROM_CORE_THIRD_EDGE,
        FROM_CORE_RELEASE,
        FROM_AHB_ASSERT
    } start_kind;

    string     output_name [OUTPUTS] = '{"adc_clk", "scan_out", "dac_i", "dac_q", "frame_valid",
                                         "clk_div4_out", "frame_first", "ahb_hreadyout",
                                         "ahb_hresp", "ahb_hrdata", "frame_data"};
    start_kind output_start[OUTPUTS] = '{FROM_START, FROM_START, FROM_CORE_ASSERT, FROM_CORE_ASSERT,
                                         FROM_CORE_ASSERT, FROM_CORE_THIRD_EDGE, FROM_CORE_RELEASE,
                                         FROM_AHB_ASSERT, FROM_AHB_ASSERT, FROM_START, FROM_START};
    // ahb_hrdata and frame_data carry data and are only reported
    bit        output_control[OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0};

    bit        started    [OUTPUTS];
    int        start_core [OUTPUTS];
    int        start_hclk [OUTPUTS];
    int        known_core [OUTPUTS];
    int        samples    [OUTPUTS];
    int        unknowns   [OUTPUTS];

    bit core_asserted      = 1'b0;
    bit core_edge_in_reset = 1'b0;
    int core_reset_edges   = 0;
    bit core_released      = 1'b0;
    bit ahb_asserted       = 1'b0;
    int errors             = 0;

    task automatic report_error(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR  t=%0t  %s", $time, text);
        end
    endtask

    function automatic bit output_known(input int index);
        case (index)
            0:       return !$isunknown(adc_clk);
            1:       return !$isunknown(scan_out);
            2:       return !$isunknown(dac_i);
            3:       return !$isunknown(dac_q);
            4:       return !$isunknown(frame_valid);
            5:       return !$isunknown(clk_div4_out);
            6:       return !$isunknown(frame_first);
            7:       return !$isunknown(ahb_hreadyout);
            8:       return !$isunknown(ahb_hresp);
            9:       return !$isunknown(ahb_hrdata);
            default: return !$isunknown(frame_data);
        endcase
    endfunction

    function automatic bit start_reached(input start_kind kind);
        case (kind)
            FROM_START:        return 1'b1;
            FROM_CORE_ASSERT:  return core_asserted;
            FROM_CORE_THIRD_EDGE: return core_reset_edges >= 3;
            FROM_CORE_RELEASE: return core_released;
            default:           return ahb_asserted;
        endcase
    endfunction

    // The dividers stop by the third clk_core edge of the core reset, and only
    // then are the divided clocks known from any start state
    always @(posedge clk_core) begin
        if (core_asserted) begin
            core_edge_in_reset <= 1'b1;
            core_reset_edges   <= core_reset_edges + 1;
        end
    end

    // Registers without an asynchronous clear are checked once the
    // sequencer has released the domain resets
    always @(negedge clk_core) begin
        if (core_edge_in_reset && rst_core_n === 1'b1
            && {dut.u_clkgen.rst_core, dut.u_clkgen.rst_div2, dut.u_clkgen.rst_div4} === 3'b000) begin
            core_released <= 1'b1;
        end
    end

    // Strobes off every clock edge, in both phases of clk_core and hclk
    task automatic strobe();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (!started[index] && start_reached(output_start[index])) begin
                started[index]    = 1'b1;
                start_core[index] = core_edges;
                start_hclk[index] = hclk_edges;
                known_core[index] = -1;
            end
            if (started[index] && known_core[index] < 0 && output_known(index)) begin
                known_core[index] = core_edges;
            end
            if (started[index]) begin
                samples[index]++;
                if (output_control[index] && !output_known(index)) begin
                    if (unknowns[index] == 0) begin
                        report_error($sformatf("%s is unknown after clk_core edge %0d", output_name[index], core_edges));
                    end else begin
                        errors++;
                    end
                    unknowns[index]++;
                end
            end
        end

        // Values fixed by the reset and an idle engine
        if (core_asserted) begin
            if (dac_i !== 16'd0 || dac_q !== 16'd0) begin
                report_error("dac_i or dac_q is not 0 with no channel live");
            end
            if (frame_valid !== 1'b0) begin
                report_error("frame_valid is not 0 with no channel enabled");
            end
        end
        if (ahb_asserted && hresetn === 1'b0) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                report_error("AHB response is not OKAY and ready during hresetn");
            end
        end
    endtask

    initial #2 strobe();
    always @(posedge clk_core) #(STROBE_OFFSET) strobe();
    always @(negedge clk_core) #(STROBE_OFFSET) strobe();
    always @(posedge hclk) #(HCLK_HALF / 2) strobe();
    always @(negedge hclk) #(HCLK_HALF / 2) strobe();

    // ------------------------------------------------------------------------
    // AHB reads
    // ------------------------------------------------------------------------

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge hclk);
        #(DRIVE_OFFSET);
        ahb_hsel   = 1'b1;
        ahb_haddr  = address;
        ahb_htrans = 2'b10;
        @(posedge hclk);
        #(DRIVE_OFFSET);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        @(posedge hclk);
        data = ahb_hrdata;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            report_error($sformatf("read of 0x%03h is not OKAY", address));
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;
        ahb_read(address, data);
        if (data !== expected) begin
            report_error($sformatf("read of 0x%03h gives %h, expected %h", address, data, expected));
        end
        $display("read 0x%03h  %h", address, data);
    endtask

    // ID with the channel count in its low byte
    task automatic expect_id();
        logic [31:0] data;
        ahb_read(12'h000, data);
        if (data[31:8] !== ID_PREFIX || data[7:0] < 8'd2 || data[7:0] > 8'd5) begin
            report_error($sformatf("read of 0x000 gives %h, expected %h0N with N in 2..5", data, ID_PREFIX));
        end
        $display("read 0x000  %h", data);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    function automatic string pad(input string text, input int width);
        string result = text;
        while (result.len() < width) result = {result, " "};
        return result;
    endfunction

    // Both resets fall shortly after time 0, so the asynchronous clears see
    // an edge from the unknown start
    initial begin
        rst_core_n = 1'bx;
        #1;
        rst_core_n    = 1'b0;
        core_asserted = 1'b1;
        repeat (CORE_HOLD) @(posedge clk_core);
        #(CORE_HALF / 3);
        rst_core_n = 1'b1;
    end

    initial begin
        hresetn = 1'bx;
        #1;
        hresetn      = 1'b0;
        ahb_asserted = 1'b1;
        repeat (HCLK_HOLD) @(posedge hclk);
        #(DRIVE_OFFSET);
        hresetn = 1'b1;

        expect_id();
        expect_read(12'h004, 32'd0);
        expect_read(12'h108, 32'd0);
        expect_read(12'h0FC, 32'd0);
    end

    initial begin
        int controls;
        controls = 0;
        #(CORE_PERIOD * (CORE_HOLD + RUN_CYCLES));
        $display("%s  %s  %s  %s  unknown", pad("output", 14), pad("checked after edges", 24),
                 pad("known after", 14), pad("samples", 8));
        for (int index = 0; index < OUTPUTS; index++) begin
            if (!started[index]) begin
                report_error($sformatf("%s was never checked", output_name[index]));
                continue;
            end
            $display("%s  clk_core %4d  hclk %4d  %s  %s  %s", pad(output_name[index], 14),
                     start_core[index], start_hclk[index],
                     pad((known_core[index] < 0) ? "never" : $sformatf("clk_core %0d", known_core[index]), 14),
                     pad($sformatf("%0d", samples[index]), 8),
                     output_control[index] ? $sformatf("%0d", unknowns[index]) : "data, not checked");
            controls += output_control[index];
        end
        $display("clk_core cycles %0d  hclk cycles %0d", core_edges, hclk_edges);
        if (errors == 0) begin
            $display("xprop: %0d control outputs known after reset, no errors", controls);
        end else begin
            $error("xprop: %0d errors", errors);
        end
        $finish;
    end

endmodule
