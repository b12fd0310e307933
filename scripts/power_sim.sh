#!/usr/bin/env bash
# Power-down and power-up simulation of the final netlist, with the switched region unknown while its rail is off
# scripts/power_sim.sh, or with NETLIST=FILE, DEF=FILE, WORK=DIR, TESTS="planned rail_loss:hold_cycles=5" and
# SOURCES=DIR, the folder that holds the tb/ and tests/ to simulate (a patched copy, for example)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/frc/final.v}
def=${DEF:-build/frc/final.def}
work=${WORK:-build/power}
tests=${TESTS:-planned rail_loss quiet_loading partial_table}
sources=${SOURCES:+${SOURCES%/}/}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

# Inputs copied first, so a rebuild of the layout meanwhile does not change them
mkdir -p "$work/input"
cp "$netlist" "$work/input/frc.v"
cp "$def" "$work/input/frc.def"
echo "power_sim: netlist $netlist, DEF $def, bench from ${SOURCES:-the project root}"

# Cell models from Liberty; flops and the clock gate by hand, SRAMs from the kit's functional models
rm -rf "$work/cells" "$work/gen"
python3 scripts/liberty_models.py "$work/cells" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_files=()
for sram in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist; do
  sram_files+=("$kit/sg13g2_sram/verilog/$sram.v")
done
mkdir -p "$work/srams"
cp "${sram_files[@]}" "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$work/srams/"

# Forces of the switched cells and the lists of clamps and always-on registers
python3 scripts/power_forces.py "$work/input/frc.v" "$work/input/frc.def" "$work/gen" \
  "$work/cells" "${sources}tests/scan/cells" "$work/srams"

{
  for file in "$work"/srams/*.v; do
    echo "-v $file"
  done
  echo "$work/input/frc.v"
  echo "${sources}tb/frc_model.sv"
  echo "${sources}tb/frc_rail.sv"
  echo "${sources}tests/power/power_tb.sv"
} > "$work/files.f"
prepared=$SECONDS
echo "power_sim: prepared in $((prepared - start)) s"

status=0
# A run is a test name, with plusargs after a colon (rail_loss:hold_cycles=5)
for run in $tests; do
  began=$SECONDS
  result=0
  test=${run//[:=]/_}
  plusargs=("+test=${run%%:*}")
  if [ "$run" != "${run%%:*}" ]; then
    IFS=, read -ra extra <<< "${run#*:}"
    plusargs+=("${extra[@]/#/+}")
  fi
  CELL_MODELS="${sources}tests/scan/cells" tools/sim_power.sh "$work" "$work/files.f" power_tb "${plusargs[@]}" "+names=$work/gen" \
    > "$work/$test.log" 2>&1 || result=$?
  grep -E '^(PHASE|RAIL|STATUS|BEATS|TABLE|UNKNOWN|POWER|PORTS|NETLIST|GATES|NEVER KNOWN [0-9]|  )' "$work/$test.log" || true
  if [ "$result" -ne 0 ] || [ "$(grep -E '^POWER (PASS|FAIL)' "$work/$test.log" | tail -n 1)" != "POWER PASS" ]; then
    echo "power_sim: $test FAIL in $((SECONDS - began)) s (see $work/$test.log)"
    status=1
  else
    echo "power_sim: $test PASS in $((SECONDS - began)) s"
  fi
done
echo "power_sim: $((SECONDS - start)) s in all"
exit $status
