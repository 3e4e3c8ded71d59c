// ============================================================================
// survivor_18.sv
// clk_div2 gate enable of a channel, original against mutant
// ============================================================================

module survivor_18 (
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

    // Gate cell enables, with the reset that the wrapper adds
    logic original_div2_enable;
    logic mutant_div2_enable;

    assign original_div2_enable = original.gate_div2_open | rst_div2;
    assign mutant_div2_enable   = mutant.gate_div2_open | rst_div2;

    // The capture's record_busy comes from a box in each copy and is taken
    // as equal. That it stays equal rests on the refill of the filter
    // histories after a stop, which this proof does not cover.
    always_comb begin
        assume (original.record_busy == mutant.record_busy);
        if (first) begin
            assume (rst_core);
            assume (rst_div2);
            assume (rst_div4);
        end else begin
            assert (original.enable_q == mutant.enable_q);
            assert (original.idle_core == mutant.idle_core);
            assert (original.idle_div2 == mutant.idle_div2);
            assert (original.idle_div4 == mutant.idle_div4);
            assert (original.gate_core_open == mutant.gate_core_open);
            assert (original.gate_div4_open == mutant.gate_div4_open);
            if (original_div2_enable != mutant_div2_enable) begin
                assert (!original.effective_enable);
                assert (!apply_window);
            end
        end
    end

    // Both ways of differing: the mutant's gate shut in the drain, and open
    // once the drain is over
    always_comb begin
        if (!first) begin
            cover (original_div2_enable && !mutant_div2_enable);
            cover (!original_div2_enable && mutant_div2_enable);
        end
    end

endmodule
