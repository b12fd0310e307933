// Unit test of the switched region against the specification's formulas
module dp_tb;
  import frc_model::*;

  localparam int LANES = 4;
  localparam int CYCLES = 14000;
  localparam int LATENCY = 70;
  localparam int FETCH_EDGE = 64;
  localparam int HALF_EDGE = 63;

  // Plus-arguments
  int inject_error;
  int seed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Ingress-side registers
  logic                   in_valid = 1'b0;
  logic [16*LANES-1:0]    in_data = '0;
  logic [9:0]             in_index = '0;
  logic                   in_last = 1'b0;
  logic                   in_txfirst = 1'b0;
  logic [9:0]             in_next_index = '0;
  logic                   coef_valid = 1'b0;
  logic [5:0]             coef_phase = '0;
  logic [63:0]            coef_data = '0;

  logic                   out_valid;
  logic [32*LANES-1:0]    out_data;
  logic                   out_last;
  logic                   out_txfirst;

  frc_dp #(
    .LANES(LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_index      (in_index),
    .in_last       (in_last),
    .in_txfirst    (in_txfirst),
    .in_next_index (in_next_index),
    .coef_valid    (coef_valid),
    .coef_phase    (coef_phase),
    .coef_data     (coef_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_txfirst   (out_txfirst)
  );

  // Schedule, one entry per edge
  bit          beat_valid [CYCLES];
  int          beat_group [CYCLES];
  int          beat_index [CYCLES];
  bit          commit_valid [CYCLES];
  int          commit_phase [CYCLES];
  logic [63:0] commit_entry [CYCLES];
  bit          fetch_edge [CYCLES];
  bit          half_edge [CYCLES];
  bit          plain_edge [CYCLES];

  // Groups
  localparam int GROUPS = 44;
  int     group_length [GROUPS];
  bit     group_txfirst [GROUPS];
  int     group_start [GROUPS];
  int     group_gap [GROUPS];
  int     group_shift [GROUPS];
  int     samples [GROUPS][LANES][1024];

  // Tables as the fetches see them
  table_t table_now;
  table_t table_at_fetch [CYCLES];

  // Half codes seen at peak fit, by edge
  int observed_half [LANES][CYCLES];
  bit observed_valid [LANES][CYCLES];

  int failures = 0;
  int checked = 0;
  int half_checked = 0;
  int cycle = 0;
  int commit_waits_max = 0;
  int half_lowest = 0;
  int half_highest = 0;
  int edge_lows = 0;
  int limited_low = 0;
  int limited_high = 0;
  int edge_highs = 0;
  int plain_checked = 0;
  int short_checked = 0;
  int previous_checked = 0;

  // Speckle texture in log amplitude, moved by shift sixteenths of a sample
  function automatic int knot_code(int knot, int variant);
    int mixed;
    mixed = (knot * 40503 + variant * 7919 + 12345) & 32'hffff;
    mixed = (mixed * 28411 + 4057) & 32'hffff;
    return 40 + (mixed % 200);
  endfunction

  function automatic int profile(int position, int shift, int variant);
    int x;
    int knot;
    int fraction;
    int level;
    int value;
    x = position * 16 + shift + 65536;
    knot = x / 16;
    fraction = x % 16;
    level = (knot_code(knot, variant) * (16 - fraction) + knot_code(knot + 1, variant) * fraction) / 16;
    value = ((16 + (level % 16)) << (level / 16)) / 16;
    if ((position % 97) == 5) begin
      value = 65535;
    end
    if ((position % 89) == 11) begin
      value = 0;
    end
    if (value > 65535) begin
      value = 65535;
    end
    return value;
  endfunction

  // Line of a group, and line a of pair 0
  function automatic line_t group_line(int g, int k);
    line_t result;
    result = new[group_length[g]];
    for (int n = 0; n < group_length[g]; n++) begin
      result[n] = samples[g][k][n];
    end
    return result;
  endfunction

  function automatic line_t previous_line(int g);
    if (group_txfirst[g]) begin
      return group_line(g, 0);
    end
    return group_line(g - 1, LANES - 1);
  endfunction

  // Pair 0 is not specified when the previous group had another length
  function automatic bit pair_specified(int g, int k);
    return k != 0 || group_txfirst[g] || group_length[g - 1] == group_length[g];
  endfunction

  // Half offset code of a full segment, S[L] = sum of b'[n+L] * (2 * a'[n] - b'[n+L])
  function automatic int reference_half(const ref line_t line_a, const ref line_t line_b, input int length,
                                        input int segment);
    longint sums[LAGS];
    int code_a;
    int code_b;
    for (int lag = LAG_MIN; lag <= LAG_MAX; lag++) begin
      longint total;
      total = 0;
      for (int n = SEGMENT * segment; n < SEGMENT * segment + SEGMENT; n++) begin
        code_a = code(line_a[n]) - 128;
        code_b = code(line_b[edge_index(length, n + lag)]) - 128;
        total += longint'(code_b * (2 * code_a - code_b));
      end
      sums[lag - LAG_MIN] = total;
    end
    return peak_fit(sums);
  endfunction

  // Segment whose offset and entries sample n uses, -1 for the plain average
  function automatic int used_segment(int length, int n);
    if (length < SEGMENT) begin
      return -1;
    end
    if (SEGMENT * (n / SEGMENT) + SEGMENT > length) begin
      return n / SEGMENT - 1;
    end
    return n / SEGMENT;
  endfunction

  function automatic logic [63:0] random_entry();
    logic [63:0] entry;
    for (int j = 0; j < 4; j++) begin
      entry[16*j +: 16] = 16'($urandom);
    end
    return entry;
  endfunction

  task automatic build_schedule();
    int edge_now;
    table_t initial_table;

    // Lengths, gaps and transmit starts. Groups 10 on have lengths that are
    // not a multiple of 32, mostly back to back: single samples, pairs that
    // meet the ping-pong store's write, lines below a segment next to full
    // ones, and short last segments.
    group_length = '{64, 64, 96, 96, 96, 32, 32, 1024, 1024, 64,
                     1, 1, 1, 1, 2, 2, 2, 1, 1, 17,
                     17, 1, 64, 31, 32, 33, 33, 63, 63, 993,
                     993, 993, 1024, 17, 1024, 31, 31, 5, 64, 2,
                     2, 1, 1, 1};
    group_txfirst = '{1, 0, 1, 0, 0, 1, 0, 1, 0, 1,
                      1, 0, 0, 0, 1, 0, 0, 1, 0, 1,
                      0, 0, 0, 0, 0, 1, 0, 1, 0, 1,
                      0, 0, 0, 0, 0, 0, 0, 1, 0, 1,
                      0, 1, 0, 0};
    group_gap = '{300, 0, 5, 0, 1, 0, 0, 3, 0, 0,
                  0, 0, 0, 0, 0, 0, 0, 3, 1, 1,
                  0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                  0, 0, 0, 0, 0, 0, 0, 0, 0, 4,
                  1, 4, 2, 1};
    group_shift = '{5, -3, 17, -40, 60, 0, 112, -9, 33, -124,
                    0, 3, -2, 7, 1, -1, 4, 0, 2, 12,
                    -12, 5, 40, -30, 20, 9, -9, 70, -70, 100,
                    -100, 50, -20, 30, 15, 6, -6, 2, -50, 3,
                    -3, 8, -8, 1};

    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int n = 0; n < group_length[g]; n++) begin
          samples[g][k][n] = profile(n, k * group_shift[g], g);
        end
      end
    end

    // Beats
    edge_now = 10;
    for (int g = 0; g < GROUPS; g++) begin
      edge_now += group_gap[g];
      group_start[g] = edge_now;
      for (int n = 0; n < group_length[g]; n++) begin
        beat_valid[edge_now] = 1'b1;
        beat_group[edge_now] = g;
        beat_index[edge_now] = n;
        if (n % SEGMENT == 0 && n + SEGMENT <= group_length[g]) begin
          half_edge[edge_now + HALF_EDGE] = 1'b1;
          fetch_edge[edge_now + FETCH_EDGE] = 1'b1;
          fetch_edge[edge_now + FETCH_EDGE + 1] = 1'b1;
        end
        edge_now++;
      end
      if (group_length[g] < SEGMENT) begin
        plain_edge[group_start[g] + HALF_EDGE] = 1'b1;
      end
    end

    // Table load before the first group, then reloads during traffic
    catmull_rom_table(initial_table);
    for (int p = 0; p < 64; p++) begin
      commit_valid[20 + 4 * p] = 1'b1;
      commit_phase[20 + 4 * p] = p;
      commit_entry[20 + 4 * p] = initial_table[p];
    end

    // Commits landing on the fetch of entry a, of entry b, and between
    for (int s = 0; s < 3; s++) begin
      int edge_commit;
      edge_commit = group_start[1] + 32 * s + FETCH_EDGE - 2 + s;
      commit_valid[edge_commit] = 1'b1;
      commit_phase[edge_commit] = 0;
      commit_entry[edge_commit] = random_entry();
    end
    for (int c = 0; c < 64; c++) begin
      int edge_commit;
      edge_commit = group_start[7] + 5 * c;
      commit_valid[edge_commit] = 1'b1;
      commit_phase[edge_commit] = c;
      commit_entry[edge_commit] = (c % 5 == 2) ? random_entry() : initial_table[c];
    end
  endtask

  // Entries written at each edge, applied to the table after that edge
  logic [63:0] written_entry [CYCLES];
  int          written_phase [CYCLES];
  bit          written_valid [CYCLES];

  task automatic place_writes();
    int write_edge;
    for (int e = 0; e < CYCLES; e++) begin
      if (commit_valid[e]) begin
        write_edge = e + 2;
        while (fetch_edge[write_edge]) begin
          write_edge++;
        end
        if (write_edge - (e + 2) > commit_waits_max) begin
          commit_waits_max = write_edge - (e + 2);
        end
        written_valid[write_edge] = 1'b1;
        written_phase[write_edge] = commit_phase[e];
        written_entry[write_edge] = commit_entry[e];
      end
    end
    for (int p = 0; p < 64; p++) begin
      table_now[p] = 'x;
    end
    for (int e = 0; e < CYCLES; e++) begin
      table_at_fetch[e] = table_now;
      if (written_valid[e]) begin
        table_now[written_phase[e]] = written_entry[e];
      end
    end
  endtask

  // Drive the ingress registers
  always @(posedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;
      if (cycle < CYCLES && beat_valid[cycle]) begin
        int g;
        int n;
        g = beat_group[cycle];
        n = beat_index[cycle];
        in_valid <= 1'b1;
        in_index <= 10'(n);
        in_last <= (n == group_length[g] - 1);
        in_txfirst <= group_txfirst[g];
        in_next_index <= (n == group_length[g] - 1) ? 10'd0 : 10'(n + 1);
        for (int k = 0; k < LANES; k++) begin
          in_data[16*k +: 16] <= 16'(samples[g][k][n]);
        end
        // One flipped bit that the reference does not know of
        if (inject_error != 0 && g == 3 && n == 40) begin
          in_data[16 +: 16] <= 16'(samples[g][1][n]) ^ 16'h0100;
        end
      end else begin
        in_valid <= 1'b0;
        in_last <= 1'b0;
        in_data <= 'x;
      end
      if (cycle < CYCLES && commit_valid[cycle]) begin
        coef_valid <= 1'b1;
        coef_phase <= 6'(commit_phase[cycle]);
        coef_data <= commit_entry[cycle];
      end else begin
        coef_valid <= 1'b0;
      end
    end
  end

  // Half codes from peak fit
  for (genvar k = 0; k < LANES; k++) begin : g_watch
    always @(negedge clk) begin
      if (rst_n && cycle < CYCLES) begin
        observed_valid[k][cycle] = dut.half_valid[k];
        observed_half[k][cycle] = int'(dut.g_pair[k].half_code);
      end
    end
  end

  // Expected output of one beat
  task automatic check_beat(int start_edge);
    int g;
    int n;
    int segment;
    int segment_edge;
    int half;
    int expected;
    logic [63:0] entry_a;
    logic [63:0] entry_b;
    g = beat_group[start_edge];
    n = beat_index[start_edge];
    segment = used_segment(group_length[g], n);
    segment_edge = group_start[g] + SEGMENT * segment;
    if (out_last !== (n == group_length[g] - 1)) begin
      $display("FAIL edge %0d group %0d index %0d: out_last %b", cycle, g, n, out_last);
      failures++;
    end
    if (out_txfirst !== (group_txfirst[g] && n == 0)) begin
      $display("FAIL edge %0d group %0d index %0d: out_txfirst %b", cycle, g, n, out_txfirst);
      failures++;
    end
    for (int k = 0; k < LANES; k++) begin
      line_t line_a;
      line_t line_b;
      line_a = (k == 0) ? previous_line(g) : group_line(g, k - 1);
      line_b = group_line(g, k);
      if (out_data[32*k+16 +: 16] !== 16'(line_b[n])) begin
        $display("FAIL edge %0d group %0d index %0d lane %0d: acquired %h expected %h",
                 cycle, g, n, k, out_data[32*k+16 +: 16], 16'(line_b[n]));
        failures++;
      end
      if (!pair_specified(g, k)) begin
        continue;
      end
      if (segment < 0) begin
        // Plain average of a line shorter than a segment
        expected = (line_a[n] + line_b[n] + 1) >> 1;
        half = 0;
        plain_checked++;
      end else begin
        if (!observed_valid[k][segment_edge + HALF_EDGE]) begin
          $display("FAIL group %0d segment %0d pair %0d: no half offset at t0 + 63", g, segment, k);
          failures++;
          continue;
        end
        half = observed_half[k][segment_edge + HALF_EDGE];
        if (n % SEGMENT == 0) begin
          expected = reference_half(line_a, line_b, group_length[g], segment);
          half_checked++;
          if (half < half_lowest) begin
            half_lowest = half;
          end
          if (half > half_highest) begin
            half_highest = half;
          end
          if (half != expected) begin
            $display("FAIL group %0d segment %0d pair %0d: half code %0d expected %0d",
                     g, segment, k, half, expected);
            failures++;
          end
        end
        if (segment != n / SEGMENT) begin
          short_checked++;
        end
        entry_a = table_at_fetch[segment_edge + FETCH_EDGE][phase_a(half)];
        entry_b = table_at_fetch[segment_edge + FETCH_EDGE + 1][phase_b(half)];
        expected = warp_sample(line_a, line_b, group_length[g], entry_a, entry_b, half, n);
      end
      if (k == 0 && !group_txfirst[g]) begin
        previous_checked++;
      end
      if (expected == 0) begin
        limited_low++;
      end
      if (expected == 65535) begin
        limited_high++;
      end
      if (out_data[32*k +: 16] !== 16'(expected)) begin
        $display("FAIL edge %0d group %0d index %0d pair %0d half %0d: synthesized %h expected %h",
                 cycle, g, n, k, half, out_data[32*k +: 16], 16'(expected));
        failures++;
      end
    end
    if (n < 5) begin
      edge_lows++;
    end
    if (n > group_length[g] - 7) begin
      edge_highs++;
    end
    checked++;
  endtask

  // Output check, every beat exactly 70 edges after its capture
  always @(negedge clk) begin
    if (rst_n && cycle >= LATENCY && cycle < CYCLES) begin
      if (out_valid !== beat_valid[cycle - LATENCY]) begin
        $display("FAIL edge %0d: out_valid %b expected %b", cycle, out_valid, beat_valid[cycle - LATENCY]);
        failures++;
      end else if (out_valid) begin
        check_beat(cycle - LATENCY);
      end
    end
  end

  // Commit against fetch, seen inside the region
  int commit_wait = 0;
  int fetch_writes = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_commit.pending && !dut.u_commit.table_write) begin
        commit_wait++;
      end else begin
        commit_wait = 0;
      end
      if (commit_wait > 2) begin
        $display("FAIL edge %0d: commit waiting %0d cycles", cycle, commit_wait);
        failures++;
      end
      if (dut.u_commit.table_write && (|dut.fetch)) begin
        $display("FAIL edge %0d: table written during a fetch", cycle);
        failures++;
      end
      if (cycle + 1 < CYCLES) begin
        for (int k = 0; k < LANES; k++) begin
          if (dut.half_valid[k] !== half_edge[cycle] || dut.fetch[k] !== fetch_edge[cycle + 1]) begin
            $display("FAIL edge %0d pair %0d: half offset %b fetch %b, expected %b and %b (full segments only)",
                     cycle, k, dut.half_valid[k], dut.fetch[k], half_edge[cycle], fetch_edge[cycle + 1]);
            failures++;
          end
        end
        if (dut.plain_valid !== plain_edge[cycle]) begin
          $display("FAIL edge %0d: plain average start %b expected %b", cycle, dut.plain_valid, plain_edge[cycle]);
          failures++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("inject_error=%d", inject_error)) begin
      inject_error = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_schedule();
    place_writes();
    repeat (30) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == CYCLES - 1);
    @(negedge clk);
    if (commit_waits_max != 2) begin
      $display("FAIL: no commit waited the full two cycles (longest %0d)", commit_waits_max);
      failures++;
    end
    if (checked == 0) begin
      failures++;
    end
    $display("dp_tb: %0d beats, %0d half offsets checked, longest commit wait %0d",
             checked, half_checked, commit_waits_max);
    $display("dp_tb: half codes %0d to %0d, %0d beats near a line start, %0d near a line end",
             half_lowest, half_highest, edge_lows, edge_highs);
    $display("dp_tb: %0d synthesized samples at 0, %0d at 65535", limited_low, limited_high);
    $display("dp_tb: %0d plain averages, %0d samples of short last segments, %0d pair 0 samples from a previous group",
             plain_checked, short_checked, previous_checked);
    if (plain_checked == 0 || short_checked == 0 || previous_checked == 0) begin
      $display("FAIL: short lines, short segments or previous lines not reached");
      failures++;
    end
    if (half_lowest > -224 || half_highest < 192) begin
      $display("FAIL: half codes do not reach the window ends");
      failures++;
    end
    if (failures == 0) begin
      $display("dp_tb PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("dp_tb FAIL: %0d mismatches", failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
