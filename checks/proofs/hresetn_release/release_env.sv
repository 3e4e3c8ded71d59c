// ============================================================================
// release_env.sv
// Bus, clock and reset around two register copies
// ============================================================================

module release_env #(
    parameter int CHANNELS = 3
) (
    input logic        hresetn_next,
    input logic [3:0]  early_choice,
    input logic        ahb_hsel,
    input logic [11:0] ahb_haddr,
    input logic [1:0]  ahb_htrans,
    input logic        ahb_hwrite,
    input logic [2:0]  ahb_hsize,
    input logic [31:0] ahb_hwdata,
    input logic        ahb_hready,
    input logic        core_in_reset,
    input logic        apply_ack,
    input logic [31:0] apply_time
);

    localparam int RESET_CYCLES = 32;

    // ------------------------------------------------------------------------
    // Clock and reset pin
    // ------------------------------------------------------------------------

    // hclk changes at every solver step, one step per phase
    reg hclk = 1'b0;

    always @($global_clock) begin
        hclk <= !hclk;
    end

    // The pin starts low and changes only on a rising hclk edge
    reg hresetn = 1'b0;

    always @(posedge hclk) begin
        hresetn <= hresetn_next;
    end

    // Low cycles so far, and high cycles since the last release
    reg [5:0] low_cycles  = 6'd0;
    reg [2:0] high_cycles = 3'd0;

    always @(posedge hclk) begin
        if (hresetn) begin
            low_cycles <= 6'd0;
        end else if (low_cycles != 6'd63) begin
            low_cycles <= low_cycles + 6'd1;
        end
    end

    always @(posedge hclk) begin
        if (!hresetn) begin
            high_cycles <= 3'd0;
        end else if (high_cycles != 3'd7) begin
            high_cycles <= high_cycles + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Inputs held between rising edges
    // ------------------------------------------------------------------------

    wire [90:0] inputs = {hresetn_next, early_choice, ahb_hsel, ahb_haddr, ahb_htrans,
                          ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, core_in_reset,
                          apply_ack, apply_time};
    reg  [90:0] inputs_past;
    reg         past_valid = 1'b0;

    always @($global_clock) begin
        inputs_past <= inputs;
        past_valid  <= 1'b1;
    end

    always @* begin
        if (past_valid && !hclk) begin
            assume (inputs == inputs_past);
        end
    end

    // ------------------------------------------------------------------------
    // Reset length and bus during reset
    // ------------------------------------------------------------------------

    always @* begin
        if (!hresetn && hresetn_next) begin
            assume (low_cycles >= RESET_CYCLES - 1);
        end
    end

    // AHB-Lite has the master drive IDLE while HRESETn is low. The bad twin
    // lifts the rule in the last reset cycle, where the two copies differ.
`ifdef TRANSFER_AT_RELEASE
    always @* begin
        if (!hresetn && !hresetn_next) begin
            assume (!(ahb_hsel && ahb_htrans[1]));
        end
    end
`else
    always @* begin
        if (!hresetn) begin
            assume (!(ahb_hsel && ahb_htrans[1]));
        end
    end
`endif

    // Every split use misses hold at once, unless each may miss on its own
`ifndef PARTIAL_MISS
    always @* begin
        assume (early_choice == 4'hF);
    end
`endif

    // ------------------------------------------------------------------------
    // Two copies
    // ------------------------------------------------------------------------

    wire        trigger;
    wire [CHANNELS*32-1:0] gold_stage_freq;

    // Both copies start from the same state. The miter asserts at every
    // step that no output and no register of the two differs.
    release_miter u_miter (
        .in_hclk          (hclk),
        .in_hresetn       (hresetn),
        .in_hresetn_next  (hresetn_next),
        .in_early_choice  (early_choice),
        .in_scan_mode     (1'b0),
        .in_scan_en       (1'b0),
        .in_ahb_hsel      (ahb_hsel),
        .in_ahb_haddr     (ahb_haddr),
        .in_ahb_htrans    (ahb_htrans),
        .in_ahb_hwrite    (ahb_hwrite),
        .in_ahb_hsize     (ahb_hsize),
        .in_ahb_hwdata    (ahb_hwdata),
        .in_ahb_hready    (ahb_hready),
        .in_core_in_reset (core_in_reset),
        .in_apply_ack     (apply_ack),
        .in_apply_time    (apply_time),
        .gold_stage_freq  (gold_stage_freq),
        .trigger          (trigger)
    );

    always @* begin
        if ($initstate) begin
            assume (!trigger);
        end
    end

    // ------------------------------------------------------------------------
    // Reach
    // ------------------------------------------------------------------------

    // A write to FREQ of channel 0 in the first cycle after a release lands
    reg first_cycle_write = 1'b0;

    always @(posedge hclk) begin
        if (hresetn && high_cycles == 3'd0) begin
            first_cycle_write <= ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite
                                 && ahb_haddr == 12'h100 && ahb_hsize == 3'd2;
        end
    end

    always @* begin
        cover (first_cycle_write && high_cycles == 3'd2 && gold_stage_freq[31:0] == 32'h5DDC_0001);
    end

endmodule
