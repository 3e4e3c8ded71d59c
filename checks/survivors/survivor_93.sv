// ============================================================================
// survivor_93.sv
// clk_core idle count and gate enable, original against mutant
// ============================================================================

module survivor_93 (
`include "channel_inputs.svh"
);

    ddc_channel original (
        .*,
        .tone_i         (),
        .tone_q         (),
        .tone_live      (),
        .rec_request    (),
        .rec_changed    (),
        .rec_timestamp  (),
        .rec_pre_pairs  (),
        .rec_post_pairs (),
        .rec_data       ()
    );

    ddc_channel_mutant mutant (
        .*,
        .tone_i         (),
        .tone_q         (),
        .tone_live      (),
        .rec_request    (),
        .rec_changed    (),
        .rec_timestamp  (),
        .rec_pre_pairs  (),
        .rec_post_pairs (),
        .rec_data       ()
    );

    // First step
    logic first = 1'b1;

    always_ff @(posedge clk_core) begin
        first <= 1'b0;
    end

    // Relation between the copies
    // The mutant's count lies at or above the drain length while the
    // original's stands at its last value; any effective enable sets both to 0.
    localparam logic [4:0] DRAIN = 5'd24;
    localparam logic [4:0] LAST  = 5'd31;

    logic counts_related;

    assign counts_related = (original.idle_core == mutant.idle_core) ||
                            ((original.idle_core == LAST) && (mutant.idle_core >= DRAIN));

    // The capture's record_busy comes from a box in each copy. Both boxes are
    // the same capture with the same inputs as long as the clk_core gate
    // enables agree, which is what is proved, and record_busy is a register.
    always_comb begin
        assume (original.record_busy == mutant.record_busy);
        if (first) begin
            assume (rst_core);
        end else begin
            assert (original.enable_q == mutant.enable_q);
            assert (counts_related);
            assert (original.gate_core_open == mutant.gate_core_open);
        end
    end

    // The counts differ behind a shut gate, and the mutant's climbs
    always_comb begin
        if (!first) begin
            cover ((original.idle_core != mutant.idle_core) && !original.gate_core_open);
            cover ((original.idle_core != mutant.idle_core) && (mutant.idle_core == LAST - 5'd1));
        end
    end

endmodule
