// ============================================================================
// scan_shift_tb.sv
// Pattern shift through every scan chain of the netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

    import scan_chains_pkg::*;

    localparam int PERIOD = 10000;
    localparam int MARGIN = 48;

    function automatic int longest();
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > result) result = LENGTH[chain];
        end
        return result;
    endfunction

    localparam int CYCLES = longest() + MARGIN;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------

    logic               clk_core = 1'b1;
    logic               hclk     = 1'b1;
    logic [CHAINS-1:0]  scan_in  = '0;
    wire  [CHAINS-1:0]  scan_out;
    wire  [15:0]        dac_i;
    wire  [15:0]        dac_q;
    wire                adc_clk;
    wire  [63:0]        frame_data;
    wire                frame_valid;
    wire                frame_first;
    wire                clk_div4_out;
    wire                ahb_hreadyout;
    wire  [31:0]        ahb_hrdata;
    wire                ahb_hresp;

    // Resets stay inactive, so the scan bypass of the synchronizers keeps
    // every asynchronous clear released during the shift. DDC_TOP is the
    // level's top module, named by the check script.
    `DDC_TOP dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .adc_i         (16'd0),
        .adc_q         (16'd0),
        .dac_i         (dac_i),
        .dac_q         (dac_q),
        .adc_clk       (adc_clk),
        .frame_data    (frame_data),
        .frame_valid   (frame_valid),
        .frame_first   (frame_first),
        .frame_ready   (1'b0),
        .clk_div4_out  (clk_div4_out),
        .hclk          (hclk),
        .hresetn       (1'b1),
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
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both shift clocks at 10 ns, in phase. They start high, so the first
    // falling edge comes before any rising edge.
    always #(PERIOD / 2) clk_core = ~clk_core;
    always #(PERIOD / 2) hclk = ~hclk;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    bit   pattern  [CHAINS][CYCLES];
    int   shifted  [CHAINS];
    int   mismatch [CHAINS];
    int   errors = 0;
    logic [31:0] lfsr = 32'hACE1_2357;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            shifted[chain]  = -1;
            mismatch[chain] = 0;
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][cycle] = lfsr[0];
            end
        end

        // Bit n goes in before rising edge n + 1. After k edges the chain
        // output holds bit k - LENGTH, inverted by an odd number of flops.
        for (int edges = 0; edges < CYCLES; edges++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shifted[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    shifted[chain] = edges;
                end
                if (edges >= LENGTH[chain]) begin
                    if (scan_out[chain] !== (pattern[chain][edges - LENGTH[chain]] ^ INVERT[chain])) begin
                        if (mismatch[chain] == 0) begin
                            $display("ERROR  chain %0d  after %0d edges  out %b  expected %b",
                                     chain, edges, scan_out[chain],
                                     pattern[chain][edges - LENGTH[chain]] ^ INVERT[chain]);
                        end
                        mismatch[chain]++;
                        errors++;
                    end
                end
                scan_in[chain] = pattern[chain][edges];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  length %0d  mismatches %0d", chain, shifted[chain], mismatch[chain]);
            if (shifted[chain] != LENGTH[chain]) begin
                errors++;
            end
        end
        if (errors == 0) begin
            $display("scan_shift: %0d chains shifted over %0d cycles, no errors", CHAINS, CYCLES);
        end else begin
            $error("scan_shift: %0d errors", errors);
        end
        $finish;
    end

endmodule
