// Directed unit test of egress, the power controller and the always-on strip
`timescale 1ns / 1ps

module aon_tb;
  import frc_pkg::*;

  localparam int LANES = 4;
  localparam int BEAT_W = 32 * LANES + 3;

  logic clk_core = 1'b0;
  logic clk_sc = 1'b0;

  always #4.0 clk_core = ~clk_core;
  always #3.333 clk_sc = ~clk_sc;

  int errors = 0;

  // Bad inputs that must fail: 1 flips an expected bit, 2 marks every beat of
  // a transmit's first group with s_axis_tuser bit 1 as the old interface did
  int inject_error = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISS %0t %s", $time, message);
  endtask

  // Egress under test
  logic                      rst_core_pin_n = 1'b0;
  logic                      rst_sc_pin_n = 1'b0;
  logic                      rst_core_n;
  logic                      rst_sc_n;
  logic                      by_valid = 1'b0;
  logic [SAMPLE_W*LANES-1:0] by_data = '0;
  logic                      by_last = 1'b0;
  logic                      by_txfirst = 1'b0;
  logic [3:0]                reasons = '0;
  logic                      status_pending;
  logic                      resync = 1'b0;
  logic                      status_written;
  logic [32*LANES-1:0]       m_axis_tdata;
  logic                      m_axis_tvalid;
  logic                      m_axis_tlast;
  logic [1:0]                m_axis_tuser;
  logic                      m_axis_tready = 1'b0;

  frc_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_n(rst_core_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_core_n)
  );

  frc_reset_sync u_sc_sync (
    .clk(clk_sc),
    .rst_n(rst_sc_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_sc_n)
  );

  assign status_pending = |reasons;

  frc_egress #(
    .LANES(LANES)
  ) u_egress (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_pin_n(rst_core_pin_n),
    .clk_sc(clk_sc),
    .rst_sc_n(rst_sc_n),
    .rst_sc_pin_n(rst_sc_pin_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .func_select(1'b0),
    .by_valid(by_valid),
    .by_data(by_data),
    .by_last(by_last),
    .by_txfirst(by_txfirst),
    .dp_valid(1'b0),
    .dp_data('0),
    .dp_last(1'b0),
    .dp_txfirst(1'b0),
    .state(STATE_LOADING),
    .table_full(1'b0),
    .rail_fault(1'b0),
    .frame_error(1'b0),
    .length_error(1'b0),
    .reasons(reasons),
    .transmits(8'd5),
    .status_pending(status_pending),
    .resync(resync),
    .status_written(status_written),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

  // Pending reasons clear when the beat is written, as ingress does
  always @(posedge clk_core) begin
    if (status_written) begin
      reasons <= '0;
    end
  end

  // Expected beats, with a group number; a group marked short may lose a middle
  logic [BEAT_W-1:0] expected [$];
  int                expected_group [$];
  bit                short_group [int];
  int                group_number = 0;
  int                received = 0;

  function automatic logic [SAMPLE_W*LANES-1:0] sample_word(input int group, input int index);
    logic [SAMPLE_W*LANES-1:0] word;
    for (int k = 0; k < LANES; k++) begin
      word[SAMPLE_W*k +: SAMPLE_W] = 16'((group * 4096) + (index * 4) + k);
    end
    return word;
  endfunction

  function automatic logic [BEAT_W-1:0] data_beat(input logic [SAMPLE_W*LANES-1:0] word, input bit last, input bit first);
    logic [32*LANES-1:0] wide;
    for (int k = 0; k < LANES; k++) begin
      wide[32*k +: 32] = {2{word[SAMPLE_W*k +: SAMPLE_W]}};
    end
    return {first, 1'b0, last, wide};
  endfunction

  function automatic logic [BEAT_W-1:0] status_beat(input logic [31:0] word);
    return {1'b0, 1'b1, 1'b1, (32*LANES)'(word)};
  endfunction

  function automatic logic [BEAT_W-1:0] line_end_beat(input bit first);
    return {first, 1'b0, 1'b1, (32*LANES)'(0)};
  endfunction

  task automatic expect_line_end(input bit first);
    expected.push_back(line_end_beat(first));
    expected_group.push_back(group_number);
  endtask

  // Send one group on the bypass stream, one beat a cycle
  task automatic send_group(input int length, input bit txfirst, input bit expect_it, input bit may_shorten);
    group_number++;
    if (may_shorten) begin
      short_group[group_number] = 1'b1;
    end
    for (int i = 0; i < length; i++) begin
      @(negedge clk_core);
      by_valid = 1'b1;
      by_data = sample_word(group_number, i);
      by_last = (i == length - 1);
      by_txfirst = txfirst && (i == 0);
      if (expect_it) begin
        expected.push_back(data_beat(by_data, by_last, by_txfirst));
        expected_group.push_back(group_number);
      end
    end
    @(negedge clk_core);
    by_valid = 1'b0;
    by_last = 1'b0;
    by_txfirst = 1'b0;
  endtask

  task automatic request_status(input logic [31:0] word);
    @(negedge clk_core);
    reasons = 4'b0010;
    expected.push_back(status_beat(word));
    expected_group.push_back(0);
  endtask

  // Checker on the AXI side
  always @(posedge clk_sc) begin
    logic [BEAT_W-1:0] beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready) begin
      received++;
      // A short group skips ahead to its last beat
      while (expected.size() > 1 && beat != expected[0] && short_group.exists(expected_group[0]) && !expected[0][32*LANES]) begin
        void'(expected.pop_front());
        void'(expected_group.pop_front());
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %h", beat));
      end else begin
        if (inject_error == 1 && received == 10) begin
          expected[0][0] = ~expected[0][0];
        end
        if (beat != expected[0]) begin
          fail($sformatf("beat %0d is %h, expected %h", received, beat, expected[0]));
        end
        void'(expected.pop_front());
        void'(expected_group.pop_front());
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk_sc);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never arrived", expected.size()));
      expected.delete();
      expected_group.delete();
    end
  endtask

  // Ready pattern: 0 always low, 1 always high, 2 random
  int ready_mode = 1;

  always @(negedge clk_sc) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b0;
      1: m_axis_tready <= 1'b1;
      default: m_axis_tready <= ($urandom_range(0, 3) != 0);
    endcase
  end

  // Power controller under test
  logic       power_rst_n = 1'b0;
  logic       power_good = 1'b0;
  logic       request = 1'b0;
  logic       boundary = 1'b0;
  logic       coef_valid = 1'b0;
  logic [5:0] coef_phase = '0;
  logic       dp_power_en;
  logic       dp_clock_enable;
  logic       dp_rst_n;
  logic       dp_open;
  logic       func_select;
  logic [1:0] power_state;
  logic       writable;
  logic       table_full;
  logic       fault;
  logic       powered_up;
  logic       powered_down;

  frc_power_ctrl u_power_ctrl (
    .clk(clk_core),
    .rst_n(power_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .power_good(power_good),
    .power_good_pin(power_good),
    .request(request),
    .boundary(boundary),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .dp_power_en(dp_power_en),
    .dp_clock_enable(dp_clock_enable),
    .dp_rst_n(dp_rst_n),
    .dp_open(dp_open),
    .func_select(func_select),
    .state(power_state),
    .writable(writable),
    .table_full(table_full),
    .fault(fault),
    .powered_up(powered_up),
    .powered_down(powered_down)
  );

  task automatic expect_power(input string step, input logic [1:0] state, input logic power_en, input logic clock_enable, input logic reset_n, input logic open, input logic select);
    if ({power_state, dp_power_en, dp_clock_enable, dp_rst_n, dp_open, func_select} != {state, power_en, clock_enable, reset_n, open, select}) begin
      fail($sformatf("%s: state %0d power %b clock %b reset_n %b open %b select %b", step, power_state, dp_power_en, dp_clock_enable, dp_rst_n, dp_open, func_select));
    end
  endtask

  // Waits for a signal and returns the cycles it took
  task automatic wait_for(input string name, ref logic signal, input int limit, output int cycles);
    cycles = 0;
    while (signal !== 1'b1 && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (signal !== 1'b1) begin
      fail($sformatf("%s never came", name));
    end
  endtask

  task automatic power_up_and_load();
    int cycles;
    @(negedge clk_core);
    request = 1'b1;
    wait_for("dp_power_en", dp_power_en, 10, cycles);
    expect_power("rail requested", STATE_CHANGING, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);

    // A glitch in the settle time restarts the count
    repeat (5) @(negedge clk_core);
    power_good = 1'b1;
    repeat (10) @(negedge clk_core);
    power_good = 1'b0;
    repeat (2) @(negedge clk_core);
    power_good = 1'b1;
    repeat (15) @(negedge clk_core);
    if (dp_clock_enable) begin
      fail("clock enabled before 16 cycles of power good");
    end
    @(negedge clk_core);
    if (!dp_clock_enable) begin
      fail("clock not enabled after 16 cycles of power good");
    end
    @(negedge clk_core);
    if (dp_rst_n) begin
      fail("reset released one cycle after the clock");
    end
    @(negedge clk_core);
    expect_power("reset released", STATE_LOADING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    if (table_full) begin
      fail("table full right after power-up");
    end

    // Load every phase, the boundary waits for the last
    boundary = 1'b1;
    for (int p = 0; p < PHASES; p++) begin
      coef_phase = 6'(p);
      coef_valid = 1'b1;
      @(negedge clk_core);
      coef_valid = 1'b0;
      repeat (3) @(negedge clk_core);
      if (p < PHASES - 1 && power_state != STATE_LOADING) begin
        fail("left LOADING before the table was full");
      end
    end
    if (!table_full) begin
      fail("table not full after every phase");
    end
    expect_power("functional", STATE_FUNCTIONAL, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    boundary = 1'b0;
  endtask

  // Sequence of the power-down, one step a cycle
  task automatic check_power_down(input bit from_fault);
    int cycles;
    if (!from_fault) begin
      @(negedge clk_core);
      request = 1'b0;
      repeat (4) @(negedge clk_core);
      expect_power("request waits for the boundary", STATE_FUNCTIONAL, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
      boundary = 1'b1;
    end else begin
      @(negedge clk_core);
      power_good = 1'b0;
    end
    @(negedge clk_core);
    // After a fault the pin has already closed the clamps
    expect_power("bypass selected", STATE_CHANGING, 1'b1, 1'b1, 1'b1, !from_fault, 1'b0);
    @(negedge clk_core);
    expect_power("clamps enabled", STATE_CHANGING, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    @(negedge clk_core);
    expect_power("reset and clock", STATE_CHANGING, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge clk_core);
    expect_power("rail off", STATE_CHANGING, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    boundary = 1'b0;
    if (!from_fault) begin
      repeat (6) @(negedge clk_core);
      if (power_state != STATE_CHANGING) begin
        fail("power-down ended before power good fell");
      end
      power_good = 1'b0;
    end
    wait_for("OFF", powered_down, 10, cycles);
    @(negedge clk_core);
    expect_power("off", STATE_OFF, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // Fault pulse counter
  int faults = 0;

  always @(posedge clk_core) begin
    if (fault) begin
      faults++;
      request <= 1'b0;
    end
  end

  // Always-on strip under test: ingress, bypass, clamps and egress, with the
  // datapath's output played by a delay line. It gives beats of all ones while
  // the datapath is held in reset, and keeps working for a few cycles after
  // dp_power_good falls, as a rail just out of regulation does.
  localparam int DP_DELAY = 70;

  logic                      strip_core_pin_n = 1'b0;
  logic                      strip_sc_pin_n = 1'b0;
  logic                      strip_core_rst_n;
  logic                      strip_sc_rst_n;
  logic [SAMPLE_W*LANES-1:0] s_axis_tdata = '0;
  logic                      s_axis_tvalid = 1'b0;
  logic                      s_axis_tlast = 1'b0;
  logic [1:0]                s_axis_tuser = '0;
  logic                      strip_power_good = 1'b0;
  logic                      strip_in_valid;
  logic [SAMPLE_W*LANES-1:0] strip_in_data;
  logic [INDEX_W-1:0]        strip_in_index;
  logic                      strip_in_last;
  logic                      strip_in_txfirst;
  logic [INDEX_W-1:0]        strip_in_next_index;
  logic                      strip_coef_valid;
  logic [PHASE_W-1:0]        strip_coef_phase;
  logic [ENTRY_W-1:0]        strip_coef_data;
  logic                      strip_power_en;
  logic                      strip_clock_enable;
  logic                      strip_dp_rst_n;
  logic                      strip_open;
  logic                      strip_func_select;
  logic [1:0]                strip_state;
  logic                      strip_table_full;
  logic                      strip_rail_fault;
  logic                      strip_frame_error;
  logic                      strip_length_error;
  logic [3:0]                strip_reasons;
  logic [7:0]                strip_transmits;
  logic                      strip_status_pending;
  logic                      strip_resync;
  logic                      strip_status_written;
  logic                      strip_by_valid;
  logic [SAMPLE_W*LANES-1:0] strip_by_data;
  logic                      strip_by_last;
  logic                      strip_by_txfirst;
  logic                      dp_out_valid;
  logic [32*LANES-1:0]       dp_out_data;
  logic                      dp_out_last;
  logic                      dp_out_txfirst;
  logic                      strip_dp_valid;
  logic [32*LANES-1:0]       strip_dp_data;
  logic                      strip_dp_last;
  logic                      strip_dp_txfirst;
  logic [32*LANES-1:0]       strip_tdata;
  logic                      strip_tvalid;
  logic                      strip_tlast;
  logic [1:0]                strip_tuser;

  frc_reset_sync u_strip_core_sync (
    .clk(clk_core),
    .rst_n(strip_core_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(strip_core_rst_n)
  );

  frc_reset_sync u_strip_sc_sync (
    .clk(clk_sc),
    .rst_n(strip_sc_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(strip_sc_rst_n)
  );

  frc_ingress #(
    .LANES(LANES)
  ) u_strip_ingress (
    .clk(clk_core),
    .rst_n(strip_core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .dp_power_good(strip_power_good),
    .in_valid(strip_in_valid),
    .in_data(strip_in_data),
    .in_index(strip_in_index),
    .in_last(strip_in_last),
    .in_txfirst(strip_in_txfirst),
    .in_next_index(strip_in_next_index),
    .coef_valid(strip_coef_valid),
    .coef_phase(strip_coef_phase),
    .coef_data(strip_coef_data),
    .dp_power_en(strip_power_en),
    .dp_clock_enable(strip_clock_enable),
    .dp_rst_n(strip_dp_rst_n),
    .dp_open(strip_open),
    .func_select(strip_func_select),
    .state(strip_state),
    .table_full(strip_table_full),
    .rail_fault(strip_rail_fault),
    .frame_error(strip_frame_error),
    .length_error(strip_length_error),
    .reasons(strip_reasons),
    .transmits(strip_transmits),
    .status_pending(strip_status_pending),
    .resync(strip_resync),
    .status_written(strip_status_written)
  );

  frc_bypass #(
    .LANES(LANES)
  ) u_strip_bypass (
    .clk(clk_core),
    .rst_n(strip_core_rst_n),
    .in_valid(strip_in_valid),
    .in_data(strip_in_data),
    .in_index(strip_in_index),
    .in_last(strip_in_last),
    .in_txfirst(strip_in_txfirst),
    .by_valid(strip_by_valid),
    .by_data(strip_by_data),
    .by_last(strip_by_last),
    .by_txfirst(strip_by_txfirst)
  );

  // Datapath stand-in, synthesized half is the inverted sample
  logic                      dp_delay_valid [DP_DELAY];
  logic [SAMPLE_W*LANES-1:0] dp_delay_data [DP_DELAY];
  logic                      dp_delay_last [DP_DELAY];
  logic                      dp_delay_txfirst [DP_DELAY];

  always @(posedge clk_core) begin
    for (int i = DP_DELAY - 1; i > 0; i--) begin
      dp_delay_valid[i] <= dp_delay_valid[i-1];
      dp_delay_data[i] <= dp_delay_data[i-1];
      dp_delay_last[i] <= dp_delay_last[i-1];
      dp_delay_txfirst[i] <= dp_delay_txfirst[i-1];
    end
    dp_delay_valid[0] <= strip_in_valid === 1'b1;
    dp_delay_data[0] <= strip_in_data;
    dp_delay_last[0] <= strip_in_last;
    dp_delay_txfirst[0] <= strip_in_txfirst && (strip_in_index == '0);
  end

  always_comb begin
    if (strip_dp_rst_n) begin
      dp_out_valid = dp_delay_valid[DP_DELAY-1];
      dp_out_last = dp_delay_last[DP_DELAY-1];
      dp_out_txfirst = dp_delay_txfirst[DP_DELAY-1];
      for (int k = 0; k < LANES; k++) begin
        dp_out_data[32*k +: 32] = {dp_delay_data[DP_DELAY-1][SAMPLE_W*k +: SAMPLE_W], ~dp_delay_data[DP_DELAY-1][SAMPLE_W*k +: SAMPLE_W]};
      end
    end else begin
      dp_out_valid = 1'b1;
      dp_out_last = 1'b1;
      dp_out_txfirst = 1'b1;
      dp_out_data = '1;
    end
  end

  frc_clamp #(
    .LANES(LANES)
  ) u_strip_clamp (
    .open(strip_open),
    .dp_valid(dp_out_valid),
    .dp_data(dp_out_data),
    .dp_last(dp_out_last),
    .dp_txfirst(dp_out_txfirst),
    .clamped_valid(strip_dp_valid),
    .clamped_data(strip_dp_data),
    .clamped_last(strip_dp_last),
    .clamped_txfirst(strip_dp_txfirst)
  );

  frc_egress #(
    .LANES(LANES)
  ) u_strip_egress (
    .clk_core(clk_core),
    .rst_core_n(strip_core_rst_n),
    .rst_core_pin_n(strip_core_pin_n),
    .clk_sc(clk_sc),
    .rst_sc_n(strip_sc_rst_n),
    .rst_sc_pin_n(strip_sc_pin_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .func_select(strip_func_select),
    .by_valid(strip_by_valid),
    .by_data(strip_by_data),
    .by_last(strip_by_last),
    .by_txfirst(strip_by_txfirst),
    .dp_valid(strip_dp_valid),
    .dp_data(strip_dp_data),
    .dp_last(strip_dp_last),
    .dp_txfirst(strip_dp_txfirst),
    .state(strip_state),
    .table_full(strip_table_full),
    .rail_fault(strip_rail_fault),
    .frame_error(strip_frame_error),
    .length_error(strip_length_error),
    .reasons(strip_reasons),
    .transmits(strip_transmits),
    .status_pending(strip_status_pending),
    .resync(strip_resync),
    .status_written(strip_status_written),
    .m_axis_tdata(strip_tdata),
    .m_axis_tvalid(strip_tvalid),
    .m_axis_tlast(strip_tlast),
    .m_axis_tuser(strip_tuser),
    .m_axis_tready(1'b1)
  );

  // Every output beat of the strip, in order
  logic [BEAT_W-1:0] strip_log [$];

  always @(posedge clk_sc) begin
    if (strip_tvalid) begin
      strip_log.push_back({strip_tuser, strip_tlast, strip_tdata});
    end
  end

  function automatic logic [BEAT_W-1:0] strip_beat(input int group, input int index, input bit last, input bit first, input bit functional);
    logic [SAMPLE_W*LANES-1:0] word;
    logic [32*LANES-1:0]       wide;
    word = sample_word(group, index);
    for (int k = 0; k < LANES; k++) begin
      wide[32*k +: 32] = {word[SAMPLE_W*k +: SAMPLE_W], functional ? ~word[SAMPLE_W*k +: SAMPLE_W] : word[SAMPLE_W*k +: SAMPLE_W]};
    end
    return {first, 1'b0, last, wide};
  endfunction

  task automatic strip_config(input logic [15:0] address, input logic [15:0] value);
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    s_axis_tdata[15:0] = address;
    s_axis_tdata[31:16] = value;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b01;
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
  endtask

  // Bit 1 goes on the group's first beat only, or on all of them as a bad input
  task automatic strip_group(input int group, input int length, input bit first);
    for (int i = 0; i < length; i++) begin
      @(negedge clk_core);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample_word(group, i);
      s_axis_tlast = (i == length - 1);
      s_axis_tuser = {first && ((i == 0) || (inject_error == 2)), 1'b0};
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
  endtask

  // Compares a run of the log with one group, and returns the beats matched
  task automatic check_strip_group(string name, inout int at, input int group, input int length, input bit first, input bit functional);
    for (int i = 0; i < length; i++) begin
      if (at >= strip_log.size()) begin
        fail($sformatf("%s: output ends at beat %0d of %0d", name, i, length));
        return;
      end
      if (strip_log[at] != strip_beat(group, i, (i == length - 1), first && (i == 0), functional)) begin
        fail($sformatf("%s: beat %0d is %h", name, i, strip_log[at]));
        return;
      end
      at++;
    end
  endtask

  // Requests a status beat and returns its word
  task automatic strip_status(output logic [31:0] word);
    int size;
    size = strip_log.size();
    strip_config(ADDR_STATUS, 16'd0);
    wait_core(40);
    word = 'x;
    for (int i = size; i < strip_log.size(); i++) begin
      if (strip_log[i][32*LANES+2:32*LANES] == 3'b011) begin
        word = strip_log[i][31:0];
      end
    end
    if ($isunknown(word)) begin
      fail("no status beat came");
      word = '0;
    end
  endtask

  // Reset of one domain at the given sample of a transmit's first group, then
  // silence until the next beat with bit 1
  task automatic strip_reset_in_first_group(input bit core);
    int group_base;
    int at;
    group_base = 200 + (core ? 0 : 10);
    fork
      strip_group(group_base, 1024, 1'b1);
      begin
        if (core) begin
          // The first sample taken after the reset is sample 500
          repeat (483) @(negedge clk_core);
          strip_core_pin_n = 1'b0;
          repeat (16) @(negedge clk_core);
          strip_core_pin_n = 1'b1;
        end else begin
          // The write side leaves its reset just before sample 500
          repeat (498) @(negedge clk_core);
          strip_sc_pin_n = 1'b0;
          repeat (5) @(negedge clk_sc);
          strip_sc_pin_n = 1'b1;
        end
        wait_core(6);
        strip_log.delete();
      end
    join
    strip_group(group_base + 1, 64, 1'b0);
    wait_core(100);
    if (strip_log.size() != 0) begin
      fail($sformatf("%s reset: %0d beats before the next transmit, the first %h", core ? "core" : "clk_sc", strip_log.size(), strip_log[0]));
    end
    strip_log.delete();
    strip_group(group_base + 2, 64, 1'b1);
    wait_core(100);
    at = 0;
    check_strip_group(core ? "core reset" : "clk_sc reset", at, group_base + 2, 64, 1'b1, 1'b0);
  endtask

  int clamp_edges = 0;

  // Times of the last rail and clamp falls
  realtime rail_fall_time = -1.0;
  realtime clamp_fall_time = -2.0;

  always @(negedge strip_power_good) begin
    rail_fall_time = $realtime;
  end

  always @(negedge strip_open) begin
    clamp_fall_time = $realtime;
  end

  task automatic strip_tests();
    int         at;
    int         cut;
    logic [31:0] word;

    strip_log.delete();
    wait_core(10);
    strip_core_pin_n = 1'b1;
    strip_sc_pin_n = 1'b1;
    wait_core(10);

    // Power up and load every phase, FUNCTIONAL at the next boundary
    strip_config(ADDR_CONTROL, 16'd1);
    wait_core(10);
    if (!strip_power_en) begin
      fail("strip: no dp_power_en");
    end
    strip_power_good = 1'b1;
    wait_core(30);
    if (strip_state != STATE_LOADING) begin
      fail($sformatf("strip: state %0d after power-up", strip_state));
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        strip_config(16'h0100 + 16'(4 * p + j), 16'(p));
      end
    end
    wait_core(120);
    if (strip_state != STATE_FUNCTIONAL || !strip_open || !strip_func_select) begin
      fail($sformatf("strip: state %0d open %b select %b after loading", strip_state, strip_open, strip_func_select));
    end

    // Rail fault inside the second group: clamps closed by the pin, the open
    // flop cleared within four edges, the open line gets its end, and nothing
    // more until the next transmit
    strip_log.delete();
    strip_group(1, 128, 1'b1);
    fork
      strip_group(2, 128, 1'b0);
      begin
        repeat (100) @(posedge clk_core);
        #1.7;
        strip_power_good = 1'b0;

        // The pin closes the clamps in the same time step, with no clock edge
        #0.1;
        if (clamp_fall_time != rail_fall_time || strip_open !== 1'b0) begin
          fail($sformatf("clamps closed at %0t, the rail fell at %0t", clamp_fall_time, rail_fall_time));
        end
        if ({strip_dp_txfirst, strip_dp_last, strip_dp_valid, strip_dp_data} !== '0) begin
          fail("datapath outputs pass the clamps after the rail fell");
        end

        clamp_edges = 0;
        do begin
          @(posedge clk_core);
          #0.1;
          clamp_edges++;
        end while (u_strip_ingress.u_power_ctrl.open_q && clamp_edges < 10);
        if (clamp_edges > 4) begin
          fail($sformatf("open flop cleared %0d edges after the rail fell", clamp_edges));
        end
      end
    join
    wait_core(100);
    strip_group(3, 64, 1'b0);
    wait_core(20);
    strip_group(4, 64, 1'b1);
    wait_core(120);

    at = 0;
    check_strip_group("fault, first group", at, 1, 128, 1'b1, 1'b1);
    if (at < strip_log.size() && strip_log[at][32*LANES+2:32*LANES] == 3'b011) begin
      at++;
    end else begin
      fail("fault: no POWERED_UP status beat after the first group");
    end
    cut = 0;
    while (at < strip_log.size() && strip_log[at] == strip_beat(2, cut, 1'b0, 1'b0, 1'b1)) begin
      at++;
      cut++;
    end
    if (cut == 0) begin
      fail("fault: the cut group wrote nothing");
    end
    if (at >= strip_log.size() || strip_log[at] != line_end_beat(1'b0)) begin
      fail($sformatf("fault: no line end after %0d beats of the cut group", cut));
    end else begin
      at++;
    end
    check_strip_group("fault, next transmit", at, 4, 64, 1'b1, 1'b0);
    if (at < strip_log.size() && strip_log[at][32*LANES+2:32*LANES] == 3'b011 && strip_log[at][4] && strip_log[at][11]) begin
      at++;
    end else begin
      fail("fault: no status beat with RAIL_FAULT and POWERED_DOWN");
    end
    if (at != strip_log.size()) begin
      fail($sformatf("fault: %0d beats more than expected, the first %h", strip_log.size() - at, strip_log[at]));
    end
    if (strip_state != STATE_OFF) begin
      fail("fault: state not OFF");
    end

    // A reset ending at sample 500 of a transmit's first group
    strip_reset_in_first_group(1'b1);
    strip_reset_in_first_group(1'b0);

    // Lines of any length up to 1,024 are legal, 1,025 sets LENGTH_ERROR
    strip_group(300, 1, 1'b0);
    strip_group(301, 33, 1'b0);
    strip_group(302, 1000, 1'b0);
    strip_group(303, 1024, 1'b0);
    wait_core(20);
    strip_status(word);
    if (word[6] || word[5]) begin
      fail($sformatf("LENGTH_ERROR or FRAME_ERROR on legal lengths, status %h", word));
    end
    strip_group(304, 1025, 1'b0);
    wait_core(20);
    strip_status(word);
    if (!word[6]) begin
      fail($sformatf("no LENGTH_ERROR on 1,025 beats, status %h", word));
    end
  endtask

  initial begin
    void'($value$plusargs("inject_error=%d", inject_error));

    // Reset both sides
    repeat (20) @(negedge clk_core);
    rst_core_pin_n = 1'b1;
    rst_sc_pin_n = 1'b1;
    power_rst_n = 1'b1;
    wait_core(10);

    // A group before any transmit start is not written
    send_group(64, 1'b0, 1'b0, 1'b0);
    wait_core(20);
    if (received != 0) begin
      fail("beats written before the first transmit");
    end

    // Normal traffic with random ready and a status request between groups
    ready_mode = 2;
    send_group(64, 1'b1, 1'b1, 1'b0);
    send_group(96, 1'b0, 1'b1, 1'b0);
    wait_core(10);
    request_status(32'h0500_0201);
    send_group(32, 1'b0, 1'b1, 1'b0);
    drain(2000);

    // Full rate with a ready reader loses nothing
    ready_mode = 1;
    send_group(1024, 1'b0, 1'b1, 1'b0);
    send_group(1024, 1'b0, 1'b1, 1'b0);
    drain(2000);

    // Overflow with a stalled reader, the group keeps its last beat
    ready_mode = 0;
    send_group(600, 1'b0, 1'b1, 1'b1);
    wait_core(20);
    request_status(32'h0501_0209);
    ready_mode = 1;
    drain(4000);
    if (received < 300) begin
      fail("too few beats");
    end

    // Core reset alone while a beat is presented
    ready_mode = 0;
    send_group(32, 1'b0, 1'b1, 1'b0);
    wait_core(20);
    @(negedge clk_core);
    rst_core_pin_n = 1'b0;
    wait_core(16);
    rst_core_pin_n = 1'b1;
    wait_core(5);
    if (!m_axis_tvalid) begin
      fail("tvalid fell under the core reset");
    end
    // Only the presented beat survives
    while (expected.size() > 1) begin
      void'(expected.pop_back());
      void'(expected_group.pop_back());
    end
    ready_mode = 2;
    send_group(32, 1'b0, 1'b0, 1'b0);
    send_group(64, 1'b1, 1'b1, 1'b0);
    drain(2000);

    // Clock-sc reset alone drops everything and waits for a transmit
    ready_mode = 0;
    send_group(64, 1'b0, 1'b1, 1'b0);
    wait_core(10);
    @(negedge clk_sc);
    rst_sc_pin_n = 1'b0;
    repeat (2) @(negedge clk_sc);
    if (m_axis_tvalid) begin
      fail("tvalid stayed up under the clk_sc reset");
    end
    expected.delete();
    expected_group.delete();
    repeat (4) @(negedge clk_sc);
    rst_sc_pin_n = 1'b1;
    wait_core(5);
    ready_mode = 1;
    send_group(32, 1'b0, 1'b0, 1'b0);
    send_group(32, 1'b1, 1'b1, 1'b0);
    drain(2000);

    // Resync waits for the next transmit too
    @(negedge clk_core);
    resync = 1'b1;
    @(negedge clk_core);
    resync = 1'b0;
    send_group(32, 1'b0, 1'b0, 1'b0);
    send_group(32, 1'b1, 1'b1, 1'b0);
    drain(2000);

    // Two groups lost in a row under a stalled reader leave two line ends in
    // order, the second keeping its transmit mark, and the status beat waits
    ready_mode = 0;
    send_group(300, 1'b0, 1'b1, 1'b1);
    send_group(64, 1'b0, 1'b0, 1'b0);
    expect_line_end(1'b0);
    send_group(64, 1'b1, 1'b0, 1'b0);
    expect_line_end(1'b1);
    wait_core(20);
    request_status(32'h0503_0209);
    wait_core(200);
    ready_mode = 1;
    drain(4000);
    send_group(32, 1'b0, 1'b1, 1'b0);
    drain(2000);

    // Sixteen line ends are kept and the 17th and 18th are lost
    ready_mode = 0;
    send_group(300, 1'b0, 1'b1, 1'b1);
    for (int g = 0; g < 18; g++) begin
      send_group(1, (g == 3), 1'b0, 1'b0);
      if (g < 16) begin
        expect_line_end(g == 3);
      end
    end
    wait_core(20);
    request_status(32'h0513_0209);
    wait_core(200);
    ready_mode = 1;
    drain(4000);
    send_group(32, 1'b0, 1'b1, 1'b0);
    drain(2000);

    // A fault that cuts an open line ends it with a line end, then nothing is
    // written until the next transmit's first beat
    begin
      int received_before;
      received_before = received;
      short_group[group_number + 1] = 1'b1;
      for (int i = 0; i < 63; i++) begin
        expected.push_back(data_beat(sample_word(group_number + 1, i), 1'b0, (i == 0)));
        expected_group.push_back(group_number + 1);
      end
      expected.push_back(line_end_beat(1'b0));
      expected_group.push_back(group_number + 1);
      fork
        send_group(64, 1'b1, 1'b0, 1'b0);
        begin
          wait_core(30);
          @(negedge clk_core);
          resync = 1'b1;
          @(negedge clk_core);
          resync = 1'b0;
        end
      join
      send_group(32, 1'b0, 1'b0, 1'b0);
      send_group(32, 1'b1, 1'b1, 1'b0);
      drain(2000);
      if (received - received_before < 32 + 2) begin
        fail("the cut line lost its written beats");
      end
    end

    // Power controller: up, load, functional, down, then a rail fault
    power_up_and_load();
    check_power_down(1'b0);
    power_up_and_load();
    check_power_down(1'b1);
    if (faults != 1) begin
      fail($sformatf("%0d fault pulses, expected 1", faults));
    end

    // Always-on strip
    strip_tests();

    if (errors == 0) begin
      $display("PASS aon_tb: %0d beats checked, open flop cleared %0d edges after the rail fell", received, clamp_edges);
      $finish;
    end else begin
      $fatal(1, "FAIL aon_tb: %0d misses", errors);
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL aon_tb: time-out");
  end

endmodule
