// Power-down and power-up of the final netlist with the switched region unknown while its rail is off
`timescale 1ns / 1ps

module power_tb;
  import frc_model::*;

  localparam int LANES = 4;
  localparam int LENGTH = 64;
  localparam int GROUPS = 3;
  localparam real CORE_PERIOD = 8.0;
  localparam real SC_PERIOD = 6.667;
  localparam real DRIVE_DELAY = 0.1;
  localparam int OFF = 0;
  localparam int LOADING = 1;
  localparam int FUNCTIONAL = 2;

  logic clk_core = 1'b0;
  logic clk_sc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sc_n = 1'b1;
  logic [16*LANES-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = 2'b00;
  wire [32*LANES-1:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;
  wire dp_power_en;
  wire dp_power_good;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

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

  `include "power_forces.svh"

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SC_PERIOD / 2.0) clk_sc = ~clk_sc;

  longint cycle = 0;
  always @(posedge clk_core) cycle++;

  // Failures
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 200)
      $display("POWER FAIL cycle %0d (%0.1f ns) %s", cycle, $realtime, text);
  endfunction

  // Random numbers
  int unsigned random_state = 32'h2545f491;

  function automatic int next_sample();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'(random_state >> 16);
  endfunction

  // Phases and their cycle counts
  string phase_names[$];
  longint phase_starts[$];

  function automatic void phase(string name);
    phase_names.push_back(name);
    phase_starts.push_back(cycle);
    $display("PHASE from cycle %0d (%0.1f ns): %s", cycle, $realtime, name);
  endfunction

  // Rail of the switched region
  // The region is lost from the first fall of dp_power_en or dp_power_good and stays unknown until
  // the power-up reset ends. It is released at the falling clk_core edge before the edge that ends
  // that reset, so that the reset, still held, clears its registers. Registers without a reset, SRAM
  // words, read registers and clock gate latches come back unknown.
  int hold_cycles = 0;
  int rail_losses = 0;
  bit rail_on = 1'b0;
  longint rail_lost_cycle;
  longint rail_back_cycle;

  function automatic int unknown_switched();
    int count;
    count = 0;
    for (int index = 0; index < SWITCHED_REGISTERS; index++)
      if ($isunknown(switched_registers[index]))
        count++;
    return count;
  endfunction

  initial begin
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    rail_force();
    rail_state_lost();
    forever begin
      do
        @(negedge clk_core);
      while (!(dp_power_en === 1'b1 && dp_power_good === 1'b1 && datapath_reset_release === 1'b0
               && datapath_reset_next === 1'b1));
      rail_state_lost();
      rail_release();
      #(0.1);
      rail_reset_held();
      rail_on = 1'b1;
      rail_back_cycle = cycle;
      $display("RAIL back at cycle %0d, half a cycle before the datapath reset ends: %0d switched cells released, %0d of %0d switched registers unknown", cycle,
               SWITCHED_CELLS, unknown_switched(), SWITCHED_REGISTERS);
      fork
        begin
          idle(40);
          $display("RAIL back plus 40 cycles: %0d of %0d switched registers unknown",
                   unknown_switched(), SWITCHED_REGISTERS);
        end
      join_none
      wait (dp_power_en !== 1'b1 || dp_power_good !== 1'b1);
      if (hold_cycles > 0)
        #(hold_cycles * CORE_PERIOD);
      rail_force();
      rail_state_lost();
      rail_on = 1'b0;
      rail_losses++;
      rail_lost_cycle = cycle;
      $display("RAIL lost at cycle %0d (dp_power_en %b, dp_power_good %b): %0d switched cells forced unknown",
               cycle, dp_power_en, dp_power_good, SWITCHED_CELLS);
    end
  end

  // Gated clocks, sampled in the high phase of each clock: a gate whose latched enable is unknown
  // gives an unknown clock, which the flop models would take as an edge. A stretch ends after
  // eight clean samples, because a gate of the other clock may be in its low phase at a sample.
  bit watch_gates = 1'b0;
  int gate_x_samples = 0;
  int gate_clean_samples = 8;

  task automatic sample_gates();
    bit unknown;
    #(1.0);
    unknown = $isunknown(aon_gate_clocks) || (rail_on && $isunknown(switched_gate_clocks));
    if (unknown) begin
      gate_x_samples++;
      if (gate_clean_samples >= 8)
        fail($sformatf("gated clocks unknown: %0d always-on, %0d switched", $countbits(aon_gate_clocks, 1'bx, 1'bz),
                       rail_on ? $countbits(switched_gate_clocks, 1'bx, 1'bz) : 0));
      gate_clean_samples = 0;
    end else begin
      gate_clean_samples++;
    end
  endtask

  always @(posedge clk_core)
    if (watch_gates)
      sample_gates();

  always @(posedge clk_sc)
    if (watch_gates)
      sample_gates();

  // Unknown values past the clamps, in always-on registers and at the ports
  string aon_names[];
  string clamp_names[];
  bit watch_clamps = 1'b0;
  bit watch_aon = 1'b0;
  bit watch_ports = 1'b0;
  int clamp_x_cycles = 0;
  int aon_x_cycles = 0;
  int port_x_cycles = 0;
  int checked_core_cycles = 0;
  int checked_sc_cycles = 0;

  task automatic read_names(string path, int count, ref string names[]);
    int file;
    string line;
    int index;
    names = new[count];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    index = 0;
    while ($fgets(line, file) && index < names.size()) begin
      names[index] = line.substr(0, line.len() - 2);
      index++;
    end
    $fclose(file);
    if (index != names.size())
      $fatal(1, "%s has %0d names, %0d expected", path, index, names.size());
  endtask

  // Each stretch of unknown cycles is reported once, with the bits that were unknown at its start.
  // An always-on register counts once it has held a known value since reset, so storage that
  // nothing has written yet (pending line end marks, for example) is listed at the end instead.
  bit clamp_unknown = 1'b0;
  bit aon_unknown = 1'b0;
  bit port_unknown = 1'b0;
  bit aon_known_once[];
  longint stretch_start[3];

  function automatic string unknown_names(string names[], int count, logic bits[], int limit);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int index = 0; index < count; index++)
      if ($isunknown(bits[index])) begin
        if (shown < limit)
          text = {text, " ", names[index]};
        shown++;
      end
    return $sformatf("%0d:%s%s", shown, text, shown > limit ? " ..." : "");
  endfunction

  logic clamp_bits[];
  logic aon_bits[];
  bit aon_counted[];

  always @(negedge clk_core) begin
    if (watch_clamps) begin
      bit unknown;
      unknown = $isunknown(clamp_outputs) || $isunknown(dp_power_en);
      if (unknown) begin
        clamp_x_cycles++;
        if (!clamp_unknown) begin
          for (int index = 0; index < CLAMPS; index++)
            clamp_bits[index] = clamp_outputs[index];
          stretch_start[0] = cycle;
          fail($sformatf("clamp outputs unknown (dp_power_en %b) %s", dp_power_en,
                         unknown_names(clamp_names, CLAMPS, clamp_bits, 160)));
        end
      end else if (clamp_unknown) begin
        $display("UNKNOWN clamp outputs known again at cycle %0d, after %0d cycles", cycle, cycle - stretch_start[0]);
      end
      clamp_unknown = unknown;
    end
    if (watch_aon) begin
      bit unknown;
      unknown = 1'b0;
      checked_core_cycles++;
      for (int index = 0; index < AON_REGISTERS; index++) begin
        aon_bits[index] = aon_registers[index];
        aon_counted[index] = 1'b0;
        if ($isunknown(aon_bits[index])) begin
          if (aon_known_once[index]) begin
            unknown = 1'b1;
            aon_counted[index] = 1'b1;
          end
        end else begin
          aon_known_once[index] = 1'b1;
        end
      end
      if (unknown) begin
        aon_x_cycles++;
        if (!aon_unknown) begin
          for (int index = 0; index < AON_REGISTERS; index++)
            aon_bits[index] = aon_counted[index] ? 1'bx : 1'b0;
          stretch_start[1] = cycle;
          fail($sformatf("always-on registers unknown %s", unknown_names(aon_names, AON_REGISTERS, aon_bits, 160)));
        end
      end else if (aon_unknown) begin
        $display("UNKNOWN always-on registers known again at cycle %0d, after %0d cycles", cycle,
                 cycle - stretch_start[1]);
      end
      aon_unknown = unknown;
    end
  end

  // The control ports and the clamped scan outputs count from reset. The output data, which has no
  // reset, and the scan outputs of the two always-on chains, which end in marker flops without one,
  // count from their first known value on.
  localparam int PORT_BITS = 32 * LANES + 4 + 1 + 12;
  wire [PORT_BITS-1:0] port_bits = {m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, dp_power_en, scan_out};
  bit port_known_once[PORT_BITS];
  longint port_first_known[PORT_BITS];

  function automatic bit from_reset(int index);
    return (index >= 1 && index <= 10) || (index >= 12 && index <= 16);
  endfunction

  always @(negedge clk_sc) begin
    if (watch_ports) begin
      bit unknown;
      unknown = 1'b0;
      checked_sc_cycles++;
      for (int index = 0; index < PORT_BITS; index++) begin
        if ($isunknown(port_bits[index])) begin
          if (port_known_once[index] || from_reset(index))
            unknown = 1'b1;
        end else if (!port_known_once[index]) begin
          port_known_once[index] = 1'b1;
          port_first_known[index] = cycle;
        end
      end
      if (unknown) begin
        port_x_cycles++;
        if (!port_unknown) begin
          stretch_start[2] = cycle;
          fail($sformatf("output ports unknown: tvalid %b tlast %b tuser %b dp_power_en %b scan_out %b tdata %h",
                         m_axis_tvalid, m_axis_tlast, m_axis_tuser, dp_power_en, scan_out, m_axis_tdata));
        end
      end else if (port_unknown) begin
        $display("UNKNOWN output ports known again at cycle %0d, after %0d clk_core cycles", cycle,
                 cycle - stretch_start[2]);
      end
      port_unknown = unknown;
    end
  end

  function automatic void late_ports();
    longint latest;
    int never;
    latest = 0;
    never = 0;
    for (int index = 0; index < PORT_BITS; index++)
      if (!port_known_once[index])
        never++;
      else if (port_first_known[index] > latest)
        latest = port_first_known[index];
    $display("PORTS every port bit known from cycle %0d on, %0d bits never known; scan_out first known at cycles %0d (bit 0) and %0d (bit 11), m_axis_tdata bit 0 at %0d", latest, never, port_first_known[0],
             port_first_known[11], port_first_known[17]);
  endfunction

  // Expected output beats, in order
  typedef struct {
    logic [32*LANES-1:0] data;
    bit last;
    bit first;
    bit functional;
    bit cuttable;
    int group;
    int index;
  } expect_t;
  expect_t expected[$];
  int bypass_beats = 0;
  int functional_beats = 0;
  int cut_ends = 0;
  int dropped_cut = 0;
  bit cut_open = 1'b0;
  real last_take = 0.0;

  // Status beats as seen
  typedef struct {
    real time_ns;
    longint cycle;
    logic [31:0] word;
  } status_beat_t;
  status_beat_t statuses[$];

  function automatic bit same(expect_t item, logic [32*LANES-1:0] data, logic last, logic [1:0] user);
    return data === item.data && last === item.last && user === {item.first, 1'b0};
  endfunction

  function automatic void data_beat_seen(logic [32*LANES-1:0] data, logic last, logic [1:0] user);
    // Beats of a transmit cut by a rail fault may be missing from any point, and one zero line end may follow
    if (expected.size() > 0 && expected[0].cuttable && !same(expected[0], data, last, user)) begin
      while (expected.size() > 0 && expected[0].cuttable) begin
        void'(expected.pop_front());
        dropped_cut++;
      end
      if (data === '0 && last === 1'b1 && user === 2'b00 && cut_ends == 0) begin
        cut_ends++;
        return;
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected data beat %h last %b user %b", data, last, user));
      return;
    end
    if (!same(expected[0], data, last, user)) begin
      fail($sformatf("group %0d beat %0d (%s): got %h last %b user %b, expected %h last %b first %b",
                     expected[0].group, expected[0].index, expected[0].functional ? "interpolated" : "bypass",
                     data, last, user, expected[0].data, expected[0].last, expected[0].first));
    end else if (expected[0].functional) begin
      functional_beats++;
    end else begin
      bypass_beats++;
    end
    void'(expected.pop_front());
  endfunction

  always @(posedge clk_sc) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      last_take = $realtime;
      if ($isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})) begin
        fail($sformatf("beat with unknown bits: %h last %b user %b", m_axis_tdata, m_axis_tlast, m_axis_tuser));
        if (expected.size() > 0)
          void'(expected.pop_front());
      end else if (m_axis_tuser[0]) begin
        statuses.push_back('{time_ns: $realtime, cycle: cycle, word: m_axis_tdata[31:0]});
        if (m_axis_tlast !== 1'b1 || m_axis_tuser[1] !== 1'b0 || m_axis_tdata[32*LANES-1:32] !== '0)
          fail($sformatf("malformed status beat %h last %b user %b", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end else begin
        data_beat_seen(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
    end
  end

  // Input driver
  bit functional_mode = 1'b0;
  bit cutting = 1'b0;
  int group_count = 0;
  longint last_data_cycle = -1000;
  line_t previous_last;
  table_t catmull;

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic config_write(logic [15:0] address, logic [15:0] data);
    #(DRIVE_DELAY);
    s_axis_tdata = '0;
    s_axis_tdata[15:0] = address;
    s_axis_tdata[31:16] = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b01;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tdata = '0;
  endtask

  task automatic load_phases(int first, int count);
    for (int phase_index = first; phase_index < first + count; phase_index++)
      for (int tap_index = 0; tap_index < 4; tap_index++)
        config_write({8'h01, 6'(phase_index), 2'(tap_index)}, catmull[phase_index][16*tap_index +: 16]);
  endtask

  // One group; the expected beats are computed from the whole lines before the first beat is sent
  bit cut_reached = 1'b0;
  int transmit_first_group = 0;

  // Coefficient phases that the interpolated beats read, before and after the last power-up
  bit [63:0] phases_read[2];
  int rail_epoch = 0;

  // Each line is one smoothed random pattern, moved against the line before it by a random fraction
  // of a sample in each segment, so that the offsets, and with them the table phases, spread
  function automatic void make_lines(ref line_t lines[LANES]);
    real pattern[LENGTH + 48];
    real shift[LANES][LENGTH / SEGMENT];
    for (int index = 0; index < LENGTH + 48; index++)
      pattern[index] = 2000.0 + real'(next_sample() % 60000);
    for (int index = 0; index + 1 < LENGTH + 48; index++)
      pattern[index] = 0.5 * (pattern[index] + pattern[index + 1]);
    for (int lane = 0; lane < LANES; lane++)
      for (int segment = 0; segment < LENGTH / SEGMENT; segment++)
        shift[lane][segment] = (lane > 0 ? shift[lane - 1][segment] : 0.0)
                               + real'(next_sample() % 1000) / 1000.0 * 6.0 - 3.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lines[lane] = new[LENGTH];
      for (int index = 0; index < LENGTH; index++) begin
        real position;
        int whole;
        position = 20.0 + real'(index) + shift[lane][index / SEGMENT];
        whole = $rtoi($floor(position));
        lines[lane][index] = $rtoi(pattern[whole] + (position - real'(whole)) * (pattern[whole + 1] - pattern[whole]));
      end
    end
  endfunction

  task automatic send_group(bit first, int cut_at = -1);
    line_t lines[LANES];
    line_t synthesized[LANES];
    if (first)
      transmit_first_group = group_count;
    make_lines(lines);
    if (functional_mode) begin
      for (int pair = 0; pair < LANES; pair++) begin
        line_t line_a;
        line_a = pair > 0 ? lines[pair - 1] : (first ? lines[0] : previous_last);
        synthesized[pair] = synth_line(line_a, lines[pair], LENGTH, catmull);
        for (int segment = 0; segment < LENGTH / SEGMENT; segment++) begin
          int half;
          half = half_code(line_a, lines[pair], LENGTH, segment);
          phases_read[rail_epoch][phase_a(half)] = 1'b1;
          phases_read[rail_epoch][phase_b(half)] = 1'b1;
        end
      end
    end
    for (int index = 0; index < LENGTH; index++) begin
      expect_t item;
      item.data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        item.data[32*lane+16 +: 16] = 16'(lines[lane][index]);
        item.data[32*lane +: 16] = 16'(functional_mode ? synthesized[lane][index] : lines[lane][index]);
      end
      item.last = index == LENGTH - 1;
      item.first = first && index == 0;
      item.functional = functional_mode;
      item.cuttable = cutting;
      item.group = group_count;
      item.index = index;
      if (index == cut_at)
        cut_reached = 1'b1;
      #(DRIVE_DELAY);
      for (int lane = 0; lane < LANES; lane++)
        s_axis_tdata[16*lane +: 16] = 16'(lines[lane][index]);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = item.last;
      s_axis_tuser = {item.first, 1'b0};
      @(posedge clk_core);
      // Beats taken after a rail cut are cut too
      item.cuttable = cutting;
      expected.push_back(item);
      last_data_cycle = cycle;
      #(DRIVE_DELAY);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tuser = 2'b00;
    end
    previous_last = lines[LANES - 1];
    group_count++;
  endtask

  task automatic transmit(int count = GROUPS);
    for (int group = 0; group < count; group++)
      send_group(group == 0);
  endtask

  // Output drained when nothing but cut beats is expected and the port has been quiet for a while
  task automatic drain(int limit = 4000);
    for (int waited = 0; waited < limit; waited++) begin
      bit waiting;
      waiting = 1'b0;
      foreach (expected[index])
        if (!expected[index].cuttable)
          waiting = 1'b1;
      if (!waiting && $realtime > last_take + 300.0)
        break;
      @(posedge clk_core);
    end
    while (expected.size() > 0 && expected[0].cuttable) begin
      void'(expected.pop_front());
      dropped_cut++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected beats never came out", expected.size()));
  endtask

  // Status word of a beat requested now
  task automatic status_now(output logic [31:0] word);
    int known_statuses;
    known_statuses = statuses.size();
    config_write(16'h0002, 16'h0000);
    for (int waited = 0; waited < 1000 && statuses.size() == known_statuses; waited++)
      @(posedge clk_core);
    drain();
    if (statuses.size() == known_statuses) begin
      fail("no status beat after a STATUS write");
      word = 'x;
    end else begin
      word = statuses[statuses.size() - 1].word;
    end
  endtask

  task automatic expect_state(int state, bit full, string what);
    logic [31:0] word;
    status_now(word);
    if (word[1:0] !== 2'(state) || word[2] !== full)
      fail($sformatf("%s: status word %h, expected state %0d and TABLE_FULL %0d", what, word, state, full));
    else
      $display("STATUS %s: word %h", what, word);
  endtask

  function automatic bit status_bit_since(longint since, int bit_index);
    foreach (statuses[index])
      if (statuses[index].cycle >= since && statuses[index].word[bit_index] === 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_level(string name, int limit, bit want);
    int waited;
    for (waited = 0; waited < limit; waited++) begin
      if ((name == "dp_power_en" ? dp_power_en : dp_power_good) === want)
        break;
      @(posedge clk_core);
    end
    if ((name == "dp_power_en" ? dp_power_en : dp_power_good) !== want)
      fail($sformatf("%s not %0d within %0d cycles", name, want, limit));
  endtask

  // Boundary: no transmit open and 96 cycles without a data beat
  task automatic wait_boundary();
    while (cycle < last_data_cycle + 96 + 16)
      @(posedge clk_core);
  endtask

  // Sequence steps
  task automatic start_up();
    #0.5;
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    idle(20);
    #1;
    rst_core_n = 1'b1;
    rst_sc_n = 1'b1;
    idle(6);
    watch_clamps = 1'b1;
    watch_aon = 1'b1;
    watch_ports = 1'b1;
    watch_gates = 1'b1;
    config_write(16'h0001, 16'(GROUPS));
  endtask

  task automatic power_up(string what);
    longint since;
    since = cycle;
    rail_epoch = rail_losses > 0 ? 1 : 0;
    config_write(16'h0000, 16'h0001);
    wait_level("dp_power_en", 2000, 1'b1);
    wait_level("dp_power_good", 2000, 1'b1);
    idle(30);
    expect_state(LOADING, 1'b0, what);
    if (!status_bit_since(since, 10))
      fail($sformatf("%s: no POWERED_UP status beat", what));
  endtask

  task automatic enter_functional(string what);
    wait_boundary();
    idle(16);
    expect_state(FUNCTIONAL, 1'b1, what);
    functional_mode = 1'b1;
  endtask

  task automatic powered_down(longint since, string what);
    wait_level("dp_power_en", 100, 1'b0);
    wait_level("dp_power_good", 2000, 1'b0);
    idle(10);
    functional_mode = 1'b0;
    expect_state(OFF, 1'b1, what);
    if (!status_bit_since(since, 11))
      fail($sformatf("%s: no POWERED_DOWN status beat", what));
  endtask

  task automatic baseline();
    drain();
  endtask

  function automatic void never_known();
    int count;
    count = 0;
    for (int index = 0; index < AON_REGISTERS; index++)
      if (!aon_known_once[index]) begin
        if (count < 40)
          $display("NEVER KNOWN always-on register %s", aon_names[index]);
        count++;
      end
    $display("NEVER KNOWN %0d always-on registers held no known value in the whole run", count);
  endfunction

  // With quiet set, no data beat arrives between the first power-up and functional mode
  task automatic planned(bit quiet);
    longint since;

    phase("reset and bypass with the rail off");
    start_up();
    transmit();
    transmit();
    baseline();

    phase("first power-up");
    power_up("first power-up");

    phase("first table load");
    if (quiet) begin
      load_phases(0, 64);
    end else begin
      transmit();
      load_phases(0, 64);
      transmit();
    end
    enter_functional("after the first load");

    phase("functional traffic");
    transmit();
    since = cycle;
    send_group(1'b1);
    config_write(16'h0000, 16'h0000);
    send_group(1'b0);
    send_group(1'b0);

    phase("requested power-down");
    wait_boundary();
    functional_mode = 1'b0;
    powered_down(since, "after the requested power-down");

    phase("bypass with the rail off");
    transmit();
    transmit();
    drain();

    phase("power-up");
    power_up("power-up");

    phase("reload with bypass traffic");
    load_phases(0, 32);
    transmit();
    load_phases(32, 32);
    transmit();
    drain();

    phase("functional after the reload");
    enter_functional("after the reload");
    repeat (4)
      transmit();
    drain();
    phase("end");
  endtask

  // With partial set, the only data beats of the loading state come before the table is full
  task automatic rail_loss(bit partial);
    longint since;

    phase("reset and bypass with the rail off");
    start_up();
    transmit();
    transmit();
    baseline();

    phase("power-up");
    power_up("power-up");

    phase("table load");
    if (partial) begin
      load_phases(0, 40);
      transmit();
      load_phases(40, 24);
    end else begin
      transmit();
      load_phases(0, 64);
      transmit();
    end
    enter_functional("after the load");

    phase("functional traffic");
    transmit();
    if (partial) begin
      drain();
      phase("end");
      return;
    end

    // The rail drops in the middle of the second group of a transmit and stays down
    phase("functional transmit cut by a rail loss");
    since = cycle;
    fork
      begin
        send_group(1'b1);
        send_group(1'b0, 30);
        send_group(1'b0);
      end
      begin
        wait (cut_reached);
        cutting = 1'b1;
        foreach (expected[index])
          if (expected[index].group >= transmit_first_group)
            expected[index].cuttable = 1'b1;
        $display("RAIL cut at cycle %0d, in group %0d", cycle, group_count);
        u_rail.glitch(6000.0);
      end
    join
    cutting = 1'b0;
    functional_mode = 1'b0;

    // Egress writes nothing, status beats included, until the next transmit starts
    phase("power-down after the loss");
    wait_level("dp_power_en", 100, 1'b0);
    wait_level("dp_power_good", 2000, 1'b0);
    idle(10);

    phase("bypass with the rail off");
    transmit();
    transmit();
    drain();
    expect_state(OFF, 1'b1, "after the rail loss");
    if (!status_bit_since(since, 11))
      fail("after the rail loss: no POWERED_DOWN status beat");
    if (!status_bit_since(since, 4))
      fail("after the rail loss: no RAIL_FAULT status bit");
    if (cut_ends != 1)
      fail($sformatf("%0d line ends for the output line cut by the rail loss", cut_ends));

    phase("power-up");
    power_up("power-up after the loss");

    phase("reload with bypass traffic");
    load_phases(0, 40);
    transmit();
    load_phases(40, 24);
    transmit();
    drain();

    phase("functional after the reload");
    enter_functional("after the reload");
    transmit();
    transmit();
    drain();
    phase("end");
  endtask

  initial begin
    string test_name;
    string names_dir;
    real started;
    test_name = "planned";
    names_dir = "build/power/gen";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("names=%s", names_dir));
    void'($value$plusargs("seed=%d", random_state));
    read_names({names_dir, "/aon_registers.txt"}, AON_REGISTERS, aon_names);
    read_names({names_dir, "/clamps.txt"}, CLAMPS, clamp_names);
    catmull_rom_table(catmull);
    clamp_bits = new[CLAMPS];
    aon_bits = new[AON_REGISTERS];
    aon_counted = new[AON_REGISTERS];
    aon_known_once = new[AON_REGISTERS];
    $display("POWER test %s, %0d switched cells, %0d always-on registers, %0d clamps, unknown from %0d cycles after the rail falls", test_name, SWITCHED_CELLS, AON_REGISTERS, CLAMPS, hold_cycles);
    $display("NETLIST %0d switched and %0d always-on clock gates; %0d switched nets reach an always-on cell other than a clamp enabled from the strip, %0d cells have no supply in the DEF, %0d stand on the wrong supply, %0d on VDD_SW are not in the netlist",
             SWITCHED_GATES, AON_GATES, UNCLAMPED_NETS, UNSUPPLIED_CELLS, MISPLACED_CELLS, UNCOVERED_CELLS);
    if (UNCLAMPED_NETS != 0 || UNSUPPLIED_CELLS != 0 || MISPLACED_CELLS != 0 || UNCOVERED_CELLS != 0)
      fail("netlist or DEF check failed, see the lists beside the forces");
    fork
      begin
        if (test_name == "planned")
          planned(1'b0);
        else if (test_name == "quiet_loading")
          planned(1'b1);
        else if (test_name == "rail_loss")
          rail_loss(1'b0);
        else if (test_name == "partial_table")
          rail_loss(1'b1);
        else
          $fatal(1, "unknown test %s", test_name);
      end
      begin
        #(2.0e6);
        fail("time-out at 2 ms");
      end
    join_any
    disable fork;

    never_known();
    late_ports();
    $display("PHASES");
    for (int index = 0; index + 1 < phase_names.size(); index++)
      $display("  cycles %6d to %6d (%5d)  %s", phase_starts[index], phase_starts[index + 1],
               phase_starts[index + 1] - phase_starts[index], phase_names[index]);
    $display("RAIL lost %0d times, last lost at cycle %0d, last back at cycle %0d", rail_losses, rail_lost_cycle,
             rail_back_cycle);
    $display("BEATS %0d bypass and %0d interpolated data beats matched, %0d status beats, %0d cut beats missing, %0d cut line ends", bypass_beats, functional_beats, statuses.size(), dropped_cut, cut_ends);
    $display("UNKNOWN clamp outputs in %0d cycles, always-on registers in %0d of %0d clk_core cycles, ports in %0d of %0d clk_sc cycles", clamp_x_cycles, aon_x_cycles, checked_core_cycles, port_x_cycles,
             checked_sc_cycles);
    $display("GATES gated clocks unknown in %0d samples", gate_x_samples);
    $display("TABLE interpolated beats read %0d of 64 phases before the first rail loss and %0d after the last power-up", $countones(phases_read[0]), $countones(phases_read[1]));
    if (bypass_beats == 0 || functional_beats == 0)
      fail("no bypass or no interpolated beats were checked");
    if (failures == 0)
      $display("POWER PASS");
    else
      $display("POWER FAIL (%0d failures)", failures);
    if (failures != 0)
      $fatal(1, "power simulation failed");
    $finish;
  end
endmodule
