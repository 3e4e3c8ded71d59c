// ============================================================================
// ddc_fir.sv
// Final 32-tap symmetric FIR, decimation by 2
// ============================================================================

module ddc_fir (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       div4_count,
  input  logic [31:0]      frame_time,
  input  logic [31:0]      in_i,
  input  logic [31:0]      in_q,
  input  logic [15:0][17:0] coef,
  output logic [15:0]      y_i,
  output logic [15:0]      y_q,
  output logic             y_valid,
  output logic [31:0]      y_index
);

  localparam logic signed [55:0] ROUNDING = 56'sd1 <<< 31;

  // History write
  // a(q) stands on the inputs from edge 32q + 92 to edge 32q + 104 and is
  // written to address q mod 64 at edge 32q + 96.
  logic       write_enable;
  logic [5:0] write_address;

  always_ff @(posedge clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= (div4_count[2:0] == 3'd6);
  end

  always_ff @(posedge clk) begin
    write_address <= {frame_time[4:0], div4_count[3]} - 6'd2;
  end

  // Window read
  // Pair j of y(k) is read at edge 64k + 136 + 4j, a(2k + 1 - j) from A and
  // a(2k - 30 + j) from B. The first read comes two edges after a(2k + 1) is
  // written, and the two writes during a window never meet a read address, so
  // the read-during-write order of the macro is never used.
  logic [5:0]  newer_address;
  logic [5:0]  older_address;
  logic [63:0] newer_word;
  logic [63:0] older_word;

  always_ff @(posedge clk) begin
    newer_address <= {frame_time[4:0], 1'b1} - 6'd4 - {2'b00, div4_count};
    older_address <= {frame_time[4:0], 1'b0} - 6'd34 + {2'b00, div4_count};
  end

  ddc_sram_2p64x64 u_history_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({in_q, in_i}),
    .read_enable   (1'b1),
    .read_address  (newer_address),
    .read_data     (newer_word)
  );

  ddc_sram_2p64x64 u_history_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({in_q, in_i}),
    .read_enable   (1'b1),
    .read_address  (older_address),
    .read_data     (older_word)
  );

  // Coefficient select
  // div4_count runs two ahead of the pair that reaches the pre-add registers.
  logic signed [17:0] coefficient;

  always_ff @(posedge clk) begin
    coefficient <= coef[div4_count - 4'd2];
  end

  // Accumulation phase
  // The first pair of an output reaches the MAC while div4_count is 3, which
  // is also the cycle in which the previous sum is complete. The strobe is
  // registered because it selects all 112 accumulator inputs.
  logic accumulate_start;

  always_ff @(posedge clk) begin
    if (rst)
      accumulate_start <= 1'b0;
    else
      accumulate_start <= (div4_count == 4'd2);
  end

  logic [1:0][15:0] result;

  assign y_i = result[0];
  assign y_q = result[1];

  for (genvar rail = 0; rail < 2; rail++) begin : rail_mac

    logic signed [31:0] newer;
    logic signed [31:0] older;
    logic signed [32:0] pair_sum;
    logic signed [50:0] product;
    logic signed [55:0] base;
    logic signed [55:0] accumulator;
    logic signed [23:0] scaled;

    assign newer = newer_word[32*rail +: 32];
    assign older = older_word[32*rail +: 32];

    // Pre-add
    always_ff @(posedge clk) begin
      pair_sum <= 33'(newer) + 33'(older);
    end

    // Multiply and accumulate
    assign product = pair_sum * coefficient;
    assign base    = accumulate_start ? ROUNDING : accumulator;

    always_ff @(posedge clk) begin
      accumulator <= base + 56'(product);
    end

    // Scale and saturate
    assign scaled = accumulator[55:32];

    always_ff @(posedge clk) begin
      if (accumulate_start) begin
        if (scaled[23:15] == {9{scaled[23]}})
          result[rail] <= scaled[15:0];
        else
          result[rail] <= {scaled[23], {15{~scaled[23]}}};
      end
    end

  end

  // Output index
  // y(k) reaches the outputs at edge 64k + 208, by which frame_time holds k + 3.
  always_ff @(posedge clk) begin
    if (accumulate_start)
      y_index <= frame_time - 32'd3;
  end

  always_ff @(posedge clk) begin
    if (rst)
      y_valid <= 1'b0;
    else
      y_valid <= accumulate_start;
  end

endmodule
