diff --git a/tests/units/gating_tb.sv b/tests/units/gating_tb.sv
new file mode 100644
index 0000000..7053c64
--- /dev/null
+++ b/tests/units/gating_tb.sv
@@ -0,0 +1,630 @@
+// Clock enables of the switched region against release 2.1's ungated banks
+`ifdef DUT_2_1
+  `define DUT_MODULE frc_dp_2_1
+`else
+  `define DUT_MODULE frc_dp
+`endif
+
+module gating_tb;
+
+  localparam int LANES = 4;
+  localparam int CYCLES = 48000;
+  localparam int GROUP = 1024;
+  localparam int SUSTAINED_GROUPS = 12;
+  localparam int WINDOW_GROUPS = 10;
+  localparam int SCAN_CYCLES = 40;
+  localparam int RESET_CYCLES = 16;
+
+  int seed;
+  int failures = 0;
+  int mismatches_shown = 0;
+  int cycle = 0;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic scan_en = 1'b0;
+
+  always #4 clk = ~clk;
+
+  logic                in_valid = 1'b0;
+  logic [16*LANES-1:0] in_data = '0;
+  logic [9:0]          in_index = '0;
+  logic                in_last = 1'b0;
+  logic                in_txfirst = 1'b0;
+  logic [9:0]          in_next_index = '0;
+  logic                coef_valid = 1'b0;
+  logic [5:0]          coef_phase = '0;
+  logic [63:0]         coef_data = '0;
+
+  logic                dut_valid;
+  logic [32*LANES-1:0] dut_data;
+  logic                dut_last;
+  logic                dut_txfirst;
+  logic                ref_valid;
+  logic [32*LANES-1:0] ref_data;
+  logic                ref_last;
+  logic                ref_txfirst;
+
+  `DUT_MODULE #(
+    .LANES(LANES)
+  ) dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .in_valid      (in_valid),
+    .in_data       (in_data),
+    .in_index      (in_index),
+    .in_last       (in_last),
+    .in_txfirst    (in_txfirst),
+    .in_next_index (in_next_index),
+    .coef_valid    (coef_valid),
+    .coef_phase    (coef_phase),
+    .coef_data     (coef_data),
+    .out_valid     (dut_valid),
+    .out_data      (dut_data),
+    .out_last      (dut_last),
+    .out_txfirst   (dut_txfirst)
+  );
+
+  frc_dp_2_1 #(
+    .LANES(LANES)
+  ) reference (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .in_valid      (in_valid),
+    .in_data       (in_data),
+    .in_index      (in_index),
+    .in_last       (in_last),
+    .in_txfirst    (in_txfirst),
+    .in_next_index (in_next_index),
+    .coef_valid    (coef_valid),
+    .coef_phase    (coef_phase),
+    .coef_data     (coef_data),
+    .out_valid     (ref_valid),
+    .out_data      (ref_data),
+    .out_last      (ref_last),
+    .out_txfirst   (ref_txfirst)
+  );
+
+  // Schedule, one entry per edge
+  bit          beat_valid [CYCLES];
+  int          beat_index [CYCLES];
+  bit          beat_last [CYCLES];
+  bit          beat_txfirst [CYCLES];
+  bit          hold_reset [CYCLES];
+  bit          hold_scan [CYCLES];
+  bit          commit_valid [CYCLES];
+  bit          idle_scan [CYCLES];
+  bit          quiet_assertions [CYCLES];
+  bit          stale_after_reset [CYCLES];
+  int          cursor = 10;
+  int          sustained_start;
+  int          reset_start;
+  int          schedule_end;
+  int          resets_mid_line = 0;
+  int          lone_tokens = 0;
+  int          single_after_gap = 0;
+
+  task automatic add_idle(int cycles);
+    cursor += cycles;
+  endtask
+
+  // A group of beats, with a gap of one cycle before beat gap_at when given.
+  // Such a group breaks the line rules, so the RTL's assertions on segment
+  // timing are off until it has left.
+  task automatic add_group(int length, bit txfirst, int gap_at = -1);
+    if (gap_at >= 0) begin
+      for (int c = 0; c < length + 200; c++) begin
+        quiet_assertions[cursor + c] = 1'b1;
+      end
+    end
+    for (int n = 0; n < length; n++) begin
+      if (n == gap_at) begin
+        cursor++;
+      end
+      beat_valid[cursor] = 1'b1;
+      beat_index[cursor] = n;
+      beat_last[cursor] = (n == length - 1);
+      beat_txfirst[cursor] = txfirst;
+      cursor++;
+    end
+  endtask
+
+  // A group cut by a reset of minimum length after beat cut_at, then resumed
+  task automatic add_cut_group(int length, bit txfirst, int cut_at, bit resume);
+    for (int n = 0; n < length; n++) begin
+      if (n == cut_at) begin
+        for (int r = 0; r < RESET_CYCLES; r++) begin
+          hold_reset[cursor++] = 1'b1;
+        end
+        resets_mid_line++;
+        if (!resume) begin
+          return;
+        end
+      end
+      beat_valid[cursor] = 1'b1;
+      beat_index[cursor] = n;
+      beat_last[cursor] = (n == length - 1);
+      beat_txfirst[cursor] = txfirst;
+      cursor++;
+    end
+  endtask
+
+  task automatic build_schedule();
+    // Table load
+    for (int p = 0; p < 64; p++) begin
+      commit_valid[cursor + 4 * p] = 1'b1;
+    end
+    cursor += 300;
+
+    // Scan shift while every gate is closed
+    for (int c = 0; c < SCAN_CYCLES; c++) begin
+      quiet_assertions[cursor] = 1'b1;
+      hold_scan[cursor] = 1'b1;
+      idle_scan[cursor] = 1'b1;
+      cursor++;
+    end
+    for (int c = 0; c < 200; c++) begin
+      quiet_assertions[cursor + c] = 1'b1;
+    end
+    add_idle(200);
+
+    // Single tokens entering empty lines
+    for (int t = 0; t < 4; t++) begin
+      add_group(1, t == 0);
+      lone_tokens++;
+      add_idle(150);
+    end
+    add_group(2, 1'b1);
+    add_idle(150);
+    add_group(31, 1'b1);
+    add_idle(150);
+
+    // Tokens back to back, and one-sample groups after a one-cycle gap
+    add_group(64, 1'b1);
+    for (int t = 0; t < 8; t++) begin
+      add_group(1, 1'b0);
+    end
+    for (int t = 0; t < 6; t++) begin
+      add_idle(1);
+      add_group(1, 1'b0);
+      single_after_gap++;
+    end
+    for (int t = 0; t < 4; t++) begin
+      add_group(2, 1'b0);
+      add_idle(1);
+    end
+    add_group(1, 1'b0);
+    add_idle(2);
+    add_group(1, 1'b0);
+    add_idle(1);
+    add_group(2, 1'b0);
+    add_idle(1);
+    add_group(1, 1'b0);
+    add_idle(150);
+
+    // A one-cycle gap in valid, inside a group and between groups
+    add_group(96, 1'b1, 40);
+    add_group(96, 1'b0, 31);
+    add_idle(1);
+    add_group(96, 1'b0);
+    add_idle(1);
+    add_group(33, 1'b0, 32);
+    add_group(17, 1'b0, 1);
+    add_group(1, 1'b0);
+    add_idle(150);
+
+    // Short last segments and lines below a segment
+    add_group(993, 1'b1);
+    add_group(993, 1'b0);
+    add_group(17, 1'b0);
+    add_group(63, 1'b0);
+    add_group(31, 1'b0);
+    add_group(33, 1'b0);
+    add_group(5, 1'b0);
+    add_idle(3);
+    add_group(5, 1'b0);
+    add_idle(150);
+
+    // Reset in mid-line, resumed and not. Release 2.1 leaves the line edge
+    // flags of the reset cycles in its flag lines, so out_data differs from
+    // release 2.1 on idle cycles until a long group has flushed them.
+    reset_start = cursor;
+    add_group(128, 1'b1);
+    add_cut_group(256, 1'b0, 100, 1'b1);
+    add_idle(120);
+    add_group(256, 1'b1);
+    add_cut_group(256, 1'b0, 3, 1'b0);
+    add_group(64, 1'b1);
+    add_cut_group(64, 1'b0, 63, 1'b1);
+    add_idle(200);
+
+    for (int c = reset_start; c < cursor; c++) begin
+      stale_after_reset[c] = 1'b1;
+    end
+
+    // Scan enable in mid-stream
+    add_group(200, 1'b1);
+    for (int c = 0; c < 5; c++) begin
+      hold_scan[cursor - 60 + c] = 1'b1;
+    end
+    for (int c = 0; c < 210; c++) begin
+      quiet_assertions[cursor - 60 + c] = 1'b1;
+    end
+    add_idle(150);
+
+    // Random lengths and gaps
+    for (int g = 0; g < 40; g++) begin
+      int length;
+      int gap_at;
+      int pick;
+      pick = $urandom_range(0, 9);
+      length = (pick < 3) ? $urandom_range(1, 3) : (pick < 6) ? $urandom_range(4, 70) : $urandom_range(71, 1024);
+      gap_at = ($urandom_range(0, 7) == 0) ? $urandom_range(1, length) : -1;
+      add_group(length, $urandom_range(0, 5) == 0, gap_at);
+      add_idle(($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
+      if ($urandom_range(0, 9) == 0) begin
+        add_idle(150);
+      end
+    end
+    add_idle(150);
+
+    // Sustained workload, 12 groups of 1,024 samples back to back, with
+    // table commits as during a reload
+    sustained_start = cursor;
+    for (int g = 0; g < SUSTAINED_GROUPS; g++) begin
+      add_group(GROUP, g == 0);
+    end
+    for (int c = 0; c < 64; c++) begin
+      commit_valid[sustained_start + 2000 + 7 * c] = 1'b1;
+    end
+    add_idle(200);
+    schedule_end = cursor;
+    if (schedule_end >= CYCLES) begin
+      $display("FAIL: schedule of %0d edges too long", schedule_end);
+      failures++;
+    end
+  endtask
+
+  // Drive the ingress registers
+  // The RTL's own assertions are off while scan_en is high and until the
+  // pipeline has emptied after it, because shift clocks every bank in any
+  // state and the latency and hold assertions then fail on either release.
+  always @(posedge clk) begin
+    cycle = cycle + 1;
+    if (cycle < CYCLES) begin
+      if (quiet_assertions[cycle] && !quiet_assertions[cycle - 1]) begin
+        $assertoff(0, dut);
+        $assertoff(0, reference);
+      end
+      if (!quiet_assertions[cycle] && quiet_assertions[cycle - 1]) begin
+        $asserton(0, dut);
+        $asserton(0, reference);
+      end
+      rst_n <= !hold_reset[cycle] && cycle > 30;
+      scan_en <= hold_scan[cycle];
+      if (beat_valid[cycle]) begin
+        in_valid <= 1'b1;
+        in_index <= 10'(beat_index[cycle]);
+        in_last <= beat_last[cycle];
+        in_txfirst <= beat_txfirst[cycle];
+        in_next_index <= beat_last[cycle] ? 10'd0 : 10'(beat_index[cycle] + 1);
+      end else begin
+        in_valid <= 1'b0;
+        in_last <= 1'b0;
+      end
+      for (int k = 0; k < LANES; k++) begin
+        in_data[16*k +: 16] <= 16'($urandom);
+      end
+      coef_valid <= commit_valid[cycle];
+      coef_phase <= 6'($urandom);
+      coef_data <= {$urandom, $urandom};
+    end
+  end
+
+  // Cycle for cycle against release 2.1
+  task automatic mismatch(string name, logic [1023:0] seen, logic [1023:0] expected);
+    failures++;
+    if (mismatches_shown < 20) begin
+      $display("FAIL edge %0d: %s %0h, release 2.1 gives %0h", cycle, name, seen, expected);
+      mismatches_shown++;
+    end
+  endtask
+
+  `define SAME(name, signal) \
+    if ((dut.signal) !== (reference.signal)) mismatch(name, 1024'(dut.signal), 1024'(reference.signal));
+  `define SAME_WHERE(name, signal, mask) \
+    if (((dut.signal) & (dut.mask)) !== ((reference.signal) & (reference.mask))) \
+      mismatch(name, 1024'(dut.signal), 1024'(reference.signal));
+
+  always @(negedge clk) begin
+    if (cycle > 2 && cycle < CYCLES) begin
+      if ({dut_valid, dut_last, dut_txfirst} !== {ref_valid, ref_last, ref_txfirst}) begin
+        mismatch("out_valid, out_last, out_txfirst", 1024'({dut_valid, dut_last, dut_txfirst}),
+                 1024'({ref_valid, ref_last, ref_txfirst}));
+      end
+      if (dut_data !== ref_data && (dut_valid || !stale_after_reset[cycle])) begin
+        mismatch("out_data", 1024'(dut_data), 1024'(ref_data));
+      end
+
+      // frc_dp
+      `SAME("flight_count", flight_count)
+      `SAME("in_flight", in_flight)
+      `SAME("stage_valid", stage_valid)
+      `SAME("stage_last", stage_last)
+      `SAME("stage_txfirst", stage_txfirst)
+      `SAME("short_start", short_start)
+      `SAME("plain_valid", plain_valid)
+      `SAME("half_valid", half_valid)
+
+      // Line buffer
+      `SAME("x_valid", x_valid)
+      `SAME("x_index", x_index)
+      `SAME("x_last", x_last)
+      `SAME("x_line", x_line)
+      `SAME("win_valid", win_valid)
+      `SAME("win_index", win_index)
+      `SAME("win_line", win_line)
+      `SAME("flag_valid", u_linebuf.flag_valid)
+      `SAME_WHERE("flag_last", u_linebuf.flag_last, u_linebuf.flag_valid)
+      `SAME_WHERE("flag_txfirst", u_linebuf.flag_txfirst, u_linebuf.flag_valid)
+      `SAME_WHERE("flag_first", u_linebuf.flag_first, u_linebuf.flag_valid)
+      if (dut.win_valid) begin
+        `SAME("win_last", win_last)
+        `SAME("win_txfirst", win_txfirst)
+        `SAME("win_lead", win_lead)
+        `SAME("win_trail", win_trail)
+      end
+    end
+  end
+
+  // Pairs
+  for (genvar k = 0; k < LANES; k++) begin : g_compare
+    always @(negedge clk) begin
+      if (cycle > 2 && cycle < CYCLES) begin
+        `SAME($sformatf("pair %0d valid_flags", k), g_pair[k].u_corr.valid_flags)
+        `SAME($sformatf("pair %0d start_flags", k), g_pair[k].u_corr.start_flags)
+        `SAME($sformatf("pair %0d end_flags", k), g_pair[k].u_corr.end_flags)
+        // The oldest bits of last_flags and first_flags are read by nothing
+        `SAME($sformatf("pair %0d last_flags", k), g_pair[k].u_corr.last_flags[6:0])
+        `SAME($sformatf("pair %0d first_flags", k), g_pair[k].u_corr.first_flags[13:0])
+        `SAME($sformatf("pair %0d past_end", k), g_pair[k].u_corr.past_end)
+        `SAME($sformatf("pair %0d before_start", k), g_pair[k].u_corr.before_start)
+        `SAME($sformatf("pair %0d first_code", k), g_pair[k].u_corr.first_code)
+        `SAME($sformatf("pair %0d last_code", k), g_pair[k].u_corr.last_code)
+        `SAME($sformatf("pair %0d terms", k), g_pair[k].u_corr.terms)
+        `SAME($sformatf("pair %0d sums_valid", k), g_pair[k].sums_valid)
+        `SAME($sformatf("pair %0d sums", k), g_pair[k].sums)
+        `SAME($sformatf("pair %0d stage_valid", k), g_pair[k].u_peakfit.stage_valid)
+        `SAME($sformatf("pair %0d remainder", k), g_pair[k].u_peakfit.remainder)
+        `SAME($sformatf("pair %0d quotient", k), g_pair[k].u_peakfit.quotient)
+        `SAME($sformatf("pair %0d half_code", k), g_pair[k].half_code)
+      end
+    end
+  end
+
+  // Line edge flags read 0 in reset
+  int reset_checks = 0;
+
+  always @(negedge clk) begin
+    if (cycle > 2 && cycle < CYCLES && !rst_n) begin
+      reset_checks++;
+      if ({dut.u_linebuf.flag_last, dut.u_linebuf.flag_txfirst, dut.u_linebuf.flag_first} !== '0
+          || {dut.win_last, dut.win_txfirst, dut.win_lead, dut.win_trail} !== '0) begin
+        failures++;
+        if (mismatches_shown < 20) begin
+          $display("FAIL edge %0d: line edge flags not 0 in reset", cycle);
+          mismatches_shown++;
+        end
+      end
+    end
+  end
+
+  // Gates of the banks that release 3.0 narrows. In release 2.1 the same
+  // banks sit behind the in_flight gates, or behind no gate.
+  localparam int PAIR_GATES = 5;
+  localparam int GATES = 8 + PAIR_GATES * LANES;
+
+  logic [GATES-1:0] dut_enable;
+  logic [GATES-1:0] dut_clock;
+  logic [GATES-1:0] ref_enable;
+  string            gate_name [GATES];
+  int               expected_per_group [GATES];
+
+`ifdef DUT_2_1
+  `define GATE_FLAGS(i) u_cg_flags
+  `define GATE_SHORT(i) u_cg_flags
+  `define GATE_LINE_FLAGS(i) u_linebuf.u_cg_flags
+  `define GATE_EDGES(i) u_linebuf.u_cg_flags
+  `define GATE_CORR_LINE(i) u_corr.u_cg_pipeline
+  `define GATE_CORR_SEGMENT(i) u_corr.u_cg_pipeline
+  `define GATE_STAGES(i) u_peakfit.u_cg_stages
+  `define GATE_DIVIDE(i) u_peakfit.u_cg_stages
+  `define GATE_WAIT(i) u_peakfit.u_cg_stages
+`else
+  `define GATE_FLAGS(i) u_cg_flags
+  `define GATE_SHORT(i) u_cg_short
+  `define GATE_LINE_FLAGS(i) u_linebuf.u_cg_flags
+  `define GATE_EDGES(i) u_linebuf.u_cg_edges
+  `define GATE_CORR_LINE(i) u_corr.u_cg_line
+  `define GATE_CORR_SEGMENT(i) u_corr.u_cg_segment
+  `define GATE_STAGES(i) u_peakfit.u_cg_stages
+  `define GATE_DIVIDE(i) u_peakfit.u_cg_divide
+  `define GATE_WAIT(i) u_peakfit.u_cg_wait
+`endif
+
+  assign dut_enable[0] = dut.`GATE_FLAGS(0).enable;
+  assign dut_clock[0] = dut.`GATE_FLAGS(0).gclk;
+  assign dut_enable[1] = dut.`GATE_SHORT(0).enable;
+  assign dut_clock[1] = dut.`GATE_SHORT(0).gclk;
+  assign dut_enable[2] = dut.`GATE_LINE_FLAGS(0).enable;
+  assign dut_clock[2] = dut.`GATE_LINE_FLAGS(0).gclk;
+  assign dut_enable[3] = dut.`GATE_EDGES(0).enable;
+  assign dut_clock[3] = dut.`GATE_EDGES(0).gclk;
+  assign ref_enable[0] = reference.u_cg_flags.enable;
+  assign ref_enable[1] = reference.u_cg_flags.enable;
+  assign ref_enable[2] = reference.u_linebuf.u_cg_flags.enable;
+  assign ref_enable[3] = reference.u_linebuf.u_cg_flags.enable;
+
+  for (genvar b = 0; b < 2; b++) begin : g_bank
+    for (genvar h = 0; h < 2; h++) begin : g_half
+`ifdef DUT_2_1
+      assign dut_enable[4 + 2 * b + h] = 1'b1;
+      assign dut_clock[4 + 2 * b + h] = clk;
+`else
+      assign dut_enable[4 + 2 * b + h] = dut.u_linebuf.g_bank[b].g_half[h].u_prev.u_cg_read.enable;
+      assign dut_clock[4 + 2 * b + h] = dut.u_linebuf.g_bank[b].g_half[h].u_prev.u_cg_read.gclk;
+`endif
+      assign ref_enable[4 + 2 * b + h] = 1'b1;
+    end
+  end
+
+  for (genvar k = 0; k < LANES; k++) begin : g_gates
+    localparam int BASE = 8 + PAIR_GATES * k;
+    assign dut_enable[BASE] = dut.g_pair[k].`GATE_CORR_LINE(k).enable;
+    assign dut_clock[BASE] = dut.g_pair[k].`GATE_CORR_LINE(k).gclk;
+    assign dut_enable[BASE + 1] = dut.g_pair[k].`GATE_CORR_SEGMENT(k).enable;
+    assign dut_clock[BASE + 1] = dut.g_pair[k].`GATE_CORR_SEGMENT(k).gclk;
+    assign dut_enable[BASE + 2] = dut.g_pair[k].`GATE_STAGES(k).enable;
+    assign dut_clock[BASE + 2] = dut.g_pair[k].`GATE_STAGES(k).gclk;
+    assign dut_enable[BASE + 3] = dut.g_pair[k].`GATE_DIVIDE(k).enable;
+    assign dut_clock[BASE + 3] = dut.g_pair[k].`GATE_DIVIDE(k).gclk;
+    assign dut_enable[BASE + 4] = dut.g_pair[k].`GATE_WAIT(k).enable;
+    assign dut_clock[BASE + 4] = dut.g_pair[k].`GATE_WAIT(k).gclk;
+    assign ref_enable[BASE] = reference.g_pair[k].u_corr.u_cg_pipeline.enable;
+    assign ref_enable[BASE + 1] = reference.g_pair[k].u_corr.u_cg_pipeline.enable;
+    assign ref_enable[BASE + 2] = reference.g_pair[k].u_peakfit.u_cg_stages.enable;
+    assign ref_enable[BASE + 3] = reference.g_pair[k].u_peakfit.u_cg_stages.enable;
+    assign ref_enable[BASE + 4] = reference.g_pair[k].u_peakfit.u_cg_stages.enable;
+  end
+
+  // Openings per group of the sustained workload. The flag lines, the
+  // correlator's line gate and the output flags take the figures of the
+  // specification's example. A segment gate opens for a segment's first
+  // sample and its last over the 8 stages, 10 of 32 cycles. Peak fit's
+  // gates open over sums_valid and 7, 6 and 9 stage bits of every segment.
+  // The window's edge flags change at the first 6 samples and the last 6.
+  // Each ping-pong read register takes half of every other group.
+  task automatic name_gates();
+    gate_name[0] = "u_dp.u_cg_flags";
+    gate_name[1] = "u_dp.u_cg_short";
+    gate_name[2] = "u_linebuf.u_cg_flags";
+    gate_name[3] = "u_linebuf.u_cg_edges";
+    expected_per_group[0] = 6;
+    expected_per_group[1] = 0;
+    expected_per_group[2] = 65;
+    expected_per_group[3] = 12;
+    for (int b = 0; b < 2; b++) begin
+      for (int h = 0; h < 2; h++) begin
+        gate_name[4 + 2 * b + h] = $sformatf("u_linebuf.g_bank[%0d].g_half[%0d].u_prev.u_cg_read", b, h);
+        expected_per_group[4 + 2 * b + h] = GROUP / 4;
+      end
+    end
+    for (int k = 0; k < LANES; k++) begin
+      gate_name[8 + PAIR_GATES * k] = $sformatf("g_pair[%0d].u_corr.u_cg_line", k);
+      gate_name[9 + PAIR_GATES * k] = $sformatf("g_pair[%0d].u_corr.u_cg_segment", k);
+      gate_name[10 + PAIR_GATES * k] = $sformatf("g_pair[%0d].u_peakfit.u_cg_stages", k);
+      gate_name[11 + PAIR_GATES * k] = $sformatf("g_pair[%0d].u_peakfit.u_cg_divide", k);
+      gate_name[12 + PAIR_GATES * k] = $sformatf("g_pair[%0d].u_peakfit.u_cg_wait", k);
+      expected_per_group[8 + PAIR_GATES * k] = 17;
+      expected_per_group[9 + PAIR_GATES * k] = 10 * GROUP / 32;
+      expected_per_group[10 + PAIR_GATES * k] = 8 * GROUP / 32;
+      expected_per_group[11 + PAIR_GATES * k] = 6 * GROUP / 32;
+      expected_per_group[12 + PAIR_GATES * k] = 9 * GROUP / 32;
+    end
+  endtask
+
+  // Enable counts over ten whole groups of the sustained workload, and
+  // gated clock pulses while scan_en is high
+  int dut_opened [GATES];
+  int ref_opened [GATES];
+  int scan_pulses [GATES];
+  int scan_edges = 0;
+  int window_start;
+  int window_end;
+
+  always @(negedge clk) begin
+    if (cycle >= window_start && cycle < window_end) begin
+      for (int i = 0; i < GATES; i++) begin
+        dut_opened[i] += int'(dut_enable[i]);
+        ref_opened[i] += int'(ref_enable[i]);
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    if (cycle < CYCLES && idle_scan[cycle] && scan_en) begin
+      #1;
+      scan_edges++;
+      for (int i = 0; i < GATES; i++) begin
+        scan_pulses[i] += int'(dut_clock[i]);
+      end
+    end
+  end
+
+  // Every gate must have closed before the scan stretch
+  int closed_before_scan [GATES];
+
+  always @(negedge clk) begin
+    if (cycle > 0 && cycle < CYCLES && idle_scan[cycle + 1] && !idle_scan[cycle]) begin
+      for (int i = 0; i < GATES; i++) begin
+        closed_before_scan[i] = int'(!dut_enable[i]);
+      end
+    end
+  end
+
+  initial begin
+    int cycles;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    name_gates();
+    build_schedule();
+    window_start = sustained_start + GROUP + 100;
+    window_end = window_start + WINDOW_GROUPS * GROUP;
+    wait (cycle == schedule_end);
+    @(negedge clk);
+    cycles = window_end - window_start;
+
+    for (int i = 0; i < GATES; i++) begin
+      int expected;
+      expected = WINDOW_GROUPS * expected_per_group[i];
+      $display("gating_tb: %-42s open %5d of %0d cycles (%5.2f%%, expected %0d), release 2.1 %5.1f%%",
+               gate_name[i], dut_opened[i], cycles, 100.0 * dut_opened[i] / cycles, expected,
+               100.0 * ref_opened[i] / cycles);
+      if (dut_opened[i] != expected) begin
+        $display("FAIL: %s opens %0d times in ten groups of the sustained workload, expected %0d",
+                 gate_name[i], dut_opened[i], expected);
+        failures++;
+      end
+      if (scan_pulses[i] != scan_edges || (closed_before_scan[i] == 0 && !(i >= 4 && i < 8))) begin
+        $display("FAIL: %s gives %0d clock pulses in %0d scan edges (closed before them: %0d)",
+                 gate_name[i], scan_pulses[i], scan_edges, closed_before_scan[i]);
+        failures++;
+      end
+    end
+
+    // select_address always names one ping-pong memory, so exactly one of
+    // the four read gates is open before the scan stretch
+    if (closed_before_scan[4] + closed_before_scan[5] + closed_before_scan[6] + closed_before_scan[7] != 3) begin
+      $display("FAIL: %0d ping-pong read gates closed before the scan stretch, expected 3",
+               closed_before_scan[4] + closed_before_scan[5] + closed_before_scan[6] + closed_before_scan[7]);
+      failures++;
+    end
+    $display("gating_tb: %0d edges against release 2.1, %0d resets in mid-line, %0d lone tokens, %0d one-sample groups after a one-cycle gap, %0d edges in reset, %0d scan edges",
+             schedule_end, resets_mid_line, lone_tokens, single_after_gap, reset_checks, scan_edges);
+    if (scan_edges != SCAN_CYCLES || reset_checks == 0) begin
+      $display("FAIL: scan or reset stretch not reached");
+      failures++;
+    end
+    if (failures == 0) begin
+      $display("gating_tb PASS");
+    end else begin
+      $display("gating_tb FAIL: %0d mismatches", failures);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/units/strip_gating_tb.sv b/tests/units/strip_gating_tb.sv
new file mode 100644
index 0000000..0a0450f
--- /dev/null
+++ b/tests/units/strip_gating_tb.sv
@@ -0,0 +1,377 @@
+// Quiet count and output buffer read registers against release 2.1, at the ports of frc
+`ifdef DUT_2_1
+  `define DUT_MODULE frc_2_1
+`else
+  `define DUT_MODULE frc
+`endif
+
+module strip_gating_tb;
+
+  localparam int LANES = 4;
+  localparam int CORE_CYCLES = 30000;
+  localparam int BOUNDARY_QUIET = 96;
+  localparam int SCAN_CYCLES = 20;
+
+  int seed;
+  int failures = 0;
+  int shown = 0;
+  int cycle = 0;
+  int sc_cycle = 0;
+
+  logic clk_core = 1'b0;
+  logic clk_sc = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_sc_n = 1'b0;
+  logic scan_en = 1'b0;
+  logic m_axis_tready = 1'b1;
+
+  always #4 clk_core = ~clk_core;
+  always #3.333 clk_sc = ~clk_sc;
+
+  logic [16*LANES-1:0] s_axis_tdata = '0;
+  logic                s_axis_tvalid = 1'b0;
+  logic                s_axis_tlast = 1'b0;
+  logic [1:0]          s_axis_tuser = '0;
+
+  logic [32*LANES-1:0] dut_tdata;
+  logic                dut_tvalid;
+  logic                dut_tlast;
+  logic [1:0]          dut_tuser;
+  logic                dut_power_en;
+  logic [32*LANES-1:0] ref_tdata;
+  logic                ref_tvalid;
+  logic                ref_tlast;
+  logic [1:0]          ref_tuser;
+  logic                ref_power_en;
+
+  `DUT_MODULE #(
+    .LANES(LANES)
+  ) dut (
+    .clk_core      (clk_core),
+    .rst_core_n    (rst_core_n),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tlast  (s_axis_tlast),
+    .s_axis_tuser  (s_axis_tuser),
+    .clk_sc        (clk_sc),
+    .rst_sc_n      (rst_sc_n),
+    .m_axis_tdata  (dut_tdata),
+    .m_axis_tvalid (dut_tvalid),
+    .m_axis_tlast  (dut_tlast),
+    .m_axis_tuser  (dut_tuser),
+    .m_axis_tready (m_axis_tready),
+    .dp_power_en   (dut_power_en),
+    .dp_power_good (1'b0),
+    .test_mode     (1'b0),
+    .scan_en       (scan_en),
+    .scan_in       ('0),
+    .scan_out      ()
+  );
+
+  frc_2_1 #(
+    .LANES(LANES)
+  ) reference (
+    .clk_core      (clk_core),
+    .rst_core_n    (rst_core_n),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tlast  (s_axis_tlast),
+    .s_axis_tuser  (s_axis_tuser),
+    .clk_sc        (clk_sc),
+    .rst_sc_n      (rst_sc_n),
+    .m_axis_tdata  (ref_tdata),
+    .m_axis_tvalid (ref_tvalid),
+    .m_axis_tlast  (ref_tlast),
+    .m_axis_tuser  (ref_tuser),
+    .m_axis_tready (m_axis_tready),
+    .dp_power_en   (ref_power_en),
+    .dp_power_good (1'b0),
+    .test_mode     (1'b0),
+    .scan_en       (scan_en),
+    .scan_in       ('0),
+    .scan_out      ()
+  );
+
+  // Schedule of the input port, one entry per clk_core edge
+  bit  beat_valid [CORE_CYCLES];
+  bit  beat_last [CORE_CYCLES];
+  bit  beat_first [CORE_CYCLES];
+  bit  beat_config [CORE_CYCLES];
+  bit  core_reset [CORE_CYCLES];
+  bit  sc_reset [CORE_CYCLES];
+  bit  stalls [CORE_CYCLES];
+  bit  hold_scan [CORE_CYCLES];
+  int  cursor = 40;
+  int  stream_start;
+  int  stream_end;
+  int  schedule_end;
+
+  task automatic add_transmit(int groups, int length, int gap);
+    for (int g = 0; g < groups; g++) begin
+      for (int n = 0; n < length; n++) begin
+        beat_valid[cursor] = 1'b1;
+        beat_last[cursor] = (n == length - 1);
+        beat_first[cursor] = (g == 0 && n == 0);
+        cursor++;
+      end
+      cursor += gap;
+    end
+  endtask
+
+  task automatic build_schedule();
+    // GROUPS register
+    beat_config[cursor] = 1'b1;
+    cursor += 20;
+
+    // Gaps below, at and above the quiet limit
+    add_transmit(4, 64, 0);
+    cursor += 1;
+    add_transmit(4, 32, 3);
+    cursor += BOUNDARY_QUIET - 1;
+    add_transmit(4, 16, 1);
+    cursor += BOUNDARY_QUIET;
+    add_transmit(4, 1, 0);
+    cursor += BOUNDARY_QUIET + 1;
+    add_transmit(4, 100, 2);
+    cursor += 300;
+
+    // Back-pressure while beats arrive
+    for (int c = cursor; c < cursor + 600; c++) begin
+      stalls[c] = ($urandom_range(0, 2) == 0);
+    end
+    add_transmit(4, 128, 0);
+    cursor += 300;
+
+    // Reset of each domain alone in mid-traffic
+    add_transmit(4, 128, 0);
+    for (int c = 0; c < 16; c++) begin
+      core_reset[cursor - 200 + c] = 1'b1;
+    end
+    cursor += 200;
+    add_transmit(4, 128, 0);
+    for (int c = 0; c < 6; c++) begin
+      sc_reset[cursor - 300 + c] = 1'b1;
+    end
+    cursor += 300;
+
+    // Scan enable while idle
+    for (int c = 0; c < SCAN_CYCLES; c++) begin
+      hold_scan[cursor++] = 1'b1;
+    end
+    cursor += 300;
+
+    // Sustained transmit at full rate
+    stream_start = cursor;
+    add_transmit(4, 1024, 0);
+    stream_end = cursor;
+    cursor += 500;
+    schedule_end = cursor;
+  endtask
+
+  // Input port
+  always @(posedge clk_core) begin
+    cycle = cycle + 1;
+    if (cycle < CORE_CYCLES) begin
+      rst_core_n <= cycle > 20 && !core_reset[cycle];
+      rst_sc_n <= cycle > 20 && !sc_reset[cycle];
+      scan_en <= hold_scan[cycle];
+      s_axis_tvalid <= beat_valid[cycle] || beat_config[cycle];
+      s_axis_tlast <= beat_last[cycle];
+      s_axis_tuser <= {beat_first[cycle], beat_config[cycle]};
+      for (int k = 0; k < LANES; k++) begin
+        s_axis_tdata[16*k +: 16] <= 16'($urandom);
+      end
+      if (beat_config[cycle]) begin
+        s_axis_tdata[31:0] <= {16'd4, 16'h0001};
+      end
+    end
+  end
+
+  always @(posedge clk_sc) begin
+    sc_cycle = sc_cycle + 1;
+    m_axis_tready <= (cycle < CORE_CYCLES) ? !stalls[cycle] : 1'b1;
+  end
+
+  task automatic mismatch(string name, logic [255:0] seen, logic [255:0] expected);
+    failures++;
+    if (shown < 20) begin
+      $display("FAIL edge %0d: %s %0h, release 2.1 gives %0h", cycle, name, seen, expected);
+      shown++;
+    end
+  endtask
+
+  // Ports and the quiet count on clk_core
+  always @(negedge clk_core) begin
+    if (cycle > 2 && cycle < CORE_CYCLES) begin
+      if (dut_power_en !== ref_power_en) begin
+        mismatch("dp_power_en", 256'(dut_power_en), 256'(ref_power_en));
+      end
+      if (dut.u_ingress.quiet_q !== reference.u_ingress.quiet_q) begin
+        mismatch("quiet_q", 256'(dut.u_ingress.quiet_q), 256'(reference.u_ingress.quiet_q));
+      end
+      if (dut.u_ingress.boundary !== reference.u_ingress.boundary) begin
+        mismatch("boundary", 256'(dut.u_ingress.boundary), 256'(reference.u_ingress.boundary));
+      end
+    end
+  end
+
+  // Ports and the read data that the queue takes, on clk_sc
+  int arrivals = 0;
+
+  always @(negedge clk_sc) begin
+    if (sc_cycle > 2 && cycle < CORE_CYCLES) begin
+      if ({dut_tvalid, dut_tlast, dut_tuser, dut_tdata} !== {ref_tvalid, ref_tlast, ref_tuser, ref_tdata}) begin
+        mismatch("m_axis", 256'({dut_tvalid, dut_tlast, dut_tuser, dut_tdata}),
+                 256'({ref_tvalid, ref_tlast, ref_tuser, ref_tdata}));
+      end
+      if (reference.u_egress.u_read.arrive_q) begin
+        arrivals++;
+        for (int k = 0; k < LANES; k++) begin
+          if (dut.u_egress.rd_data[32*k +: 32] !== reference.u_egress.rd_data[32*k +: 32]) begin
+            mismatch($sformatf("buffer %0d read data", k), 256'(dut.u_egress.rd_data[32*k +: 32]),
+                     256'(reference.u_egress.rd_data[32*k +: 32]));
+          end
+        end
+      end
+    end
+  end
+
+  // Gate openings. In release 2.1 both banks load in every cycle of their clock.
+  logic             quiet_enable;
+  logic             quiet_clock;
+  logic [LANES-1:0] read_enable;
+  logic [LANES-1:0] read_clock;
+
+`ifdef DUT_2_1
+  assign quiet_enable = 1'b1;
+  assign quiet_clock = clk_core;
+  assign read_enable = '1;
+  assign read_clock = {LANES{clk_sc}};
+`else
+  assign quiet_enable = dut.u_ingress.u_cg_quiet.enable;
+  assign quiet_clock = dut.u_ingress.u_cg_quiet.gclk;
+  for (genvar k = 0; k < LANES; k++) begin : g_read
+    assign read_enable[k] = dut.u_egress.g_lane[k].u_buffer.u_cg_read.enable;
+    assign read_clock[k] = dut.u_egress.g_lane[k].u_buffer.u_cg_read.gclk;
+  end
+`endif
+
+  int quiet_stream = 0;
+  int quiet_total = 0;
+  int quiet_expected = 0;
+  int core_edges = 0;
+  int read_opened [LANES];
+  int read_stream [LANES];
+  int reads_issued = 0;
+  int reads_stream = 0;
+  int sc_edges = 0;
+  int sc_stream = 0;
+  int quiet_scan = 0;
+  int read_scan [LANES];
+  int scan_core = 0;
+  int scan_sc = 0;
+  bit closed_before_scan = 1'b0;
+
+  // Quiet gate, expected open exactly while the count would move
+  always @(negedge clk_core) begin
+    if (cycle > 30 && cycle < schedule_end && rst_core_n && !scan_en) begin
+      core_edges++;
+      quiet_total += int'(quiet_enable);
+      if (reference.u_ingress.in_valid ? (reference.u_ingress.quiet_q != 0)
+                                       : (reference.u_ingress.quiet_q != BOUNDARY_QUIET)) begin
+        quiet_expected++;
+      end
+      if (cycle >= stream_start + 10 && cycle < stream_end) begin
+        quiet_stream += int'(quiet_enable);
+      end
+    end
+    if (cycle > 0 && cycle < CORE_CYCLES && hold_scan[cycle + 1] && !hold_scan[cycle]) begin
+      closed_before_scan = !quiet_enable && !(|read_enable);
+    end
+  end
+
+  // Read gates, expected open exactly in the cycle after each read
+  always @(negedge clk_sc) begin
+    if (cycle > 30 && cycle < schedule_end && rst_sc_n && !scan_en) begin
+      sc_edges++;
+      reads_issued += int'(reference.u_egress.u_read.issue_q);
+      for (int k = 0; k < LANES; k++) begin
+        read_opened[k] += int'(read_enable[k]);
+      end
+      if (cycle >= stream_start + 100 && cycle < stream_end) begin
+        sc_stream++;
+        reads_stream += int'(reference.u_egress.u_read.issue_q);
+        for (int k = 0; k < LANES; k++) begin
+          read_stream[k] += int'(read_enable[k]);
+        end
+      end
+    end
+  end
+
+  always @(posedge clk_core) begin
+    if (cycle < CORE_CYCLES && hold_scan[cycle] && scan_en) begin
+      #1;
+      scan_core++;
+      quiet_scan += int'(quiet_clock);
+    end
+  end
+
+  always @(posedge clk_sc) begin
+    if (cycle < CORE_CYCLES && hold_scan[cycle] && scan_en) begin
+      #1;
+      scan_sc++;
+      for (int k = 0; k < LANES; k++) begin
+        read_scan[k] += int'(read_clock[k]);
+      end
+    end
+  end
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    build_schedule();
+    wait (cycle == schedule_end);
+    @(negedge clk_core);
+
+    $display("strip_gating_tb: u_ingress.u_cg_quiet open %0d of %0d cycles (%.2f%%, expected %0d), %0d in the sustained transmit (expected 0), release 2.1 100%%",
+             quiet_total, core_edges, 100.0 * quiet_total / core_edges, quiet_expected, quiet_stream);
+    if (quiet_total != quiet_expected || quiet_stream != 0) begin
+      $display("FAIL: quiet gate opens %0d times, %0d while streaming, expected %0d and 0",
+               quiet_total, quiet_stream, quiet_expected);
+      failures++;
+    end
+    for (int k = 0; k < LANES; k++) begin
+      $display("strip_gating_tb: g_lane[%0d].u_buffer.u_cg_read open %0d of %0d clk_sc cycles (%.2f%%, expected %0d reads), streaming %.2f%% (expected %.2f%%), release 2.1 100%%",
+               k, read_opened[k], sc_edges, 100.0 * read_opened[k] / sc_edges, reads_issued,
+               100.0 * read_stream[k] / sc_stream, 100.0 * reads_stream / sc_stream);
+      if (read_opened[k] != reads_issued || read_stream[k] != reads_stream) begin
+        $display("FAIL: read gate of buffer %0d opens %0d times, %0d reads issued", k, read_opened[k], reads_issued);
+        failures++;
+      end
+      if (read_scan[k] != scan_sc) begin
+        $display("FAIL: read gate of buffer %0d gives %0d pulses in %0d scan edges", k, read_scan[k], scan_sc);
+        failures++;
+      end
+    end
+    if (quiet_scan != scan_core || !closed_before_scan) begin
+      $display("FAIL: quiet gate gives %0d pulses in %0d scan edges, gates closed before them %b",
+               quiet_scan, scan_core, closed_before_scan);
+      failures++;
+    end
+    $display("strip_gating_tb: %0d clk_core edges, %0d reads taken by the queue, %0d and %0d scan edges",
+             schedule_end, arrivals, scan_core, scan_sc);
+    if (arrivals < 4 * 1024 || scan_core != SCAN_CYCLES) begin
+      $display("FAIL: too few reads or scan edges");
+      failures++;
+    end
+    if (failures == 0) begin
+      $display("strip_gating_tb PASS");
+    end else begin
+      $display("strip_gating_tb FAIL: %0d mismatches", failures);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/units/run_gating.sh b/tests/units/run_gating.sh
new file mode 100755
index 0000000..2454875
--- /dev/null
+++ b/tests/units/run_gating.sh
@@ -0,0 +1,99 @@
+#!/bin/sh
+# Builds and runs the clock enable tests of release 3.0 beside release 2.1's RTL.
+# Usage: tests/units/run_gating.sh [-d RTL_FOLDER] [-r 2.1] [-b BUILD_FOLDER] [SIMULATION_ARGUMENTS]
+# -d takes the RTL under test (this copy's rtl/ by default), -r 2.1 puts release
+# 2.1's RTL in its place, and -b keeps the build apart, for example for a mutant.
+set -eu
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl="$root/rtl"
+release=3.0
+build="$root/build/units_gating"
+while getopts d:r:b: option; do
+  case $option in
+    d) rtl=$(cd "$OPTARG" && pwd) ;;
+    r) release=$OPTARG ;;
+    b) build=$OPTARG ;;
+    *) echo "gating FAIL: unknown option"; exit 1 ;;
+  esac
+done
+shift $((OPTIND - 1))
+
+reference_rtl=${GATING_REFERENCE:-$root/../../frc_2_1/src/rtl}
+sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
+cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
+for folder in "$rtl" "$reference_rtl"; do
+  if [ ! -f "$folder/frc_dp.sv" ]; then
+    echo "gating FAIL: no RTL in $folder (make frc-3-src makes both copies)"
+    exit 1
+  fi
+done
+
+# Release 2.1's modules under names of their own
+rm -rf "$build"
+mkdir -p "$build/reference"
+for file in "$reference_rtl"/*.sv; do
+  sed -E 's/\b(frc_[a-z_]+)\b/\1_2_1/g; s/\bfrc_pkg_2_1\b/frc_pkg/g; s/^module frc$/module frc_2_1/' "$file" > "$build/reference/$(basename "$file" .sv)_2_1.sv"
+done
+ref="$build/reference"
+
+if [ "$release" = 2.1 ]; then
+  define=-DDUT_2_1
+  dut_dp=""
+  dut_strip=""
+else
+  define=""
+  dut_dp="$rtl/frc_clock_gate.sv $rtl/frc_sram_delay.sv $rtl/frc_sram_prev.sv $rtl/frc_sram_coef.sv
+    $rtl/frc_linebuf.sv $rtl/frc_corr.sv $rtl/frc_peakfit.sv $rtl/frc_warp.sv $rtl/frc_coef_commit.sv $rtl/frc_dp.sv"
+  dut_strip=$(ls "$rtl"/*.sv | grep -v '/frc_pkg.sv$')
+fi
+
+status=0
+
+# Switched region
+# shellcheck disable=SC2086
+verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-EOFNEWLINE -Wno-WIDTHTRUNC \
+  -DFUNCTIONAL $define --top-module gating_tb -Mdir "$build/dp" -o gating_tb \
+  "$rtl/frc_pkg.sv" \
+  "$root/tests/scan/cells/sg13g2_slgcp_1.v" \
+  $dut_dp \
+  "$ref/frc_clock_gate_2_1.sv" "$ref/frc_sram_delay_2_1.sv" "$ref/frc_sram_prev_2_1.sv" "$ref/frc_sram_coef_2_1.sv" \
+  "$ref/frc_linebuf_2_1.sv" "$ref/frc_corr_2_1.sv" "$ref/frc_peakfit_2_1.sv" "$ref/frc_warp_2_1.sv" \
+  "$ref/frc_coef_commit_2_1.sv" "$ref/frc_dp_2_1.sv" \
+  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
+  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+  "$root/tests/units/gating_tb.sv" > "$build/dp.log" 2>&1 || { tail -30 "$build/dp.log"; echo "gating_tb FAIL: build"; exit 1; }
+"$build/dp/gating_tb" "$@" > "$build/dp_run.log" 2>&1 || true
+cat "$build/dp_run.log"
+if ! grep -q "^gating_tb PASS" "$build/dp_run.log"; then
+  grep -q "^gating_tb FAIL" "$build/dp_run.log" || echo "gating_tb FAIL: the run ended without a result"
+  status=1
+fi
+
+# Always-on strip, both releases whole
+# shellcheck disable=SC2086
+verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-EOFNEWLINE -Wno-WIDTHTRUNC \
+  -DFUNCTIONAL $define --top-module strip_gating_tb -Mdir "$build/strip" -o strip_gating_tb \
+  "$rtl/frc_pkg.sv" \
+  $dut_strip \
+  $(ls "$ref"/*.sv | grep -v '/frc_pkg_2_1.sv$') \
+  "$cells/sg13g2_stdcell.v" \
+  "$cells/sg13g2_udp.v" \
+  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
+  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+  "$root/tests/units/strip_gating_tb.sv" > "$build/strip.log" 2>&1 || { tail -30 "$build/strip.log"; echo "strip_gating_tb FAIL: build"; exit 1; }
+"$build/strip/strip_gating_tb" "$@" > "$build/strip_run.log" 2>&1 || true
+cat "$build/strip_run.log"
+if ! grep -q "^strip_gating_tb PASS" "$build/strip_run.log"; then
+  grep -q "^strip_gating_tb FAIL" "$build/strip_run.log" || echo "strip_gating_tb FAIL: the run ended without a result"
+  status=1
+fi
+
+exit $status
diff --git a/tests/units/mutate_gating.sh b/tests/units/mutate_gating.sh
new file mode 100755
index 0000000..15db53f
--- /dev/null
+++ b/tests/units/mutate_gating.sh
@@ -0,0 +1,89 @@
+#!/bin/sh
+# Runs the clock enable tests on copies of the RTL with one enable term broken
+# or forced high, and requires every copy to fail them.
+# Usage: tests/units/mutate_gating.sh [MUTANT_NAME ...]
+set -u
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+work="$root/build/units_gating_mutants"
+mkdir -p "$work"
+
+# Mutants as name, file, text in the RTL and text in the copy. Each text must
+# occur exactly once, or the mutant counts as not run. Dropping past_end or
+# the second oldest first flag from the correlator's line enable changes no
+# register, because a line end is always followed within the history by a
+# change of x_valid or a first sample, so those terms are not mutated.
+python3 - "$root/rtl" "$work" "$@" <<'END' > "$work/list.$$" || { echo "mutate_gating FAIL: copies not made"; exit 1; }
+import pathlib
+import shutil
+import sys
+
+mutants = [
+    ("flags_count", "frc_linebuf.sv", "change_in || (change_count != '0)", "change_in"),
+    ("flags_reload", "frc_linebuf.sv", "change_count <= CHANGE_W'(FLAG_STAGES - 1);", "change_count <= CHANGE_W'(FLAG_STAGES - 2);"),
+    ("edges_high", "frc_linebuf.sv", "(in_flight && (!running || edges_change))", "(in_flight)"),
+    ("prev_select", "frc_linebuf.sv", ".rd_load (select_address == {b[0], h[0]})", ".rd_load (select_data == {b[0], h[0]})"),
+    ("prev_high", "frc_linebuf.sv", ".rd_load (select_address == {b[0], h[0]})", ".rd_load (1'b1)"),
+    ("short_term", "frc_dp.sv", "short_end || (|short_start)", "short_end || short_start[1]"),
+    ("output_last", "frc_dp.sv", "flags_change |= stage_last_in || (|{out_last, stage_last});", "flags_change |= (|{out_last, stage_last});"),
+    ("output_high", "frc_dp.sv", "(in_flight && (!running || flags_change))", "(in_flight)"),
+    ("line_valid", "frc_corr.sv", "line_change = !(&valid_flags);", "line_change = !valid_flags[0];"),
+    ("line_before", "frc_corr.sv", "|| (|before_start);", ";"),
+    ("segment_end", "frc_corr.sv", "start_in || end_in || (|start_flags)", "start_in || (|start_flags)"),
+    ("segment_high", "frc_corr.sv", "(in_flight && segment_change)", "(in_flight)"),
+    ("stages_sums", "frc_peakfit.sv", "(sums_valid || (|stage_valid[STAGE_DIVIDE_LOAD:0]))", "(|stage_valid[STAGE_DIVIDE_LOAD:0])"),
+    ("wait_edge", "frc_peakfit.sv", "(|stage_valid[STAGE_OUTPUT:STAGE_DIVIDE_LAST])", "(|stage_valid[STAGE_OUTPUT:STAGE_DIVIDE_LAST+1])"),
+    ("quiet_beat", "frc_ingress.sv", "in_valid ? (quiet_q != '0)", "in_valid ? 1'b0"),
+    ("quiet_high", "frc_ingress.sv", ".enable(quiet_change)", ".enable(1'b1)"),
+    ("read_early", "frc_egress.sv", ".rd_load(marker_rd_en)", ".rd_load(rd_en)"),
+    ("read_high", "frc_egress.sv", ".rd_load(marker_rd_en)", ".rd_load(1'b1)"),
+]
+
+rtl = pathlib.Path(sys.argv[1])
+work = pathlib.Path(sys.argv[2])
+selected = sys.argv[3:]
+for name, file, before, after in mutants:
+    if selected and name not in selected:
+        continue
+    copy = work / name
+    shutil.rmtree(copy, ignore_errors=True)
+    shutil.copytree(rtl, copy / "rtl")
+    text = (rtl / file).read_text()
+    if text.count(before) != 1:
+        print(f"{name} missing {file}")
+        continue
+    (copy / "rtl" / file).write_text(text.replace(before, after))
+    print(f"{name} made {file}")
+END
+
+killed=0
+survived=0
+broken=0
+while read -r name state file; do
+  copy="$work/$name"
+  if [ "$state" != made ]; then
+    echo "mutant $name FAIL: its line is not in $file once"
+    broken=$((broken + 1))
+    continue
+  fi
+  if "$root/tests/units/run_gating.sh" -d "$copy/rtl" -b "$copy/build" > "$copy/run.log" 2>&1; then
+    echo "mutant $name FAIL: survived, the tests pass on it"
+    survived=$((survived + 1))
+  elif grep -q "^gating_tb FAIL\|^strip_gating_tb FAIL" "$copy/run.log"; then
+    echo "mutant $name killed: $(grep -m 1 '^FAIL' "$copy/run.log" | cut -c1-110)"
+    killed=$((killed + 1))
+  else
+    echo "mutant $name FAIL: no result, see $copy/run.log"
+    broken=$((broken + 1))
+  fi
+  rm -rf "$copy/build"
+done < "$work/list.$$"
+rm -f "$work/list.$$"
+
+echo "mutate_gating: $killed killed, $survived survived, $broken not run"
+if [ "$killed" -gt 0 ] && [ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]; then
+  echo "mutate_gating PASS"
+  exit 0
+fi
+echo "mutate_gating FAIL"
+exit 1
