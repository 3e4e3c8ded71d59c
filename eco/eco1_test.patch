# ============================================================================
# eco1_test.patch
# Engineering change 1 of ddc_engine_c4, testbench and checks
# ============================================================================
#
# Applied with patch -p1 after eco1_rtl.patch, to the same copy.
#
#   tb/ddc_engine_tb.sv       ADC and DAC pins in offset binary, converted
#                             at the ports, DAC pins 16'h8000 in reset, ID
#                             version 0x02, both rails of the lanes counted
#                             and required of the DAC in fullscale
#   checks/sim/xprop_tb.sv    full 32-bit ID from DDC_EXPECT_ID, DAC reset
#                             value 16'h8000
#   checks/sim/xprop.sh       fails without DDC_EXPECT_ID (such as 5DDC0204),
#                             passes it to the bench as a define
#
--- a/tb/ddc_engine_tb.sv
+++ b/tb/ddc_engine_tb.sv
@@ -26,10 +26,10 @@
 
   logic        clk_core = 1'b0;
   logic        rst_core_n;
-  logic [15:0] adc_i = '0;
-  logic [15:0] adc_q = '0;
-  logic [15:0] dac_i;
-  logic [15:0] dac_q;
+  logic [15:0] adc_pin_i;
+  logic [15:0] adc_pin_q;
+  logic [15:0] dac_pin_i;
+  logic [15:0] dac_pin_q;
   logic        adc_clk;
   logic [63:0] frame_data;
   logic        frame_valid;
@@ -55,6 +55,18 @@
 
   logic        other_slave_wait = 1'b0;
 
+  // The converter lanes carry offset binary. The bench works in two's
+  // complement, converted here at the ports.
+  logic [15:0] adc_i = '0;
+  logic [15:0] adc_q = '0;
+  logic [15:0] dac_i;
+  logic [15:0] dac_q;
+
+  assign adc_pin_i = {~adc_i[15], adc_i[14:0]};
+  assign adc_pin_q = {~adc_q[15], adc_q[14:0]};
+  assign dac_i     = {~dac_pin_i[15], dac_pin_i[14:0]};
+  assign dac_q     = {~dac_pin_q[15], dac_pin_q[14:0]};
+
   // A single-slave bus: the slave's own hreadyout closes the data phase,
   // except where the bench plays a stalled transfer of another slave.
   assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;
@@ -66,10 +78,10 @@
 `endif
     .clk_core      (clk_core),
     .rst_core_n    (rst_core_n),
-    .adc_i         (adc_i),
-    .adc_q         (adc_q),
-    .dac_i         (dac_i),
-    .dac_q         (dac_q),
+    .adc_i         (adc_pin_i),
+    .adc_q         (adc_pin_q),
+    .dac_i         (dac_pin_i),
+    .dac_q         (dac_pin_q),
     .adc_clk       (adc_clk),
     .frame_data    (frame_data),
     .frame_valid   (frame_valid),
@@ -414,6 +426,10 @@
   int          records_by_channel [CHANNELS];
   int          mask_changes_checked = 0;
   int          holdoff_records_checked = 0;
+  int          adc_low_rail_driven = 0;
+  int          adc_high_rail_driven = 0;
+  int          dac_low_rail_checked = 0;
+  int          dac_high_rail_checked = 0;
 
   task automatic reference_clear();
     for (int c = 0; c < CHANNELS; c++) begin
@@ -776,9 +792,21 @@
     end
   endtask
 
+  // A wrong reset value is reported in the first cycle of each reset and
+  // only counted after that, outside the error limit, so that the errors
+  // after the reset still show
+  bit dac_idle_reported = 1'b0;
+  int dac_idle_repeats = 0;
+
   task automatic check_dac_idle(input string where);
-    if (dac_i !== 16'd0 || dac_q !== 16'd0) begin
-      fail($sformatf("DAC %h %h not 0 during %s", dac_i, dac_q, where));
+    if (dac_pin_i !== 16'h8000 || dac_pin_q !== 16'h8000) begin
+      if (dac_idle_reported) begin
+        dac_idle_repeats++;
+      end else begin
+        fail($sformatf("DAC pins %h %h, not the offset-binary zero 8000, during %s", dac_pin_i, dac_pin_q,
+                       where));
+      end
+      dac_idle_reported = 1'b1;
     end
   endtask
 
@@ -818,6 +846,10 @@
     adc_q = 16'(value_q);
     adc_driven_i[next_time & 63] = value_i;
     adc_driven_q[next_time & 63] = value_q;
+    if (core_state == CORE_RUN) begin
+      adc_low_rail_driven += int'(value_i == -32768) + int'(value_q == -32768);
+      adc_high_rail_driven += int'(value_i == 32767) + int'(value_q == 32767);
+    end
 
     // Frame ready
     case (ready_mode)
@@ -1255,6 +1287,10 @@
       end
       dac_model_i[core_time & 63] = int'(saturate(longint'(expect_i[slot]), 16));
       dac_model_q[core_time & 63] = int'(saturate(longint'(expect_q[slot]), 16));
+      if (main_match && count == 0 && !expect_alternate_valid[slot]) begin
+        dac_low_rail_checked += int'(dac_i == 16'h8000) + int'(dac_q == 16'h8000);
+        dac_high_rail_checked += int'(dac_i == 16'h7FFF) + int'(dac_q == 16'h7FFF);
+      end
       if (main_match && count == 0 && !expect_alternate_valid[slot] &&
           (saturate(longint'(expect_i[slot]), 16) != expect_i[slot] ||
            saturate(longint'(expect_q[slot]), 16) != expect_q[slot])) begin
@@ -1850,7 +1886,7 @@
     expected = 32'd0;
     reads_checked++;
     if (address == ADDR_ID) begin
-      expected = {16'h5DDC, 8'h01, 8'(CHANNELS)};
+      expected = {16'h5DDC, 8'h02, 8'(CHANNELS)};
     end else if (address == ADDR_STATUS) begin
       care = 32'hFFFF_FFFC;
       if (data[0] == 1'b0) begin
@@ -1978,6 +2014,7 @@
     time_valid = 1'b0;
     reset_assert_edge = core_post_pending ? core_edges + 1 : core_edges;
     reset_div4_rise_edge = -1;
+    dac_idle_reported = 1'b0;
     record_channel = -1;
     fork_active = 1'b0;
     for (int j = 0; j < 32; j++) begin
@@ -2370,6 +2407,9 @@
     if (dac_clipped_checked == 0) begin
       fail("no DAC sample of a clipped tone sum checked");
     end
+    if (dac_low_rail_checked == 0 || dac_high_rail_checked == 0) begin
+      fail("no DAC sample checked at one of the rails, -32768 (pin 0000) or 32767 (pin FFFF)");
+    end
 
     // Every channel on one tone, summed to full scale and looped back at
     // unit gain. Taps of twice the gain make every FIR saturate inside the
@@ -3066,7 +3106,7 @@
       $display("BENCH ERROR %t T=%0d: tone latency %0d cycles, not %0d (limit %0d)", $realtime, core_time,
                tone_latency, TONE_LATENCY, TONE_LIMIT);
     end
-    total = errors + ahb_monitor_errors + frame_monitor_errors;
+    total = errors + dac_idle_repeats + ahb_monitor_errors + frame_monitor_errors;
     if (align_cycles_max >= 0) begin
       $display("FIGURE divider_align_cycles %0d", align_cycles_max);
     end
@@ -3092,6 +3132,8 @@
     $display("BENCH NOTE test %s: records by channel%s", test_name, by_channel);
     $display("BENCH NOTE test %s: %0d tones entered or left the DAC sum, %0d records from a holdoff end",
              test_name, mask_changes_checked, holdoff_records_checked);
+    $display("BENCH NOTE test %s: %0d and %0d ADC samples, %0d and %0d DAC samples at -32768 and 32767",
+             test_name, adc_low_rail_driven, adc_high_rail_driven, dac_low_rail_checked, dac_high_rail_checked);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/checks/sim/xprop_tb.sv
+++ b/checks/sim/xprop_tb.sv
@@ -18,7 +18,8 @@
     localparam int DRIVE_OFFSET   = 500;
     localparam int OUTPUTS        = 11;
 
-    localparam logic [23:0] ID_PREFIX = 24'h5DDC_01;
+    // ID of the build under test, eight hex digits from the check script
+    localparam logic [31:0] EXPECT_ID = 32'h `DDC_EXPECT_ID;
 
     // ------------------------------------------------------------------------
     // Design ports
@@ -209,8 +210,8 @@
 
         // Values fixed by the reset and an idle engine
         if (core_asserted) begin
-            if (dac_i !== 16'd0 || dac_q !== 16'd0) begin
-                report_error("dac_i or dac_q is not 0 with no channel live");
+            if (dac_i !== 16'h8000 || dac_q !== 16'h8000) begin
+                report_error("dac_i or dac_q is not the offset-binary zero 8000 with no channel live");
             end
             if (frame_valid !== 1'b0) begin
                 report_error("frame_valid is not 0 with no channel enabled");
@@ -259,16 +260,6 @@
         $display("read 0x%03h  %h", address, data);
     endtask
 
-    // ID with the channel count in its low byte
-    task automatic expect_id();
-        logic [31:0] data;
-        ahb_read(12'h000, data);
-        if (data[31:8] !== ID_PREFIX || data[7:0] < 8'd2 || data[7:0] > 8'd5) begin
-            report_error($sformatf("read of 0x000 gives %h, expected %h0N with N in 2..5", data, ID_PREFIX));
-        end
-        $display("read 0x000  %h", data);
-    endtask
-
     // ------------------------------------------------------------------------
     // Sequence
     // ------------------------------------------------------------------------
@@ -300,7 +291,7 @@
         #(DRIVE_OFFSET);
         hresetn = 1'b1;
 
-        expect_id();
+        expect_read(12'h000, EXPECT_ID);
         expect_read(12'h004, 32'd0);
         expect_read(12'h108, 32'd0);
         expect_read(12'h0FC, 32'd0);
--- a/checks/sim/xprop.sh
+++ b/checks/sim/xprop.sh
@@ -14,7 +14,13 @@
 require_simulator
 mkdir -p "$check_dir"
 
+# ID of the build, such as 5DDC0204, from make
+expect_id=${DDC_EXPECT_ID:-}
+[[ $expect_id =~ ^[0-9A-Fa-f]{8}$ ]] || fail "DDC_EXPECT_ID must name the build's ID in eight hex digits, not '$expect_id'"
+echo "ID expected $expect_id"
+
 write_file_list "$rtl_list" "$project_dir/checks/sim/xprop_tb.sv" "$check_dir/files.f"
+sed -i "1i ${SIM_CHECK_DEFINE}DDC_EXPECT_ID=$expect_id" "$check_dir/files.f"
 verdict=$(run_bench xprop_tb "$check_dir/files.f" "$check_dir/xprop.log" "^xprop: .* no errors")
 status=$?
 
