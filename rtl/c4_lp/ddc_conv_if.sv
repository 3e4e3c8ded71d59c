// ============================================================================
// ddc_conv_if.sv
// Converter pin registers and ADC broadcast
// ============================================================================

module ddc_conv_if #(
  parameter int CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      core_reset_n_async,
  input  logic [15:0]               adc_i,
  input  logic [15:0]               adc_q,
  input  logic [15:0]               dac_sum_i,
  input  logic [15:0]               dac_sum_q,
  output logic [CHANNELS-1:0][15:0] adc_bcast_i,
  output logic [CHANNELS-1:0][15:0] adc_bcast_q,
  output logic [15:0]               dac_i,
  output logic [15:0]               dac_q
);

  logic [15:0] adc_pin_i;
  logic [15:0] adc_pin_q;

  // ADC pin registers
  always_ff @(posedge clk) begin
    adc_pin_i <= {~adc_i[15], adc_i[14:0]};
    adc_pin_q <= {~adc_q[15], adc_q[14:0]};
  end

  // Broadcast, one register per channel
  // The copies are equal by design and must not be merged, so that each
  // channel row has its own short load on the ADC sample.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      adc_bcast_i[channel] <= adc_pin_i;
      adc_bcast_q[channel] <= adc_pin_q;
    end
  end

  // DAC pin registers
  // The pins carry offset binary. The synchronized core reset sets them
  // asynchronously to 16'h8000, the offset-binary zero, so the DAC pins are
  // at mid-scale from the moment rst_core_n falls, before any synchronous
  // reset acts.
  always_ff @(posedge clk or negedge core_reset_n_async) begin
    if (!core_reset_n_async) begin
      dac_i <= 16'h8000;
      dac_q <= 16'h8000;
    end else begin
      dac_i <= {~dac_sum_i[15], dac_sum_i[14:0]};
      dac_q <= {~dac_sum_q[15], dac_sum_q[14:0]};
    end
  end

endmodule
