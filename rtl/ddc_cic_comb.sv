// ============================================================================
// ddc_cic_comb.sv
// Four CIC combs on clk_div2, decimated output
// ============================================================================

module ddc_cic_comb (
  input  logic        clk,
  input  logic [4:0]  div2_count,
  input  logic [29:0] integ_i,
  input  logic [29:0] integ_q,
  output logic [23:0] comb_i,
  output logic [23:0] comb_q
);

  // Phase decode
  // The integrator holds W4 of r(8m + 7) in the cycle ending at the clk_div2
  // edge T = 8m + 40, where div2_count[1:0] is 3. c(m) is on the outputs after
  // edge 8m + 44 and holds for four clk_div2 cycles.
  logic sample_load;
  logic first_load;
  logic second_load;

  assign sample_load = (div2_count[1:0] == 2'd3);
  assign first_load  = (div2_count[1:0] == 2'd0);
  assign second_load = (div2_count[1:0] == 2'd1);

  logic [1:0][29:0] integ;
  logic [1:0][23:0] result;

  assign integ[0] = integ_i;
  assign integ[1] = integ_q;
  assign comb_i   = result[0];
  assign comb_q   = result[1];

  for (genvar rail = 0; rail < 2; rail++) begin : rail_comb

    logic [29:0] sample;
    logic [29:0] delay_1;
    logic [29:0] delay_2;
    logic [29:0] middle;
    logic [29:0] delay_3;
    logic [29:0] delay_4;
    logic [29:0] rounded;

    // Input register
    always_ff @(posedge clk) begin
      if (sample_load)
        sample <= integ[rail];
    end

    // Combs 1 and 2
    always_ff @(posedge clk) begin
      if (first_load) begin
        delay_1 <= sample;
        delay_2 <= sample - delay_1;
        middle  <= sample - delay_1 - delay_2;
      end
    end

    // Combs 3 and 4, rounding
    assign rounded = middle - delay_3 - delay_4 + 30'd32;

    always_ff @(posedge clk) begin
      if (second_load) begin
        delay_3      <= middle;
        delay_4      <= middle - delay_3;
        result[rail] <= rounded[29:6];
      end
    end

  end

endmodule
