// ============================================================================
// ddc_cic_integ.sv
// Four CIC integrators and the decimation register
// ============================================================================

module ddc_cic_integ (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  core_count,
  input  logic [17:0] mix_i,
  input  logic [17:0] mix_q,
  output logic [29:0] integ_i,
  output logic [29:0] integ_q
);

  // Load phases, each the value of core_count[2:0] after edge L-2 for a load
  // at edge L. W4 of r(8m+7) is complete after edge 8m+29 and is held from
  // edge 8m+30. The output register takes it at edge 8m+36, so it is stable
  // on both sides of the comb's sampling edge 8m+40.
  localparam logic [2:0] HOLD_PHASE   = 3'd4;
  localparam logic [2:0] OUTPUT_PHASE = 3'd2;

  logic        hold_load;
  logic        output_load;
  logic [29:0] integral_i [4];
  logic [29:0] integral_q [4];
  logic [29:0] held_i;
  logic [29:0] held_q;

  // Load strobes
  always_ff @(posedge clk) begin
    hold_load   <= core_count[2:0] == HOLD_PHASE;
    output_load <= core_count[2:0] == OUTPUT_PHASE;
  end

  // Integrators
  // The decimated output does not depend on the integrators' start value,
  // but an unknown start never leaves a loop in four-state simulation, so
  // the reset clears them.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int order = 0; order < 4; order++) begin
        integral_i[order] <= '0;
        integral_q[order] <= '0;
      end
    end else begin
      integral_i[0] <= integral_i[0] + 30'(signed'(mix_i));
      integral_q[0] <= integral_q[0] + 30'(signed'(mix_q));
      for (int order = 1; order < 4; order++) begin
        integral_i[order] <= integral_i[order] + integral_i[order-1];
        integral_q[order] <= integral_q[order] + integral_q[order-1];
      end
    end
  end

  // Decimation
  always_ff @(posedge clk) begin
    if (hold_load) begin
      held_i <= integral_i[3];
      held_q <= integral_q[3];
    end
    if (output_load) begin
      integ_i <= held_i;
      integ_q <= held_q;
    end
  end

endmodule
