// ============================================================================
// ddc_halfband.sv
// Fixed half-band decimator by 2, shift-add taps
// ============================================================================

module ddc_halfband #(
  parameter int TAPS      = 11,
  parameter int OUT_WIDTH = (TAPS == 11) ? 24 : 32
) (
  input  logic                 clk,
  input  logic [2:0]           phase,
  input  logic [23:0]          in_i,
  input  logic [23:0]          in_q,
  output logic [OUT_WIDTH-1:0] out_i,
  output logic [OUT_WIDTH-1:0] out_q
);

  // Sizes
  // TAPS 11 selects the weights of HB1 and TAPS 15 those of HB2. The sum of
  // 42 bits holds the largest exact sum of either filter, so it never wraps.
  localparam int PAIRS       = (TAPS + 1) / 4;
  localparam int ODD_LENGTH  = 2 * PAIRS;
  localparam int EVEN_LENGTH = PAIRS;
  localparam int SUM_WIDTH   = 42;
  localparam int SHIFT       = SUM_WIDTH - 1 - OUT_WIDTH;

  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);

  // Tap weights in units of 2^-17, outer pair first
  function automatic int weight(input int pair);
    if (TAPS == 11) begin
      case (pair)
        0:       return 307;
        1:       return -5779;
        default: return 38240;
      endcase
    end
    case (pair)
      0:       return -219;
      1:       return 2257;
      2:       return -9055;
      default: return 39785;
    endcase
  endfunction

  // Canonical signed digits of the weights
  function automatic logic [PAIRS-1:0][17:0] digits(input int sign);
    logic [PAIRS-1:0][17:0] mask;
    int rest;
    int current;
    mask = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      rest = weight(pair);
      for (int position = 0; position < 18; position++) begin
        current = 0;
        if (rest[0])
          current = 2 - (rest & 3);
        if (current == sign)
          mask[pair][position] = 1'b1;
        rest = (rest - current) >>> 1;
      end
    end
    return mask;
  endfunction

  localparam logic [PAIRS-1:0][17:0] PLUS  = digits(1);
  localparam logic [PAIRS-1:0][17:0] MINUS = digits(-1);

  // Phase decode
  // An odd-index sample loads at phase 3 and starts an output, an even-index
  // sample loads four cycles later. One adder tree serves both rails, I in
  // phase 4 and Q in phase 5, so out_i is new after the second edge that
  // follows the odd load and out_q after the third. The rail select is
  // registered here because it fans out to every bit of the tree's inputs.
  logic odd_load;
  logic even_load;
  logic rail;
  logic load_i;
  logic load_q;

  assign odd_load  = (phase == 3'd3);
  assign even_load = (phase == 3'd7);
  assign load_i    = (phase == 3'd5);
  assign load_q    = (phase == 3'd6);

  always_ff @(posedge clk) begin
    rail <= (phase == 3'd4);
  end

  logic [1:0][23:0] sample;

  assign sample[0] = in_i;
  assign sample[1] = in_q;

  // Delay lines
  logic signed [23:0] odd_line  [2][ODD_LENGTH];
  logic signed [23:0] even_line [2][EVEN_LENGTH];

  always_ff @(posedge clk) begin
    if (odd_load) begin
      for (int line = 0; line < 2; line++) begin
        odd_line[line][0] <= sample[line];
        for (int tap = 1; tap < ODD_LENGTH; tap++)
          odd_line[line][tap] <= odd_line[line][tap-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (even_load) begin
      for (int line = 0; line < 2; line++) begin
        even_line[line][0] <= sample[line];
        for (int tap = 1; tap < EVEN_LENGTH; tap++)
          even_line[line][tap] <= even_line[line][tap-1];
      end
    end
  end

  // Symmetric pre-add
  logic signed [24:0] pair_sum [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++)
      pair_sum[pair] = 25'(odd_line[rail][pair]) + 25'(odd_line[rail][ODD_LENGTH-1-pair]);
  end

  // Shift-add products and centre tap
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [OUT_WIDTH:0]   scaled;

  always_comb begin
    total = ROUNDING + (SUM_WIDTH'(even_line[rail][EVEN_LENGTH-1]) <<< 16);
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < 18; position++) begin
        if (PLUS[pair][position])
          total = total + (SUM_WIDTH'(pair_sum[pair]) <<< position);
        if (MINUS[pair][position])
          total = total - (SUM_WIDTH'(pair_sum[pair]) <<< position);
      end
    end
  end

  always_ff @(posedge clk) begin
    scaled <= total[SUM_WIDTH-1:SHIFT];
  end

  // Saturate
  logic [OUT_WIDTH-1:0] limited;

  always_comb begin
    if (scaled[OUT_WIDTH] != scaled[OUT_WIDTH-1])
      limited = {scaled[OUT_WIDTH], {(OUT_WIDTH-1){~scaled[OUT_WIDTH]}}};
    else
      limited = scaled[OUT_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (load_i)
      out_i <= limited;
  end

  always_ff @(posedge clk) begin
    if (load_q)
      out_q <= limited;
  end

endmodule
