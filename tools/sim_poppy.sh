#!/usr/bin/env bash
# Runs every testbench entry of design.json in Poppy, four-state.
# Usage: tools/sim_poppy.sh [SEED] [PLUSARGS FILTER]
set -euo pipefail
cd "$(dirname "$0")/.."

seed="${1:-1}"
filter="${2:-}"
work=build/poppy
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 - "$sram" "$cells" > "$work/files.f" <<'PYTHON'
import json, sys
sram, cells = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
print("-DFUNCTIONAL")
print("--timescale 1ns/1ps")
print("-v " + cells + "/sg13g2_udp.v")
print("-v " + cells + "/sg13g2_stdcell.v")
print(sram + "/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
print(sram + "/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in design["macros"]:
    print(sram + "/" + macro + ".v")
for name in design["files"] + design["bench"]["files"]:
    print(name)
PYTHON

# The loop reads from a process substitution, not a pipe, so that its status reaches the exit code
status=0
while read -r plusargs; do
  case "$plusargs" in *"$filter"*) ;; *) continue ;; esac
  log="$work/$(echo "${plusargs#+}" | tr ' +=' '_._').log"
  # shellcheck disable=SC2086
  if poppy sim -f "$work/files.f" --top frc_tb --seed "$seed" $plusargs +period_ns=8.0 > "$log" 2>&1 \
     && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass  $plusargs"
  else
    echo "FAIL  $plusargs (see $log)"
    status=1
  fi
done < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
exit $status
