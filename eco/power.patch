diff -ruN a/tests/power/power_tb.sv b/tests/power/power_tb.sv
--- a/tests/power/power_tb.sv	2026-12-23 19:43:08.872035808 +0000
+++ b/tests/power/power_tb.sv	2026-12-23 19:44:46.346888488 +0000
@@ -101,8 +101,12 @@
   // the power-up reset ends. It is released at the falling clk_core edge before the edge that ends
   // that reset, so that the reset, still held, clears its registers. Registers without a reset, SRAM
   // words, read registers and clock gate latches come back unknown.
+  // A fall of dp_power_good that ends while dp_power_en is still 1 leaves the region powered but with
+  // its state lost. Its outputs are unknown only while the pin is low, and after that it runs on from
+  // unknown registers, latches and SRAM words until dp_power_en falls and it is lost again.
   int hold_cycles = 0;
   int rail_losses = 0;
+  int rail_returns = 0;
   bit rail_on = 1'b0;
   longint rail_lost_cycle;
   longint rail_back_cycle;
@@ -150,6 +154,23 @@
       rail_lost_cycle = cycle;
       $display("RAIL lost at cycle %0d (dp_power_en %b, dp_power_good %b): %0d switched cells forced unknown",
                cycle, dp_power_en, dp_power_good, SWITCHED_CELLS);
+      while (dp_power_en === 1'b1) begin
+        real fell_ns;
+        fell_ns = $realtime;
+        wait (dp_power_en !== 1'b1 || dp_power_good === 1'b1);
+        if (dp_power_en !== 1'b1)
+          break;
+        rail_release();
+        rail_state_lost();
+        rail_returns++;
+        $display("RAIL dp_power_good high again at cycle %0d (%0.1f ns) after %0.1f ns with dp_power_en 1: %0d switched cells released, %0d of %0d switched registers unknown",
+                 cycle, $realtime, $realtime - fell_ns, SWITCHED_CELLS, unknown_switched(), SWITCHED_REGISTERS);
+        wait (dp_power_en !== 1'b1 || dp_power_good !== 1'b1);
+        rail_force();
+        rail_state_lost();
+        $display("RAIL lost again at cycle %0d (dp_power_en %b, dp_power_good %b): %0d switched cells forced unknown",
+                 cycle, dp_power_en, dp_power_good, SWITCHED_CELLS);
+      end
     end
   end
 
@@ -738,8 +759,9 @@
     phase("end");
   endtask
 
-  // With partial set, the only data beats of the loading state come before the table is full
-  task automatic rail_loss(bit partial);
+  // With partial set, the only data beats of the loading state come before the table is full.
+  // dp_power_good is low for low_ns, long enough for the switch to open, or shorter than a cycle.
+  task automatic rail_loss(bit partial, real low_ns = 6000.0);
     longint since;
 
     phase("reset and bypass with the rail off");
@@ -771,7 +793,7 @@
       return;
     end
 
-    // The rail drops in the middle of the second group of a transmit and stays down
+    // The rail drops in the middle of the second group of a transmit, 0.1 ns after a clk_core edge
     phase("functional transmit cut by a rail loss");
     since = cycle;
     fork
@@ -786,12 +808,29 @@
         foreach (expected[index])
           if (expected[index].group >= transmit_first_group)
             expected[index].cuttable = 1'b1;
-        $display("RAIL cut at cycle %0d, in group %0d", cycle, group_count);
-        u_rail.glitch(6000.0);
+        $display("RAIL cut at cycle %0d, in group %0d, dp_power_good low for %0.1f ns", cycle, group_count, low_ns);
+        fork
+          u_rail.glitch(low_ns);
+          begin
+            int edges;
+            for (edges = 1; edges <= 100; edges++) begin
+              @(negedge clk_core);
+              if (dp_power_en !== 1'b1)
+                break;
+              @(posedge clk_core);
+            end
+            if (dp_power_en !== 1'b1)
+              $display("RAIL dp_power_en 0 from clk_core edge %0d after the fall (cycle %0d)", edges - 1, cycle);
+            else
+              $display("RAIL dp_power_en still 1 at cycle %0d, 100 clk_core edges after the fall", cycle);
+          end
+        join
       end
     join
     cutting = 1'b0;
     functional_mode = 1'b0;
+    if (low_ns < CORE_PERIOD && rail_returns != 1)
+      fail($sformatf("dp_power_good came back %0d times with dp_power_en still 1, once expected", rail_returns));
 
     // Egress writes nothing, status beats included, until the next transmit starts
     phase("power-down after the loss");
@@ -833,11 +872,14 @@
     string test_name;
     string names_dir;
     real started;
+    real short_ns;
     test_name = "planned";
     names_dir = "build/power/gen";
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("names=%s", names_dir));
     void'($value$plusargs("seed=%d", random_state));
+    short_ns = 3.0;
+    void'($value$plusargs("low_ns=%f", short_ns));
     read_names({names_dir, "/aon_registers.txt"}, AON_REGISTERS, aon_names);
     read_names({names_dir, "/clamps.txt"}, CLAMPS, clamp_names);
     catmull_rom_table(catmull);
@@ -860,6 +902,8 @@
           rail_loss(1'b0);
         else if (test_name == "partial_table")
           rail_loss(1'b1);
+        else if (test_name == "short_loss")
+          rail_loss(1'b0, short_ns);
         else
           $fatal(1, "unknown test %s", test_name);
       end
@@ -876,8 +920,8 @@
     for (int index = 0; index + 1 < phase_names.size(); index++)
       $display("  cycles %6d to %6d (%5d)  %s", phase_starts[index], phase_starts[index + 1],
                phase_starts[index + 1] - phase_starts[index], phase_names[index]);
-    $display("RAIL lost %0d times, last lost at cycle %0d, last back at cycle %0d", rail_losses, rail_lost_cycle,
-             rail_back_cycle);
+    $display("RAIL lost %0d times, last lost at cycle %0d, last back at cycle %0d, dp_power_good high again with dp_power_en 1 %0d times",
+             rail_losses, rail_lost_cycle, rail_back_cycle, rail_returns);
     $display("BEATS %0d bypass and %0d interpolated data beats matched, %0d status beats, %0d cut beats missing, %0d cut line ends", bypass_beats, functional_beats, statuses.size(), dropped_cut, cut_ends);
     $display("UNKNOWN clamp outputs in %0d cycles, always-on registers in %0d of %0d clk_core cycles, ports in %0d of %0d clk_sc cycles", clamp_x_cycles, aon_x_cycles, checked_core_cycles, port_x_cycles,
              checked_sc_cycles);
