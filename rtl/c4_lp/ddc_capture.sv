// ============================================================================
// ddc_capture.sv
// Circular sample history, record sequence and readout
// ============================================================================

module ddc_capture (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    input  logic        y_valid,
    input  logic [31:0] y_index,
    input  logic        hit_valid,
    input  logic        hit,

    input  logic [31:0] frame_time,
    input  logic [8:0]  pre_pairs,
    input  logic [8:0]  post_pairs,
    input  logic        enable,
    input  logic        apply_hit,

    output logic        record_busy,

    output logic        rec_request,
    output logic        rec_changed,
    output logic [31:0] rec_timestamp,
    output logic [8:0]  rec_pre_pairs,
    output logic [8:0]  rec_post_pairs,
    input  logic        rec_read,
    input  logic        rec_done,
    output logic [63:0] rec_data
);

    localparam logic [1:0] HOLDOFF = 2'b00;
    localparam logic [1:0] ARMING  = 2'b01;
    localparam logic [1:0] POST    = 2'b10;
    localparam logic [1:0] FROZEN  = 2'b11;

    localparam logic [31:0] HOLDOFF_SAMPLES = 32'd32;

    logic        [1:0]  state;
    logic        [9:0]  arm_count;
    logic        [9:0]  post_left;
    logic        [31:0] holdoff_start;
    logic               holdoff_pending;

    logic        [31:0] sample_data;
    logic        [31:0] sample_index;

    logic signed [31:0] holdoff_distance;
    logic               holdoff_over;
    logic               counting;
    logic        [9:0]  pre_count;
    logic               armed;
    logic               write_sample;
    logic               count_sample;
    logic               trigger;
    logic               post_sample;
    logic               last_post;
    logic               unfreeze;

    logic        [10:0] read_index;
    logic        [10:0] read_index_next;
    logic        [2:0]  read_phase;

    logic        [7:0]  bank_enable;
    logic        [7:0]  bank_address [8];
    logic        [31:0] bank_data    [8];

    // Sample register
    always_ff @(posedge clk) begin
        if (y_valid) begin
            sample_data  <= {y_i, y_q};
            sample_index <= y_index;
        end
    end

    // Sequence conditions
    // The holdoff ends at the first sample whose index is not before its
    // start, taken modulo 2^32, so a start that has already passed while the
    // channel was frozen counts from the next written sample.
    assign holdoff_distance = sample_index - holdoff_start;
    assign holdoff_over     = holdoff_distance >= 0;
    assign counting         = (state == ARMING) || ((state == HOLDOFF) && holdoff_over);
    assign pre_count        = {pre_pairs, 1'b0};
    assign armed            = arm_count >= pre_count;

    assign write_sample = hit_valid && (state != FROZEN);
    assign count_sample = write_sample && counting && !apply_hit;
    assign trigger      = count_sample && enable && armed && hit;
    assign post_sample  = write_sample && (state == POST);
    assign last_post    = post_sample && (post_left == 10'd1);
    assign unfreeze     = (state == FROZEN) && rec_done;

    // Record state
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= HOLDOFF;
        end else if (unfreeze) begin
            state <= (holdoff_pending || apply_hit) ? HOLDOFF : ARMING;
        end else if (last_post) begin
            state <= FROZEN;
        end else if (trigger) begin
            state <= POST;
        end else if (apply_hit && !record_busy) begin
            state <= HOLDOFF;
        end else if (count_sample) begin
            state <= ARMING;
        end
    end

    // Arming count
    always_ff @(posedge clk) begin
        if (rst) begin
            arm_count <= 10'd0;
        end else if (unfreeze || (apply_hit && !record_busy)) begin
            arm_count <= 10'd0;
        end else if (count_sample && !enable) begin
            arm_count <= 10'd0;
        end else if (count_sample && !armed) begin
            arm_count <= arm_count + 10'd1;
        end
    end

    // Holdoff start
    always_ff @(posedge clk) begin
        if (rst) begin
            holdoff_start <= HOLDOFF_SAMPLES;
        end else if (apply_hit) begin
            holdoff_start <= frame_time + HOLDOFF_SAMPLES;
        end
    end

    // Deferred holdoff and changed flag
    always_ff @(posedge clk) begin
        if (rst) begin
            holdoff_pending <= 1'b0;
            rec_changed     <= 1'b0;
        end else if (trigger) begin
            holdoff_pending <= 1'b0;
            rec_changed     <= 1'b0;
        end else if (apply_hit && (state == POST)) begin
            holdoff_pending <= 1'b1;
            rec_changed     <= 1'b1;
        end else if (apply_hit && (state == FROZEN)) begin
            holdoff_pending <= 1'b1;
        end
    end

    // Record fields
    always_ff @(posedge clk) begin
        if (trigger) begin
            rec_timestamp  <= sample_index;
            rec_pre_pairs  <= pre_pairs;
            rec_post_pairs <= post_pairs;
        end
    end

    always_ff @(posedge clk) begin
        if (trigger) begin
            post_left <= {post_pairs, 1'b1};
        end else if (post_sample) begin
            post_left <= post_left - 10'd1;
        end
    end

    assign record_busy = state[1];
    assign rec_request = (state == FROZEN);

    // Read pointer
    always_ff @(posedge clk) begin
        if (trigger) begin
            read_index <= sample_index[10:0] - {1'b0, pre_count};
        end else if (rec_read) begin
            read_index <= read_index + 11'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (rec_read) begin
            read_phase <= read_index[2:0];
        end
    end

    assign read_index_next = read_index + 11'd1;

    // History banks
    // Writes stop while the channel is frozen, and the framer reads only a
    // frozen channel, so the shared write strobe never meets a read.
    for (genvar b = 0; b < 8; b++) begin : bank
        logic       select_first;
        logic       select_second;
        logic [7:0] read_address;

        assign select_first    = (read_index[2:0] == b);
        assign select_second   = (read_index_next[2:0] == b);
        assign bank_enable[b]  = (write_sample && (sample_index[2:0] == b)) ||
                                 (rec_read && (select_first || select_second));
        assign read_address    = select_first ? read_index[10:3] : read_index_next[10:3];
        assign bank_address[b] = write_sample ? sample_index[10:3] : read_address;

        ddc_sram_256x32 u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_enable[b]),
            .write      (write_sample),
            .address    (bank_address[b]),
            .write_data (sample_data),
            .read_data  (bank_data[b])
        );
    end

    // Read word, older sample in the low half
    assign rec_data[31:0]  = bank_data[read_phase];
    assign rec_data[63:32] = bank_data[read_phase + 3'd1];

endmodule
