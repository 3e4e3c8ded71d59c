// ============================================================================
// ddc_trigger.sv
// Squared distance from the baseline against the threshold
// ============================================================================

module ddc_trigger (
    input  logic        clk,
    input  logic        rst,

    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    input  logic        y_valid,

    input  logic [15:0] base_i,
    input  logic [15:0] base_q,
    input  logic [31:0] thresh,

    output logic        hit_valid,
    output logic        hit
);

    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic               difference_valid;

    logic        [31:0] product_i;
    logic        [31:0] product_q;
    logic        [31:0] square_i;
    logic        [31:0] square_q;
    logic               square_valid;

    logic        [32:0] distance_sum;
    logic        [31:0] distance;

    // Differences, 17 bits
    always_ff @(posedge clk) begin
        if (y_valid) begin
            difference_i <= {y_i[15], y_i} - {base_i[15], base_i};
            difference_q <= {y_q[15], y_q} - {base_q[15], base_q};
        end
    end

    // Squares
    // A 17-bit difference is at most 65,535 in magnitude, so each square fits
    // in 32 unsigned bits and the product is kept at that width.
    assign product_i = difference_i * difference_i;
    assign product_q = difference_q * difference_q;

    always_ff @(posedge clk) begin
        if (difference_valid) begin
            square_i <= product_i;
            square_q <= product_q;
        end
    end

    // Saturated distance and compare
    assign distance_sum = {1'b0, square_i} + {1'b0, square_q};
    assign distance     = distance_sum[32] ? 32'hFFFF_FFFF : distance_sum[31:0];

    always_ff @(posedge clk) begin
        if (square_valid) begin
            hit <= distance > thresh;
        end
    end

    // Valid pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            difference_valid <= 1'b0;
            square_valid     <= 1'b0;
            hit_valid        <= 1'b0;
        end else begin
            difference_valid <= y_valid;
            square_valid     <= difference_valid;
            hit_valid        <= square_valid;
        end
    end

endmodule
