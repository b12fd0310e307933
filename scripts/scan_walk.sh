#!/usr/bin/env bash
# Walking-one shift simulation of the final netlist's scan chains
# scripts/scan_walk.sh, with SOURCE=DIR to copy the layout from another build folder, JOBS=N for the build,
# or with NETLIST=FILE and CHAINS=FILE to simulate a netlist copy as it is
set -euo pipefail
cd "$(dirname "$0")/.."

source_dir=${SOURCE:-build/frc}
work=${WORK:-build/scan_walk}
jobs=${JOBS:-4}
seed=${SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

mkdir -p "$work/input"

# Inputs copied first, so a rebuild of the layout meanwhile does not change them
if [ -z "${NETLIST:-}" ]; then
  cp "$source_dir/final.def" "$source_dir/scan_chains.txt" "$work/input/"
  DEF="$work/input/final.def" VERILOG="$work/frc.v" openroad -no_init -exit scripts/scan_walk_netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
  netlist=$work/frc.v
  chains=$work/input/scan_chains.txt
else
  netlist=$NETLIST
  chains=${CHAINS:-$work/input/scan_chains.txt}
fi
echo "scan_walk: netlist $netlist, chains $chains"
grep '^# chain' "$chains"

# Cell models from Liberty, SRAMs as stubs
# The scan flops and the clock gate are modelled by hand in tests/scan/cells.
stubs=()
for sram in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist; do
  stubs+=(--stub "$kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib")
done
rm -rf "$work/cells"
python3 scripts/liberty_models.py "$work/cells" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "${stubs[@]}"

# Every scan flop's output by instance name, for the order check
python3 scripts/scan_flop_refs.py "$netlist" "$work/scan_flops.svh" "$work/scan_flops.txt"

# Build
rm -rf "$work/obj"
verilator --binary --timing -j "$jobs" --Mdir "$work/obj" --top-module scan_walk_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique \
  -y tests/scan/cells -y "$work/cells" +libext+.v +incdir+"$work" \
  "$netlist" tests/scan/scan_walk_tb.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
built=$SECONDS
echo "scan_walk: built in $((built - start)) s"

# Run from random flop values
status=0
"$work/obj/Vscan_walk_tb" +flops="$work/scan_flops.txt" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 \
  | tee "$work/run.log" || status=$?
echo "scan_walk: simulated in $((SECONDS - built)) s, $((SECONDS - start)) s in all"

# Only a full count of passes with no failure passes
if [ "$status" -ne 0 ] || ! grep -Eq '^12 passed, 0 failed$' "$work/run.log"; then
  echo "scan_walk: FAIL"
  exit 1
fi
echo "scan_walk: PASS"
