// ============================================================================
// ddc_cic_integ.sv
// Four CIC integrators with split carries and the decimation register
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

  // Each 30-bit integrator is split into a lower and an upper 15-bit half.
  // The lower halves add at the sample rate with their carries registered;
  // every upper half adds one cycle later, with the registered carry of its
  // own lower half and the upper half of the stage before it, also one cycle
  // late. After edge n the lower halves hold W(n) mod 2^15 and the upper
  // halves W(n-1) div 2^15, so the whole of W(n-1) is the upper half beside
  // the lower half delayed by one register. The carry loop of each half is
  // 15 bits long, and the reset clears the registers beside the adders.
  localparam int HALF = 15;

  // Load phases, each the value of core_count[2:0] after edge L-2 for a load
  // at edge L. W4 of r(8m+7) is complete after edge 8m+29; its upper half
  // arrives one edge later, so the hold register takes the realigned value at
  // edge 8m+31. The output register takes it at edge 8m+36, so it is stable
  // on both sides of the comb's sampling edge 8m+40.
  localparam logic [2:0] HOLD_PHASE   = 3'd5;
  localparam logic [2:0] OUTPUT_PHASE = 3'd2;

  logic            hold_load;
  logic            output_load;
  logic [HALF-1:0] lower_i [4];
  logic [HALF-1:0] lower_q [4];
  logic [HALF-1:0] upper_i [4];
  logic [HALF-1:0] upper_q [4];
  logic            carry_i [4];
  logic            carry_q [4];
  logic [2:0]      input_upper_i;
  logic [2:0]      input_upper_q;
  logic [HALF-1:0] lower_late_i;
  logic [HALF-1:0] lower_late_q;
  logic [29:0]     held_i;
  logic [29:0]     held_q;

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
        lower_i[order] <= '0;
        lower_q[order] <= '0;
        upper_i[order] <= '0;
        upper_q[order] <= '0;
        carry_i[order] <= 1'b0;
        carry_q[order] <= 1'b0;
      end
      input_upper_i <= '0;
      input_upper_q <= '0;
    end else begin
      // Lower halves, on time
      {carry_i[0], lower_i[0]} <= (HALF+1)'(lower_i[0]) + (HALF+1)'(mix_i[HALF-1:0]);
      {carry_q[0], lower_q[0]} <= (HALF+1)'(lower_q[0]) + (HALF+1)'(mix_q[HALF-1:0]);
      for (int order = 1; order < 4; order++) begin
        {carry_i[order], lower_i[order]} <= (HALF+1)'(lower_i[order]) + (HALF+1)'(lower_i[order-1]);
        {carry_q[order], lower_q[order]} <= (HALF+1)'(lower_q[order]) + (HALF+1)'(lower_q[order-1]);
      end
      // Upper halves, one cycle late. Only the sample's top three bits are
      // registered, and their sign is extended after the register.
      input_upper_i <= mix_i[17:HALF];
      input_upper_q <= mix_q[17:HALF];
      upper_i[0] <= upper_i[0] + HALF'(signed'(input_upper_i)) + HALF'(carry_i[0]);
      upper_q[0] <= upper_q[0] + HALF'(signed'(input_upper_q)) + HALF'(carry_q[0]);
      for (int order = 1; order < 4; order++) begin
        upper_i[order] <= upper_i[order] + upper_i[order-1] + HALF'(carry_i[order]);
        upper_q[order] <= upper_q[order] + upper_q[order-1] + HALF'(carry_q[order]);
      end
    end
  end

  // Realignment of the last integrator's lower half
  always_ff @(posedge clk) begin
    lower_late_i <= lower_i[3];
    lower_late_q <= lower_q[3];
  end

  // Decimation
  always_ff @(posedge clk) begin
    if (hold_load) begin
      held_i <= {upper_i[3], lower_late_i};
      held_q <= {upper_q[3], lower_late_q};
    end
    if (output_load) begin
      integ_i <= held_i;
      integ_q <= held_q;
    end
  end

endmodule
