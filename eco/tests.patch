diff -ruN a/tb/frc_model.sv b/tb/frc_model.sv
--- a/tb/frc_model.sv	2026-12-23 19:38:34.531706441 +0000
+++ b/tb/frc_model.sv	2026-12-23 20:24:16.096978957 +0000
@@ -264,4 +264,65 @@
     return fields;
   endfunction
 
+  // Falls of dp_power_good. A fall in LOADING or FUNCTIONAL of any length is a
+  // fault, and a fall in OFF or during the power-up count is not.
+  localparam int STATE_LOADING = 1;
+  localparam int STATE_FUNCTIONAL = 2;
+  localparam int TAKE_EDGES = 71;
+  localparam int BYPASS_EDGES = 3;
+  localparam int POWER_DOWN_EDGES = 4;
+  localparam int BEAT_KEPT = 0;
+  localparam int BEAT_FREE = 1;
+  localparam int BEAT_LOST = 2;
+
+  function automatic bit rail_fault(int state);
+    return state == STATE_LOADING || state == STATE_FUNCTIONAL;
+  endfunction
+
+  // Index of the clk_core edge at t_ns, with edge k at k + 1/2 periods
+  function automatic longint clock_edge(real t_ns, real period_ns);
+    return longint'($floor(t_ns / period_ns));
+  endfunction
+
+  // Last clk_core edge at which egress may take a datapath beat. A fall closer
+  // than settle_ns to the next edge leaves that edge's beat free.
+  function automatic longint rail_last_edge(real fall_ns, real period_ns, real settle_ns);
+    longint next_edge;
+    next_edge = longint'($ceil(fall_ns / period_ns - 0.5 - 1.0e-9));
+    if (real'(next_edge) * period_ns + period_ns / 2.0 - fall_ns >= settle_ns) begin
+      return next_edge - 1;
+    end
+    return next_edge;
+  endfunction
+
+  // What a fault does to a beat captured at capture_edge. A datapath beat is
+  // taken from behind the clamps 71 edges after its capture and is lost if
+  // that comes after the fall. A bypass beat written before the fall is kept,
+  // one captured by the fourth edge after it, when the power-down has started
+  // at the latest, may still be written, and a later one never is.
+  function automatic int rail_beat(longint capture_edge, bit functional, longint last_edge);
+    if (functional) begin
+      return capture_edge + TAKE_EDGES <= last_edge ? BEAT_KEPT : BEAT_LOST;
+    end
+    if (capture_edge + BYPASS_EDGES <= last_edge) begin
+      return BEAT_KEPT;
+    end
+    if (capture_edge <= last_edge + POWER_DOWN_EDGES) begin
+      return BEAT_FREE;
+    end
+    return BEAT_LOST;
+  endfunction
+
+  // The beats written form a prefix of the transmit. When the last of them
+  // does not end its group, egress adds a line end for that output line.
+  function automatic bit rail_line_end(bit any_written, bit last_written_ends_group);
+    return any_written && !last_written_ends_group;
+  endfunction
+
+  // Marks of that line end: TLAST, every sample 0, and the first-beat mark
+  // only for a transmit's first group with none of its beats written
+  function automatic logic [1:0] rail_line_end_user(bit group_starts_transmit, bit group_written);
+    return {group_starts_transmit && !group_written, 1'b0};
+  endfunction
+
 endpackage
diff -ruN a/tb/frc_tb.sv b/tb/frc_tb.sv
--- a/tb/frc_tb.sv	2026-12-23 19:38:34.531822789 +0000
+++ b/tb/frc_tb.sv	2026-12-23 20:24:16.096394572 +0000
@@ -693,6 +693,10 @@
   bit lost_groups[int];
   int cut_ends_allowed = 0;
   int cut_ends = 0;
+  logic [1:0] cut_end_user;
+  // Last data beat that left the block
+  expect_t last_output;
+  bit last_output_seen = 1'b0;
   // A status beat must follow every line end that was due before this time
   real status_floor = 0.0;
   // Rail falls and the last clk_core edge at which egress may take a datapath beat
@@ -782,6 +786,8 @@
 
   // Bench view of a data beat that left the block, matched or not
   function automatic void output_seen(expect_t item);
+    last_output = item;
+    last_output_seen = 1'b1;
     if (item.first) begin
       resync_wait = 1'b0;
     end
@@ -829,6 +835,7 @@
     end
     if (cut) begin
       cut_ends++;
+      cut_end_user = user;
       beats_lost += count;
     end else begin
       pending_ends++;
@@ -2311,6 +2318,265 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Short falls of dp_power_good
+
+  real glitch_lengths[5] = '{1.0, 4.0, 8.0, 12.0, 16.0};
+  real glitch_phases[5] = '{0.3, 2.1, 3.9, 5.7, 7.95};
+  int glitch_faults = 0;
+  int glitch_line_ends = 0;
+
+  // The fall as the model sees it. Beats that the fault may cut become
+  // cuttable, the rest must still leave the block.
+  function automatic longint glitch_cut(real fall, int state);
+    longint last_edge;
+    last_edge = rail_last_edge(fall, core_period, CLEAN_FALL_NS);
+    rail_fall_times.push_back(fall);
+    rail_limit_edges.push_back(rail_limit_edge(fall));
+    if (rail_fault(state)) begin
+      status_check.add(RAIL_FAULT, fall - core_period, fall + 6.0 * core_period);
+    end
+    glitch_mark(last_edge);
+    cut_ends_allowed = 1;
+    transmit_cut = 1'b1;
+    functional_mode = 1'b0;
+    power_state = CHANGING;
+    if (state == FUNCTIONAL) begin
+      await_txstart = 1'b1;
+    end
+    return last_edge;
+  endfunction
+
+  // A transmit whose last beat may be cut may end without its END beat
+  function automatic void glitch_mark(longint last_edge);
+    foreach (expected[index]) begin
+      if (rail_beat(clock_edge(expected[index].capture_time, core_period), groups[expected[index].group].functional,
+                    last_edge) != BEAT_KEPT) begin
+        expected[index].cuttable = 1'b1;
+        if (expected[index].last) begin
+          end_optional(expected[index].capture_time + core_period);
+        end
+      end
+    end
+  endfunction
+
+  function automatic void end_optional(real t_lo);
+    for (int index = 0; index < status_check.channel[END_BEAT].size(); index++) begin
+      if (status_check.channel[END_BEAT][index].t_lo == t_lo) begin
+        status_check.channel[END_BEAT][index].optional = 1'b1;
+      end
+    end
+    foreach (status_check.ends[index]) begin
+      if (status_check.ends[index].t_lo == t_lo) begin
+        status_check.ends[index].optional = 1'b1;
+      end
+    end
+  endfunction
+
+  // dp_power_good low for low_ns from phase ns after the clk_core edge that
+  // comes cycles edges after the transmit's first beat. The power-down must
+  // follow, and the state reads OFF once the rail itself is off.
+  task automatic glitch_in_transmit(int cycles, real phase, real low_ns, int state);
+    real fall;
+    longint last_edge;
+    int waited;
+    @(posedge s_axis_tvalid);
+    repeat (cycles + 1) @(posedge clk_core);
+    #(phase);
+    fall = $realtime;
+    last_edge = glitch_cut(fall, state);
+    $display("rail glitch: %0.1f ns low at %0.1f ns, %0.2f ns after edge %0d, cycle %0d of the transmit, state %0d",
+             low_ns, fall, phase, last_edge, cycles, state);
+    levels(state == FUNCTIONAL ? 4'b1101 : 4'b1011, 2'b11);
+    fork
+      u_rail.glitch(low_ns);
+    join_none
+    repeat (POWER_DOWN_EDGES) @(posedge clk_core);
+    #(2.0 * DRIVE_DELAY);
+    if (state == LOADING) begin
+      glitch_mark(last_edge);
+      await_txstart = 1'b1;
+    end
+    levels(4'b1001, 2'b11);
+
+    // Power-down from the third edge, or the fourth after metastability, one step a cycle
+    waited = 0;
+    while (dp_power_en !== 1'b0 && waited < 4) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (dp_power_en !== 1'b0) begin
+      fail($sformatf("dp_power_en still 1 at the eighth edge after a fall of %0.1f ns at %0.1f ns", low_ns, fall));
+    end
+
+    // The rail itself goes off
+    waited = 0;
+    while (u_rail.level !== 1'b0 && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    status_check.add(POWERED_DOWN, fall, $realtime + 10.0 * core_period);
+    repeat (10) @(posedge clk_core);
+    power_state = OFF;
+    levels(4'b0001, 2'b11);
+  endtask
+
+  // After the cut transmit: the line end that the model gives, the output
+  // again from the next transmit's first beat, and CONTROL bit 0 still clear
+  task automatic glitch_after(real low_ns, real phase, int cycles);
+    bit line_end;
+    line_t lines[];
+    drain(1000);
+    line_end = rail_line_end(last_output_seen, last_output.last);
+    if (cut_ends != int'(line_end)) begin
+      fail($sformatf("fall of %0.1f ns at phase %0.2f, cycle %0d: %0d line ends added, expected %0d", low_ns,
+                     phase, cycles, cut_ends, line_end));
+    end
+    if (cut_ends == 1 && cut_end_user != rail_line_end_user(groups[last_output.group].txfirst, 1'b1)) begin
+      fail($sformatf("line end after a fall with user %0d", cut_end_user));
+    end
+    glitch_line_ends += cut_ends;
+    cut_ends = 0;
+    cut_ends_allowed = 0;
+    glitch_faults++;
+    config_write(16'h0001, 16'd1);
+    sector_group(5, 32, 1.0, lines);
+    send_group(lines, 32, 1'b1);
+    idle(10);
+    status_now();
+    drain(1000);
+    if (dp_power_en !== 1'b0) begin
+      fail("dp_power_en set again after a rail fault cleared CONTROL");
+    end
+  endtask
+
+  // Power-up with a fall during the settle count, which restarts it
+  task automatic power_up_fall(real low_ns, real phase);
+    real rise;
+    levels(4'b1001, 2'b01);
+    config_write(16'h0000, 16'h0001);
+    wait_power_en(1'b1, 2000);
+    wait_good(1'b1, 2000);
+    idle(6);
+    @(posedge clk_core);
+    #(phase);
+    u_rail.glitch(low_ns);
+    rise = u_rail.last_rise_ns;
+    while ($realtime < rise + 28.0 * core_period) begin
+      idle(1);
+    end
+    status_check.level(rise + 16.0 * core_period, 4'b1010, 2'b01);
+    status_check.add(POWERED_UP, rise + 16.0 * core_period, rise + 26.0 * core_period);
+    table_lost(edge_of(rise + 18.0 * core_period));
+    power_state = LOADING;
+    levels(4'b0010, 2'b01);
+  endtask
+
+  // Falls in OFF while the rail is still on after a core reset, between and
+  // inside bypass groups. None raises a fault or costs a beat.
+  task automatic glitches_in_off();
+    int earlier;
+    u_rail.fall_ns = 6000.0;
+    reset_pulse(1'b1, 1'b0, 16, 4);
+    idle(4);
+    if (u_rail.level !== 1'b1) begin
+      fail("rail already off after the core reset");
+    end
+    earlier = data_matched;
+    fork
+      speckle_transmit(6, 64, 1.0, 0);
+      for (int trial = 0; trial < 25; trial++) begin
+        repeat (7 + trial % 5) @(posedge clk_core);
+        #(glitch_phases[trial % 5]);
+        u_rail.glitch(glitch_lengths[trial / 5]);
+      end
+    join
+    status_now();
+    drain(1000);
+    if (data_matched - earlier != 6 * 64) begin
+      fail($sformatf("%0d of %0d bypass beats left the block with falls in OFF", data_matched - earlier, 6 * 64));
+    end
+    if (dp_power_en !== 1'b0) begin
+      fail("dp_power_en set by a fall in OFF");
+    end
+    u_rail.fall_ns = 200.0;
+    while (u_rail.level !== 1'b0) begin
+      idle(1);
+    end
+    status_now();
+    drain(500);
+  endtask
+
+  // Falls of 1 ns to two cycles at five phases against clk_core in LOADING,
+  // each in a bypass transmit, after a power-up whose settle count met
+  // another fall. The falls in OFF come first.
+  int loading_cycles[7] = '{1, 30, 66, 100, 150, 189, 200};
+
+  task automatic test_rail_glitch_loading();
+    int earlier_lost;
+    make_speckle(64 + 160);
+    glitch_faults = 0;
+    glitch_line_ends = 0;
+    earlier_lost = beats_lost;
+    u_rail.rise_ns = 100.0;
+    glitches_in_off();
+    for (int trial = 0; trial < 25; trial++) begin
+      real low_ns;
+      real phase;
+      int cycles;
+      low_ns = glitch_lengths[trial % 5];
+      phase = glitch_phases[trial / 5];
+      cycles = loading_cycles[trial % 7];
+      power_up_fall(glitch_lengths[(trial + 2) % 5], glitch_phases[trial % 5]);
+      config_write(16'h0001, 16'd3);
+      fork
+        speckle_transmit(3, 64, 1.0, 0);
+        glitch_in_transmit(cycles, phase, low_ns, LOADING);
+      join
+      glitch_after(low_ns, phase, cycles);
+    end
+    u_rail.rise_ns = 400.0;
+    u_rail.fall_ns = 3000.0;
+    $display("rail glitch loading: %0d faults, %0d line ends, %0d beats cut", glitch_faults, glitch_line_ends,
+             beats_lost - earlier_lost);
+  endtask
+
+  // The same falls in FUNCTIONAL, each in a transmit of three groups of 64
+  // beats, from before the first datapath beat is taken to after the last
+  int functional_cycles[8] = '{40, 91, 133, 134, 161, 200, 255, 262};
+
+  task automatic test_rail_glitch_functional();
+    int earlier_lost;
+    make_speckle(64 + 160);
+    glitch_faults = 0;
+    glitch_line_ends = 0;
+    earlier_lost = beats_lost;
+    u_rail.rise_ns = 100.0;
+    u_rail.fall_ns = 200.0;
+    for (int trial = 0; trial < 25; trial++) begin
+      real low_ns;
+      real phase;
+      int cycles;
+      low_ns = glitch_lengths[trial % 5];
+      phase = glitch_phases[trial / 5];
+      cycles = functional_cycles[trial % 8];
+      if (trial > 0) begin
+        power_up(1'b0);
+        load_and_enter(catmull);
+      end
+      config_write(16'h0001, 16'd3);
+      fork
+        speckle_transmit(3, 64, 1.0, 0);
+        glitch_in_transmit(cycles, phase, low_ns, FUNCTIONAL);
+      join
+      glitch_after(low_ns, phase, cycles);
+    end
+    u_rail.rise_ns = 400.0;
+    u_rail.fall_ns = 3000.0;
+    $display("rail glitch functional: %0d faults, %0d line ends, %0d beats cut", glitch_faults, glitch_line_ends,
+             beats_lost - earlier_lost);
+  endtask
+
   // One group of a transmit with a reset from its sample 479 to its sample 500
   task automatic reset_group(line_t lines[], int length, bit core);
     logic [15:0] samples[];
@@ -2382,7 +2648,8 @@
   task automatic test_cases(string name);
     string names[$];
     if (name == "cases") begin
-      names = '{"ramp", "short_lines", "overflow_groups", "rail_fault", "reset_in_group"};
+      names = '{"ramp", "short_lines", "overflow_groups", "rail_fault", "reset_in_group", "rail_glitch_loading",
+                 "rail_glitch_functional"};
     end else begin
       names = '{name};
     end
@@ -2426,6 +2693,8 @@
       "overflow_groups": test_overflow_groups();
       "rail_fault": test_rail_fault();
       "reset_in_group": test_reset_in_group();
+      "rail_glitch_loading": test_rail_glitch_loading();
+      "rail_glitch_functional": test_rail_glitch_functional();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
