// ============================================================================
// ddc_cordic.sv
// Pipelined CORDIC rotator, one iteration per stage
// ============================================================================

module ddc_cordic (
  input  logic               clk,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic        [31:0] angle,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out
);

  // Arctangent table from iteration 1, iteration 0 is part of the fold
  localparam logic [17:0] ATAN [1:15] = '{
    18'd77376, 18'd40884, 18'd20753, 18'd10417, 18'd5213,
    18'd2607,  18'd1304,  18'd652,   18'd326,   18'd163,
    18'd81,    18'd41,    18'd20,    18'd10,    18'd5
  };

  // Width of z after iteration k-1. Its magnitude stays within ATAN[k-1], so
  // the upper bits of the 20-bit z would only copy the sign.
  function automatic int angle_width(int k);
    return (k < 2) ? 18 : 20 - k;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: quadrant fold merged with iteration 0
  // --------------------------------------------------------------------------

  // The fold by q and iteration 0 together rotate by 45 degrees plus
  // angle[31:30] quarter turns, so angle[31:30] alone selects among the four
  // sums and differences. Values are held divided by 16.
  logic signed [17:0] sum;
  logic signed [17:0] sum_negated;
  logic signed [17:0] difference;
  logic signed [17:0] difference_negated;
  logic signed [17:0] fold_x_next;
  logic signed [17:0] fold_y_next;
  logic signed [17:0] fold_x;
  logic signed [17:0] fold_y;
  logic        [17:0] fold_z;

  assign sum                = 18'(x_in) + 18'(y_in);
  assign sum_negated        = 18'd0 - 18'(x_in) - 18'(y_in);
  assign difference         = 18'(x_in) - 18'(y_in);
  assign difference_negated = 18'(y_in) - 18'(x_in);

  always_comb begin
    case (angle[31:30])
      2'd0: begin
        fold_x_next = difference;
        fold_y_next = sum;
      end
      2'd1: begin
        fold_x_next = sum_negated;
        fold_y_next = difference;
      end
      2'd2: begin
        fold_x_next = difference_negated;
        fold_y_next = sum_negated;
      end
      default: begin
        fold_x_next = sum;
        fold_y_next = difference_negated;
      end
    endcase
  end

  // z after iteration 0 is angle[29:12] with its top bit inverted
  always_ff @(posedge clk) begin
    fold_x <= fold_x_next;
    fold_y <= fold_y_next;
    fold_z <= {~angle[29], angle[28:12]};
  end

  // --------------------------------------------------------------------------
  // Stages 2 to 16: iterations 1 to 15
  // --------------------------------------------------------------------------

  for (genvar k = 2; k <= 16; k++) begin : stage
    localparam int SHIFT    = k - 1;
    localparam int WIDTH_IN = angle_width(k - 1);

    // Iterations 1 and 2 leave 3 and 1 low bits zero, which get no register
    localparam int ZEROS    = (k == 2) ? 3 : (k == 3) ? 1 : 0;

    logic signed [21:0]         x_previous;
    logic signed [21:0]         y_previous;
    logic        [WIDTH_IN-1:0] z_previous;
    logic                       negative;
    logic signed [21:0]         x_shifted;
    logic signed [21:0]         y_shifted;
    logic signed [21:0]         x_next;
    logic signed [21:0]         y_next;
    logic        [21:ZEROS]     x_held;
    logic        [21:ZEROS]     y_held;
    logic signed [21:0]         x_q;
    logic signed [21:0]         y_q;

    if (k == 2) begin : from_fold
      assign x_previous = {fold_x, 4'd0};
      assign y_previous = {fold_y, 4'd0};
      assign z_previous = fold_z;
    end else begin : from_stage
      assign x_previous = stage[k-1].x_q;
      assign y_previous = stage[k-1].y_q;
      assign z_previous = stage[k-1].angle_path.z_q;
    end

    // Direction from the residual angle register
    assign negative  = z_previous[WIDTH_IN-1];
    assign x_shifted = x_previous >>> SHIFT;
    assign y_shifted = y_previous >>> SHIFT;

    always_comb begin
      if (negative) begin
        x_next = x_previous + y_shifted;
        y_next = y_previous - x_shifted;
      end else begin
        x_next = x_previous - y_shifted;
        y_next = y_previous + x_shifted;
      end
    end

    always_ff @(posedge clk) begin
      x_held <= x_next[21:ZEROS];
      y_held <= y_next[21:ZEROS];
    end

    assign x_q = signed'(22'(x_held) << ZEROS);
    assign y_q = signed'(22'(y_held) << ZEROS);

    // Residual angle, not needed after the last iteration
    if (k < 16) begin : angle_path
      localparam int WIDTH_OUT = angle_width(k);

      logic [WIDTH_IN-1:0]  z_next;
      logic [WIDTH_OUT-1:0] z_q;

      assign z_next = negative ? z_previous + WIDTH_IN'(ATAN[SHIFT])
                               : z_previous - WIDTH_IN'(ATAN[SHIFT]);

      always_ff @(posedge clk) begin
        z_q <= z_next[WIDTH_OUT-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 17: rounding to 18 bits
  // --------------------------------------------------------------------------

  // (X + 8) >>> 4 is the upper 18 bits plus bit 3
  always_ff @(posedge clk) begin
    x_out <= stage[16].x_q[21:4] + 18'(stage[16].x_q[3]);
    y_out <= stage[16].y_q[21:4] + 18'(stage[16].y_q[3]);
  end

endmodule
