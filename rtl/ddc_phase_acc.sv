// ============================================================================
// ddc_phase_acc.sv
// Phase accumulator with reload and mixer angle
// ============================================================================

module ddc_phase_acc (
  input  logic        clk,
  input  logic        rst,
  input  logic        apply_core,
  input  logic        reload,
  input  logic [31:0] freq,
  input  logic [31:0] phase,
  input  logic [31:0] delay,
  output logic [31:0] acc,
  output logic [31:0] mix_angle
);

  logic        load;
  logic [31:0] load_value;
  logic [31:0] acc_next;
  logic [31:0] delay_negated;

  // Reload select
  // Reset shares the load mux, so the loop holds only the add and one mux.
  assign load       = rst | (apply_core & reload);
  assign load_value = rst ? 32'd0 : phase;

  // Accumulator
  assign acc_next = load ? load_value : acc + freq;

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

  // Mixer angle
  // The delay is registered negated, so that acc(T_a) still pairs with the
  // old delay and the angle needs a single subtraction.
  always_ff @(posedge clk) begin
    delay_negated <= 32'd0 - delay;
    mix_angle     <= delay_negated - acc;
  end

endmodule
