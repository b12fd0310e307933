#!/usr/bin/env bash
# Checks run on every landing, with a closing count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Sign-off's verdict line must be one that passes
signoff_step() {
  local out=$1
  shift
  signoff run signoff/frc.toml --out "$out" -j "$jobs" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build

# Unit tests
step units_corr sh tests/units/run_corr.sh 1
step units_dp sh tests/units/run_dp.sh
step units_aon sh tests/units/run_aon.sh

# Bench, coverage and mutants on the RTL
step signoff_function signoff_step build/ci_function --only lock,design,bench,coverage,mutants

# The surviving commit register mutant, proved equivalent under the inputs of ingress
step coef_commit_proof make coef-commit-proof

# Full-size flow through placement
step flow_place make place

# Constraints on the placed layout, and the floorplan targets
step signoff_early signoff_step build/ci_early --early build/frc/placed.def
step floorplan_check env DEF=build/frc/placed.def openroad -no_init -exit scripts/check_floorplan.tcl

# Clock tree, routing, fill and GDS
step flow_route make final

# The routed layout: constraints that match nothing, unconstrained endpoints, macros, supplies, opens,
# router faults and slack with extracted wires, each failing unless signoff/pending lists it
step signoff_routed signoff_step build/ci_routed \
  --only sdc,constrained,exceptions,placement,macros,grid,routing,parasitics,slack

# The final netlist against the RTL
step equivalence make equivalence

# Walking-one shift through every scan chain of the final netlist
step scan_walk make scan-walk

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
