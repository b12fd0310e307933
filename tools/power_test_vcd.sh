#!/usr/bin/env bash
# Port VCD of the bench's workload run on a design.json's RTL, for the layout's power test
# Usage: tools/power_test_vcd.sh DESIGN_JSON WORK
set -euo pipefail
design=$1
work=$2
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 - "$design" "$sram" "$cells" > "$work/files.f" <<'PYTHON'
import json, os, sys
design, sram, cells = json.load(open(sys.argv[1])), sys.argv[2], sys.argv[3]
print("-DFUNCTIONAL")
print("--timescale 1ns/1ps")
print("-v " + cells + "/sg13g2_udp.v")
print("-v " + cells + "/sg13g2_stdcell.v")
print(sram + "/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
print(sram + "/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in design["macros"]:
    print(sram + "/" + macro + ".v")
for name in design["files"] + design["bench"]["files"]:
    print(os.path.abspath(name))
PYTHON

ports=$(realpath flow/frc_3/workload_ports.sv)
cd "$work"
poppy sim -f files.f "$ports" --top frc_tb --top frc_workload_ports --seed 1 +test=workload +seed=1 +period_ns=8.0 \
  > workload.log 2>&1 || { tail -20 workload.log; exit 1; }
[ "$(grep '^BENCH' workload.log | tail -n 1)" = "BENCH PASS" ] || { tail -20 workload.log; exit 1; }
test -s workload_ports.vcd
