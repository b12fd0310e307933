#!/bin/sh
# Unit test of the switched region. Extra arguments go to the simulation,
# for example +inject_error=1 to see the check fail, or +seed=N.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/units_dp"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-EOFNEWLINE \
  -DFUNCTIONAL --top-module dp_tb -Mdir "$build/obj" -o dp_tb \
  rtl/frc_pkg.sv \
  tb/frc_model.sv \
  tests/scan/cells/sg13g2_slgcp_1.v \
  rtl/frc_clock_gate.sv \
  rtl/frc_sram_delay.sv \
  rtl/frc_sram_prev.sv \
  rtl/frc_sram_coef.sv \
  rtl/frc_linebuf.sv \
  rtl/frc_corr.sv \
  rtl/frc_peakfit.sv \
  rtl/frc_warp.sv \
  rtl/frc_coef_commit.sv \
  rtl/frc_dp.sv \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/units/dp_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "dp_tb FAIL: build"
  exit 1
}

"$build/obj/dp_tb" "$@" > "$build/run.log" 2>&1 || true
tail -n 30 "$build/run.log"
grep -q "^dp_tb PASS" "$build/run.log"
