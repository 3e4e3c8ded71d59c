// ============================================================================
// ddc_tone_sum.sv
// Tone adder with live mask and saturation, two register stages
// ============================================================================

module ddc_tone_sum #(
  parameter int CHANNELS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [CHANNELS-1:0][17:0]        tone_i,
  input  logic [CHANNELS-1:0][17:0]        tone_q,
  input  logic [CHANNELS-1:0]              tone_live,
  output logic [15:0]                      sum_i,
  output logic [15:0]                      sum_q
);

  // Tone CORDIC latency from the accumulator
  localparam int TONE_LATENCY = 17;

  logic [CHANNELS-1:0] live_pipe [TONE_LATENCY];
  logic [CHANNELS-1:0] live_mask;
  logic [CHANNELS-1:0][17:0] masked_i;
  logic [CHANNELS-1:0][17:0] masked_q;
  logic [20:0]         total_i;
  logic [20:0]         total_q;

  // Live bits, aligned with the tone outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < TONE_LATENCY; stage++) begin
        live_pipe[stage] <= '0;
      end
    end else begin
      live_pipe[0] <= tone_live;
      for (int stage = 1; stage < TONE_LATENCY; stage++) begin
        live_pipe[stage] <= live_pipe[stage-1];
      end
    end
  end

  // Reset acts through the mask, which keeps it off the adder path
  assign live_mask = live_pipe[TONE_LATENCY-1] & ~{CHANNELS{rst}};

  // Stage 1: the masked tones, registered beside the adder, so that the
  // wires from the channels' regions end in a register of their own
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      masked_i[channel] <= live_mask[channel] ? tone_i[channel] : 18'd0;
      masked_q[channel] <= live_mask[channel] ? tone_q[channel] : 18'd0;
    end
  end

  // Exact sum of the masked tones
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total_i = total_i + 21'(signed'(masked_i[channel]));
      total_q = total_q + 21'(signed'(masked_q[channel]));
    end
  end

  // Saturation to 16 bits
  function automatic logic [15:0] saturate(logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7fff;
  endfunction

  // Stage 2: sum and saturation
  always_ff @(posedge clk) begin
    sum_i <= saturate(total_i);
    sum_q <= saturate(total_q);
  end

endmodule
