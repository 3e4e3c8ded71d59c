# ============================================================================
# eco1_rtl.patch
# Engineering change 1 of ddc_engine_c4, RTL
# ============================================================================
#
# Converter lanes in offset binary and ID version 0x02, applied with
# patch -p1 to a copy of the released sources.
#
#   rtl/ddc_conv_if.sv   bit 15 of adc_i and adc_q inverted into the ADC pin
#                        registers, bit 15 of the DAC sum inverted into the
#                        DAC pin registers, which reset to 16'h8000
#   rtl/ddc_regs.sv      ID version field 8'h02
#
--- a/rtl/ddc_conv_if.sv
+++ b/rtl/ddc_conv_if.sv
@@ -23,8 +23,8 @@
 
   // ADC pin registers
   always_ff @(posedge clk) begin
-    adc_pin_i <= adc_i;
-    adc_pin_q <= adc_q;
+    adc_pin_i <= {~adc_i[15], adc_i[14:0]};
+    adc_pin_q <= {~adc_q[15], adc_q[14:0]};
   end
 
   // Broadcast, one register per channel
@@ -38,15 +38,17 @@
   end
 
   // DAC pin registers
-  // Cleared asynchronously by the synchronized core reset, so the DAC pins are
-  // 0 from the moment rst_core_n falls, before any synchronous reset acts.
+  // The pins carry offset binary. The synchronized core reset sets them
+  // asynchronously to 16'h8000, the offset-binary zero, so the DAC pins are
+  // at mid-scale from the moment rst_core_n falls, before any synchronous
+  // reset acts.
   always_ff @(posedge clk or negedge core_reset_n_async) begin
     if (!core_reset_n_async) begin
-      dac_i <= '0;
-      dac_q <= '0;
+      dac_i <= 16'h8000;
+      dac_q <= 16'h8000;
     end else begin
-      dac_i <= dac_sum_i;
-      dac_q <= dac_sum_q;
+      dac_i <= {~dac_sum_i[15], dac_sum_i[14:0]};
+      dac_q <= {~dac_sum_q[15], dac_sum_q[14:0]};
     end
   end
 
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -64,7 +64,7 @@
     localparam logic [2:0]  CHANNEL_THRESH   = 3'd6;
     localparam logic [2:0]  CHANNEL_RECORD   = 3'd7;
 
-    localparam logic [31:0] ID_VALUE    = {16'h5DDC, 8'h01, 8'(CHANNELS)};
+    localparam logic [31:0] ID_VALUE    = {16'h5DDC, 8'h02, 8'(CHANNELS)};
     localparam logic [31:0] APPLY_BITS  = 32'h0000_0100 | 32'((1 << CHANNELS) - 1);
     localparam logic [31:0] AMPL_BITS   = 32'h0000_FFFF;
     localparam logic [31:0] CTRL_BITS   = 32'h0000_0003;
