#!/bin/sh
# Builds and runs the always-on unit test. Extra arguments go to the simulation,
# for example +inject_error=1 or +inject_error=2 to see a check fail.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/units_aon"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-EOFNEWLINE -Wno-WIDTHTRUNC \
  -DFUNCTIONAL --top-module aon_tb -Mdir "$build/obj" -o aon_tb \
  "$root/rtl/frc_pkg.sv" \
  "$root/rtl/frc_sync.sv" \
  "$root/rtl/frc_clock_gate.sv" \
  "$root/rtl/frc_reset_sync.sv" \
  "$root/rtl/frc_sram_outbuf.sv" \
  "$root/rtl/frc_marker_array.sv" \
  "$root/rtl/frc_egress_read.sv" \
  "$root/rtl/frc_egress.sv" \
  "$root/rtl/frc_power_ctrl.sv" \
  "$root/rtl/frc_ingress.sv" \
  "$root/rtl/frc_bypass.sv" \
  "$root/rtl/frc_clamp_gate.sv" \
  "$root/rtl/frc_clamp.sv" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/units/aon_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/aon_tb" "$@"
