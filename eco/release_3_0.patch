diff -ruN a/rtl/frc_corr.sv b/rtl/frc_corr.sv
--- a/rtl/frc_corr.sv
+++ b/rtl/frc_corr.sv
@@ -59,6 +59,8 @@
 
   // Clock gates
   logic clk_pipeline;
+  logic clk_line;
+  logic clk_segment;
   logic clk_sums;
 
   frc_clock_gate u_cg_pipeline (
@@ -105,19 +107,67 @@
   end
 
   // Sample flags beside the history
-  always_ff @(posedge clk_pipeline or negedge rst_n) begin
+  // The line flags and edge masks are clocked only while a line edge or a
+  // change of x_valid is inside them or entering, and the segment flags only
+  // while a segment mark is. The oldest last and first flags are read by
+  // nothing, so they stay out of the enable and may keep a stale mark.
+  logic start_in;
+  logic end_in;
+  logic last_in;
+  logic first_in;
+  logic line_change;
+  logic segment_change;
+
+  assign start_in = x_valid && x_index[4:0] == 5'd0;
+  assign end_in = x_valid && x_index[4:0] == 5'd31;
+  assign last_in = x_valid && x_last;
+  assign first_in = x_valid && x_index == '0;
+
+  always_comb begin
+    if (x_valid) begin
+      line_change = !(&valid_flags);
+    end else begin
+      line_change = |valid_flags;
+    end
+    line_change |= last_in || (|last_flags[CENTER-1:0]) || (|past_end);
+    line_change |= first_in || (|first_flags[HISTORY_B-3:0]) || (|before_start);
+  end
+
+  assign segment_change = start_in || end_in || (|start_flags) || (|end_flags);
+
+  frc_clock_gate u_cg_line (
+    .clk         (clk),
+    .enable      (in_flight && line_change),
+    .test_enable (scan_en),
+    .gclk        (clk_line)
+  );
+
+  frc_clock_gate u_cg_segment (
+    .clk         (clk),
+    .enable      (in_flight && segment_change),
+    .test_enable (scan_en),
+    .gclk        (clk_segment)
+  );
+
+  always_ff @(posedge clk_line or negedge rst_n) begin
     if (!rst_n) begin
       valid_flags <= '0;
-      start_flags <= '0;
-      end_flags <= '0;
       last_flags <= '0;
       first_flags <= '0;
     end else begin
       valid_flags <= {valid_flags[HISTORY_A-2:0], x_valid};
-      start_flags <= {start_flags[HISTORY_A-2:0], x_valid && x_index[4:0] == 5'd0};
-      end_flags <= {end_flags[HISTORY_A-2:0], x_valid && x_index[4:0] == 5'd31};
-      last_flags <= {last_flags[HISTORY_A-2:0], x_valid && x_last};
-      first_flags <= {first_flags[HISTORY_B-3:0], x_valid && x_index == '0};
+      last_flags <= {last_flags[HISTORY_A-2:0], last_in};
+      first_flags <= {first_flags[HISTORY_B-3:0], first_in};
+    end
+  end
+
+  always_ff @(posedge clk_segment or negedge rst_n) begin
+    if (!rst_n) begin
+      start_flags <= '0;
+      end_flags <= '0;
+    end else begin
+      start_flags <= {start_flags[HISTORY_A-2:0], start_in};
+      end_flags <= {end_flags[HISTORY_A-2:0], end_in};
     end
   end
 
@@ -158,7 +208,7 @@
     end
   end
 
-  always_ff @(posedge clk_pipeline or negedge rst_n) begin
+  always_ff @(posedge clk_line or negedge rst_n) begin
     if (!rst_n) begin
       past_end <= '0;
       before_start <= '0;
diff -ruN a/rtl/frc_dp.sv b/rtl/frc_dp.sv
--- a/rtl/frc_dp.sv
+++ b/rtl/frc_dp.sv
@@ -61,7 +61,9 @@
   logic [FLIGHT_W-1:0] flight_count;
   logic                running;
   logic                in_flight;
+  logic                flags_change;
   logic                clk_flags;
+  logic                clk_short;
 
   assign in_flight = !running || in_valid || (flight_count != '0);
 
@@ -73,9 +75,11 @@
     end
   end
 
+  // The count stands at 70 while beats stream, so the count and the output
+  // flags are clocked only when one of them would change.
   frc_clock_gate u_cg_flags (
     .clk         (clk),
-    .enable      (in_flight),
+    .enable      (in_flight && (!running || flags_change)),
     .test_enable (scan_en),
     .gclk        (clk_flags)
   );
@@ -97,6 +101,7 @@
     .rst_n         (rst_n),
     .scan_en       (scan_en),
     .in_flight     (in_flight),
+    .running       (running),
     .in_valid      (in_valid),
     .in_data       (in_data),
     .in_index      (in_index),
@@ -145,7 +150,14 @@
   assign short_end = x_valid && x_last && (x_index < INDEX_W'(SEGMENT - 1));
   assign plain_valid = short_start[PLAIN_DELAY];
 
-  always_ff @(posedge clk_flags or negedge rst_n) begin
+  frc_clock_gate u_cg_short (
+    .clk         (clk),
+    .enable      (in_flight && (!running || short_end || (|short_start))),
+    .test_enable (scan_en),
+    .gclk        (clk_short)
+  );
+
+  always_ff @(posedge clk_short or negedge rst_n) begin
     if (!rst_n) begin
       short_start <= '0;
     end else begin
@@ -215,6 +227,23 @@
   logic [OUTPUT_STAGES-1:1] stage_valid;
   logic [OUTPUT_STAGES-1:1] stage_last;
   logic [OUTPUT_STAGES-1:1] stage_txfirst;
+  logic                     stage_last_in;
+  logic                     stage_txfirst_in;
+
+  assign stage_last_in = win_valid & win_last;
+  assign stage_txfirst_in = win_valid & win_txfirst & (win_index == '0);
+
+  // Change of the count or of a flag line
+  always_comb begin
+    flags_change = !in_valid || (flight_count != FLIGHT_W'(LATENCY));
+    if (win_valid) begin
+      flags_change |= !(&{out_valid, stage_valid});
+    end else begin
+      flags_change |= |{out_valid, stage_valid};
+    end
+    flags_change |= stage_last_in || (|{out_last, stage_last});
+    flags_change |= stage_txfirst_in || (|{out_txfirst, stage_txfirst});
+  end
 
   always_ff @(posedge clk_flags or negedge rst_n) begin
     if (!rst_n) begin
@@ -226,8 +255,8 @@
       out_txfirst <= 1'b0;
     end else begin
       stage_valid <= {stage_valid[OUTPUT_STAGES-2:1], win_valid};
-      stage_last <= {stage_last[OUTPUT_STAGES-2:1], win_valid & win_last};
-      stage_txfirst <= {stage_txfirst[OUTPUT_STAGES-2:1], win_valid & win_txfirst & (win_index == '0)};
+      stage_last <= {stage_last[OUTPUT_STAGES-2:1], stage_last_in};
+      stage_txfirst <= {stage_txfirst[OUTPUT_STAGES-2:1], stage_txfirst_in};
       out_valid <= stage_valid[OUTPUT_STAGES-1];
       out_last <= stage_last[OUTPUT_STAGES-1];
       out_txfirst <= stage_txfirst[OUTPUT_STAGES-1];
diff -ruN a/rtl/frc_egress.sv b/rtl/frc_egress.sv
--- a/rtl/frc_egress.sv
+++ b/rtl/frc_egress.sv
@@ -414,6 +414,8 @@
   );
 
   // Output buffers and their markers
+  // The marker read enable is the registered buffer read enable, so it also
+  // marks the cycle in which the buffers' read data is captured.
   for (genvar K = 0; K < LANES; K++) begin : g_lane
     frc_sram_outbuf u_buffer (
       .wr_clk(clk_core),
@@ -421,8 +423,10 @@
       .wr_addr(wr_ptr_q[BUFFER_ADDR_W-1:0]),
       .wr_data(wr_data[32*K+31:32*K]),
       .rd_clk(clk_sc),
+      .scan_en(scan_en),
       .rd_en(rd_en),
       .rd_addr(rd_addr),
+      .rd_load(marker_rd_en),
       .rd_data(rd_data[32*K+31:32*K])
     );
   end
diff -ruN a/rtl/frc_ingress.sv b/rtl/frc_ingress.sv
--- a/rtl/frc_ingress.sv
+++ b/rtl/frc_ingress.sv
@@ -293,7 +293,21 @@
   end
 
   // Quiet cycles, saturating, full after reset
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The count stands at 0 through a transmit and at its limit between
+  // transmits, so it is clocked only when it moves.
+  logic quiet_change;
+  logic clk_quiet;
+
+  assign quiet_change = in_valid ? (quiet_q != '0) : (quiet_q != 7'(BOUNDARY_QUIET));
+
+  frc_clock_gate u_cg_quiet (
+    .clk(clk),
+    .enable(quiet_change),
+    .test_enable(scan_en),
+    .gclk(clk_quiet)
+  );
+
+  always_ff @(posedge clk_quiet or negedge rst_n) begin
     if (!rst_n) begin
       quiet_q <= 7'(BOUNDARY_QUIET);
     end else if (in_valid) begin
diff -ruN a/rtl/frc_linebuf.sv b/rtl/frc_linebuf.sv
--- a/rtl/frc_linebuf.sv
+++ b/rtl/frc_linebuf.sv
@@ -13,6 +13,7 @@
   input  logic                                      rst_n,
   input  logic                                      scan_en,
   input  logic                                      in_flight,
+  input  logic                                      running,
 
   input  logic                                      in_valid,
   input  logic [SAMPLE_W*LANES-1:0]                 in_data,
@@ -45,6 +46,7 @@
   logic clk_pointers;
   logic clk_back;
   logic clk_flags;
+  logic clk_edges;
   logic clk_index;
 
   frc_clock_gate u_cg_crossing (
@@ -68,13 +70,6 @@
     .gclk        (clk_back)
   );
 
-  frc_clock_gate u_cg_flags (
-    .clk         (clk),
-    .enable      (in_flight),
-    .test_enable (scan_en),
-    .gclk        (clk_flags)
-  );
-
   // Crossing register
   logic                        x_txfirst;
   logic                        x_bank;
@@ -156,11 +151,13 @@
 
       frc_sram_prev u_prev (
         .clk     (clk),
+        .scan_en (scan_en),
         .wr_en   (write_enable),
         .wr_addr (x_index[INDEX_W-2:0]),
         .wr_data (x_lane[LANES]),
         .rd_en   (read_enable),
         .rd_addr (in_next_index[INDEX_W-2:0]),
+        .rd_load (select_address == {b[0], h[0]}),
         .rd_data (prev_data[b][h])
       );
     end
@@ -270,23 +267,53 @@
   end
 
   // Flags beside the delay lines
+  // The lines shift only while a change is inside them or entering, because
+  // a line whose stages all equal its input keeps its value when shifted.
+  // Every change entering reloads the count with the stages it still has to
+  // pass, so a count of 0 means that every line is uniform.
+  localparam int CHANGE_W = $clog2(FLAG_STAGES);
+
   logic [FLAG_STAGES:1] flag_valid;
   logic [FLAG_STAGES:1] flag_last;
   logic [FLAG_STAGES:1] flag_txfirst;
   logic [FLAG_STAGES:1] flag_first;
+  logic                 first_in;
+  logic                 change_in;
+  logic [CHANGE_W-1:0]  change_count;
+
+  assign first_in = x_index == '0;
+  assign change_in = (x_valid != flag_valid[1]) || (x_last != flag_last[1])
+                  || (x_txfirst != flag_txfirst[1]) || (first_in != flag_first[1]);
+
+  frc_clock_gate u_cg_flags (
+    .clk         (clk),
+    .enable      (in_flight && (!running || change_in || (change_count != '0))),
+    .test_enable (scan_en),
+    .gclk        (clk_flags)
+  );
 
   always_ff @(posedge clk_flags or negedge rst_n) begin
     if (!rst_n) begin
-      flag_valid <= '0;
+      change_count <= '0;
+    end else if (change_in) begin
+      change_count <= CHANGE_W'(FLAG_STAGES - 1);
     end else begin
-      flag_valid <= {flag_valid[FLAG_STAGES-1:1], x_valid};
+      change_count <= change_count - 1'b1;
     end
   end
 
-  always_ff @(posedge clk_flags) begin
-    flag_last <= {flag_last[FLAG_STAGES-1:1], x_last};
-    flag_txfirst <= {flag_txfirst[FLAG_STAGES-1:1], x_txfirst};
-    flag_first <= {flag_first[FLAG_STAGES-1:1], x_index == '0};
+  always_ff @(posedge clk_flags or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_valid <= '0;
+      flag_last <= '0;
+      flag_txfirst <= '0;
+      flag_first <= '0;
+    end else begin
+      flag_valid <= {flag_valid[FLAG_STAGES-1:1], x_valid};
+      flag_last <= {flag_last[FLAG_STAGES-1:1], x_last};
+      flag_txfirst <= {flag_txfirst[FLAG_STAGES-1:1], x_txfirst};
+      flag_first <= {flag_first[FLAG_STAGES-1:1], first_in};
+    end
   end
 
   // Index and line edges of position m
@@ -334,11 +361,31 @@
     end
   end
 
-  always_ff @(posedge clk_flags) begin
-    win_last <= flag_last[FLAG_STAGES];
-    win_txfirst <= flag_txfirst[FLAG_STAGES];
-    win_lead <= lead_next;
-    win_trail <= trail_next;
+  // Line edge flags of the window, loaded only when one of them changes
+  logic edges_change;
+
+  assign edges_change = {flag_last[FLAG_STAGES], flag_txfirst[FLAG_STAGES], lead_next, trail_next}
+                     != {win_last, win_txfirst, win_lead, win_trail};
+
+  frc_clock_gate u_cg_edges (
+    .clk         (clk),
+    .enable      (in_flight && (!running || edges_change)),
+    .test_enable (scan_en),
+    .gclk        (clk_edges)
+  );
+
+  always_ff @(posedge clk_edges or negedge rst_n) begin
+    if (!rst_n) begin
+      win_last <= 1'b0;
+      win_txfirst <= 1'b0;
+      win_lead <= '0;
+      win_trail <= '0;
+    end else begin
+      win_last <= flag_last[FLAG_STAGES];
+      win_txfirst <= flag_txfirst[FLAG_STAGES];
+      win_lead <= lead_next;
+      win_trail <= trail_next;
+    end
   end
 
 endmodule
diff -ruN a/rtl/frc_peakfit.sv b/rtl/frc_peakfit.sv
--- a/rtl/frc_peakfit.sv
+++ b/rtl/frc_peakfit.sv
@@ -20,9 +20,8 @@
 );
 
   // Sums arrive at least 32 cycles apart (one full segment each) and are held
-  // until the next. The stages from the hold to the division load are clocked
-  // together while a segment passes them, so each reloads the same value
-  // until it stands, and keeps it until the output.
+  // until the next. Each stage from the compare tree to the division load is
+  // clocked only in its own load cycle and keeps its value until the output.
   localparam int LATENCY = 21;
   localparam int LAG_INDEX_W = 4;
   localparam int NUMERATOR_W = SUM_W + 1;
@@ -41,6 +40,11 @@
   localparam int STAGE_OUTPUT = LATENCY - 2;
 
   logic [STAGE_OUTPUT:0] stage_valid;
+  logic [STAGE_DIVIDE_LOAD:0] fit_valid;
+  logic [STAGE_DIVIDE_LAST:STAGE_DIVIDE_FIRST] divide_valid;
+  logic [STAGE_OUTPUT:STAGE_DIVIDE_LAST+1] wait_valid;
+
+  assign stage_valid = {wait_valid, divide_valid, fit_valid};
 
   logic signed [SUM_W-1:0] held_sums [LAGS];
   logic signed [SUM_W-1:0] level_1_value [8];
@@ -74,13 +78,23 @@
   // Clock gates
   logic clk_stages;
   logic clk_hold;
-  logic clk_fit;
+  logic clk_level_1;
+  logic clk_level_2;
+  logic clk_level_3;
+  logic clk_peak;
+  logic clk_neighbors;
+  logic clk_difference;
+  logic clk_denominator;
   logic clk_divide;
+  logic clk_wait;
   logic clk_code;
 
+  // The valid chain is split where the fit, division and wait stages meet,
+  // and each part is clocked only while the segment's bit is in it or entering.
+  // The middle part shares the division's gate, whose enable is exactly that.
   frc_clock_gate u_cg_stages (
     .clk         (clk),
-    .enable      (sums_valid || (|stage_valid)),
+    .enable      (sums_valid || (|stage_valid[STAGE_DIVIDE_LOAD:0])),
     .test_enable (scan_en),
     .gclk        (clk_stages)
   );
@@ -92,11 +106,56 @@
     .gclk        (clk_hold)
   );
 
-  frc_clock_gate u_cg_fit (
+  // One gate a fit stage, open only in its load cycle. Until then the later
+  // stages keep the previous segment's values, which nothing reads, where a
+  // shared gate would have reloaded them from a half-settled tree.
+  frc_clock_gate u_cg_level_1 (
+    .clk         (clk),
+    .enable      (stage_valid[0]),
+    .test_enable (scan_en),
+    .gclk        (clk_level_1)
+  );
+
+  frc_clock_gate u_cg_level_2 (
+    .clk         (clk),
+    .enable      (stage_valid[1]),
+    .test_enable (scan_en),
+    .gclk        (clk_level_2)
+  );
+
+  frc_clock_gate u_cg_level_3 (
+    .clk         (clk),
+    .enable      (stage_valid[2]),
+    .test_enable (scan_en),
+    .gclk        (clk_level_3)
+  );
+
+  frc_clock_gate u_cg_peak (
+    .clk         (clk),
+    .enable      (stage_valid[3]),
+    .test_enable (scan_en),
+    .gclk        (clk_peak)
+  );
+
+  frc_clock_gate u_cg_neighbors (
     .clk         (clk),
-    .enable      (|stage_valid[STAGE_DIVIDE_LOAD:0]),
+    .enable      (stage_valid[4]),
     .test_enable (scan_en),
-    .gclk        (clk_fit)
+    .gclk        (clk_neighbors)
+  );
+
+  frc_clock_gate u_cg_difference (
+    .clk         (clk),
+    .enable      (stage_valid[5]),
+    .test_enable (scan_en),
+    .gclk        (clk_difference)
+  );
+
+  frc_clock_gate u_cg_denominator (
+    .clk         (clk),
+    .enable      (stage_valid[STAGE_DIVIDE_LOAD]),
+    .test_enable (scan_en),
+    .gclk        (clk_denominator)
   );
 
   frc_clock_gate u_cg_divide (
@@ -106,6 +165,13 @@
     .gclk        (clk_divide)
   );
 
+  frc_clock_gate u_cg_wait (
+    .clk         (clk),
+    .enable      (|stage_valid[STAGE_OUTPUT:STAGE_DIVIDE_LAST]),
+    .test_enable (scan_en),
+    .gclk        (clk_wait)
+  );
+
   frc_clock_gate u_cg_code (
     .clk         (clk),
     .enable      (stage_valid[STAGE_OUTPUT]),
@@ -116,9 +182,25 @@
   // Stage valid chain
   always_ff @(posedge clk_stages or negedge rst_n) begin
     if (!rst_n) begin
-      stage_valid <= '0;
+      fit_valid <= '0;
+    end else begin
+      fit_valid <= {stage_valid[STAGE_DIVIDE_LOAD-1:0], sums_valid};
+    end
+  end
+
+  always_ff @(posedge clk_divide or negedge rst_n) begin
+    if (!rst_n) begin
+      divide_valid <= '0;
+    end else begin
+      divide_valid <= stage_valid[STAGE_DIVIDE_LAST-1:STAGE_DIVIDE_LOAD];
+    end
+  end
+
+  always_ff @(posedge clk_wait or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_valid <= '0;
     end else begin
-      stage_valid <= {stage_valid[STAGE_OUTPUT-1:0], sums_valid};
+      wait_valid <= stage_valid[STAGE_OUTPUT-1:STAGE_DIVIDE_LAST];
     end
   end
 
@@ -138,7 +220,7 @@
   end
 
   // Compare tree, one level a stage, the upper entry wins only when strictly larger
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_level_1) begin
     for (int node = 0; node < 8; node++) begin
       if (held_sums[2 * node + 1] > held_sums[2 * node]) begin
         level_1_value[node] <= held_sums[2 * node + 1];
@@ -150,7 +232,7 @@
     end
   end
 
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_level_2) begin
     for (int node = 0; node < 4; node++) begin
       if (level_1_value[2 * node + 1] > level_1_value[2 * node]) begin
         level_2_value[node] <= level_1_value[2 * node + 1];
@@ -162,7 +244,7 @@
     end
   end
 
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_level_3) begin
     for (int node = 0; node < 2; node++) begin
       if (level_2_value[2 * node + 1] > level_2_value[2 * node]) begin
         level_3_value[node] <= level_2_value[2 * node + 1];
@@ -174,7 +256,7 @@
     end
   end
 
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_peak) begin
     if (level_3_value[1] > level_3_value[0]) begin
       peak_value <= level_3_value[1];
       peak_index <= level_3_index[1];
@@ -185,7 +267,7 @@
   end
 
   // Neighbor select
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_neighbors) begin
     minus_value <= held_sums[peak_index - 1'b1];
     zero_value <= peak_value;
     plus_value <= held_sums[peak_index + 1'b1];
@@ -193,7 +275,7 @@
   end
 
   // Numerator and half denominator
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_difference) begin
     numerator <= NUMERATOR_W'(minus_value) - NUMERATOR_W'(plus_value);
     partial <= (OPERAND_W'(zero_value) <<< 1) - OPERAND_W'(minus_value);
   end
@@ -206,7 +288,7 @@
   assign remainder_doubled = remainder << 1;
   assign trial = {1'b0, remainder_doubled} - {1'b0, divisor};
 
-  always_ff @(posedge clk_fit) begin
+  always_ff @(posedge clk_denominator) begin
     half_denominator <= partial - OPERAND_W'(plus_value);
     negative <= numerator < 0;
   end
diff -ruN a/rtl/frc_sram_outbuf.sv b/rtl/frc_sram_outbuf.sv
--- a/rtl/frc_sram_outbuf.sv
+++ b/rtl/frc_sram_outbuf.sv
@@ -4,8 +4,10 @@
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
   input  logic        rd_clk,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [7:0]  rd_addr,
+  input  logic        rd_load,
   output logic [31:0] rd_data
 );
 
@@ -48,8 +50,17 @@
     .B_BIST_BM(32'd0)
   );
 
-  // Read register beside the macro
-  always_ff @(posedge rd_clk) begin
+  // Read register beside the macro, clocked only in the cycle after a read
+  logic clk_read;
+
+  frc_clock_gate u_cg_read (
+    .clk         (rd_clk),
+    .enable      (rd_load),
+    .test_enable (scan_en),
+    .gclk        (clk_read)
+  );
+
+  always_ff @(posedge clk_read) begin
     rd_data <= dout;
   end
 
diff -ruN a/rtl/frc_sram_prev.sv b/rtl/frc_sram_prev.sv
--- a/rtl/frc_sram_prev.sv
+++ b/rtl/frc_sram_prev.sv
@@ -1,10 +1,12 @@
 module frc_sram_prev (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
   input  logic [15:0] wr_data,
   input  logic        rd_en,
   input  logic [8:0]  rd_addr,
+  input  logic        rd_load,
   output logic [15:0] rd_data
 );
 
@@ -47,8 +49,18 @@
     .B_BIST_BM(16'd0)
   );
 
-  // Read register beside the macro
-  always_ff @(posedge clk) begin
+  // Read register beside the macro, clocked in the cycle after its bank and
+  // half were addressed
+  logic clk_read;
+
+  frc_clock_gate u_cg_read (
+    .clk         (clk),
+    .enable      (rd_load),
+    .test_enable (scan_en),
+    .gclk        (clk_read)
+  );
+
+  always_ff @(posedge clk_read) begin
     rd_data <= dout;
   end
 
