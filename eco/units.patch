diff -ruN a/tests/units/aon_tb.sv b/tests/units/aon_tb.sv
--- a/tests/units/aon_tb.sv	2026-12-23 19:58:27.329838930 +0000
+++ b/tests/units/aon_tb.sv	2026-12-23 19:58:27.334528645 +0000
@@ -16,7 +16,9 @@
   int errors = 0;
 
   // Bad inputs that must fail: 1 flips an expected bit, 2 marks every beat of
-  // a transmit's first group with s_axis_tuser bit 1 as the old interface did
+  // a transmit's first group with s_axis_tuser bit 1 as the old interface did,
+  // 3 makes each rail flag follow the raw pin and 4 takes the flag out of each
+  // clamp enable, as release 1.0 had them
   int inject_error = 0;
 
   task automatic fail(input string message);
@@ -223,13 +225,17 @@
     endcase
   end
 
-  // Power controller under test
+  // Power controller under test, behind a rail flag and synchronizer wired as
+  // in ingress, with power_good as the dp_power_good pin
   logic       power_rst_n = 1'b0;
   logic       power_good = 1'b0;
   logic       request = 1'b0;
   logic       boundary = 1'b0;
   logic       coef_valid = 1'b0;
   logic [5:0] coef_phase = '0;
+  logic       rail_good;
+  logic       rail_release;
+  logic       power_good_sync;
   logic       dp_power_en;
   logic       dp_clock_enable;
   logic       dp_rst_n;
@@ -242,13 +248,29 @@
   logic       powered_up;
   logic       powered_down;
 
+  frc_rail_flag u_rail_flag (
+    .clk(clk_core),
+    .rst_n(power_rst_n),
+    .test_mode(1'b0),
+    .power_good_pin(power_good),
+    .release_enable(rail_release),
+    .rail_good(rail_good)
+  );
+
+  frc_sync u_power_good_sync (
+    .clk(clk_core),
+    .rst_n(power_rst_n),
+    .d(rail_good),
+    .q(power_good_sync)
+  );
+
   frc_power_ctrl u_power_ctrl (
     .clk(clk_core),
     .rst_n(power_rst_n),
     .test_mode(1'b0),
     .scan_en(1'b0),
-    .power_good(power_good),
-    .power_good_pin(power_good),
+    .power_good(power_good_sync),
+    .rail_good(rail_good),
     .request(request),
     .boundary(boundary),
     .coef_valid(coef_valid),
@@ -263,12 +285,13 @@
     .table_full(table_full),
     .fault(fault),
     .powered_up(powered_up),
-    .powered_down(powered_down)
+    .powered_down(powered_down),
+    .rail_release(rail_release)
   );
 
-  task automatic expect_power(input string step, input logic [1:0] state, input logic power_en, input logic clock_enable, input logic reset_n, input logic open, input logic select);
-    if ({power_state, dp_power_en, dp_clock_enable, dp_rst_n, dp_open, func_select} != {state, power_en, clock_enable, reset_n, open, select}) begin
-      fail($sformatf("%s: state %0d power %b clock %b reset_n %b open %b select %b", step, power_state, dp_power_en, dp_clock_enable, dp_rst_n, dp_open, func_select));
+  task automatic expect_power(input string step, input logic [1:0] state, input logic power_en, input logic clock_enable, input logic reset_n, input logic open, input logic select, input logic flag_release);
+    if ({power_state, dp_power_en, dp_clock_enable, dp_rst_n, dp_open, func_select, rail_release} != {state, power_en, clock_enable, reset_n, open, select, flag_release}) begin
+      fail($sformatf("%s: state %0d power %b clock %b reset_n %b open %b select %b release %b", step, power_state, dp_power_en, dp_clock_enable, dp_rst_n, dp_open, func_select, rail_release));
     end
   endtask
 
@@ -284,21 +307,29 @@
     end
   endtask
 
-  task automatic power_up_and_load();
+  // Power-up to LOADING. A fall of the pin in the settle time, of two cycles
+  // or of 1 ns, restarts the count.
+  task automatic power_up(input bit short_glitch);
     int cycles;
     @(negedge clk_core);
     request = 1'b1;
     wait_for("dp_power_en", dp_power_en, 10, cycles);
-    expect_power("rail requested", STATE_CHANGING, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+    expect_power("rail requested", STATE_CHANGING, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
 
-    // A glitch in the settle time restarts the count
     repeat (5) @(negedge clk_core);
     power_good = 1'b1;
     repeat (10) @(negedge clk_core);
     power_good = 1'b0;
-    repeat (2) @(negedge clk_core);
+    if (short_glitch) begin
+      #1.0;
+    end else begin
+      repeat (2) @(negedge clk_core);
+    end
     power_good = 1'b1;
-    repeat (15) @(negedge clk_core);
+
+    // The flag is set at the first edge after the rise and reaches the
+    // controller two edges later, so the 16 cycles end at the 19th edge
+    repeat (18) @(negedge clk_core);
     if (dp_clock_enable) begin
       fail("clock enabled before 16 cycles of power good");
     end
@@ -306,17 +337,20 @@
     if (!dp_clock_enable) begin
       fail("clock not enabled after 16 cycles of power good");
     end
+    expect_power("clock enabled", STATE_CHANGING, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
     @(negedge clk_core);
     if (dp_rst_n) begin
       fail("reset released one cycle after the clock");
     end
     @(negedge clk_core);
-    expect_power("reset released", STATE_LOADING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
+    expect_power("reset released", STATE_LOADING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
     if (table_full) begin
       fail("table full right after power-up");
     end
+  endtask
 
-    // Load every phase, the boundary waits for the last
+  // Load every phase, the boundary waits for the last
+  task automatic load_table();
     boundary = 1'b1;
     for (int p = 0; p < PHASES; p++) begin
       coef_phase = 6'(p);
@@ -331,43 +365,40 @@
     if (!table_full) begin
       fail("table not full after every phase");
     end
-    expect_power("functional", STATE_FUNCTIONAL, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
+    expect_power("functional", STATE_FUNCTIONAL, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
     boundary = 1'b0;
   endtask
 
-  // Sequence of the power-down, one step a cycle
-  task automatic check_power_down(input bit from_fault);
-    int cycles;
-    if (!from_fault) begin
-      @(negedge clk_core);
-      request = 1'b0;
-      repeat (4) @(negedge clk_core);
-      expect_power("request waits for the boundary", STATE_FUNCTIONAL, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
-      boundary = 1'b1;
-    end else begin
-      @(negedge clk_core);
-      power_good = 1'b0;
-    end
+  // Power-down steps after the clamp step, one a cycle
+  task automatic expect_down_steps();
+    @(negedge clk_core);
+    expect_power("clamps enabled", STATE_CHANGING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
     @(negedge clk_core);
-    // After a fault the pin has already closed the clamps
-    expect_power("bypass selected", STATE_CHANGING, 1'b1, 1'b1, 1'b1, !from_fault, 1'b0);
+    expect_power("reset and clock", STATE_CHANGING, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
     @(negedge clk_core);
-    expect_power("clamps enabled", STATE_CHANGING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
+    expect_power("rail off", STATE_CHANGING, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
+  endtask
+
+  // Power-down on request, at the boundary
+  task automatic check_power_down();
+    int cycles;
     @(negedge clk_core);
-    expect_power("reset and clock", STATE_CHANGING, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+    request = 1'b0;
+    repeat (4) @(negedge clk_core);
+    expect_power("request waits for the boundary", STATE_FUNCTIONAL, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
+    boundary = 1'b1;
     @(negedge clk_core);
-    expect_power("rail off", STATE_CHANGING, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
+    expect_power("bypass selected", STATE_CHANGING, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
+    expect_down_steps();
     boundary = 1'b0;
-    if (!from_fault) begin
-      repeat (6) @(negedge clk_core);
-      if (power_state != STATE_CHANGING) begin
-        fail("power-down ended before power good fell");
-      end
-      power_good = 1'b0;
+    repeat (6) @(negedge clk_core);
+    if (power_state != STATE_CHANGING) begin
+      fail("power-down ended before power good fell");
     end
+    power_good = 1'b0;
     wait_for("OFF", powered_down, 10, cycles);
     @(negedge clk_core);
-    expect_power("off", STATE_OFF, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
+    expect_power("off", STATE_OFF, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
   endtask
 
   // Fault pulse counter
@@ -380,6 +411,128 @@
     end
   end
 
+  // Clamp watch from a rail fault until the controller is OFF
+  bit      power_clamp_hold = 1'b0;
+  realtime pin_fall_time = -1.0;
+  realtime open_fall_time = -2.0;
+
+  always @(negedge power_good) begin
+    pin_fall_time = $realtime;
+  end
+
+  always @(negedge dp_open) begin
+    open_fall_time = $realtime;
+  end
+
+  always @(posedge dp_open) begin
+    if (power_clamp_hold) begin
+      fail($sformatf("clamps opened at %0t, before the power-down ended", $time));
+    end
+  end
+
+  // Rail fault in LOADING or FUNCTIONAL: the pin falls at the given time
+  // after a clk_core edge and rises after the given width, or stays low for
+  // width 0. The flag keeps the clamps closed and the controller sees the fall
+  // at the third edge whatever the width.
+  task automatic check_rail_fault(input realtime phase, input realtime width);
+    logic [1:0] from_state;
+    int         faults_before;
+    int         cycles;
+    string      name;
+
+    from_state = power_state;
+    faults_before = faults;
+    if (width > 0.0) begin
+      name = $sformatf("fall of %0.1f ns at %0.1f ns", width, phase);
+    end else begin
+      name = $sformatf("lasting fall at %0.1f ns", phase);
+    end
+    if (from_state == STATE_FUNCTIONAL) begin
+      name = {"FUNCTIONAL, ", name};
+    end else begin
+      name = {"LOADING, ", name};
+    end
+    if (from_state != STATE_FUNCTIONAL && from_state != STATE_LOADING) begin
+      fail($sformatf("%s: started in state %0d", name, from_state));
+    end
+
+    @(posedge clk_core);
+    #(phase);
+    power_clamp_hold = 1'b1;
+    power_good = 1'b0;
+    if (width > 0.0) begin
+      fork
+        begin
+          #(width);
+          power_good = 1'b1;
+        end
+      join_none
+    end
+
+    // Clamps closed in the time step of the fall, or closed already in LOADING
+    #0.01;
+    if (dp_open !== 1'b0 || (from_state == STATE_FUNCTIONAL && open_fall_time != pin_fall_time)) begin
+      fail($sformatf("%s: clamps open %b, closed at %0t", name, dp_open, open_fall_time));
+    end
+
+    // Two edges in the old state, then the power-down steps. The flag stays
+    // cleared through the clamp step and is set again after it once the pin is
+    // back.
+    repeat (2) begin
+      @(posedge clk_core);
+      @(negedge clk_core);
+      if (power_state != from_state || dp_open !== 1'b0 || rail_good !== 1'b0) begin
+        fail($sformatf("%s: state %0d open %b flag %b before the third edge", name, power_state, dp_open, rail_good));
+      end
+    end
+    @(posedge clk_core);
+    @(negedge clk_core);
+    expect_power($sformatf("%s: bypass selected", name), STATE_CHANGING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+    if (rail_good !== 1'b0) begin
+      fail($sformatf("%s: flag set in the clamp step", name));
+    end
+    expect_down_steps();
+    if (rail_good !== (width > 0.0)) begin
+      fail($sformatf("%s: flag %b after the clamp step", name, rail_good));
+    end
+    wait_for($sformatf("%s: OFF", name), powered_down, 10, cycles);
+    @(negedge clk_core);
+    expect_power($sformatf("%s: off", name), STATE_OFF, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
+    power_clamp_hold = 1'b0;
+    if (faults != faults_before + 1) begin
+      fail($sformatf("%s: %0d fault pulses, expected 1", name, faults - faults_before));
+    end
+  endtask
+
+  // Falls of the pin in OFF clear the flag and nothing more
+  task automatic check_off_falls();
+    int faults_before;
+    faults_before = faults;
+    power_good = 1'b1;
+    repeat (4) @(negedge clk_core);
+    for (int i = 0; i < 3; i++) begin
+      @(posedge clk_core);
+      #(2.7);
+      power_good = 1'b0;
+      #0.01;
+      if (rail_good !== 1'b0) begin
+        fail("OFF: the fall did not clear the flag");
+      end
+      if (i < 2) begin
+        #((i == 0) ? 1.0 : 4.0);
+        power_good = 1'b1;
+      end
+      repeat (8) @(negedge clk_core);
+      expect_power("OFF after a fall", STATE_OFF, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
+      if (rail_good !== power_good) begin
+        fail($sformatf("OFF: flag %b with the pin at %b", rail_good, power_good));
+      end
+    end
+    if (faults != faults_before) begin
+      fail($sformatf("OFF: %0d fault pulses from falls of the pin", faults - faults_before));
+    end
+  endtask
+
   // Always-on strip under test: ingress, bypass, clamps and egress, with the
   // datapath's output played by a delay line. It gives beats of all ones while
   // the datapath is held in reset, and keeps working for a few cycles after
@@ -709,10 +862,12 @@
   endtask
 
   int clamp_edges = 0;
+  int strip_faults = 0;
 
   // Times of the last rail and clamp falls
   realtime rail_fall_time = -1.0;
   realtime clamp_fall_time = -2.0;
+  bit      strip_clamp_hold = 1'b0;
 
   always @(negedge strip_power_good) begin
     rail_fall_time = $realtime;
@@ -722,18 +877,20 @@
     clamp_fall_time = $realtime;
   end
 
-  task automatic strip_tests();
-    int         at;
-    int         cut;
-    logic [31:0] word;
+  always @(posedge strip_open) begin
+    if (strip_clamp_hold) begin
+      fail($sformatf("strip: clamps opened at %0t, before the power-down ended", $time));
+    end
+  end
 
-    strip_log.delete();
-    wait_core(10);
-    strip_core_pin_n = 1'b1;
-    strip_sc_pin_n = 1'b1;
-    wait_core(10);
+  always @(posedge clk_core) begin
+    if (u_strip_ingress.fault) begin
+      strip_faults++;
+    end
+  end
 
-    // Power up and load every phase, FUNCTIONAL at the next boundary
+  // Power-up from OFF, FUNCTIONAL at the next boundary when the table is loaded
+  task automatic strip_power_up(input bit load);
     strip_config(ADDR_CONTROL, 16'd1);
     wait_core(10);
     if (!strip_power_en) begin
@@ -744,35 +901,87 @@
     if (strip_state != STATE_LOADING) begin
       fail($sformatf("strip: state %0d after power-up", strip_state));
     end
-    for (int p = 0; p < PHASES; p++) begin
-      for (int j = 0; j < TAPS; j++) begin
-        strip_config(16'h0100 + 16'(4 * p + j), 16'(p));
+    if (load) begin
+      for (int p = 0; p < PHASES; p++) begin
+        for (int j = 0; j < TAPS; j++) begin
+          strip_config(16'h0100 + 16'(4 * p + j), 16'(p));
+        end
+      end
+      wait_core(120);
+      if (strip_state != STATE_FUNCTIONAL || !strip_open || !strip_func_select) begin
+        fail($sformatf("strip: state %0d open %b select %b after loading", strip_state, strip_open, strip_func_select));
       end
     end
-    wait_core(120);
-    if (strip_state != STATE_FUNCTIONAL || !strip_open || !strip_func_select) begin
-      fail($sformatf("strip: state %0d open %b select %b after loading", strip_state, strip_open, strip_func_select));
+  endtask
+
+  // Pin falls at the given time after a clk_core edge, and rises after the
+  // given width or stays low for width 0
+  task automatic strip_pin_fall(input realtime phase, input realtime width);
+    @(posedge clk_core);
+    #(phase);
+    strip_power_good = 1'b0;
+    if (width > 0.0) begin
+      fork
+        begin
+          #(width);
+          strip_power_good = 1'b1;
+        end
+      join_none
+    end
+  endtask
+
+  // Clamped outputs stay at 0 until the controller is OFF
+  task automatic strip_hold_to_off(input string name);
+    int cycles;
+    cycles = 0;
+    while (strip_state != STATE_OFF && cycles < 20) begin
+      @(posedge clk_core);
+      #0.1;
+      if ({strip_dp_txfirst, strip_dp_last, strip_dp_valid, strip_dp_data} !== '0) begin
+        fail($sformatf("%s: datapath outputs pass the clamps %0d edges after the fall", name, cycles + 1));
+      end
+      cycles++;
+    end
+    if (strip_state != STATE_OFF) begin
+      fail($sformatf("%s: not OFF 20 edges after the fall", name));
+    end
+    strip_clamp_hold = 1'b0;
+  endtask
+
+  // The rest of a transmit's 12 groups, one beat each, so that the next
+  // power-up finds a transmit boundary
+  task automatic strip_end_transmit();
+    for (int g = 1; g < 12; g++) begin
+      strip_group(6, 1, 1'b0);
     end
+    wait_core(20);
+  endtask
+
+  // Rail fault inside the second group: clamps closed by the flag until OFF,
+  // the open flop cleared within four edges, the open line gets its end, and
+  // nothing more until the next transmit
+  task automatic strip_functional_fault(input string name, input realtime phase, input realtime width, input bit powered_up_pending);
+    int at;
+    int cut;
+    int faults_before;
 
-    // Rail fault inside the second group: clamps closed by the pin, the open
-    // flop cleared within four edges, the open line gets its end, and nothing
-    // more until the next transmit
+    faults_before = strip_faults;
     strip_log.delete();
     strip_group(1, 128, 1'b1);
     fork
       strip_group(2, 128, 1'b0);
       begin
-        repeat (100) @(posedge clk_core);
-        #1.7;
-        strip_power_good = 1'b0;
+        repeat (99) @(posedge clk_core);
+        strip_clamp_hold = 1'b1;
+        strip_pin_fall(phase, width);
 
         // The pin closes the clamps in the same time step, with no clock edge
         #0.1;
         if (clamp_fall_time != rail_fall_time || strip_open !== 1'b0) begin
-          fail($sformatf("clamps closed at %0t, the rail fell at %0t", clamp_fall_time, rail_fall_time));
+          fail($sformatf("%s: clamps closed at %0t, the rail fell at %0t", name, clamp_fall_time, rail_fall_time));
         end
         if ({strip_dp_txfirst, strip_dp_last, strip_dp_valid, strip_dp_data} !== '0) begin
-          fail("datapath outputs pass the clamps after the rail fell");
+          fail($sformatf("%s: datapath outputs pass the clamps after the rail fell", name));
         end
 
         clamp_edges = 0;
@@ -782,8 +991,9 @@
           clamp_edges++;
         end while (u_strip_ingress.u_power_ctrl.open_q && clamp_edges < 10);
         if (clamp_edges > 4) begin
-          fail($sformatf("open flop cleared %0d edges after the rail fell", clamp_edges));
+          fail($sformatf("%s: open flop cleared %0d edges after the rail fell", name, clamp_edges));
         end
+        strip_hold_to_off(name);
       end
     join
     wait_core(100);
@@ -793,11 +1003,13 @@
     wait_core(120);
 
     at = 0;
-    check_strip_group("fault, first group", at, 1, 128, 1'b1, 1'b1);
-    if (at < strip_log.size() && strip_log[at][32*LANES+2:32*LANES] == 3'b011) begin
-      at++;
-    end else begin
-      fail("fault: no POWERED_UP status beat after the first group");
+    check_strip_group($sformatf("%s, first group", name), at, 1, 128, 1'b1, 1'b1);
+    if (powered_up_pending) begin
+      if (at < strip_log.size() && strip_log[at][32*LANES+2:32*LANES] == 3'b011) begin
+        at++;
+      end else begin
+        fail($sformatf("%s: no POWERED_UP status beat after the first group", name));
+      end
     end
     cut = 0;
     while (at < strip_log.size() && strip_log[at] == strip_beat(2, cut, 1'b0, 1'b0, 1'b1)) begin
@@ -805,26 +1017,133 @@
       cut++;
     end
     if (cut == 0) begin
-      fail("fault: the cut group wrote nothing");
+      fail($sformatf("%s: the cut group wrote nothing", name));
     end
     if (at >= strip_log.size() || strip_log[at] != line_end_beat(1'b0)) begin
-      fail($sformatf("fault: no line end after %0d beats of the cut group", cut));
+      fail($sformatf("%s: no line end after %0d beats of the cut group", name, cut));
     end else begin
       at++;
     end
-    check_strip_group("fault, next transmit", at, 4, 64, 1'b1, 1'b0);
+    check_strip_group($sformatf("%s, next transmit", name), at, 4, 64, 1'b1, 1'b0);
     if (at < strip_log.size() && strip_log[at][32*LANES+2:32*LANES] == 3'b011 && strip_log[at][4] && strip_log[at][11]) begin
       at++;
     end else begin
-      fail("fault: no status beat with RAIL_FAULT and POWERED_DOWN");
+      fail($sformatf("%s: no status beat with RAIL_FAULT and POWERED_DOWN", name));
     end
     if (at != strip_log.size()) begin
-      fail($sformatf("fault: %0d beats more than expected, the first %h", strip_log.size() - at, strip_log[at]));
+      fail($sformatf("%s: %0d beats more than expected, the first %h", name, strip_log.size() - at, strip_log[at]));
     end
     if (strip_state != STATE_OFF) begin
-      fail("fault: state not OFF");
+      fail($sformatf("%s: state not OFF", name));
+    end
+    if (strip_faults != faults_before + 1) begin
+      fail($sformatf("%s: %0d fault pulses, expected 1", name, strip_faults - faults_before));
+    end
+    strip_end_transmit();
+  endtask
+
+  // Rail fault in LOADING, where the clamps are closed already
+  task automatic strip_loading_fault(input string name, input realtime phase, input realtime width);
+    int at;
+    int faults_before;
+
+    strip_power_up(1'b0);
+    wait_core(20);
+    faults_before = strip_faults;
+    strip_log.delete();
+    strip_clamp_hold = 1'b1;
+    strip_pin_fall(phase, width);
+    #0.1;
+    if (strip_open !== 1'b0) begin
+      fail($sformatf("%s: clamps open after the fall", name));
+    end
+    strip_hold_to_off(name);
+    if (strip_faults != faults_before + 1) begin
+      fail($sformatf("%s: %0d fault pulses, expected 1", name, strip_faults - faults_before));
     end
 
+    // Nothing until the next transmit, then its group and the status beat
+    wait_core(20);
+    strip_group(5, 64, 1'b1);
+    wait_core(120);
+    at = 0;
+    check_strip_group($sformatf("%s, next transmit", name), at, 5, 64, 1'b1, 1'b0);
+    if (at < strip_log.size() && strip_log[at][32*LANES+2:32*LANES] == 3'b011 && strip_log[at][4] && strip_log[at][11]) begin
+      at++;
+    end else begin
+      fail($sformatf("%s: no status beat with RAIL_FAULT and POWERED_DOWN", name));
+    end
+    if (at != strip_log.size()) begin
+      fail($sformatf("%s: %0d beats more than expected, the first %h", name, strip_log.size() - at, strip_log[at]));
+    end
+    strip_end_transmit();
+  endtask
+
+  // Falls of the pin in OFF: 1 ns, 4 ns and for good, with no fault
+  task automatic strip_off_falls();
+    logic [31:0] word;
+    int          faults_before;
+
+    faults_before = strip_faults;
+    strip_power_good = 1'b1;
+    wait_core(4);
+    strip_pin_fall(2.7, 1.0);
+    wait_core(8);
+    strip_pin_fall(5.3, 4.0);
+    wait_core(8);
+    strip_pin_fall(2.7, 0.0);
+    wait_core(8);
+    if (strip_state != STATE_OFF || strip_power_en || strip_open) begin
+      fail($sformatf("OFF falls: state %0d power %b open %b", strip_state, strip_power_en, strip_open));
+    end
+    if (strip_faults != faults_before) begin
+      fail($sformatf("OFF falls: %0d fault pulses", strip_faults - faults_before));
+    end
+    strip_status(word);
+    if (word[4] || word[1:0] != STATE_OFF) begin
+      fail($sformatf("OFF falls: status %h", word));
+    end
+  endtask
+
+  task automatic strip_tests();
+    logic [31:0] word;
+
+    // The simulator starts every flop at 0, so the resets are released and
+    // asserted once more to give every asynchronous reset its falling edge.
+    // Flops on gated clocks, GROUPS among them, take their reset values only
+    // from that edge.
+    strip_log.delete();
+    wait_core(10);
+    strip_core_pin_n = 1'b1;
+    strip_sc_pin_n = 1'b1;
+    wait_core(5);
+    strip_core_pin_n = 1'b0;
+    strip_sc_pin_n = 1'b0;
+    wait_core(16);
+    strip_core_pin_n = 1'b1;
+    strip_sc_pin_n = 1'b1;
+    wait_core(10);
+    if (u_strip_ingress.groups_q != GROUPS_RESET) begin
+      fail($sformatf("strip: GROUPS %0d after reset", u_strip_ingress.groups_q));
+    end
+
+    // Rail faults in FUNCTIONAL: for good, then 1 ns and 4 ns falls that end
+    // the transmit in the same way, each followed by falls in OFF
+    strip_power_up(1'b1);
+    strip_functional_fault("fault", 1.7, 0.0, 1'b1);
+    strip_power_up(1'b1);
+    strip_functional_fault("1 ns fall", 1.7, 1.0, 1'b0);
+    strip_off_falls();
+    strip_power_up(1'b1);
+    strip_functional_fault("4 ns fall", 6.1, 4.0, 1'b0);
+    strip_off_falls();
+
+    // Rail faults in LOADING
+    strip_loading_fault("LOADING, 1 ns fall", 2.7, 1.0);
+    strip_off_falls();
+    strip_loading_fault("LOADING, 4 ns fall", 5.3, 4.0);
+    strip_off_falls();
+
     // A reset ending at sample 500 of a transmit's first group
     strip_reset_in_first_group(1'b1);
     strip_reset_in_first_group(1'b0);
@@ -847,9 +1166,22 @@
     end
   endtask
 
+  realtime fall_phases [4] = '{0.5, 2.7, 5.3, 7.6};
+  realtime fall_widths [3] = '{1.0, 4.0, 0.0};
+
   initial begin
     void'($value$plusargs("inject_error=%d", inject_error));
 
+    // Release 1.0's rail handling in place of the flag
+    if (inject_error == 3) begin
+      force u_rail_flag.rail_good = power_good;
+      force u_strip_ingress.u_rail_flag.rail_good = strip_power_good;
+    end
+    if (inject_error == 4) begin
+      force u_power_ctrl.rail_good = 1'b1;
+      force u_strip_ingress.u_power_ctrl.rail_good = 1'b1;
+    end
+
     // Reset both sides
     repeat (20) @(negedge clk_core);
     rst_core_pin_n = 1'b1;
@@ -1004,20 +1336,35 @@
       end
     end
 
-    // Power controller: up, load, functional, down, then a rail fault
-    power_up_and_load();
-    check_power_down(1'b0);
-    power_up_and_load();
-    check_power_down(1'b1);
-    if (faults != 1) begin
-      fail($sformatf("%0d fault pulses, expected 1", faults));
+    // Power controller: up, load, functional, down on request
+    power_up(1'b0);
+    load_table();
+    check_power_down();
+
+    // Falls of the pin in LOADING and FUNCTIONAL at four phases of clk_core,
+    // 1 ns, half a cycle and for good, each followed by falls in OFF
+    foreach (fall_phases[i]) begin
+      foreach (fall_widths[j]) begin
+        for (int functional = 0; functional < 2; functional++) begin
+          power_up(1'b1);
+          if (functional) begin
+            load_table();
+          end
+          check_rail_fault(fall_phases[i], fall_widths[j]);
+          check_off_falls();
+        end
+      end
+    end
+    if (faults != 2 * $size(fall_phases) * $size(fall_widths)) begin
+      fail($sformatf("%0d fault pulses, expected %0d", faults, 2 * $size(fall_phases) * $size(fall_widths)));
     end
 
     // Always-on strip
     strip_tests();
 
     if (errors == 0) begin
-      $display("PASS aon_tb: %0d beats checked, open flop cleared %0d edges after the rail fell", received, clamp_edges);
+      $display("PASS aon_tb: %0d beats checked, %0d rail faults in the controller and %0d in the strip, open flop cleared %0d edges after the last fall",
+               received, faults, strip_faults, clamp_edges);
       $finish;
     end else begin
       $fatal(1, "FAIL aon_tb: %0d misses", errors);
diff -ruN a/tests/units/run_aon.sh b/tests/units/run_aon.sh
--- a/tests/units/run_aon.sh	2026-12-23 19:58:27.330167001 +0000
+++ b/tests/units/run_aon.sh	2026-12-23 19:58:27.334623266 +0000
@@ -1,6 +1,6 @@
 #!/bin/sh
 # Builds and runs the always-on unit test. Extra arguments go to the simulation,
-# for example +inject_error=1 or +inject_error=2 to see a check fail.
+# for example +inject_error=1 to +inject_error=4 to see a check fail.
 set -e
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
@@ -19,6 +19,7 @@
   "$root/rtl/frc_marker_array.sv" \
   "$root/rtl/frc_egress_read.sv" \
   "$root/rtl/frc_egress.sv" \
+  "$root/rtl/frc_rail_flag.sv" \
   "$root/rtl/frc_power_ctrl.sv" \
   "$root/rtl/frc_ingress.sv" \
   "$root/rtl/frc_bypass.sv" \
