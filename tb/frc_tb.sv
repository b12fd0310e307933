`timescale 1ns / 1ps
module frc_tb;

  import frc_model::*;
  import frc_events::*;
  import frc_group_pkg::*;

  localparam int LANES = 4;
  localparam int DATA_LATENCY = 72;
  localparam int BYPASS_LATENCY = 3;
  localparam int LATENCY_LIMIT = 74;
  localparam real SC_PERIOD = 6.667;
  // Output buffer crossing, in clk_sc edges: first edge after the write pointer moves,
  // second synchronizer flop, read address, read data register, output register,
  // one registered read decision, and the edge at which the bench samples tvalid.
  localparam int CROSSING_EDGES = 7;
  localparam int OFF = 0;
  localparam int LOADING = 1;
  localparam int FUNCTIONAL = 2;
  localparam int CHANGING = 3;

  // Run settings
  real core_period = 8.0;
  string test_name = "workload";
  int seed = 1;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  // Ports
  logic clk_core = 1'b0;
  logic clk_sc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sc_n = 1'b1;
  logic [16*LANES-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = 2'b00;
  logic [32*LANES-1:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic dp_power_en;
  logic dp_power_good;
  // Test mode is high only until the resets have fallen at start-up
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = 12'd0;
  logic [11:0] scan_out;

  frc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .clk_sc(clk_sc),
    .rst_sc_n(rst_sc_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .dp_power_en(dp_power_en),
    .dp_power_good(dp_power_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  frc_rail u_rail (
    .enable(dp_power_en),
    .good(dp_power_good)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(SC_PERIOD / 2.0) clk_sc = ~clk_sc;
    end
  end

  // Random numbers, the same in every simulator
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(int limit);
    return int'((next_random() >> 33) % longint'(limit));
  endfunction

  function automatic real random_unit();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real random_normal();
    real first;
    real second;
    first = random_unit();
    second = random_unit();
    if (first < 1.0e-12) begin
      first = 1.0e-12;
    end
    return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
  endfunction

  // Failures
  int failures = 0;
  int failures_shown = 20;

  function automatic void fail(string text);
    failures++;
    if (failures <= failures_shown) begin
      $display("BENCH FAIL %0.3f ns %s", $realtime, text);
    end
  endfunction

  function automatic longint edge_of(real t);
    return longint'((t - core_period / 2.0) / core_period + 0.5);
  endfunction

  // ---------------------------------------------------------------------------
  // Bench view of the block

  frc_status_checker status_check = new();
  frc_group groups[int];
  frc_group current = null;
  frc_group last_group = null;
  int group_count = 0;
  int planned_length = 0;
  bit await_txstart = 1'b1;
  bit functional_mode = 1'b0;
  int power_state = OFF;
  int groups_setting = 12;
  int transmit_count = 0;
  bit transmit_active = 1'b0;
  bit transmit_cut = 1'b0;
  longint last_data_edge = -1000;
  real core_reset_until = 0.0;
  bit core_in_reset = 1'b1;
  logic [15:0] staging[3];
  bit phase_loaded[64];
  longint fetch_edges[$];

  typedef struct {
    longint edge_index;
    logic [63:0] value;
    bit known;
  } table_write_t;
  table_write_t table_log[64][$];

  typedef struct {
    int group;
    int index;
    bit last;
    bit first;
    real capture_time;
    real write_time;
    int limit;
    bit cuttable;
  } expect_t;
  expect_t expected[$];

  // ---------------------------------------------------------------------------
  // Coefficient table history

  function automatic void table_lost(longint edge_index);
    for (int phase = 0; phase < 64; phase++) begin
      table_log[phase].push_back('{edge_index: edge_index, value: 64'd0, known: 1'b0});
      phase_loaded[phase] = 1'b0;
    end
  endfunction

  function automatic bit is_fetch_edge(longint edge_index);
    foreach (fetch_edges[index]) begin
      if (fetch_edges[index] == edge_index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The commit register loads in the cycle after the tap 3 beat and writes at the
  // first following edge with no fetch.
  int commits_delayed = 0;

  function automatic longint commit_edge(longint capture_edge);
    longint candidate;
    candidate = capture_edge + 2;
    while (is_fetch_edge(candidate)) begin
      candidate++;
    end
    if (candidate != capture_edge + 2) begin
      commits_delayed++;
    end
    return candidate;
  endfunction

  function automatic bit entry_at(int phase, longint fetch_edge, output logic [63:0] value);
    bit known;
    known = 1'b0;
    value = 64'd0;
    for (int index = 0; index < table_log[phase].size(); index++) begin
      if (table_log[phase][index].edge_index < fetch_edge) begin
        known = table_log[phase][index].known;
        value = table_log[phase][index].value;
      end
    end
    return known;
  endfunction

  function automatic bit table_full();
    foreach (phase_loaded[phase]) begin
      if (!phase_loaded[phase]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected output words

  bit [63:0] phases_used_a = 64'd0;
  int segments_checked = 0;
  int segments_interior = 0;
  bit [63:0] phases_used_b = 64'd0;

  function automatic bit synth_segment(frc_group group, int pair, int segment);
    line_t line_a;
    line_t line_b;
    int length;
    int half;
    longint t0;
    logic [63:0] entry_a;
    logic [63:0] entry_b;
    int need;
    length = group.planned;
    if (SEGMENT * segment + SEGMENT > length) begin
      return short_segment(group, pair, segment);
    end
    need = SEGMENT * segment + SEGMENT + 7;
    if (need > length) begin
      need = length;
    end
    if (group.length < need) begin
      fail($sformatf("group %0d beat of segment %0d left before its neighbours arrived", group.id, segment));
      return 1'b0;
    end
    line_a = group.line_a(pair);
    line_b = group.lines[pair];
    half = half_code(line_a, line_b, length, segment);
    t0 = group.first_edge + SEGMENT * segment;
    if (!entry_at(phase_a(half), t0 + 64, entry_a) || !entry_at(phase_b(half), t0 + 65, entry_b)) begin
      fail($sformatf("group %0d pair %0d segment %0d interpolated with phases %0d, %0d not loaded",
                     group.id, pair, segment, phase_a(half), phase_b(half)));
      return 1'b0;
    end
    segments_checked++;
    if (half > 32 * LAG_MIN + 16 && half < 32 * LAG_MAX - 16) begin
      segments_interior++;
    end
    phases_used_a[phase_a(half)] = 1'b1;
    phases_used_b[phase_b(half)] = 1'b1;
    group.half[pair][segment] = half;
    group.entry_a[pair][segment] = entry_a;
    group.entry_b[pair][segment] = entry_b;
    for (int position = SEGMENT * segment; position < SEGMENT * segment + SEGMENT; position++) begin
      group.synth[pair][position] = warp_sample(line_a, line_b, length, entry_a, entry_b, half, position);
    end
    group.known[pair][segment] = 1'b1;
    return 1'b1;
  endfunction

  // A short last segment reuses the full segment before it, and a line under
  // one segment is the plain average.
  int short_segments = 0;

  function automatic bit short_segment(frc_group group, int pair, int segment);
    line_t line_a;
    line_t line_b;
    int length;
    length = group.planned;
    line_a = group.line_a(pair);
    line_b = group.lines[pair];
    if (group.length < length) begin
      fail($sformatf("group %0d short segment left before its last sample arrived", group.id));
      return 1'b0;
    end
    if (segment == 0) begin
      for (int position = 0; position < length; position++) begin
        group.synth[pair][position] = plain_average(line_a[position], line_b[position]);
      end
    end else begin
      if (!group.known[pair][segment - 1]) begin
        if (!synth_segment(group, pair, segment - 1)) begin
          return 1'b0;
        end
      end
      group.half[pair][segment] = group.half[pair][segment - 1];
      group.entry_a[pair][segment] = group.entry_a[pair][segment - 1];
      group.entry_b[pair][segment] = group.entry_b[pair][segment - 1];
      for (int position = SEGMENT * segment; position < length; position++) begin
        group.synth[pair][position] = warp_sample(line_a, line_b, length, group.entry_a[pair][segment],
                                                  group.entry_b[pair][segment], group.half[pair][segment],
                                                  position);
      end
    end
    short_segments++;
    group.known[pair][segment] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void expected_word(expect_t item, output logic [32*LANES-1:0] word,
                                        output logic [32*LANES-1:0] mask);
    frc_group group;
    group = groups[item.group];
    word = '0;
    mask = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      word[32*lane+16 +: 16] = 16'(group.lines[lane][item.index]);
      if (!group.functional) begin
        word[32*lane +: 16] = 16'(group.lines[lane][item.index]);
      end else if (!group.pair_checked(lane)) begin
        mask[32*lane +: 16] = 16'd0;
      end else begin
        int segment;
        segment = item.index / SEGMENT;
        if (!group.known[lane][segment]) begin
          if (!synth_segment(group, lane, segment)) begin
            mask[32*lane +: 16] = 16'd0;
            continue;
          end
        end
        word[32*lane +: 16] = 16'(group.synth[lane][item.index]);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Input driver (no TREADY: every beat is taken)

  function automatic bit core_running(real t);
    return !core_in_reset && t >= core_reset_until;
  endfunction

  function automatic void close_group(real t);
    current.close();
    if (current.length > 1024) begin
      status_check.add(LENGTH_ERROR, t - core_period * (current.length - 1024), t + 3.0 * core_period);
    end
    if (current.violated) begin
      status_check.add(FRAME_ERROR, current.violation_time, t + 3.0 * core_period);
    end
    if (transmit_active && transmit_count == (groups_setting == 0 ? 256 : groups_setting)) begin
      // A transmit cut by a rail fault may end without its END beat
      if (transmit_cut) begin
        status_check.add_optional(END_BEAT, t + core_period,
                                  t + real'((current.functional ? DATA_LATENCY : BYPASS_LATENCY) + 4) * core_period);
      end else begin
        status_check.add(END_BEAT, t + core_period,
                    t + real'((current.functional ? DATA_LATENCY : BYPASS_LATENCY) + 4) * core_period);
      end
      transmit_active = 1'b0;
    end
    last_group = current;
    current = null;
  endfunction

  function automatic void record_data(logic [15:0] samples[], bit last, bit first, real t);
    longint edge_index;
    int index;
    if (!core_running(t)) begin
      return;
    end
    edge_index = edge_of(t);
    last_data_edge = edge_index;
    if (first && current != null) begin
      fail($sformatf("bench sent s_axis_tuser bit 1 on beat %0d of a group", current.length));
    end
    if (current == null) begin
      if (first) begin
        transmit_active = 1'b1;
        transmit_cut = 1'b0;
        transmit_count = 1;
        await_txstart = 1'b0;
      end else if (transmit_active) begin
        transmit_count++;
      end
      current = new(group_count, LANES, first, functional_mode, last_group, planned_length);
      groups[group_count] = current;
      group_count++;
    end
    index = current.length;
    current.add(samples, edge_index);
    if ((power_state == LOADING || power_state == FUNCTIONAL) && index % SEGMENT == SEGMENT - 1) begin
      fetch_edges.push_back(edge_index + 33);
      fetch_edges.push_back(edge_index + 34);
      while (fetch_edges.size() > 64) begin
        void'(fetch_edges.pop_front());
      end
    end
    if (!await_txstart) begin
      expect_t item;
      int latency;
      latency = current.functional ? DATA_LATENCY : BYPASS_LATENCY;
      item.group = current.id;
      item.index = index;
      item.last = last;
      item.first = first && index == 0;
      item.capture_time = t;
      item.write_time = t + real'(latency) * core_period;
      item.limit = current.functional ? LATENCY_LIMIT : BYPASS_LATENCY;
      item.cuttable = 1'b0;
      expected.push_back(item);
    end
    if (last) begin
      close_group(t);
    end
  endfunction

  function automatic void break_group(real t);
    if (current != null && !current.violated) begin
      current.violated = 1'b1;
      current.violation_time = t;
      current.broken = 1'b1;
    end
  endfunction

  // Inputs change a little after a clk_core edge, never on it
  localparam real DRIVE_DELAY = 0.1;

  task automatic data_beat(logic [15:0] samples[], bit last, bit first);
    real t;
    #(DRIVE_DELAY);
    for (int lane = 0; lane < LANES; lane++) begin
      s_axis_tdata[16*lane +: 16] = samples[lane];
    end
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tuser = {first, 1'b0};
    @(posedge clk_core);
    t = $realtime;
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    record_data(samples, last, first, t);
  endtask

  task automatic idle(int cycles);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
      if (current != null) begin
        break_group($realtime);
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic config_write(logic [15:0] address, logic [15:0] data);
    real t;
    #(DRIVE_DELAY);
    s_axis_tdata = '0;
    s_axis_tdata[15:0] = address;
    s_axis_tdata[31:16] = data;
    s_axis_tvalid = 1'b1;
    // Bit 1 marks only a transmit's first data beat
    s_axis_tlast = random_below(2) == 1;
    s_axis_tuser = 2'b01;
    @(posedge clk_core);
    t = $realtime;
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    if (!core_running(t)) begin
      return;
    end
    if (current != null) begin
      break_group(t);
    end
    if (address == 16'h0001) begin
      groups_setting = int'(data[7:0]);
    end else if (address == 16'h0002) begin
      status_check.add(REQUEST, t + core_period, t + 3.0 * core_period);
    end else if (address[15:8] == 8'h01) begin
      if (address[1:0] != 2'd3) begin
        staging[address[1:0]] = data;
      end else if (power_state == LOADING || power_state == FUNCTIONAL) begin
        longint written;
        int phase;
        phase = int'(address[7:2]);
        written = commit_edge(edge_of(t));
        table_log[phase].push_back('{edge_index: written, value: {data, staging[2], staging[1], staging[0]},
                                     known: 1'b1});
        phase_loaded[phase] = 1'b1;
      end
    end
  endtask

  // One whole group, lines given per lane
  task automatic send_group(line_t lines[], int length, bit first);
    logic [15:0] samples[];
    samples = new[LANES];
    planned_length = length;
    for (int index = 0; index < length; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        samples[lane] = 16'(lines[lane][index]);
      end
      data_beat(samples, index == length - 1, first && index == 0);
    end
  endtask

  task automatic load_table(table_t entries);
    int order[64];
    foreach (order[position]) begin
      order[position] = position;
    end
    load_table_order(entries, order);
  endtask

  // Taps 0 to 2 of a phase go to the staging register in any order, so a
  // reordered load takes them in one of six orders by phase, tap 3 last.
  bit taps_reordered = 1'b0;
  int tap_orders[6][3] = '{'{0, 1, 2}, '{2, 0, 1}, '{1, 2, 0}, '{2, 1, 0}, '{0, 2, 1}, '{1, 0, 2}};

  task automatic load_table_order(table_t entries, int order[64]);
    for (int position = 0; position < 64; position++) begin
      int phase;
      phase = order[position];
      for (int step = 0; step < 4; step++) begin
        int index;
        index = taps_reordered && step < 3 ? tap_orders[phase % 6][step] : step;
        config_write({8'h01, 6'(phase), 2'(index)}, entries[phase][16*index +: 16]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test data: shifted copies of one speckle pattern

  real speckle[];
  int speckle_origin = 64;

  function automatic void make_speckle(int length);
    real in_phase[];
    real quadrature[];
    in_phase = new[length];
    quadrature = new[length];
    speckle = new[length];
    for (int index = 0; index < length; index++) begin
      in_phase[index] = random_normal();
      quadrature[index] = random_normal();
    end
    for (int index = 0; index < length; index++) begin
      real sum_i;
      real sum_q;
      sum_i = 0.0;
      sum_q = 0.0;
      for (int offset = -3; offset <= 3; offset++) begin
        int source;
        real weight;
        source = index + offset;
        if (source < 0) begin
          source = 0;
        end
        if (source > length - 1) begin
          source = length - 1;
        end
        weight = $exp(-0.5 * real'(offset * offset) / 2.0);
        sum_i += weight * in_phase[source];
        sum_q += weight * quadrature[source];
      end
      speckle[index] = $sqrt(sum_i * sum_i + sum_q * sum_q);
    end
  endfunction

  function automatic real speckle_at(real position);
    int below;
    real fraction;
    below = int'($floor(position));
    fraction = position - real'(below);
    if (below < 0) begin
      return speckle[0];
    end
    if (below + 1 >= speckle.size()) begin
      return speckle[speckle.size() - 1];
    end
    return speckle[below] * (1.0 - fraction) + speckle[below + 1] * fraction;
  endfunction

  // Line number ell of a sector: depth-varying offset, gain and noise
  function automatic line_t echo_line(int ell, int length, real swing, real gain);
    line_t line;
    line = new[length];
    for (int index = 0; index < length; index++) begin
      real offset;
      real value;
      offset = real'(ell) * swing * $sin(6.283185307179586 * (real'(index) + 97.0) / 700.0)
               + real'(ell) * 0.35 * real'(index) / real'(length);
      value = gain * speckle_at(real'(speckle_origin + index) + offset) * (1.0 + 0.05 * random_normal());
      value = value + 40.0 * random_normal();
      if (value < 0.0) begin
        value = 0.0;
      end
      if (value > 65535.0) begin
        value = 65535.0;
      end
      line[index] = int'(value);
    end
    return line;
  endfunction

  function automatic line_t flat_line(int length, int value);
    line_t line;
    line = new[length];
    foreach (line[index]) begin
      line[index] = value;
    end
    return line;
  endfunction

  // Group of a sector, with some flat and saturated lines
  function automatic void sector_group(int group, int length, real swing, output line_t lines[]);
    lines = new[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      int ell;
      ell = group * LANES + lane;
      // One call of echo_line, which the simulator copies into each caller
      if (ell % 13 == 5) begin
        lines[lane] = flat_line(length, ell % 2 == 0 ? 0 : 1200);
      end else begin
        lines[lane] = echo_line(ell, length, swing, ell % 17 == 9 ? 40000.0 : 3000.0 + 150.0 * real'(ell));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Output side: back-pressure, AXI checks and scoreboard

  int ready_mode = 1;
  int ready_percent = 100;

  typedef struct {
    logic [31:0] word;
    real w_lo;
    real present;
  } deferred_t;
  deferred_t deferred[$];

  bit hold_pending = 1'b0;
  logic [32*LANES-1:0] hold_data;
  logic hold_last;
  logic [1:0] hold_user;
  bit beat_open = 1'b0;
  real present_time = 0.0;
  real previous_take = 0.0;
  real last_write_time = 0.0;
  int stale_allowed = 0;
  int sc_release_edges = 0;
  int data_matched = 0;
  int status_seen = 0;
  int latency_checked = 0;
  real latency_worst = 0.0;
  int beats_lost = 0;
  int beats_dropped = 0;
  real last_data_take = 0.0;
  real written_log[$];
  real taken_log[$];
  // After a reset egress writes nothing until a transmit's first beat
  bit resync_wait = 1'b0;
  real last_functional_capture = 0.0;
  // Line ends without samples: pending ends of full buffers and the ends of
  // lines cut by a rail fault
  int pending_ends = 0;
  int pending_marked = 0;
  real last_pending_present = 0.0;
  bit pending_groups[int];
  bit lost_groups[int];
  int cut_ends_allowed = 0;
  int cut_ends = 0;
  // A status beat must follow every line end that was due before this time
  real status_floor = 0.0;
  // Rail falls and the last clk_core edge at which egress may take a datapath beat
  localparam real CLEAN_FALL_NS = 0.01;
  real rail_fall_times[$];
  longint rail_limit_edges[$];

  function automatic void check_deferred(real w_hi);
    while (deferred.size() > 0) begin
      deferred_t item;
      real high;
      item = deferred.pop_front();
      // The write pointer crosses at least one clk_sc edge before the beat shows
      high = item.present - SC_PERIOD < w_hi ? item.present - SC_PERIOD : w_hi;
      status_check.check(item.word, item.w_lo, high, $sformatf("beat at %0.1f ns:", item.present));
    end
    while (status_check.errors.size() > 0) begin
      fail(status_check.errors.pop_front());
    end
  endfunction

  // Necessary condition for a dropped beat: at least 255 entries in use as the
  // write side can see them, four cycles behind the read side.
  function automatic void check_drop(real w);
    check_full(w, 255, "dropped");
  endfunction

  function automatic void check_full(real w, int limit, string what);
    int written;
    int taken;
    written = 0;
    taken = 0;
    foreach (written_log[index]) begin
      if (written_log[index] < w) begin
        written++;
      end
    end
    foreach (taken_log[index]) begin
      if (taken_log[index] <= w - 4.0 * core_period) begin
        taken++;
      end
    end
    if (written - taken < limit) begin
      fail($sformatf("beat written at %0.1f ns %s with at most %0d entries in use", w, what, written - taken));
    end
  endfunction

  // A beat must reach the port within the bound, unless an older beat taken
  // shortly before held it back. The workload, never stalled, allows no exception.
  bit strict_latency = 1'b0;

  function automatic void matched(expect_t item, real take_time, real prior_take);
    bit held_back;
    real bound;
    real latency;
    data_matched++;
    last_write_time = item.write_time;
    written_log.push_back(item.write_time);
    check_deferred(item.write_time);
    stale_allowed = 0;
    last_data_take = take_time;
    if (present_time <= item.write_time) begin
      fail($sformatf("group %0d beat %0d presented at %0.1f ns, before its write at %0.1f ns", item.group,
                     item.index, present_time, item.write_time));
    end
    bound = item.capture_time + real'(item.limit + 1) * core_period + real'(CROSSING_EDGES) * SC_PERIOD;
    held_back = prior_take + 3.0 * SC_PERIOD >= present_time;
    latency = present_time - item.capture_time;
    if (strict_latency || !held_back) begin
      latency_checked++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (present_time > bound) begin
        fail($sformatf("group %0d beat %0d latency %0.1f ns above the bound of %0.1f ns", item.group,
                       item.index, latency, bound - item.capture_time));
      end
    end
  endfunction

  function automatic bit same_beat(expect_t item, logic [32*LANES-1:0] data, logic last, logic [1:0] user);
    logic [32*LANES-1:0] word;
    logic [32*LANES-1:0] mask;
    expected_word(item, word, mask);
    return ((data ^ word) & mask) == '0 && last == item.last && user == {item.first, 1'b0};
  endfunction

  // Bench view of a data beat that left the block, matched or not
  function automatic void output_seen(expect_t item);
    if (item.first) begin
      resync_wait = 1'b0;
    end
    if (groups[item.group].functional && item.capture_time > last_functional_capture) begin
      last_functional_capture = item.capture_time;
    end
    if (groups[item.group].functional) begin
      foreach (rail_fall_times[index]) begin
        if (item.capture_time < rail_fall_times[index]
            && edge_of(item.capture_time) + DATA_LATENCY - 1 > rail_limit_edges[index]) begin
          fail($sformatf("group %0d beat %0d taken from the datapath at edge %0d, after the rail fell at %0.1f ns (last edge %0d)",
                         item.group, item.index, edge_of(item.capture_time) + DATA_LATENCY - 1,
                         rail_fall_times[index], rail_limit_edges[index]));
        end
      end
    end
  endfunction

  function automatic bit line_end_only(logic [32*LANES-1:0] data, logic last);
    return last && data == '0;
  endfunction

  // Every beat from the head up to its group's last is gone, and the group
  // leaves a line end with all samples 0. The transmit mark stays when none of
  // the group's beats was written.
  function automatic void empty_line_end(logic [1:0] user, real take_time, bit cut);
    expect_t head;
    int group;
    int count;
    bit closed;
    head = expected[0];
    group = head.group;
    if (user != {head.first, 1'b0}) begin
      fail($sformatf("line end of group %0d has user %0d, expected %0d", group, user, {head.first, 1'b0}));
    end
    if (head.first) begin
      pending_marked++;
    end
    count = 0;
    closed = 1'b0;
    while (expected.size() > 0 && expected[0].group == group && !closed) begin
      closed = expected[0].last;
      void'(expected.pop_front());
      count++;
    end
    if (cut) begin
      cut_ends++;
      beats_lost += count;
    end else begin
      pending_ends++;
      beats_dropped += count - 1;
      if (count > 1) begin
        status_check.add(OVERFLOW, head.write_time - core_period, head.write_time + real'(count) * core_period);
      end else begin
        status_check.add_optional(OVERFLOW, head.write_time - core_period, head.write_time + core_period);
      end
      // A last beat joins the pending ends only with no free entry, or
      // behind an earlier pending end.
      if (head.write_time > last_pending_present) begin
        if (count > 1) begin
          check_drop(head.write_time);
        end
        check_full(head.write_time + real'(count - 1) * core_period, 256, "made a pending line end");
      end
      last_pending_present = present_time;
    end
    written_log.push_back(head.write_time);
    last_write_time = head.write_time;
    check_deferred(present_time);
    stale_allowed = 0;
    last_data_take = take_time;
    if (head.first) begin
      resync_wait = 1'b0;
    end
  endfunction

  function automatic void data_output(logic [32*LANES-1:0] data, logic last, logic [1:0] user, real take_time,
                                      real prior_take);
    while (1) begin
      expect_t head;
      if (expected.size() == 0) begin
        fail($sformatf("data beat %h last %0d user %0d with nothing expected", data, last, user));
        return;
      end
      head = expected[0];
      if (same_beat(head, data, last, user)) begin
        void'(expected.pop_front());
        output_seen(head);
        if (head.last && pending_groups.exists(head.group)) begin
          fail($sformatf("group %0d ends with its samples, expected a pending line end of zeros", head.group));
        end
        matched(head, take_time, prior_take);
        return;
      end
      if (head.cuttable && cut_ends_allowed > 0 && line_end_only(data, last)) begin
        cut_ends_allowed--;
        empty_line_end(user, take_time, 1'b1);
        while (expected.size() > 0 && expected[0].cuttable) begin
          void'(expected.pop_front());
          beats_lost++;
        end
        return;
      end
      if (head.cuttable) begin
        while (expected.size() > 0 && expected[0].cuttable) begin
          void'(expected.pop_front());
          beats_lost++;
        end
        continue;
      end
      if (line_end_only(data, last)) begin
        bit closed;
        closed = 1'b0;
        foreach (expected[index]) begin
          if (expected[index].group == head.group && expected[index].last) begin
            closed = 1'b1;
            break;
          end
        end
        if (closed) begin
          empty_line_end(user, take_time, 1'b0);
          return;
        end
      end
      if (!head.last) begin
        int position;
        position = -1;
        foreach (expected[index]) begin
          if (expected[index].group == head.group && expected[index].last) begin
            position = index;
            break;
          end
        end
        if (position > 0 && same_beat(expected[position], data, last, user)) begin
          check_drop(head.write_time);
          status_check.add(OVERFLOW, head.write_time - core_period, expected[position].write_time + core_period);
          beats_dropped += position;
          for (int index = 0; index < position; index++) begin
            void'(expected.pop_front());
          end
          continue;
        end
      end
      begin
        logic [32*LANES-1:0] word;
        logic [32*LANES-1:0] mask;
        expected_word(head, word, mask);
        fail($sformatf("group %0d beat %0d (captured %0.1f ns): expected %h last %0d user %0d, got %h last %0d user %0d",
                       head.group, head.index, head.capture_time, word & mask, head.last, {head.first, 1'b0},
                       data & mask, last, user));
      end
      void'(expected.pop_front());
      output_seen(head);
      return;
    end
  endfunction

  function automatic void status_output(logic [32*LANES-1:0] data, logic last, logic [1:0] user);
    status_seen++;
    if (user != 2'b01 || last != 1'b1) begin
      fail($sformatf("status beat with user %0d last %0d", user, last));
    end
    if (data[32*LANES-1:32] != '0) begin
      fail($sformatf("status beat %h has data outside lane 0", data));
    end
    written_log.push_back(last_write_time);
    if (stale_allowed > 0) begin
      stale_allowed--;
      return;
    end
    if (resync_wait) begin
      fail("status beat written after a reset before the next transmit's first beat");
    end
    foreach (expected[index]) begin
      if (!expected[index].cuttable && expected[index].last && expected[index].write_time <= status_floor) begin
        fail($sformatf("status beat ahead of the line end of group %0d", expected[index].group));
        break;
      end
    end
    deferred.push_back('{word: data[31:0], w_lo: last_write_time, present: present_time});
  endfunction

  // The bench works at the falling edge of clk_sc: it settles what the last
  // rising edge took, samples the port, and then sets m_axis_tready.
  logic sampled_valid = 1'b0;
  logic sampled_ready = 1'b0;
  logic [32*LANES-1:0] sampled_data;
  logic sampled_last;
  logic [1:0] sampled_user;

  always @(negedge clk_sc) begin
    real edge_time;
    edge_time = $realtime - SC_PERIOD / 2.0;
    if (!rst_sc_n) begin
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high while rst_sc_n is low");
      end
      sampled_valid = 1'b0;
      hold_pending = 1'b0;
      beat_open = 1'b0;
      sc_release_edges = 0;
    end else begin
      if (sampled_valid && sampled_ready) begin
        taken_log.push_back(edge_time);
        if (sampled_user[0]) begin
          status_output(sampled_data, sampled_last, sampled_user);
        end else begin
          data_output(sampled_data, sampled_last, sampled_user, edge_time, previous_take);
        end
        previous_take = edge_time;
        beat_open = 1'b0;
      end
      if (sc_release_edges < 1 && m_axis_tvalid) begin
        fail("m_axis_tvalid high in the first clk_sc cycle after rst_sc_n");
      end
      if (sc_release_edges < 1000) begin
        sc_release_edges++;
      end
      if (sc_release_edges > 1 && $isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
      end
      // Unknown data bits fail in the scoreboard where the sample is specified
      if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tuser)
                                     || (m_axis_tuser[0] && $isunknown(m_axis_tdata)))) begin
        fail("unknown marker bits or status word in an output beat");
      end
      if (hold_pending) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell without a handshake");
        end else if (m_axis_tdata != hold_data || m_axis_tlast != hold_last || m_axis_tuser != hold_user) begin
          fail("output beat changed before it was taken");
        end
      end
      if (m_axis_tvalid && !beat_open) begin
        beat_open = 1'b1;
        present_time = edge_time;
      end
      sampled_valid = m_axis_tvalid;
      sampled_data = m_axis_tdata;
      sampled_last = m_axis_tlast;
      sampled_user = m_axis_tuser;
    end
    if (ready_mode == 0) begin
      m_axis_tready = 1'b0;
    end else if (ready_mode == 1) begin
      m_axis_tready = 1'b1;
    end else begin
      m_axis_tready = random_below(100) < ready_percent;
    end
    sampled_ready = m_axis_tready;
    hold_pending = sampled_valid && !sampled_ready;
    hold_data = sampled_data;
    hold_last = sampled_last;
    hold_user = sampled_user;
  end

  // dp_power_en rises only after dp_power_good has been seen low
  int good_low_edges = 0;
  logic power_en_before = 1'b0;
  bit power_checks = 1'b1;

  always @(posedge clk_core) begin
    if (power_checks && !test_mode && rst_core_n && dp_power_en && !power_en_before && good_low_edges < 2) begin
      fail("dp_power_en rose before dp_power_good had read 0");
    end
    if (test_mode && dp_power_en !== 1'b1) begin
      fail("dp_power_en not 1 in test_mode");
    end
    power_en_before = dp_power_en;
    if (dp_power_good) begin
      good_low_edges = 0;
    end else if (good_low_edges < 1000) begin
      good_low_edges++;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  function automatic void mark_cuttable();
    foreach (expected[index]) begin
      expected[index].cuttable = 1'b1;
    end
  endfunction

  function automatic void core_reset_begin();
    mark_cuttable();
    check_deferred(1.0e18);
    status_check.clear($realtime);
    status_check.level($realtime, 4'b0001, 2'b01);
    core_in_reset = 1'b1;
    await_txstart = 1'b1;
    resync_wait = 1'b1;
    if (current != null) begin
      last_group = current;
      last_group.broken = 1'b1;
    end
    current = null;
    transmit_active = 1'b0;
    groups_setting = 12;
    power_state = OFF;
    functional_mode = 1'b0;
    fetch_edges.delete();
    table_lost(edge_of($realtime));
    stale_allowed = 1;
    written_log.delete();
    taken_log.delete();
  endfunction

  function automatic void sc_reset_begin();
    mark_cuttable();
    check_deferred(1.0e18);
    status_check.loosen();
    await_txstart = 1'b1;
    resync_wait = 1'b1;
    stale_allowed = 0;
    written_log.delete();
    taken_log.delete();
  endfunction

  // Hold a reset for the given numbers of edges of both clocks
  task automatic hold_edges(int core_edges, int sc_edges);
    fork
      repeat (core_edges) @(posedge clk_core);
      repeat (sc_edges) @(posedge clk_sc);
    join
  endtask

  task automatic reset_pulse(bit core, bit sc, int core_edges, int sc_edges);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_begin();
    end
    if (sc) begin
      rst_sc_n = 1'b0;
      sc_reset_begin();
    end
    hold_edges(core_edges, sc_edges);
    #0.5;
    if (core) begin
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_until = $realtime + 3.0 * core_period;
    end
    if (sc) begin
      rst_sc_n = 1'b1;
    end
  endtask

  // Minimum lengths of the interface document
  task automatic minimum_reset(bit core, bit sc);
    if (core && sc) begin
      fork
        reset_pulse(1'b1, 1'b0, 16, 4);
        reset_pulse(1'b0, 1'b1, 4, 4);
      join
    end else if (core) begin
      reset_pulse(1'b1, 1'b0, 16, 4);
    end else begin
      reset_pulse(1'b0, 1'b1, 4, 4);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Power sequences

  function automatic void levels(bit [3:0] states, bit [1:0] full);
    status_check.level($realtime, states, full);
  endfunction

  task automatic wait_power_en(logic value, int limit);
    int cycles;
    cycles = 0;
    while (dp_power_en !== value && cycles < limit) begin
      idle(1);
      cycles++;
    end
    if (dp_power_en !== value) begin
      fail($sformatf("dp_power_en did not become %0d within %0d cycles", value, limit));
    end
  endtask

  task automatic wait_good(logic value, int limit);
    int cycles;
    cycles = 0;
    while (dp_power_good !== value && cycles < limit) begin
      idle(1);
      cycles++;
    end
    if (dp_power_good !== value) begin
      fail($sformatf("dp_power_good did not become %0d within %0d cycles", value, limit));
    end
  endtask

  // From OFF to LOADING, with an optional dropout during the settle count
  task automatic power_up(bit with_glitch);
    real rise;
    levels(4'b1001, 2'b01);
    config_write(16'h0000, 16'h0001);
    wait_power_en(1'b1, 2000);
    wait_good(1'b1, 2000);
    if (with_glitch) begin
      idle(9);
      u_rail.glitch(3.0 * core_period);
      @(posedge clk_core);
    end
    rise = u_rail.last_rise_ns;
    while ($realtime < rise + 28.0 * core_period) begin
      idle(1);
    end
    status_check.level(rise + 16.0 * core_period, 4'b1010, 2'b01);
    status_check.add(POWERED_UP, rise + 16.0 * core_period, rise + 26.0 * core_period);
    table_lost(edge_of(rise + 18.0 * core_period));
    power_state = LOADING;
    levels(4'b0010, 2'b01);
  endtask

  // Load a table in LOADING, then wait for the boundary
  task automatic load_and_enter(table_t entries);
    load_table(entries);
    levels(4'b0110, 2'b11);
    idle(4);
    levels(4'b0110, 2'b10);
    while (edge_of($realtime) < last_data_edge + 96 + 8 || transmit_active) begin
      idle(1);
    end
    idle(8);
    power_state = FUNCTIONAL;
    functional_mode = 1'b1;
    levels(4'b0100, 2'b10);
  endtask

  // Back to OFF once the boundary is reached
  task automatic power_down();
    int fall_wait;
    config_write(16'h0000, 16'h0000);
    while (edge_of($realtime) < last_data_edge + 96 || transmit_active) begin
      idle(1);
    end
    levels(4'b1100, 2'b11);
    wait_power_en(1'b0, 20);
    functional_mode = 1'b0;
    power_state = CHANGING;
    levels(4'b1000, 2'b11);
  endtask

  // Last edge at which egress may take a datapath beat. A fall strictly
  // between two edges is clean in a simulation without delays, so that is the
  // edge before it. A fall on an edge leaves the beat at that edge free.
  function automatic longint rail_limit_edge(real fall);
    longint first_after;
    real first_time;
    first_after = longint'($ceil((fall - core_period / 2.0) / core_period - 1.0e-9));
    first_time = core_period / 2.0 + real'(first_after) * core_period;
    if (first_time - fall >= CLEAN_FALL_NS) begin
      return edge_of(first_time) - 1;
    end
    return edge_of(first_time);
  endfunction

  // Bench view of a dp_power_good fall while the rail should be on
  function automatic void rail_cut();
    rail_fall_times.push_back($realtime);
    rail_limit_edges.push_back(rail_limit_edge($realtime));
    status_check.add(RAIL_FAULT, $realtime - core_period, $realtime + 6.0 * core_period);
    mark_cuttable();
    cut_ends_allowed = 1;
    transmit_cut = 1'b1;
    await_txstart = 1'b1;
    functional_mode = 1'b0;
    power_state = CHANGING;
  endfunction

  task automatic wait_off();
    real fall;
    wait_good(1'b0, 5000);
    fall = $realtime;
    status_check.add(POWERED_DOWN, fall, fall + 5.0 * core_period);
    idle(6);
    power_state = OFF;
    levels(4'b0001, 2'b11);
  endtask

  // ---------------------------------------------------------------------------
  // Scenario helpers

  task automatic random_lines(int length, output line_t lines[]);
    lines = new[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      lines[lane] = new[length];
      for (int index = 0; index < lines[lane].size(); index++) begin
        lines[lane][index] = int'(next_random() & 64'hffff);
      end
    end
  endtask

  task automatic speckle_transmit(int count, int length, real swing, int gap);
    for (int group = 0; group < count; group++) begin
      line_t lines[];
      sector_group(group, length, swing, lines);
      send_group(lines, length, group == 0);
      if (gap > 0) begin
        idle(gap);
      end
    end
  endtask

  task automatic drain(int limit_cycles);
    int cycles;
    int saved_mode;
    saved_mode = ready_mode;
    ready_mode = 1;
    cycles = 0;
    while (cycles < limit_cycles) begin
      bit waiting;
      waiting = 1'b0;
      foreach (expected[index]) begin
        if (!expected[index].cuttable) begin
          waiting = 1'b1;
        end
      end
      if (!waiting && $realtime > last_data_take + 200.0) begin
        break;
      end
      idle(1);
      cycles++;
    end
    ready_mode = saved_mode;
  endtask

  task automatic status_now();
    config_write(16'h0002, 16'h0000);
  endtask

  // A status beat after a reset, so that later beats are judged strictly
  task automatic quiet_status();
    status_now();
    drain(1000);
    check_deferred($realtime);
    status_check.settle();
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  table_t catmull;
  table_t shuffled;
  int transmit_cycles = 0;

  // The resets fall just after time zero, so that every simulator sees the
  // edge. Test mode takes each reset straight from its pin, so the resets
  // inside the block fall with the pins even where a random start left a
  // synchronizer output at 0. It ends before the first clock edge.
  task automatic resets_from_start();
    #0.5;
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    core_reset_begin();
    sc_reset_begin();
    stale_allowed = 0;
    #0.5;
    test_mode = 1'b0;
  endtask

  task automatic start_up();
    resets_from_start();
    hold_edges(20, 20);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_sc_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_until = $realtime + 3.0 * core_period;
    @(posedge clk_core);
    idle(4);
  endtask

  task automatic test_workload();
    real first_capture;
    start_up();
    ready_mode = 1;
    strict_latency = 1'b1;
    power_up(1'b0);
    load_and_enter(catmull);
    make_speckle(1024 + 160);
    first_capture = $realtime + core_period;
    speckle_transmit(12, 1024, 1.5, 0);
    drain(3000);
    transmit_cycles = int'($ceil((last_data_take - first_capture) / core_period));
    $display("FIGURE transmit_cycles %0d", transmit_cycles);
    if (latency_checked != 12 * 1024) begin
      fail($sformatf("latency checked on %0d of the transmit's beats", latency_checked));
    end
    status_now();
    drain(500);
  endtask

  // Mostly whole segments, and one line in three of any length
  function automatic int random_length();
    if (random_below(3) == 0) begin
      return 1 + random_below(256);
    end
    return SEGMENT * (1 + random_below(8));
  endfunction

  task automatic test_random();
    start_up();
    ready_mode = 2;
    ready_percent = 60 + random_below(35);
    config_write(16'h0001, 16'd3);
    power_up(1'b0);
    load_and_enter(catmull);
    make_speckle(512 + 160);
    for (int transmit = 0; transmit < 16; transmit++) begin
      int count;
      int length;
      count = transmit == 2 ? 2 : 3;
      length = random_length();
      for (int group = 0; group < count; group++) begin
        line_t lines[];
        if (random_below(4) == 0) begin
          random_lines(length, lines);
        end else begin
          sector_group(group + transmit, length, 1.0 + random_unit(), lines);
        end
        if (random_below(3) == 0) begin
          length = random_length();
          sector_group(group, length, 1.2, lines);
        end
        send_group(lines, length, group == 0);
        case (random_below(6))
          0: status_now();
          1: begin
            status_now();
            status_now();
          end
          2: idle(random_below(40));
          3: begin
            idle(random_below(10));
            status_now();
            idle(random_below(10));
          end
          default: ;
        endcase
        ready_percent = 50 + random_below(50);
      end
      if (transmit == 2) begin
        idle(5);
      end
    end

    // A status request inside a group, and a group of a wrong length, in bypass too
    begin
      line_t lines[];
      logic [15:0] samples[];
      samples = new[LANES];
      sector_group(1, 64, 1.0, lines);
      planned_length = 64;
      for (int index = 0; index < 64; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          samples[lane] = 16'(lines[lane][index]);
        end
        data_beat(samples, index == 63, index == 0);
        if (index == 20) begin
          status_now();
        end
      end
      sector_group(2, 40, 1.0, lines);
      send_group(lines, 40, 1'b0);
      sector_group(3, 64, 1.0, lines);
      send_group(lines, 64, 1'b0);
      idle(20);
      status_now();
    end
    drain(4000);
    ready_mode = 2;
    status_now();
    idle(50);
    status_now();
    drain(2000);
  endtask

  task automatic test_overflow();
    line_t lines[];
    start_up();
    ready_mode = 1;
    config_write(16'h0001, 16'd2);
    make_speckle(1024 + 160);
    idle(10);
    status_now();
    // Stall inside one group
    fork
      speckle_transmit(2, 1024, 1.0, 0);
      begin
        repeat (150) @(posedge clk_core);
        ready_mode = 0;
        repeat (620) @(posedge clk_sc);
        ready_mode = 1;
      end
    join
    idle(30);
    status_now();
    drain(3000);
    // Stall across two groups, with a status request while the buffer is full
    fork
      begin
        speckle_transmit(2, 512, 1.0, 0);
        status_now();
        speckle_transmit(2, 512, 1.0, 0);
      end
      begin
        repeat (400) @(posedge clk_core);
        ready_mode = 0;
        repeat (1000) @(posedge clk_sc);
        ready_mode = 2;
        ready_percent = 90;
      end
    join
    idle(30);
    status_now();
    drain(4000);
    ready_mode = 1;
    status_now();
    drain(500);
  endtask

  // Reload while the last segments of a transmit still fetch. The entry whose
  // commit meets a fetch is the one that the last segment of pair 0 reads then.
  task automatic test_reload();
    int start_gap[2];
    start_up();
    ready_mode = 1;
    config_write(16'h0001, 16'd3);
    power_up(1'b0);
    load_and_enter(shuffled);
    make_speckle(1024 + 320);
    start_gap[0] = 4;
    start_gap[1] = 5;
    for (int round = 0; round < 2; round++) begin
      table_t next_table;
      int order[64];
      int half;
      int target;
      int delayed;
      line_t line_a;
      line_t line_b;
      next_table = round == 0 ? catmull : shuffled;
      speckle_transmit(3, 1024, 2.5, 0);
      line_a = last_group.line_a(0);
      line_b = last_group.lines[0];
      half = half_code(line_a, line_b, 1024, 31);
      target = round == 0 ? phase_a(half) : phase_b(half);
      foreach (order[position]) begin
        order[position] = position;
      end
      order[target] = 6;
      order[6] = target;
      delayed = commits_delayed;
      idle(start_gap[round] - 1);
      taps_reordered = round == 1;
      load_table_order(next_table, order);
      taps_reordered = 1'b0;
      if (commits_delayed == delayed) begin
        fail($sformatf("reload round %0d: no commit met a fetch", round));
      end
      $display("reload round %0d: phase %0d committed on a fetch cycle of the segment that reads it", round, target);
      status_now();
      phases_used_a = 64'd0;
      phases_used_b = 64'd0;
      for (int attempt = 0; attempt < 4 && &(phases_used_a | phases_used_b) !== 1'b1; attempt++) begin
        speckle_origin = 64 + 37 * attempt;
        speckle_transmit(3, 1024, 2.5 + 0.5 * real'(attempt), 0);
        drain(3000);
      end
      speckle_origin = 64;
      if (&(phases_used_a | phases_used_b) !== 1'b1) begin
        fail($sformatf("reload round %0d read back only phases %h of 64", round, phases_used_a | phases_used_b));
      end else begin
        $display("reload round %0d read every phase back", round);
      end
    end
    status_now();
    drain(500);
  endtask

  task automatic test_power();
    line_t lines[];
    start_up();
    ready_mode = 2;
    ready_percent = 85;
    u_rail.rise_ns = 400.0;
    u_rail.fall_ns = 3000.0;
    config_write(16'h0001, 16'd1);
    make_speckle(256 + 160);

    // Bypass first, which also opens egress after the reset
    speckle_transmit(1, 256, 1.0, 0);
    idle(20);
    // A tap 3 beat with the rail off counts for nothing
    config_write(16'h0124, 16'h1111);
    config_write(16'h0127, 16'h2222);
    status_now();
    drain(1000);

    // Power-up with a dropout during the settle count
    power_up(1'b1);
    begin
      table_t partial;
      partial = catmull;
      for (int phase = 0; phase < 64; phase++) begin
        if (phase != 9) begin
          for (int index = 0; index < 4; index++) begin
            config_write({8'h01, 6'(phase), 2'(index)}, partial[phase][16*index +: 16]);
          end
        end
      end
      idle(5);
      status_now();
      idle(200);
      levels(4'b0010, 2'b01);
      for (int index = 0; index < 4; index++) begin
        config_write({8'h01, 6'd9, 2'(index)}, partial[9][16*index +: 16]);
      end
      levels(4'b0110, 2'b11);
      idle(4);
      levels(4'b0110, 2'b10);
      while (edge_of($realtime) < last_data_edge + 104) begin
        idle(1);
      end
      idle(8);
      power_state = FUNCTIONAL;
      functional_mode = 1'b1;
      levels(4'b0100, 2'b10);
    end
    config_write(16'h0001, 16'd2);
    // CONTROL cleared inside a transmit waits for its end
    begin
      sector_group(0, 256, 1.0, lines);
      send_group(lines, 256, 1'b1);
      config_write(16'h0000, 16'h0000);
      sector_group(1, 256, 1.0, lines);
      send_group(lines, 256, 1'b0);
    end
    power_down();
    // Bypass while the rail falls slowly, and a power-up request that must wait
    idle(20);
    speckle_transmit(2, 256, 1.0, 0);
    status_now();
    config_write(16'h0000, 16'h0001);
    levels(4'b1001, 2'b11);
    wait_off();
    levels(4'b1011, 2'b01);
    wait_power_en(1'b1, 50);
    wait_good(1'b1, 2000);
    begin
      real rise;
      rise = u_rail.last_rise_ns;
      while ($realtime < rise + 28.0 * core_period) begin
        idle(1);
      end
      status_check.level(rise + 16.0 * core_period, 4'b1010, 2'b01);
      status_check.add(POWERED_UP, rise + 16.0 * core_period, rise + 26.0 * core_period);
      table_lost(edge_of(rise + 18.0 * core_period));
      power_state = LOADING;
      levels(4'b0010, 2'b01);
    end
    status_now();
    idle(30);
    load_and_enter(catmull);
    speckle_transmit(2, 256, 1.0, 0);
    drain(2000);

    // Rail dropout in a transmit: power-down at once and RAIL_FAULT. The
    // open output line of the first group gets a line end.
    cut_ends = 0;
    fork
      speckle_transmit(2, 256, 1.0, 0);
      begin
        repeat (300) @(posedge clk_core);
        #(DRIVE_DELAY);
        rail_cut();
        u_rail.glitch(4.0 * core_period);
        levels(4'b1101, 2'b11);
      end
    join
    idle(10);
    levels(4'b1001, 2'b11);
    wait_good(1'b0, 5000);
    status_check.add(POWERED_DOWN, $realtime - 400.0, $realtime + 5.0 * core_period);
    idle(6);
    power_state = OFF;
    levels(4'b0001, 2'b11);
    idle(300);
    speckle_transmit(2, 256, 1.0, 0);
    status_now();
    drain(2000);
    if (dp_power_en !== 1'b0) begin
      fail("dp_power_en set again after a rail fault cleared CONTROL");
    end
    if (cut_ends != 1) begin
      fail($sformatf("%0d line ends for the output line cut by the rail fault", cut_ends));
    end
    cut_ends_allowed = 0;

    // Power-down from LOADING starts at once, even inside a transmit
    config_write(16'h0000, 16'h0001);
    levels(4'b1001, 2'b11);
    wait_power_en(1'b1, 50);
    wait_good(1'b1, 2000);
    begin
      real rise;
      rise = u_rail.last_rise_ns;
      while ($realtime < rise + 28.0 * core_period) begin
        idle(1);
      end
      status_check.level(rise + 16.0 * core_period, 4'b1010, 2'b01);
      status_check.add(POWERED_UP, rise + 16.0 * core_period, rise + 26.0 * core_period);
      table_lost(edge_of(rise + 18.0 * core_period));
      power_state = LOADING;
      levels(4'b0010, 2'b01);
    end
    sector_group(0, 256, 1.0, lines);
    send_group(lines, 256, 1'b1);
    config_write(16'h0000, 16'h0000);
    levels(4'b1010, 2'b01);
    wait_power_en(1'b0, 12);
    power_state = CHANGING;
    levels(4'b1000, 2'b01);
    sector_group(1, 256, 1.0, lines);
    send_group(lines, 256, 1'b0);
    wait_off();
    levels(4'b0001, 2'b01);
    status_now();
    drain(1000);
  endtask

  // Each reset alone in mid-traffic with the output stalled. The pin rises just
  // after the edge that captures a group's last beat, and the next transmit's
  // first beat comes in the first cycle after the reset has ended.
  task automatic test_resets();
    line_t lines[];
    logic [15:0] samples[];
    samples = new[LANES];
    start_up();
    ready_mode = 1;
    config_write(16'h0001, 16'd3);
    power_up(1'b0);
    load_and_enter(catmull);
    make_speckle(256 + 160);
    speckle_transmit(3, 256, 1.0, 0);
    drain(1000);

    // rst_sc_n alone
    sector_group(0, 256, 1.0, lines);
    planned_length = 256;
    for (int index = 0; index < 256; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        samples[lane] = 16'(lines[lane][index]);
      end
      data_beat(samples, index == 255, index == 0);
      if (index == 140) begin
        ready_mode = 0;
      end
      if (index == 240) begin
        #1;
        rst_sc_n = 1'b0;
        sc_reset_begin();
      end
    end
    #1;
    rst_sc_n = 1'b1;
    ready_mode = 1;
    idle(3);
    speckle_transmit(3, 256, 1.0, 0);
    status_now();
    drain(1500);

    // rst_core_n alone: the output register keeps its beat until it is taken
    sector_group(0, 256, 1.0, lines);
    planned_length = 256;
    for (int index = 0; index < 256; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        samples[lane] = 16'(lines[lane][index]);
      end
      data_beat(samples, index == 255, index == 0);
      if (index == 120) begin
        ready_mode = 0;
      end
      if (index == 234) begin
        #1;
        rst_core_n = 1'b0;
        core_reset_begin();
      end
      if (index == 254) begin
        #1;
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
        core_reset_until = $realtime + 3.0 * core_period;
      end
    end
    idle(2);
    levels(4'b1001, 2'b01);
    // GROUPS is back to 12 after the reset
    fork
      for (int group = 0; group < 12; group++) begin
        sector_group(group, 32, 1.0, lines);
        send_group(lines, 32, group == 0);
      end
      begin
        repeat (40) @(posedge clk_sc);
        ready_mode = 1;
      end
    join
    if (dp_power_en !== 1'b0) begin
      fail("dp_power_en set after rst_core_n");
    end
    idle(10);
    status_now();
    drain(1500);
    test_mode_phase();
  endtask

  // Test mode with scan_en low, entered and left with both resets held.
  // dp_power_en is 1 and each reset comes straight from its pin, so a
  // configuration beat at the first clk_core edge after the pins rise is
  // applied, and bypass traffic and status beats flow as usual.
  task automatic test_mode_phase();
    line_t lines[];
    int beats_before;
    beats_before = data_matched;
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    core_reset_begin();
    sc_reset_begin();
    stale_allowed = 0;
    #1;
    test_mode = 1'b1;
    #1;
    if (dp_power_en !== 1'b1) begin
      fail("dp_power_en not 1 as test_mode rises");
    end
    hold_edges(16, 4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_sc_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_until = $realtime;
    config_write(16'h0001, 16'd1);
    sector_group(2, 64, 1.0, lines);
    send_group(lines, 64, 1'b1);
    idle(5);
    status_now();
    drain(1000);
    if (data_matched != beats_before + 64) begin
      fail($sformatf("%0d of 64 data beats left the block in test_mode", data_matched - beats_before));
    end

    // Back to functional use under both resets
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    core_reset_begin();
    sc_reset_begin();
    #1;
    test_mode = 1'b0;
    hold_edges(16, 4);
    #0.5;
    rst_core_n = 1'b1;
    rst_sc_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_until = $realtime + 3.0 * core_period;
    idle(4);
    config_write(16'h0001, 16'd1);
    sector_group(3, 32, 1.0, lines);
    send_group(lines, 32, 1'b1);
    idle(5);
    status_now();
    drain(1000);
  endtask

  // Minimum-length resets against a beat crossing between the clocks
  task automatic test_minimum_resets();
    line_t lines[];
    // Both resets from the random start state, at their minimum lengths
    resets_from_start();
    #0.5;
    fork
      begin
        hold_edges(16, 4);
        #0.5;
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
        core_reset_until = $realtime + 3.0 * core_period;
      end
      begin
        hold_edges(4, 4);
        #0.5;
        rst_sc_n = 1'b1;
      end
    join
    @(posedge clk_core);
    idle(3);
    ready_mode = 1;
    config_write(16'h0001, 16'd1);
    make_speckle(32 + 160);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        real write_time;
        sector_group(offset, 32, 1.0, lines);
        send_group(lines, 32, 1'b1);
        write_time = $realtime + real'(BYPASS_LATENCY - 1) * core_period;
        while ($realtime < write_time) begin
          @(posedge clk_sc);
        end
        repeat (offset) @(posedge clk_sc);
        #0.5;
        if (random_below(2) == 1) begin
          ready_mode = 0;
        end
        minimum_reset(kind != 1, kind != 0);
        ready_mode = 1;
        @(posedge clk_core);
        idle(3);
        if (kind != 1) begin
          config_write(16'h0001, 16'd1);
        end
        sector_group(offset + 1, 32, 1.0, lines);
        send_group(lines, 32, 1'b1);
        idle(20);
        if (offset % 3 == 0) begin
          status_now();
        end
        drain(400);
        if (kind == 1) begin
          sc_reset_then_write(offset, lines);
        end
      end
    end
    status_now();
    drain(500);
  endtask

  // rst_sc_n alone rises just before a clk_core edge, and a transmit's first
  // beat is captured at that edge. Its write comes one cycle after the write
  // side has left reset, while the emptied read pointer still crosses, and
  // the clk_sc phase moves with delay.
  task automatic sc_reset_then_write(int delay, line_t lines[]);
    rst_sc_n = 1'b0;
    sc_reset_begin();
    hold_edges(4, 4);
    repeat (delay) @(posedge clk_sc);
    @(posedge clk_core);
    #(core_period - DRIVE_DELAY - 0.5);
    rst_sc_n = 1'b1;
    send_group(lines, 32, 1'b1);
    idle(20);
    drain(400);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases of the specification

  // Both resets in mid-run, so the cases can follow each other in one run
  task automatic restart();
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    core_reset_begin();
    sc_reset_begin();
    stale_allowed = 0;
    hold_edges(20, 20);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_sc_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_until = $realtime + 3.0 * core_period;
    @(posedge clk_core);
    idle(4);
    ready_mode = 1;
    strict_latency = 1'b0;
    status_floor = 0.0;
    cut_ends_allowed = 0;
    cut_ends = 0;
    pending_ends = 0;
    pending_marked = 0;
    pending_groups.delete();
    lost_groups.delete();
  endtask

  // Lowest amplitude of a compressed code, plus a random part of its step
  function automatic int amplitude_of(int value);
    int exponent;
    int mantissa;
    exponent = value / 16;
    mantissa = value % 16;
    return (1 << exponent) + (mantissa << (exponent - 4)) + random_below(1 << (exponent - 4));
  endfunction

  // Odd segments rise one code a sample from 160 at their first sample, and
  // the rise runs on 8 samples to each side so that every lag of the segment
  // sees it. Even segments fall back between the rises.
  function automatic line_t ramp_line(int length);
    line_t line;
    line = new[length];
    for (int index = 0; index < length; index++) begin
      int phase;
      int value;
      phase = (index + 40) % 64;
      if (phase < 48) begin
        value = 152 + phase;
      end else begin
        value = 199 - (47 * (phase - 47)) / 17;
      end
      line[index] = amplitude_of(value);
    end
    return line;
  endfunction

  function automatic bit ramp_segment(int segment, int length);
    return segment % 2 == 1 && SEGMENT * segment + SEGMENT + 8 <= length;
  endfunction

  // Identical ramp lines must give half offset 0 and their average, and
  // speckle lines shifted by a known number of samples an offset of that size.
  task automatic test_ramp();
    int shifts[6];
    int length;
    line_t ramp;
    line_t source;
    int ramp_segments;
    int shift_segments;
    int earlier;
    shifts = '{3, -2, 5, -5, 1, -6};
    length = 512;
    ramp_segments = 0;
    shift_segments = 0;
    config_write(16'h0001, 16'd6);
    make_speckle(length + 160);
    ramp = ramp_line(length);
    for (int index = 0; index < length; index++) begin
      if (code(ramp[index]) != 160 + (index % 64) - 32 && ramp_segment(index / SEGMENT, length)) begin
        fail($sformatf("ramp sample %0d has code %0d", index, code(ramp[index])));
      end
    end
    source = echo_line(0, length + 16, 0.0, 3000.0);
    earlier = data_matched;
    for (int group = 0; group < 6; group++) begin
      line_t lines[];
      lines = new[LANES];
      lines[0] = ramp;
      lines[1] = ramp;
      lines[2] = new[length];
      lines[3] = new[length];
      for (int index = 0; index < length; index++) begin
        lines[2][index] = source[index + 8];
        lines[3][index] = source[index + 8 - shifts[group]];
      end
      for (int segment = 0; segment < length / SEGMENT; segment++) begin
        int half;
        line_t average;
        if (ramp_segment(segment, length)) begin
          half = half_code(lines[0], lines[1], length, segment);
          average = synth_line(lines[0], lines[1], length, catmull);
          ramp_segments++;
          if (half != 0) begin
            fail($sformatf("model half offset %0d on segment %0d of identical ramp lines", half, segment));
          end
          for (int index = SEGMENT * segment; index < SEGMENT * segment + SEGMENT; index++) begin
            if (average[index] != plain_average(lines[0][index], lines[1][index])) begin
              fail($sformatf("model output %0d at sample %0d of identical ramp lines, expected %0d",
                             average[index], index, lines[0][index]));
              break;
            end
          end
        end
        if (segment > 0 && segment < length / SEGMENT - 1) begin
          half = half_code(lines[2], lines[3], length, segment);
          shift_segments++;
          if (half - 32 * shifts[group] > 8 || half - 32 * shifts[group] < -8) begin
            fail($sformatf("model half offset %0d on segment %0d of lines shifted by %0d samples", half, segment,
                           shifts[group]));
          end
        end
      end
      send_group(lines, length, group == 0);
    end
    drain(3000);
    $display("ramp: %0d ramp segments and %0d shifted segments checked in the model", ramp_segments,
             shift_segments);
    if (data_matched - earlier != 6 * length) begin
      fail($sformatf("%0d of %0d beats of the ramp transmit checked", data_matched - earlier, 6 * length));
    end
    status_now();
    drain(500);
  endtask

  // Lines of any length up to 1,024, back to back, and one above it
  task automatic test_short_lines();
    int lengths[6];
    int gaps[6];
    int earlier;
    line_t lines[];
    // Lines of 4, and of 3 with an idle cycle, put the read of the previous
    // group's line next to the write of the same index
    lengths = '{993, 33, 17, 4, 3, 1};
    gaps = '{0, 0, 0, 0, 1, 0};
    config_write(16'h0001, 16'd3);
    make_speckle(1024 + 160);
    speckle_transmit(3, 32, 1.0, 0);
    quiet_status();
    earlier = short_segments;
    foreach (lengths[index]) begin
      speckle_transmit(3, lengths[index], 1.5, gaps[index]);
      idle(20);
      status_now();
      drain(3000);
    end
    if (short_segments - earlier < 4 * 3 * 4) begin
      fail($sformatf("only %0d short segments checked", short_segments - earlier));
    end
    status_now();
    drain(500);
    sector_group(0, 1024, 1.0, lines);
    send_group(lines, 1024, 1'b1);
    sector_group(1, 1025, 1.0, lines);
    send_group(lines, 1025, 1'b0);
    status_now();
    speckle_transmit(3, 32, 1.0, 0);
    drain(3000);
    status_now();
    drain(500);
    $display("short lines: %0d short segments checked", short_segments - earlier);
  endtask

  // The scan converter stops at a group's start for five groups of 1,024
  // beats. The first group fills the buffer, each later one leaves a pending
  // line end, and the fourth starts a transmit.
  task automatic test_overflow_groups();
    line_t lines[];
    config_write(16'h0001, 16'd3);
    make_speckle(1024 + 160);
    speckle_transmit(3, 64, 1.0, 0);
    quiet_status();
    ready_mode = 0;
    for (int group = 0; group < 6; group++) begin
      int first_id;
      sector_group(group, 1024, 1.0, lines);
      first_id = group_count;
      if (group >= 1 && group <= 4) begin
        pending_groups[first_id] = 1'b1;
      end
      if (group == 5) begin
        fork
          send_group(lines, 1024, 1'b0);
          begin
            repeat (100) @(posedge clk_core);
            ready_mode = 1;
          end
        join
      end else begin
        send_group(lines, 1024, group == 0 || group == 3);
      end
      // A status request while a line end is pending, and the END beat of
      // the first transmit, must both wait for the pending ends
      if (group == 1) begin
        status_now();
        status_floor = $realtime;
      end
      if (group == 2) begin
        status_floor = $realtime + real'(BYPASS_LATENCY) * core_period;
      end
    end
    speckle_transmit(3, 64, 1.0, 0);
    drain(3000);
    status_now();
    drain(500);
    if (pending_ends != 4 || pending_marked != 1) begin
      fail($sformatf("%0d pending line ends with %0d transmit marks, expected 4 with 1", pending_ends,
                     pending_marked));
    end
    foreach (pending_groups[group]) begin
      foreach (expected[index]) begin
        if (expected[index].group == group) begin
          fail($sformatf("group %0d left no line end", group));
          break;
        end
      end
    end
    $display("overflow groups: %0d pending line ends, %0d with the transmit mark", pending_ends, pending_marked);

    // A full buffer, then 18 groups of one beat. Sixteen line ends can be
    // pending, and the groups after them are lost.
    config_write(16'h0001, 16'd20);
    pending_ends = 0;
    ready_mode = 0;
    for (int group = 0; group < 19; group++) begin
      int length;
      length = group == 0 ? 1024 : 1;
      sector_group(group, length, 1.0, lines);
      if (group > 16) begin
        lost_groups[group_count] = 1'b1;
      end
      send_group(lines, length, group == 0);
    end
    foreach (expected[index]) begin
      if (lost_groups.exists(expected[index].group)) begin
        expected[index].cuttable = 1'b1;
        status_check.add_optional(OVERFLOW, expected[index].write_time - core_period,
                                  expected[index].write_time + core_period);
      end
    end
    idle(50);
    ready_mode = 1;
    speckle_transmit(3, 64, 1.0, 0);
    drain(3000);
    status_now();
    drain(500);
    if (pending_ends != 16) begin
      fail($sformatf("%0d pending line ends from 18 groups of one beat, expected 16", pending_ends));
    end
    $display("overflow groups: %0d pending line ends from 18 groups of one beat", pending_ends);

    // The line ends above leave the queue head away from its first entry. A
    // clk_sc reset alone empties the queue, and the first pending end after
    // it carries the transmit mark.
    begin
      int marked;
      marked = pending_marked;
      reset_pulse(1'b0, 1'b1, 4, 4);
      idle(4);
      ready_mode = 0;
      sector_group(0, 1024, 1.0, lines);
      send_group(lines, 1024, 1'b1);
      sector_group(1, 1, 1.0, lines);
      send_group(lines, 1, 1'b1);
      idle(50);
      ready_mode = 1;
      idle(20);
      drain(3000);
      status_now();
      drain(500);
      if (pending_marked != marked + 1) begin
        fail($sformatf("%0d marked line ends after the clk_sc reset, expected 1", pending_marked - marked));
      end
    end
  endtask

  // dp_power_good falls a given number of cycles after the next transmit's
  // first beat and stays low until the rail is off
  task automatic rail_fault_at(int cycles, bit [3:0] states, output longint limit_edge);
    real fall_time;
    int waited;
    @(posedge s_axis_tvalid);
    repeat (cycles + 1) @(posedge clk_core);
    #(DRIVE_DELAY);
    fall_time = $realtime;
    rail_cut();
    levels(states, 2'b11);
    u_rail.dropout = 1'b1;
    limit_edge = rail_limit_edges[$];
    repeat (4) @(posedge clk_core);
    waited = 0;
    while (dp_power_en !== 1'b0 && waited < 20) begin
      @(posedge clk_core);
      waited++;
    end
    if (dp_power_en !== 1'b0) begin
      fail("dp_power_en still 1 20 cycles after dp_power_good fell");
    end
    status_check.add(POWERED_DOWN, fall_time, fall_time + 20.0 * core_period);
    repeat (20) @(posedge clk_core);
    power_state = OFF;
    levels(4'b1001, 2'b11);
    while (u_rail.level !== 1'b0) begin
      @(posedge clk_core);
    end
    u_rail.dropout = 1'b0;
    levels(4'b0001, 2'b11);
  endtask

  // dp_power_good falls at cycle 2,000 of a functional transmit of 12,288
  // cycles, 0.1 ns after an edge. Egress may take no datapath beat at any
  // later edge, the cut line gets its line end, and the output resumes at
  // the next transmit in bypass. Then a fall in LOADING between two groups of
  // a transmit, with no output line open, must add no line end.
  task automatic test_rail_fault();
    longint limit_edge;
    make_speckle(1024 + 160);
    for (int phase = 0; phase < 2; phase++) begin
      int length;
      length = phase == 0 ? 1024 : 256;
      if (phase == 1) begin
        cut_ends = 0;
        power_up(1'b0);
      end
      config_write(16'h0001, phase == 0 ? 16'd12 : 16'd3);
      last_functional_capture = 0.0;
      fork
        speckle_transmit(phase == 0 ? 12 : 3, length, 1.5, phase == 0 ? 0 : 200);
        rail_fault_at(phase == 0 ? 2000 : length + 100, phase == 0 ? 4'b1101 : 4'b1011, limit_edge);
      join
      idle(200);
      config_write(16'h0001, 16'd2);
      speckle_transmit(2, length, 1.0, 0);
      status_now();
      drain(3000);
      if (phase == 0 && edge_of(last_functional_capture) + DATA_LATENCY - 1 > limit_edge) begin
        fail($sformatf("datapath beat taken at edge %0d, after the rail fell behind edge %0d",
                       edge_of(last_functional_capture) + DATA_LATENCY - 1, limit_edge));
      end
      if (phase == 0 && cut_ends != 1) begin
        fail($sformatf("%0d line ends added after the rail fault in a line, expected 1", cut_ends));
      end
      if (phase == 1 && cut_ends != 0) begin
        fail($sformatf("%0d line ends added after the rail fault between groups, expected 0", cut_ends));
      end
      cut_ends_allowed = 0;
      if (dp_power_en !== 1'b0) begin
        fail("dp_power_en set again after a rail fault cleared CONTROL");
      end
      if (phase == 0) begin
        $display("rail fault: last datapath beat taken at edge %0d, rail fell after edge %0d, %0d beats cut",
                 edge_of(last_functional_capture) + DATA_LATENCY - 1, limit_edge, beats_lost);
      end
    end
  endtask

  // One group of a transmit with a reset from its sample 479 to its sample 500
  task automatic reset_group(line_t lines[], int length, bit core);
    logic [15:0] samples[];
    samples = new[LANES];
    planned_length = length;
    for (int index = 0; index < length; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        samples[lane] = 16'(lines[lane][index]);
      end
      data_beat(samples, index == length - 1, index == 0);
      if (index == 479) begin
        #1;
        if (core) begin
          rst_core_n = 1'b0;
          core_reset_begin();
        end else begin
          rst_sc_n = 1'b0;
          sc_reset_begin();
        end
      end
      if (index == 500) begin
        #1;
        if (core) begin
          rst_core_n = 1'b1;
          core_in_reset = 1'b0;
          core_reset_until = $realtime + 3.0 * core_period;
        end else begin
          rst_sc_n = 1'b1;
        end
      end
    end
  endtask

  // A reset of either domain that ends inside a transmit's first group:
  // nothing leaves the block until the next transmit's first beat.
  task automatic test_reset_in_group();
    line_t lines[];
    config_write(16'h0001, 16'd3);
    make_speckle(640 + 160);
    speckle_transmit(3, 640, 1.0, 0);
    drain(1000);
    for (int core = 0; core < 2; core++) begin
      int earlier;
      sector_group(0, 640, 1.0, lines);
      reset_group(lines, 640, core == 1);
      for (int group = 1; group < 3; group++) begin
        sector_group(group, 640, 1.0, lines);
        send_group(lines, 640, 1'b0);
        status_now();
      end
      if (core == 1) begin
        levels(4'b1001, 2'b01);
        config_write(16'h0001, 16'd3);
      end
      idle(20);
      earlier = data_matched;
      speckle_transmit(3, 640, 1.0, 0);
      status_now();
      drain(2000);
      if (data_matched != earlier + 3 * 640) begin
        fail($sformatf("%0d of %0d beats of the transmit after the reset checked", data_matched - earlier, 3 * 640));
      end
    end
  endtask

  // The five cases in one run, each from both resets, or one case alone. The
  // cases share one call site because the simulator copies a task's body into
  // every place that calls it.
  task automatic test_cases(string name);
    string names[$];
    if (name == "cases") begin
      names = '{"ramp", "short_lines", "overflow_groups", "rail_fault", "reset_in_group"};
    end else begin
      names = '{name};
    end
    start_up();
    foreach (names[index]) begin
      int earlier;
      earlier = failures;
      if (index > 0) begin
        restart();
      end
      // Every case but the overflow one starts in functional mode
      if (names[index] != "overflow_groups") begin
        power_up(1'b0);
        load_and_enter(catmull);
      end
      run_case(names[index]);
      case_check();
      $display("case %s: %0d failures", names[index], failures - earlier);
    end
  endtask

  // What must hold at the end of each case
  task automatic case_check();
    check_deferred($realtime);
    status_check.finish($realtime - 1000.0);
    while (status_check.errors.size() > 0) begin
      fail(status_check.errors.pop_front());
    end
    foreach (expected[index]) begin
      if (!expected[index].cuttable) begin
        fail($sformatf("group %0d beat %0d never left the block", expected[index].group, expected[index].index));
        break;
      end
    end
  endtask

  task automatic run_case(string name);
    case (name)
      "ramp": test_ramp();
      "short_lines": test_short_lines();
      "overflow_groups": test_overflow_groups();
      "rail_fault": test_rail_fault();
      "reset_in_group": test_reset_in_group();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Model self-test and run control

  task automatic model_self_test();
    line_t line_a;
    line_t line_b;
    logic [63:0] unit;
    longint sums[LAGS];
    if (code(0) != 0 || code(1) != 0 || code(3) != 24 || code(1000) != 159 || code(65535) != 255) begin
      fail("model compression differs from the worked examples");
    end
    for (int phase = 0; phase < 64; phase++) begin
      int total;
      total = 0;
      for (int index = 0; index < 4; index++) begin
        total += tap(catmull[phase], index);
      end
      if (total != UNIT_TAP) begin
        fail($sformatf("model table phase %0d sums to %0d", phase, total));
      end
    end
    if (catmull[0] != {16'd0, 16'd0, 16'd16384, 16'd0}) begin
      fail("model table phase 0 is not the unit entry");
    end
    unit = {16'd0, 16'd0, 16'd16384, 16'd0};
    line_a = new[32];
    line_b = new[32];
    foreach (line_a[index]) begin
      line_a[index] = index * 2047;
      line_b[index] = 65535 - index * 1001;
    end
    for (int index = 0; index < 32; index++) begin
      if (warp_sample(line_a, line_b, 32, unit, unit, 0, index) != (line_a[index] + line_b[index] + 1) / 2) begin
        fail("model unit entry does not give the rounded average");
      end
    end
    foreach (sums[index]) begin
      sums[index] = 0;
    end
    sums[10] = 100;
    sums[9] = 60;
    sums[11] = 80;
    if (peak_fit(sums) != 59) begin
      fail("model peak fit differs from the worked example");
    end

    // Lag sum limits: terms of 17 bits and sums of 22 bits signed
    if (lag_term(65535, 0) != -48896 || lag_term(0, 0) != 16384) begin
      fail("model lag sum term differs from its limits");
    end
    foreach (line_a[index]) begin
      line_a[index] = 65535;
      line_b[index] = 0;
    end
    lag_sums(line_a, line_b, 32, 0, sums);
    foreach (sums[index]) begin
      if (sums[index] != -1564672 || sums[index] < -(64'sd1 << 21)) begin
        fail($sformatf("model lag sum %0d at its lower limit", sums[index]));
      end
    end

    // Two identical lines with codes 160 to 191 peak at lag 0
    foreach (line_a[index]) begin
      line_a[index] = (160 + index) < 176 ? 1024 + 64 * index : 2048 + 128 * (index - 16);
      if (code(line_a[index]) != 160 + index) begin
        fail($sformatf("ramp amplitude %0d has code %0d", line_a[index], code(line_a[index])));
      end
    end
    if (half_code(line_a, line_a, 32, 0) != 0) begin
      fail($sformatf("model half offset %0d on identical ramp lines", half_code(line_a, line_a, 32, 0)));
    end
  endtask

  initial begin
    longint timeout_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failures_shown=%d", failures_shown));
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
    void'(next_random());
    catmull_rom_table(catmull);
    for (int phase = 0; phase < 64; phase++) begin
      shuffled[phase] = catmull[(phase * 37 + 11) % 64];
    end
    foreach (phase_loaded[phase]) begin
      phase_loaded[phase] = 1'b0;
    end
    model_self_test();
    $display("test %s seed %0d clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "overflow": test_overflow();
      "reload": test_reload();
      "power": test_power();
      "resets": test_resets();
      "minimum_resets": test_minimum_resets();
      default: test_cases(test_name);
    endcase
    check_deferred($realtime);
    status_check.finish($realtime - 1000.0);
    while (status_check.errors.size() > 0) begin
      fail(status_check.errors.pop_front());
    end
    foreach (expected[index]) begin
      if (!expected[index].cuttable) begin
        fail($sformatf("group %0d beat %0d never left the block", expected[index].group, expected[index].index));
        break;
      end
    end
    $display("data beats %0d, status beats %0d, lost to resets %0d, dropped %0d", data_matched, status_seen,
             beats_lost, beats_dropped);
    $display("latency checked on %0d beats, worst %0.1f ns", latency_checked, latency_worst);
    $display("interpolated segments %0d, with the peak inside the lag range %0d, short segments %0d",
             segments_checked, segments_interior, short_segments);
    if (data_matched == 0) begin
      fail("no data beat was checked");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3000000;
    $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

endmodule
