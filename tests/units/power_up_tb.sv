// Falls of dp_power_good during the power-up count, checked against the interface's power modes
`timescale 1ns / 1ps

module power_up_tb;
  import frc_pkg::*;

  localparam int LANES = 4;

  // Count edges
  // The flag is set at the first clk_core edge after the pin rises and leaves the two-flop synchronizer
  // at the third, so the controller takes its first good cycle at the fourth edge after a rise (S1) and
  // its 16th at the 19th (S16). The clock gate opens at S16 and the reset is released two edges later.
  localparam int SETTLE_CYCLES = 16;
  localparam int FIRST_COUNT_EDGE = 4;
  localparam int CLOCK_EDGE = FIRST_COUNT_EDGE + SETTLE_CYCLES - 1;
  localparam int RELEASE_EDGE = CLOCK_EDGE + 2;

  logic clk = 1'b0;

  always #4.0 clk = ~clk;

  int edges = 0;

  always @(posedge clk) begin
    edges++;
  end

  // Ingress with its power controller, rail flag and synchronizer
  logic                      rst_pin_n = 1'b0;
  logic                      rst_n;
  logic [SAMPLE_W*LANES-1:0] s_axis_tdata = '0;
  logic                      s_axis_tvalid = 1'b0;
  logic                      s_axis_tlast = 1'b0;
  logic [1:0]                s_axis_tuser = '0;
  logic                      dp_power_good;
  logic                      in_valid;
  logic [SAMPLE_W*LANES-1:0] in_data;
  logic [INDEX_W-1:0]        in_index;
  logic                      in_last;
  logic                      in_txfirst;
  logic [INDEX_W-1:0]        in_next_index;
  logic                      coef_valid;
  logic [PHASE_W-1:0]        coef_phase;
  logic [ENTRY_W-1:0]        coef_data;
  logic                      dp_power_en;
  logic                      dp_clock_enable;
  logic                      dp_rst_n;
  logic                      dp_open;
  logic                      func_select;
  logic [1:0]                state;
  logic                      table_full;
  logic                      rail_fault;
  logic                      frame_error;
  logic                      length_error;
  logic [3:0]                reasons;
  logic [7:0]                transmits;
  logic                      status_pending;
  logic                      resync;

  frc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  // No status beat is written, so RAIL_FAULT and the reasons stay set once raised
  frc_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .dp_power_good(dp_power_good),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_index(in_index),
    .in_last(in_last),
    .in_txfirst(in_txfirst),
    .in_next_index(in_next_index),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .coef_data(coef_data),
    .dp_power_en(dp_power_en),
    .dp_clock_enable(dp_clock_enable),
    .dp_rst_n(dp_rst_n),
    .dp_open(dp_open),
    .func_select(func_select),
    .state(state),
    .table_full(table_full),
    .rail_fault(rail_fault),
    .frame_error(frame_error),
    .length_error(length_error),
    .reasons(reasons),
    .transmits(transmits),
    .status_pending(status_pending),
    .resync(resync),
    .status_written(1'b0)
  );

  // Load switch
  // It reports the rail off three cycles after it is opened. A dip is a fall of dp_power_good that the
  // test places on the settle count.
  logic switch_good = 1'b0;
  logic dip = 1'b0;

  assign dp_power_good = switch_good && !dip;

  always @(negedge dp_power_en) begin
    repeat (3) @(negedge clk);
    switch_good = 1'b0;
  end

  // Watch
  int last_rise_edge = 0;
  int clock_after_rise = -1;
  int release_after_rise = -1;
  bit fault_seen = 1'b0;
  logic clock_before = 1'b0;
  logic reset_before = 1'b0;

  always @(posedge dp_power_good) begin
    last_rise_edge = edges;
  end

  always @(negedge clk) begin
    if (dp_clock_enable && !clock_before) begin
      clock_after_rise = edges - last_rise_edge;
    end
    if (dp_rst_n && !reset_before && release_after_rise < 0) begin
      release_after_rise = edges - last_rise_edge;
    end
    if (rail_fault) begin
      fault_seen = 1'b1;
    end
    clock_before = dp_clock_enable;
    reset_before = dp_rst_n;
  end

  int cases = 0;
  int failures = 0;

  task automatic report(input string name, input bit pass, input string detail);
    cases++;
    if (!pass) begin
      failures++;
    end
    $display("%s %s: %s", pass ? "PASS" : "FAIL", name, detail);
  endtask

  task automatic write_control(input logic [15:0] value);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    s_axis_tdata[15:0] = ADDR_CONTROL;
    s_axis_tdata[31:16] = value;
    s_axis_tuser = 2'b01;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
  endtask

  // Power-up from a core reset with one fall of dp_power_good. The fall starts fall_at ns after the
  // count's edge S<fall_edge> and lasts width ns; fall_edge 0 gives a power-up without a fall. A fall
  // before S16 must restart the count, or else raise RAIL_FAULT and power down, so that the datapath never
  // leaves reset on a rail that has not been good for 16 cycles. The controller sees the rail only
  // through the synchronizer, so a clock gate opened at S16 and closed again while the reset is held
  // counts as a restart. A fall after S16 must raise RAIL_FAULT.
  task automatic run_case(input string name, input int fall_edge, input realtime fall_at, input realtime width);
    int rise_edge;
    int waited;
    bit fault_required;
    string outcome;

    fault_required = (fall_edge >= SETTLE_CYCLES);

    // Reset, rail off
    switch_good = 1'b0;
    dip = 1'b0;
    rst_pin_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (4) @(negedge clk);
    clock_after_rise = -1;
    release_after_rise = -1;
    fault_seen = 1'b0;

    // Power-up
    write_control(16'd1);
    waited = 0;
    while (!dp_power_en && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!dp_power_en) begin
      report(name, 1'b0, "no dp_power_en after FUNCTIONAL was set");
      return;
    end
    repeat (4) @(negedge clk);
    switch_good = 1'b1;
    rise_edge = edges;

    if (fall_edge > 0) begin
      wait (edges >= rise_edge + FIRST_COUNT_EDGE + fall_edge - 1);
      #(fall_at);
      dip = 1'b1;
      #(width);
      dip = 1'b0;
    end
    repeat (RELEASE_EDGE + 40) @(negedge clk);

    // Outcome
    if (fault_seen) begin
      if (fall_edge == 0) begin
        report(name, 1'b0, "RAIL_FAULT with no fall of dp_power_good");
      end else if (state != STATE_OFF || dp_power_en || dp_clock_enable || dp_rst_n) begin
        report(name, 1'b0, $sformatf("RAIL_FAULT, but state %0d, dp_power_en %b, clock gate %b, reset_n %b 40 cycles on",
          state, dp_power_en, dp_clock_enable, dp_rst_n));
      end else begin
        report(name, 1'b1, "RAIL_FAULT, and the power-down reached OFF");
      end
    end else begin
      if (release_after_rise < 0) begin
        outcome = "no RAIL_FAULT, and the datapath never left reset";
      end else begin
        outcome = $sformatf("no RAIL_FAULT, clock gate opened %0d and reset released %0d edges after the last rise of dp_power_good",
          clock_after_rise, release_after_rise);
      end
      if (fault_required) begin
        report(name, 1'b0, {outcome, ", RAIL_FAULT required"});
      end else if (release_after_rise != RELEASE_EDGE || clock_after_rise != CLOCK_EDGE) begin
        report(name, 1'b0, $sformatf("%s, %0d and %0d required", outcome, CLOCK_EDGE, RELEASE_EDGE));
      end else if (state != STATE_LOADING || !reasons[REASON_POWERED_UP]) begin
        report(name, 1'b0, $sformatf("%s, but state %0d and POWERED_UP %b", outcome, state, reasons[REASON_POWERED_UP]));
      end else begin
        report(name, 1'b1, outcome);
      end
    end
  endtask

  // Early falls, falls in the count's last cycles, and one after it
  initial begin
    run_case("no fall", 0, 0.0, 0.0);
    run_case("fall inside (S1,S2)", 1, 2.0, 3.0);
    run_case("fall from (S8,S9) to (S10,S11)", 8, 2.0, 20.0);
    run_case("fall inside (S13,S14)", 13, 2.0, 3.0);
    run_case("fall spanning S14", 13, 2.0, 12.0);
    run_case("fall inside (S14,S15)", 14, 2.0, 3.0);
    run_case("fall spanning S15", 14, 2.0, 12.0);
    run_case("fall inside (S15,S16)", 15, 2.0, 3.0);
    run_case("fall spanning S16", 15, 2.0, 12.0);
    run_case("fall inside (S16,S17)", 16, 2.0, 3.0);

    if (failures == 0) begin
      $display("VERDICT PASS: %0d of %0d cases pass", cases, cases);
      $finish;
    end else begin
      $display("VERDICT FAIL: %0d of %0d cases fail", failures, cases);
      $fatal(1, "power_up_tb failed");
    end
  end

  initial begin
    #200us;
    $fatal(1, "power_up_tb: time-out");
  end

endmodule
