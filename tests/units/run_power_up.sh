#!/bin/sh
# Builds and runs the power-up count test on an RTL folder, release 1.1's copy unless one is given.
# Usage: tests/units/run_power_up.sh [RTL_FOLDER [SIMULATION_ARGUMENTS]]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/build/frc_eco/src/rtl}
[ $# -gt 0 ] && shift
build="$root/build/units_power_up"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

if [ ! -d "$rtl" ]; then
  echo "run_power_up: no RTL folder $rtl (make eco-src makes release 1.1's)"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-EOFNEWLINE -Wno-WIDTHTRUNC \
  -DFUNCTIONAL --top-module power_up_tb -Mdir "$build/obj" -o power_up_tb \
  "$rtl/frc_pkg.sv" \
  "$rtl/frc_sync.sv" \
  "$rtl/frc_clock_gate.sv" \
  "$rtl/frc_reset_sync.sv" \
  "$rtl/frc_rail_flag.sv" \
  "$rtl/frc_power_ctrl.sv" \
  "$rtl/frc_ingress.sv" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  "$root/tests/units/power_up_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/power_up_tb" "$@"
