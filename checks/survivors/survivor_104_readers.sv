// ============================================================================
// survivor_104_readers.sv
// Trigger and capture under the proved FIR outputs
// ============================================================================

module survivor_104_readers (
`include "channel_inputs.svh"
);

    // Both copies are the channel as written. Their FIRs are boxes whose
    // outputs obey what survivor_104_fir.sv proves of the original and the
    // mutant: y_valid and y_index equal, y_i and y_q equal while y_valid is
    // high and free otherwise.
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

    ddc_channel mutant (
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

    always_ff @(posedge clk_div4) begin
        first <= 1'b0;
    end

    // Every register of the channel, the trigger and the capture
    logic registers_equal;

    assign registers_equal = (original.ampl_q == mutant.ampl_q) &&
                             (original.enable_q == mutant.enable_q) &&
                             (original.idle_core == mutant.idle_core) &&
                             (original.idle_div2 == mutant.idle_div2) &&
                             (original.idle_div4 == mutant.idle_div4) &&
                             (original.u_trigger.difference_i == mutant.u_trigger.difference_i) &&
                             (original.u_trigger.difference_q == mutant.u_trigger.difference_q) &&
                             (original.u_trigger.difference_valid == mutant.u_trigger.difference_valid) &&
                             (original.u_trigger.square_i == mutant.u_trigger.square_i) &&
                             (original.u_trigger.square_q == mutant.u_trigger.square_q) &&
                             (original.u_trigger.square_valid == mutant.u_trigger.square_valid) &&
                             (original.u_trigger.hit == mutant.u_trigger.hit) &&
                             (original.u_trigger.hit_valid == mutant.u_trigger.hit_valid) &&
                             (original.u_capture.state == mutant.u_capture.state) &&
                             (original.u_capture.arm_count == mutant.u_capture.arm_count) &&
                             (original.u_capture.post_left == mutant.u_capture.post_left) &&
                             (original.u_capture.holdoff_start == mutant.u_capture.holdoff_start) &&
                             (original.u_capture.holdoff_pending == mutant.u_capture.holdoff_pending) &&
                             (original.u_capture.sample_data == mutant.u_capture.sample_data) &&
                             (original.u_capture.sample_index == mutant.u_capture.sample_index) &&
                             (original.u_capture.rec_changed == mutant.u_capture.rec_changed) &&
                             (original.u_capture.rec_timestamp == mutant.u_capture.rec_timestamp) &&
                             (original.u_capture.rec_pre_pairs == mutant.u_capture.rec_pre_pairs) &&
                             (original.u_capture.rec_post_pairs == mutant.u_capture.rec_post_pairs) &&
                             (original.u_capture.read_index == mutant.u_capture.read_index) &&
                             (original.u_capture.read_phase == mutant.u_capture.read_phase);

    // The history banks are boxes like the FIR's macros: registered read
    // data, equal inputs asserted, read data taken as equal.
    always_comb begin
        assume (original.y_valid == mutant.y_valid);
        assume (original.y_index == mutant.y_index);
        if (original.y_valid) begin
            assume (original.y_i == mutant.y_i);
            assume (original.y_q == mutant.y_q);
        end
        for (int b = 0; b < 8; b++) begin
            assume (original.u_capture.bank_data[b] == mutant.u_capture.bank_data[b]);
        end
        if (first) begin
            assume (registers_equal);
        end

        assert (registers_equal);
        assert (original.u_capture.bank_enable == mutant.u_capture.bank_enable);
        assert (original.u_capture.write_sample == mutant.u_capture.write_sample);
        for (int b = 0; b < 8; b++) begin
            assert (original.u_capture.bank_address[b] == mutant.u_capture.bank_address[b]);
        end
        assert (original.rec_request == mutant.rec_request);
        assert (original.rec_data == mutant.rec_data);
        assert (original.tone_live == mutant.tone_live);
        assert (original.gate_core_open == mutant.gate_core_open);
        assert (original.gate_div2_open == mutant.gate_div2_open);
        assert (original.gate_div4_open == mutant.gate_div4_open);
    end

    // The copies' y_i differ while a record is taken, and a record is sent
    always_comb begin
        cover (!original.y_valid && (original.y_i != mutant.y_i) && original.record_busy);
        cover (original.rec_request && rec_read);
    end

endmodule
