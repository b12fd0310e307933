module frc
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [SAMPLE_W*LANES-1:0] s_axis_tdata,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tlast,
  input  logic [1:0]                s_axis_tuser,

  input  logic                      clk_sc,
  input  logic                      rst_sc_n,
  output logic [32*LANES-1:0]       m_axis_tdata,
  output logic                      m_axis_tvalid,
  output logic                      m_axis_tlast,
  output logic [1:0]                m_axis_tuser,
  input  logic                      m_axis_tready,

  output logic                      dp_power_en,
  input  logic                      dp_power_good,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [11:0]               scan_in,
  output logic [11:0]               scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic sc_rst_n;

  frc_reset_sync u_rst_core_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  frc_reset_sync u_rst_sc_sync (
    .clk(clk_sc),
    .rst_n(rst_sc_n),
    .test_mode(test_mode),
    .rst_sync_n(sc_rst_n)
  );

  // Ingress
  logic                      in_valid;
  logic [SAMPLE_W*LANES-1:0] in_data;
  logic [INDEX_W-1:0]        in_index;
  logic                      in_last;
  logic                      in_txfirst;
  logic [INDEX_W-1:0]        in_next_index;
  logic                      coef_valid;
  logic [PHASE_W-1:0]        coef_phase;
  logic [ENTRY_W-1:0]        coef_data;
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
  logic                      status_written;

  frc_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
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
    .status_written(status_written)
  );

  // Bypass
  logic                      by_valid;
  logic [SAMPLE_W*LANES-1:0] by_data;
  logic                      by_last;
  logic                      by_txfirst;

  frc_bypass #(
    .LANES(LANES)
  ) u_bypass (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_index(in_index),
    .in_last(in_last),
    .in_txfirst(in_txfirst),
    .by_valid(by_valid),
    .by_data(by_data),
    .by_last(by_last),
    .by_txfirst(by_txfirst)
  );

  // Switched region
  logic                dp_clk;
  logic                out_valid;
  logic [32*LANES-1:0] out_data;
  logic                out_last;
  logic                out_txfirst;

  frc_clock_gate u_cg_dp (
    .clk(clk_core),
    .enable(dp_clock_enable),
    .test_enable(scan_en),
    .gclk(dp_clk)
  );

  frc_dp #(
    .LANES(LANES)
  ) u_dp (
    .clk(dp_clk),
    .rst_n(dp_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_index(in_index),
    .in_last(in_last),
    .in_txfirst(in_txfirst),
    .in_next_index(in_next_index),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .coef_data(coef_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_txfirst(out_txfirst)
  );

  // Clamps
  logic                clamped_valid;
  logic [32*LANES-1:0] clamped_data;
  logic                clamped_last;
  logic                clamped_txfirst;

  frc_clamp #(
    .LANES(LANES)
  ) u_clamp (
    .open(dp_open),
    .dp_valid(out_valid),
    .dp_data(out_data),
    .dp_last(out_last),
    .dp_txfirst(out_txfirst),
    .clamped_valid(clamped_valid),
    .clamped_data(clamped_data),
    .clamped_last(clamped_last),
    .clamped_txfirst(clamped_txfirst)
  );

  // Egress
  frc_egress #(
    .LANES(LANES)
  ) u_egress (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rst_core_pin_n(rst_core_n),
    .clk_sc(clk_sc),
    .rst_sc_n(sc_rst_n),
    .rst_sc_pin_n(rst_sc_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .func_select(func_select),
    .by_valid(by_valid),
    .by_data(by_data),
    .by_last(by_last),
    .by_txfirst(by_txfirst),
    .dp_valid(clamped_valid),
    .dp_data(clamped_data),
    .dp_last(clamped_last),
    .dp_txfirst(clamped_txfirst),
    .state(state),
    .table_full(table_full),
    .rail_fault(rail_fault),
    .frame_error(frame_error),
    .length_error(length_error),
    .reasons(reasons),
    .transmits(transmits),
    .status_pending(status_pending),
    .resync(resync),
    .status_written(status_written),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

endmodule
