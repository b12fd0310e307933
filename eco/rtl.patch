diff -ruN a/rtl/frc_ingress.sv b/rtl/frc_ingress.sv
--- a/rtl/frc_ingress.sv	2026-12-23 19:31:18.112249022 +0000
+++ b/rtl/frc_ingress.sv	2026-12-23 19:31:35.564521410 +0000
@@ -333,14 +333,25 @@
   assign end_written = func_select ? end_delay_q[END_DELAY_FUNCTIONAL-1] : end_delay_q[END_DELAY_BYPASS-1];
 
   // Power controller
+  logic rail_good;
+  logic rail_release;
   logic power_good_sync;
   logic powered_up;
   logic powered_down;
 
+  frc_rail_flag u_rail_flag (
+    .clk(clk),
+    .rst_n(rst_n),
+    .test_mode(test_mode),
+    .power_good_pin(dp_power_good),
+    .release_enable(rail_release),
+    .rail_good(rail_good)
+  );
+
   frc_sync u_power_good_sync (
     .clk(clk),
     .rst_n(rst_n),
-    .d(dp_power_good),
+    .d(rail_good),
     .q(power_good_sync)
   );
 
@@ -350,7 +361,7 @@
     .test_mode(test_mode),
     .scan_en(scan_en),
     .power_good(power_good_sync),
-    .power_good_pin(dp_power_good),
+    .rail_good(rail_good),
     .request(functional_q),
     .boundary(boundary),
     .coef_valid(coef_valid),
@@ -365,7 +376,8 @@
     .table_full(table_full),
     .fault(fault),
     .powered_up(powered_up),
-    .powered_down(powered_down)
+    .powered_down(powered_down),
+    .rail_release(rail_release)
   );
 
   // Status reasons and sticky bits, an event in the clearing cycle is kept
@@ -424,20 +436,26 @@
   // Egress must stop in the same cycle that bypass is selected after a fault
   assign resync = fault;
 
-  // The pin closes the clamps at once, and the open flop follows by the fourth
-  // edge after a rail fault (two synchronizer edges, the bypass select and the
-  // clamp step), so they stay closed when the pin rises again. A pulse of one
-  // cycle may be missed, so the pin must read low at the first two edges.
+  // The rail flag closes the clamps at the pin's fall and stays low until the
+  // power controller has left LOADING and FUNCTIONAL, so a fall of any length
+  // while the rail is expected raises a fault within four edges.
   logic rail_expected;
 
   assign rail_expected = (state == STATE_LOADING) || (state == STATE_FUNCTIONAL);
 
-  property fault_clamp;
+  property flag_clamp;
+    @(posedge clk) disable iff (!rst_n || test_mode)
+      !rail_good |-> !dp_open;
+  endproperty
+
+  assert property (flag_clamp);
+
+  property flag_fault;
     @(posedge clk) disable iff (!rst_n || test_mode)
-      $past(rail_expected, 4) && $past(dp_power_good, 5) && !$past(dp_power_good, 4) && !$past(dp_power_good, 3) |-> !dp_open;
+      $past(rail_expected, 3) && !$past(rail_good, 3) |-> fault || $past(fault, 1) || $past(fault, 2);
   endproperty
 
-  assert property (fault_clamp);
+  assert property (flag_fault);
 
   // Commit pulses are four beats apart when every phase is sent as four taps
   property commit_spacing;
diff -ruN a/rtl/frc_power_ctrl.sv b/rtl/frc_power_ctrl.sv
--- a/rtl/frc_power_ctrl.sv	2026-12-23 19:31:18.112556885 +0000
+++ b/rtl/frc_power_ctrl.sv	2026-12-23 19:31:25.324044529 +0000
@@ -1,8 +1,8 @@
 // Power controller of the switched region. It follows the FUNCTIONAL request
 // at transmit boundaries, steps the rail, clock, reset and clamps one cycle at
 // a time, and keeps the mask of loaded coefficient phases. A fall of the
-// synchronized dp_power_good while the rail should be on powers down at once,
-// and the raw pin has already closed the clamps by then.
+// synchronized rail flag while the rail should be on powers down at once, and
+// the flag has already closed the clamps by then.
 module frc_power_ctrl
   import frc_pkg::*;
 (
@@ -11,7 +11,7 @@
   input  logic                 test_mode,
   input  logic                 scan_en,
   input  logic                 power_good,
-  input  logic                 power_good_pin,
+  input  logic                 rail_good,
   input  logic                 request,
   input  logic                 boundary,
   input  logic                 coef_valid,
@@ -26,7 +26,8 @@
   output logic                 table_full,
   output logic                 fault,
   output logic                 powered_up,
-  output logic                 powered_down
+  output logic                 powered_down,
+  output logic                 rail_release
 );
 
   typedef enum logic [3:0] {
@@ -221,10 +222,15 @@
     endcase
   end
 
-  // Outputs, with the test overrides. The clamps also take the raw pin, so
+  // The rail flag is set again only where no rail is expected and the clamp
+  // enable is already low, so that a short fall keeps the clamps closed until
+  // the fault has been seen and the power-down has passed its clamp step.
+  assign rail_release = (state_q != S_LOADING) && (state_q != S_FUNCTIONAL) && (state_q != S_DOWN_CLAMP);
+
+  // Outputs, with the test overrides. The clamps also take the rail flag, so
   // a rail loss closes them at once, ahead of the synchronized fault.
   assign dp_power_en = power_en_q | test_mode;
-  assign dp_open = (open_q & power_good_pin) | test_mode;
+  assign dp_open = (open_q & rail_good) | test_mode;
   assign dp_rst_n = test_mode ? rst_n : reset_release_q;
   assign dp_clock_enable = clock_enable_q;
   assign func_select = select_q;
diff -ruN a/rtl/frc_rail_flag.sv b/rtl/frc_rail_flag.sv
--- a/rtl/frc_rail_flag.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/frc_rail_flag.sv	2026-12-23 19:31:25.080084527 +0000
@@ -0,0 +1,29 @@
+// Rail flag of the always-on strip. A fall of dp_power_good clears it at once, with no clock edge, and
+// only a clk edge sets it again, once the pin is high and the power controller allows it. The power
+// controller reads it through a synchronizer, so a fall of any length is seen.
+module frc_rail_flag (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_mode,
+  input  logic power_good_pin,
+  input  logic release_enable,
+  output logic rail_good
+);
+
+  logic clear_n;
+  logic good_q;
+
+  // Test mode takes the clear from the reset alone, so that scan controls the flop
+  assign clear_n = rst_n & (power_good_pin | test_mode);
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      good_q <= 1'b0;
+    end else if (release_enable) begin
+      good_q <= 1'b1;
+    end
+  end
+
+  assign rail_good = good_q;
+
+endmodule
--- a/design.json	2026-12-23 19:31:18.115201515 +0000
+++ b/design.json	2026-12-23 19:31:39.020305543 +0000
@@ -17,6 +17,7 @@
     "rtl/frc_marker_array.sv",
     "rtl/frc_peakfit.sv",
     "rtl/frc_power_ctrl.sv",
+    "rtl/frc_rail_flag.sv",
     "rtl/frc_reset_sync.sv",
     "rtl/frc_sram_coef.sv",
     "rtl/frc_sram_delay.sv",
