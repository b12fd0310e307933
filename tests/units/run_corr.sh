#!/bin/sh
# Unit test of the correlator and peak fit, seed as the first argument
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/units_corr"
seed=${1:-1}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-TICKCOUNT -Wno-SYNCASYNCNET \
  --Mdir "$build" --top-module corr_tb -o corr_tb \
  rtl/frc_pkg.sv tests/scan/cells/sg13g2_slgcp_1.v rtl/frc_clock_gate.sv rtl/frc_corr.sv rtl/frc_peakfit.sv tests/units/corr_tb.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "corr_tb FAIL: build"
  exit 1
}
if "$build/corr_tb" +verilator+seed+"$seed"; then
  exit 0
fi
echo "corr_tb FAIL: seed $seed"
exit 1
