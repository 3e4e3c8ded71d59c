// ============================================================================
// survivor_104_fir.sv
// FIR outputs while y_valid is high, original against mutant
// ============================================================================

module survivor_104_fir (
    input  logic              clk,
    input  logic              rst,
    input  logic [3:0]        div4_count,
    input  logic [31:0]       frame_time,
    input  logic [31:0]       in_i,
    input  logic [31:0]       in_q,
    input  logic [15:0][17:0] coef
);

    ddc_fir original (
        .*,
        .y_i     (),
        .y_q     (),
        .y_valid (),
        .y_index ()
    );

    ddc_fir_mutant mutant (
        .*,
        .y_i     (),
        .y_q     (),
        .y_valid (),
        .y_index ()
    );

    // First step
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // Registers that the mutation leaves alone, with the history macros'
    // inputs among them
    logic shared_equal;

    assign shared_equal = (original.write_enable == mutant.write_enable) &&
                          (original.write_address == mutant.write_address) &&
                          (original.newer_address == mutant.newer_address) &&
                          (original.older_address == mutant.older_address) &&
                          (original.coefficient == mutant.coefficient) &&
                          (original.accumulate_start == mutant.accumulate_start) &&
                          (original.rail_mac[0].pair_sum == mutant.rail_mac[0].pair_sum) &&
                          (original.rail_mac[1].pair_sum == mutant.rail_mac[1].pair_sum) &&
                          (original.rail_mac[0].accumulator == mutant.rail_mac[0].accumulator) &&
                          (original.rail_mac[1].accumulator == mutant.rail_mac[1].accumulator) &&
                          (original.y_index == mutant.y_index) &&
                          (original.y_valid == mutant.y_valid);

    // Both copies power up alike, as one chip would. The history macros are
    // boxes whose read data are taken as equal: each macro registers its
    // read data, and the macros of both copies see the same inputs, which
    // is asserted, so the read data agree at every edge.
    always_comb begin
        assume (original.newer_word == mutant.newer_word);
        assume (original.older_word == mutant.older_word);
        if (first) begin
            assume (shared_equal);
            assume (original.result == mutant.result);
        end

        assert (shared_equal);
        if (original.y_valid) begin
            assert (original.y_i == mutant.y_i);
            assert (original.y_q == mutant.y_q);
        end
    end

    // The mutant's y_i does differ, while y_valid is low
    always_comb begin
        cover (!original.y_valid && (original.y_i != mutant.y_i));
    end

endmodule
