// ============================================================================
// ddc_framer.sv
// Round-robin record readout onto the frame port
// ============================================================================

module ddc_framer #(
    parameter int CHANNELS = 4
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       core_reset_n_async,
    input  logic                       reset_pin_n,

    input  logic [CHANNELS-1:0]        rec_request,
    input  logic [CHANNELS-1:0]        rec_changed,
    input  logic [CHANNELS-1:0][31:0]  rec_timestamp,
    input  logic [CHANNELS-1:0][8:0]   rec_pre_pairs,
    input  logic [CHANNELS-1:0][8:0]   rec_post_pairs,
    output logic [CHANNELS-1:0]        rec_read,
    output logic [CHANNELS-1:0]        rec_done,
    input  logic [CHANNELS-1:0][63:0]  rec_data,

    input  logic                       frame_ready,
    output logic [63:0]                frame_data,
    output logic                       frame_valid,
    output logic                       frame_first
);

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] HEADER = 2'b01;
    localparam logic [1:0] DATA   = 2'b10;
    localparam logic [1:0] DRAIN  = 2'b11;

    localparam logic [3:0] MARKER      = 4'hA;
    localparam int         SELECT_BITS = (CHANNELS > 4) ? 3 : (CHANNELS > 2) ? 2 : 1;

    logic                              valid_q;
    logic [1:0]  mode;
    logic [2:0]  served;
    logic [9:0]  words_left;

    logic        header_changed;
    logic [8:0]  header_pre_pairs;
    logic [9:0]  header_words;
    logic [31:0] header_timestamp;
    logic [63:0] header_word;

    logic        grant_found;
    logic [2:0]  grant_channel;
    logic [3:0]  candidate_sum;
    logic [2:0]  candidate;

    logic        can_issue;
    logic        issue;
    logic        issue_valid;
    logic        issue_header;
    logic        return_valid;
    logic        return_header;
    logic [1:0]  occupancy;

    logic [63:0] read_data;
    logic        read_first;
    logic        read_valid;
    logic [63:0] skid_data  [2];
    logic        skid_first [2];
    logic [1:0]  skid_count;

    logic        active;
    logic        output_load;
    logic        word_waiting;
    logic [1:0]  move_count;
    logic [1:0]  hold_count;
    logic        hold_read;
    logic        drained;

    logic [SELECT_BITS-1:0] grant_select;

    // Round-robin grant
    // The search runs from the farthest channel to the nearest after the one
    // served last, so the nearest requesting channel is granted.
    always_comb begin
        grant_found   = 1'b0;
        grant_channel = served;
        candidate_sum = 4'd0;
        candidate     = 3'd0;
        for (int offset = CHANNELS; offset >= 1; offset--) begin
            candidate_sum = {1'b0, served} + 4'(offset);
            if (candidate_sum >= 4'(CHANNELS)) begin
                candidate_sum = candidate_sum - 4'(CHANNELS);
            end
            candidate = candidate_sum[2:0];
            if (rec_request[candidate[SELECT_BITS-1:0]]) begin
                grant_found   = 1'b1;
                grant_channel = candidate;
            end
        end
    end

    // Output load
    // The output register loads when its word leaves or when it holds none,
    // so frame_valid never waits for frame_ready.
    assign output_load = frame_ready || !valid_q;

    // Issue control
    // Up to three words may be in flight or buffered, one in the read data
    // register and two in the skid buffer. When all three are taken, a word
    // moving to the output register frees a place in the same cycle.
    assign active    = (mode == HEADER) || (mode == DATA);
    assign can_issue = (occupancy != 2'd3) || output_load;
    assign issue     = can_issue && active;
    // valid_q, not the pin-gated frame_valid, so that rst_core_n itself
    // reaches no register. The synchronized reset clears valid_q as soon as
    // the pin falls, so both give the same drain.
    assign drained   = (occupancy == 2'd0) && valid_q && frame_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            mode   <= IDLE;
            served <= 3'(CHANNELS - 1);
        end else begin
            case (mode)
                IDLE: begin
                    if (grant_found && (rec_done == '0)) begin
                        mode   <= HEADER;
                        served <= grant_channel;
                    end
                end
                HEADER: begin
                    if (issue) begin
                        mode <= DATA;
                    end
                end
                DATA: begin
                    if (issue && (words_left == 10'd1)) begin
                        mode <= DRAIN;
                    end
                end
                default: begin
                    if (drained) begin
                        mode <= IDLE;
                    end
                end
            endcase
        end
    end

    // Record header
    assign grant_select = grant_channel[SELECT_BITS-1:0];

    always_ff @(posedge clk) begin
        if (mode == IDLE) begin
            header_changed   <= rec_changed[grant_select];
            header_pre_pairs <= rec_pre_pairs[grant_select];
            header_words     <= {1'b0, rec_pre_pairs[grant_select]} + {1'b0, rec_post_pairs[grant_select]} + 10'd1;
            header_timestamp <= rec_timestamp[grant_select];
        end
    end

    assign header_word = {MARKER, header_changed, served, 5'b0, header_words, header_pre_pairs, header_timestamp};

    always_ff @(posedge clk) begin
        if (mode == HEADER) begin
            words_left <= header_words;
        end else if (issue) begin
            words_left <= words_left - 10'd1;
        end
    end

    // Read issue and return
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid   <= 1'b0;
            issue_header  <= 1'b0;
            return_valid  <= 1'b0;
            return_header <= 1'b0;
            rec_read      <= '0;
            rec_done      <= '0;
        end else begin
            issue_valid   <= issue;
            issue_header  <= issue && (mode == HEADER);
            return_valid  <= issue_valid;
            return_header <= issue_header;
            for (int c = 0; c < CHANNELS; c++) begin
                rec_read[c] <= issue && (mode == DATA) && (served == 3'(c));
                rec_done[c] <= (mode == DRAIN) && drained && (served == 3'(c));
            end
        end
    end

    // Read data register
    always_ff @(posedge clk) begin
        if (return_valid) begin
            read_data  <= return_header ? header_word : rec_data[served[SELECT_BITS-1:0]];
            read_first <= return_header;
        end
    end

    // Skid buffer
    // frame_ready arrives late, so each next value is formed from registers
    // for a moving and for a held output word, and the output load only
    // selects one. An entry that the count marks empty may load any word.
    assign word_waiting = (skid_count != 2'd0) || read_valid;
    assign move_count   = (skid_count == 2'd2) ? {1'b0, read_valid} + 2'd1 :
                          (skid_count == 2'd1) ? {1'b0, read_valid} : 2'd0;
    assign hold_count   = (skid_count == 2'd2) ? 2'd2 : skid_count + {1'b0, read_valid};
    assign hold_read    = read_valid && (skid_count == 2'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            skid_count <= 2'd0;
            occupancy  <= 2'd0;
        end else if (output_load) begin
            read_valid <= return_valid;
            skid_count <= move_count;
            occupancy  <= occupancy + {1'b0, active} - {1'b0, word_waiting};
        end else begin
            read_valid <= return_valid || hold_read;
            skid_count <= hold_count;
            occupancy  <= occupancy + {1'b0, issue};
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            skid_data[0]  <= (skid_count == 2'd1) ? read_data : skid_data[1];
            skid_first[0] <= (skid_count == 2'd1) ? read_first : skid_first[1];
        end else if (skid_count == 2'd0) begin
            skid_data[0]  <= read_data;
            skid_first[0] <= read_first;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load || (skid_count != 2'd2)) begin
            skid_data[1]  <= read_data;
            skid_first[1] <= read_first;
        end
    end

    // Frame output registers
    // frame_first is qualified by the read data valid bit, so it is known
    // from the first load after reset although read_first has no reset.
    always_ff @(posedge clk) begin
        if (output_load) begin
            frame_data  <= (skid_count != 2'd0) ? skid_data[0] : read_data;
            frame_first <= (skid_count != 2'd0) ? skid_first[0] : (read_valid && read_first);
        end
    end

    // Valid register and reset gate
    // The reset pin itself holds frame_valid low for as long as the reset is
    // held, from any start state; an edge-triggered clear alone misses a
    // reset that is low from power-up. The pin rises while the register is
    // still cleared, so the gate never passes the release. The domain reset
    // also loads the register, because frame_ready may be low throughout.
    always_ff @(posedge clk or negedge core_reset_n_async) begin
        if (!core_reset_n_async) begin
            valid_q <= 1'b0;
        end else if (output_load || rst) begin
            valid_q <= !rst && ((skid_count != 2'd0) || read_valid);
        end
    end

    assign frame_valid = valid_q & reset_pin_n;

endmodule
