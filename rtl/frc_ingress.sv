// Input register, configuration registers, transmit tracking and status
// reasons. Every input beat is captured, data beats go on to the datapath and
// bypass, and configuration beats are decoded in the following cycle. The end
// of a transmit is delayed to match the output latency of the selected stream,
// so its status beat lands behind the transmit's last data beat.
module frc_ingress
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  input  logic [SAMPLE_W*LANES-1:0] s_axis_tdata,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tlast,
  input  logic [1:0]                s_axis_tuser,
  input  logic                      dp_power_good,

  output logic                      in_valid,
  output logic [SAMPLE_W*LANES-1:0] in_data,
  output logic [INDEX_W-1:0]        in_index,
  output logic                      in_last,
  output logic                      in_txfirst,
  output logic [INDEX_W-1:0]        in_next_index,

  output logic                      coef_valid,
  output logic [PHASE_W-1:0]        coef_phase,
  output logic [ENTRY_W-1:0]        coef_data,

  output logic                      dp_power_en,
  output logic                      dp_clock_enable,
  output logic                      dp_rst_n,
  output logic                      dp_open,
  output logic                      func_select,

  output logic [1:0]                state,
  output logic                      table_full,
  output logic                      rail_fault,
  output logic                      frame_error,
  output logic                      length_error,
  output logic [3:0]                reasons,
  output logic [7:0]                transmits,
  output logic                      status_pending,
  output logic                      resync,
  input  logic                      status_written
);

  // Functional stream reaches the buffer write 72 edges after capture, bypass 3
  localparam int END_DELAY_FUNCTIONAL = 71;
  localparam int END_DELAY_BYPASS = 2;

  logic data_beat;
  logic config_beat;
  logic group_open_q;
  logic first_beat;
  logic config_q;

  // Input register
  assign data_beat = s_axis_tvalid && !s_axis_tuser[0];
  assign config_beat = s_axis_tvalid && s_axis_tuser[0];
  assign first_beat = !group_open_q;

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      in_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_index <= '0;
      in_last <= 1'b0;
      in_txfirst <= 1'b0;
      in_next_index <= '0;
      group_open_q <= 1'b0;
      config_q <= 1'b0;
    end else begin
      in_valid <= data_beat;
      config_q <= config_beat;
      if (data_beat) begin
        in_index <= in_next_index;
        in_last <= s_axis_tlast;
        group_open_q <= !s_axis_tlast;
        if (first_beat) begin
          in_txfirst <= s_axis_tuser[1];
        end
        if (s_axis_tlast) begin
          in_next_index <= '0;
        end else begin
          in_next_index <= in_next_index + INDEX_W'(1);
        end
      end
    end
  end

  // Group framing checks
  logic frame_broken_q;
  logic too_long_q;
  logic frame_event;
  logic length_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_broken_q <= 1'b0;
      too_long_q <= 1'b0;
      frame_event <= 1'b0;
      length_event <= 1'b0;
    end else begin
      frame_event <= 1'b0;
      length_event <= 1'b0;

      if (group_open_q && !data_beat && !frame_broken_q) begin
        frame_event <= 1'b1;
      end

      if (data_beat && s_axis_tlast) begin
        frame_broken_q <= 1'b0;
      end else if (group_open_q && !data_beat) begin
        frame_broken_q <= 1'b1;
      end

      if (data_beat) begin
        if (s_axis_tlast) begin
          too_long_q <= 1'b0;
          if (too_long_q) begin
            length_event <= 1'b1;
          end
        end else if (in_next_index == INDEX_W'(MAX_LINE - 1)) begin
          too_long_q <= 1'b1;
        end
      end
    end
  end

  // Configuration decode, one cycle after capture
  logic [15:0] config_address;
  logic [15:0] config_value;
  logic        write_control;
  logic        write_groups;
  logic        write_status;
  logic        write_tap;
  logic [1:0]  tap_index;

  assign config_address = in_data[15:0];
  assign config_value = in_data[31:16];
  assign write_control = config_q && (config_address == ADDR_CONTROL);
  assign write_groups = config_q && (config_address == ADDR_GROUPS);
  assign write_status = config_q && (config_address == ADDR_STATUS);
  assign write_tap = config_q && (config_address[15:8] == ADDR_TAP_PAGE);
  assign tap_index = config_address[1:0];

  logic       functional_q;
  logic [7:0] groups_q;
  logic       fault;
  logic       writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_q <= 1'b0;
    end else if (fault) begin
      // A rail fault wins over a CONTROL write in the same cycle
      functional_q <= 1'b0;
    end else if (write_control) begin
      functional_q <= config_value[0];
    end
  end

  // GROUPS register
  logic clk_groups;

  frc_clock_gate u_cg_groups (
    .clk(clk),
    .enable(write_groups),
    .test_enable(scan_en),
    .gclk(clk_groups)
  );

  always_ff @(posedge clk_groups or negedge rst_n) begin
    if (!rst_n) begin
      groups_q <= GROUPS_RESET;
    end else begin
      groups_q <= config_value[7:0];
    end
  end

  // Coefficient staging, one bank per tap
  logic [3*TAP_W-1:0] staging_q;
  logic [2:0]         staging_enable;
  logic [2:0]         clk_staging;

  for (genvar J = 0; J < 3; J++) begin : g_staging
    logic [TAP_W-1:0] tap_q;

    assign staging_enable[J] = write_tap && (tap_index == 2'(J));

    frc_clock_gate u_cg_staging (
      .clk(clk),
      .enable(staging_enable[J]),
      .test_enable(scan_en),
      .gclk(clk_staging[J])
    );

    always_ff @(posedge clk_staging[J]) begin
      tap_q <= config_value;
    end

    assign staging_q[TAP_W*J+TAP_W-1:TAP_W*J] = tap_q;
  end

  // Commit source, loaded by the tap 3 beat
  logic commit_enable;
  logic clk_commit;

  assign commit_enable = write_tap && (tap_index == 2'd3);

  frc_clock_gate u_cg_commit (
    .clk(clk),
    .enable(commit_enable),
    .test_enable(scan_en),
    .gclk(clk_commit)
  );

  always_ff @(posedge clk_commit) begin
    coef_phase <= config_address[7:2];
    coef_data <= {config_value, staging_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= commit_enable && writable;
    end
  end

  // Transmit tracking
  logic       transmit_q;
  logic [7:0] group_count_q;
  logic [7:0] group_base;
  logic       starts_transmit;
  logic       end_event;
  logic [6:0] quiet_q;
  logic       boundary;
  logic       group_end;
  logic       last_group;
  logic       count_enable;
  logic       clk_group_count;

  assign starts_transmit = in_valid && in_txfirst && (in_index == '0);
  assign group_base = starts_transmit ? 8'd0 : group_count_q;
  assign group_end = in_valid && in_last && (transmit_q || starts_transmit);

  // GROUPS of 0 stands for 256 and matches when the count wraps
  assign last_group = (group_base + 8'd1 == groups_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_q <= 1'b0;
      end_event <= 1'b0;
    end else begin
      end_event <= group_end && last_group;
      if (group_end && last_group) begin
        transmit_q <= 1'b0;
      end else if (starts_transmit) begin
        transmit_q <= 1'b1;
      end
    end
  end

  // Group count, cleared by a transmit's first beat and counted at each
  // group's end short of the last
  assign count_enable = starts_transmit || (group_end && !last_group);

  frc_clock_gate u_cg_group_count (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gclk(clk_group_count)
  );

  always_ff @(posedge clk_group_count or negedge rst_n) begin
    if (!rst_n) begin
      group_count_q <= '0;
    end else if (group_end && !last_group) begin
      group_count_q <= group_base + 8'd1;
    end else begin
      group_count_q <= '0;
    end
  end

  // Quiet cycles, saturating, full after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 7'(BOUNDARY_QUIET);
    end else if (in_valid) begin
      quiet_q <= '0;
    end else if (quiet_q != 7'(BOUNDARY_QUIET)) begin
      quiet_q <= quiet_q + 7'd1;
    end
  end

  assign boundary = !transmit_q && (quiet_q == 7'(BOUNDARY_QUIET));

  // End of transmit delayed to the buffer write of its last beat
  logic [END_DELAY_FUNCTIONAL-1:0] end_delay_q;
  logic                            end_written;
  logic                            delay_enable;
  logic                            clk_end_delay;

  // The line only shifts zeros between transmit ends, so it is clocked
  // only while it holds an end or takes one
  assign delay_enable = end_event || (|end_delay_q);

  frc_clock_gate u_cg_end_delay (
    .clk(clk),
    .enable(delay_enable),
    .test_enable(scan_en),
    .gclk(clk_end_delay)
  );

  always_ff @(posedge clk_end_delay or negedge rst_n) begin
    if (!rst_n) begin
      end_delay_q <= '0;
    end else begin
      end_delay_q <= {end_delay_q[END_DELAY_FUNCTIONAL-2:0], end_event};
    end
  end

  assign end_written = func_select ? end_delay_q[END_DELAY_FUNCTIONAL-1] : end_delay_q[END_DELAY_BYPASS-1];

  // Power controller
  logic power_good_sync;
  logic powered_up;
  logic powered_down;

  frc_sync u_power_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(dp_power_good),
    .q(power_good_sync)
  );

  frc_power_ctrl u_power_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .power_good(power_good_sync),
    .power_good_pin(dp_power_good),
    .request(functional_q),
    .boundary(boundary),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .dp_power_en(dp_power_en),
    .dp_clock_enable(dp_clock_enable),
    .dp_rst_n(dp_rst_n),
    .dp_open(dp_open),
    .func_select(func_select),
    .state(state),
    .writable(writable),
    .table_full(table_full),
    .fault(fault),
    .powered_up(powered_up),
    .powered_down(powered_down)
  );

  // Status reasons and sticky bits, an event in the clearing cycle is kept
  logic [3:0] reason_events;

  assign reason_events[REASON_END] = end_written;
  assign reason_events[REASON_REQUEST] = write_status;
  assign reason_events[REASON_POWERED_UP] = powered_up;
  assign reason_events[REASON_POWERED_DOWN] = powered_down;

  logic status_enable;
  logic clk_status;
  logic clk_transmits;

  assign status_enable = status_written || (|reason_events) || fault || frame_event || length_event;

  frc_clock_gate u_cg_status (
    .clk(clk),
    .enable(status_enable),
    .test_enable(scan_en),
    .gclk(clk_status)
  );

  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      reasons <= '0;
      rail_fault <= 1'b0;
      frame_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      reasons <= (status_written ? 4'd0 : reasons) | reason_events;
      rail_fault <= (rail_fault && !status_written) || fault;
      frame_error <= (frame_error && !status_written) || frame_event;
      length_error <= (length_error && !status_written) || length_event;
    end
  end

  // Transmit count
  frc_clock_gate u_cg_transmits (
    .clk(clk),
    .enable(end_written),
    .test_enable(scan_en),
    .gclk(clk_transmits)
  );

  always_ff @(posedge clk_transmits or negedge rst_n) begin
    if (!rst_n) begin
      transmits <= '0;
    end else begin
      transmits <= transmits + 8'd1;
    end
  end

  assign status_pending = |reasons;

  // Egress must stop in the same cycle that bypass is selected after a fault
  assign resync = fault;

  // The pin closes the clamps at once, and the open flop follows by the fourth
  // edge after a rail fault (two synchronizer edges, the bypass select and the
  // clamp step), so they stay closed when the pin rises again. A pulse of one
  // cycle may be missed, so the pin must read low at the first two edges.
  logic rail_expected;

  assign rail_expected = (state == STATE_LOADING) || (state == STATE_FUNCTIONAL);

  property fault_clamp;
    @(posedge clk) disable iff (!rst_n || test_mode)
      $past(rail_expected, 4) && $past(dp_power_good, 5) && !$past(dp_power_good, 4) && !$past(dp_power_good, 3) |-> !dp_open;
  endproperty

  assert property (fault_clamp);

  // Commit pulses are four beats apart when every phase is sent as four taps
  property commit_spacing;
    @(posedge clk) disable iff (!rst_n)
      coef_valid |-> !$past(coef_valid, 1) && !$past(coef_valid, 2) && !$past(coef_valid, 3);
  endproperty

  assert property (commit_spacing);

endmodule
