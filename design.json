{
  "top": "frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/frc.sv",
    "rtl/frc_bypass.sv",
    "rtl/frc_clamp.sv",
    "rtl/frc_clamp_gate.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_coef_commit.sv",
    "rtl/frc_corr.sv",
    "rtl/frc_dp.sv",
    "rtl/frc_egress.sv",
    "rtl/frc_egress_read.sv",
    "rtl/frc_ingress.sv",
    "rtl/frc_linebuf.sv",
    "rtl/frc_marker_array.sv",
    "rtl/frc_peakfit.sv",
    "rtl/frc_power_ctrl.sv",
    "rtl/frc_reset_sync.sv",
    "rtl/frc_sram_coef.sv",
    "rtl/frc_sram_delay.sv",
    "rtl/frc_sram_outbuf.sv",
    "rtl/frc_sram_prev.sv",
    "rtl/frc_sync.sv",
    "rtl/frc_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_sc",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frc_tb",
    "files": [
      "tb/frc_model.sv",
      "tb/frc_events.sv",
      "tb/frc_group.sv",
      "tb/frc_rail.sv",
      "tb/frc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=overflow +seed=4",
      "+test=reload +seed=5",
      "+test=power +seed=6",
      "+test=resets +seed=7",
      "+test=minimum_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=minimum_resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=minimum_resets +seed=10 +verilator+rand+reset+1",
      "+test=minimum_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+27",
      "+test=cases +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/frc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transmit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
