#!/usr/bin/env bash
# Checks run on every landing, side by side where they read different files, with a closing table
set -uo pipefail
cd "$(dirname "$0")/.."

# Threads
# The machine has 15 cores and 47 GB. The flow takes 6, as make signoff does, so that both lay out the
# same database, and the checks beside it share the rest:
# sign-off on the RTL 4 and the early run 3, then on the routed layout sign-off 8, the equivalence 3
# and the scan shift 4 (its own setting). A routed sign-off run needs up to about 30 GB.
# Release 1.1's checks on its RTL take 3. Its layout takes the flow's 6 once 1.0 is routed, while
# 1.0's routed sign-off spends most of its time in one long routing check.
flow_threads=${CI_FLOW_THREADS:-6}
function_jobs=${CI_FUNCTION_JOBS:-4}
early_jobs=${CI_EARLY_JOBS:-3}
routed_jobs=${CI_ROUTED_JOBS:-8}
eco_function_jobs=${CI_ECO_FUNCTION_JOBS:-3}

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$SECONDS

# The layout and 1.0's routed sign-off checks are the longest chain of steps, so every step beside them
# runs at a lower CPU priority (niceness 10), inherited by everything that it starts
low_priority() {
  renice -n 10 -p "$BASHPID" > /dev/null
}

# One step: its output goes to its own log, its verdict and times to a result file
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started at $((start - started)) s"
  local verdict=FAIL
  if "$@" > "$logs/$name.log" 2>&1; then
    verdict=pass
  fi
  echo "$verdict $((start - started)) $((SECONDS - start))" > "$logs/$name.result"
  echo "=== $name: $verdict ($((SECONDS - start)) s)"
}

# A step whose inputs were not made fails without running
not_run() {
  local name=$1
  local reason=$2
  echo "not run: $reason" > "$logs/$name.log"
  echo "FAIL $((SECONDS - started)) 0" > "$logs/$name.result"
  echo "=== $name: FAIL (not run: $reason)"
}

passed() {
  [ -f "$logs/$1.result" ] && [ "$(cut -d' ' -f1 "$logs/$1.result")" = pass ]
}

# Sign-off's verdict line must be one that passes
signoff_step() {
  config_step signoff/frc.toml "$@"
}

config_step() {
  local config=$1
  local out=$2
  local jobs=$3
  shift 3
  signoff run "$config" --out "$out" -j "$jobs" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Unit tests, one after another
units_lane() {
  step units_corr sh tests/units/run_corr.sh 1
  step units_dp sh tests/units/run_dp.sh
  step units_aon sh tests/units/run_aon.sh
  # The surviving commit register mutant, proved equivalent under the inputs of ingress
  step coef_commit_proof make --no-print-directory coef-commit-proof
  # The stricter antenna check fails a small GDS that the kit's own deck passes
  step antenna_strict_bad make --no-print-directory antenna-strict-bad
}

# Checks of the routed layout, side by side
# Sign-off stays one run, because its routing check alone takes nearly all of the run's time. make is
# told not to remake the layout here, so that no two make runs rewrite the stage keys at once.
routed_lane() {
  step signoff_routed signoff_step build/ci_routed "$routed_jobs" \
    --only sdc,constrained,exceptions,placement,macros,grid,routing,parasitics,slack &
  local routed=$!

  {
    low_priority
    step equivalence make --no-print-directory -o build/frc/synth/frc.v -o build/frc/final.v equivalence
    # Four-state power-down and power-up of the final netlist, then the clock gate report
    step power_sim make --no-print-directory -o build/frc/final.v -o build/frc/final.def power-sim
    step clock_gates make --no-print-directory -o build/frc/final.v gating
  } &
  local equivalence=$!

  { low_priority; step scan_walk make --no-print-directory -o build/frc/final.def scan-walk; } &
  local scan_walk=$!

  wait "$routed" "$equivalence" "$scan_walk"
}

# Release 1.1 on its patched RTL: the copy and its synthesis, the always-on unit test, the new tests'
# catch of release 1.0's RTL, then bench, coverage and mutants
eco_lane() {
  step eco_synth make --no-print-directory eco-synth
  if ! passed eco_synth; then
    for name in eco_units eco_tests_release eco_function; do
      not_run "$name" "eco_synth failed"
    done
    return
  fi
  step eco_units sh build/frc_eco/src/tests/units/run_aon.sh
  step eco_tests_release make --no-print-directory eco-tests-1.0
  step eco_function config_step signoff/frc_eco.toml build/ci_eco_function "$eco_function_jobs" \
    --only lock,design,bench,coverage,mutants
}

# Release 1.1's layout on 1.0's routed database, then its equivalence, the rail bound through the flag's
# clear and the power-down simulation with the short fall. make is told not to remake 1.0's layout.
# Its frozen and slack checks and its scan shift run in make signoff: beside 1.0's routed checks they
# took CI to 2,996 s, over the 45-minute bound.
eco_routed_steps="eco_layout eco_equivalence eco_rail_timing eco_power_sim"
eco_routed_lane() {
  while [ ! -f "$logs/eco_synth.result" ]; do
    sleep 5
  done
  if ! passed eco_synth; then
    for name in $eco_routed_steps; do
      not_run "$name" "eco_synth failed"
    done
    return
  fi
  step eco_layout make --no-print-directory -o build/frc/final.done eco THREADS="$flow_threads"
  if ! passed eco_layout; then
    for name in eco_equivalence eco_rail_timing eco_power_sim; do
      not_run "$name" "eco_layout failed"
    done
    return
  fi
  {
    step eco_equivalence make --no-print-directory -o build/frc_eco/synth/frc.v -o build/frc_eco/final.v \
      eco-equivalence
    step eco_power_sim make --no-print-directory -o build/frc_eco/final.v -o build/frc_eco/final.def \
      -o build/frc_eco/src.done eco-power-sim
  } &
  local equivalence=$!
  step eco_rail_timing make --no-print-directory -o build/frc_eco/final.def eco-rail-timing
  wait "$equivalence"
}

# Full-size flow, with the checks of each layout beside the next stage
flow_lane() {
  step flow_place make place THREADS="$flow_threads"
  if ! passed flow_place; then
    for name in signoff_early floorplan_check flow_route signoff_routed equivalence power_sim clock_gates scan_walk \
      $eco_routed_steps; do
      not_run "$name" "flow_place failed"
    done
    return
  fi

  # The early run and the floorplan check read a copy of the placed layout, so that routing,
  # which writes into build/frc meanwhile, cannot change what they judge.
  mkdir -p build/ci_placed
  cp build/frc/placed.def build/ci_placed/placed.def
  { low_priority; step signoff_early signoff_step build/ci_early "$early_jobs" --early build/ci_placed/placed.def; } &
  local early=$!
  { low_priority; step floorplan_check env DEF=build/ci_placed/placed.def openroad -no_init -exit scripts/check_floorplan.tcl; } &
  local floorplan=$!

  step flow_route make final THREADS="$flow_threads"
  if passed flow_route; then
    { low_priority; eco_routed_lane; } &
    local eco_routed=$!
    routed_lane
    wait "$eco_routed"
  else
    for name in signoff_routed equivalence power_sim clock_gates scan_walk $eco_routed_steps; do
      not_run "$name" "flow_route failed"
    done
  fi
  wait "$early" "$floorplan"
}

{ low_priority; units_lane; } &
units=$!
# Bench, coverage and mutants on the RTL, which read no file of the flow
{ low_priority; step signoff_function signoff_step build/ci_function "$function_jobs" --only lock,design,bench,coverage,mutants; } &
function=$!
flow_lane &
flow=$!
{ low_priority; eco_lane; } &
eco=$!
wait "$units" "$function" "$flow" "$eco"

# Logs, then the table of steps
steps="units_corr units_dp units_aon coef_commit_proof antenna_strict_bad signoff_function flow_place signoff_early floorplan_check flow_route
  signoff_routed equivalence power_sim clock_gates scan_walk eco_synth eco_units eco_tests_release eco_function
  $eco_routed_steps"
for name in $steps; do
  echo
  echo "=== $name: last lines of $logs/$name.log"
  tail -n 40 "$logs/$name.log" 2>/dev/null || echo "no log"
done

echo
printf '%-18s %-6s %8s %8s\n' step result start_s seconds
pass_count=0
fail_count=0
failures=""
for name in $steps; do
  if [ -f "$logs/$name.result" ]; then
    read -r verdict start seconds < "$logs/$name.result"
  else
    verdict=FAIL
    start=-
    seconds=-
  fi
  printf '%-18s %-6s %8s %8s\n' "$name" "$verdict" "$start" "$seconds"
  if [ "$verdict" = pass ]; then
    pass_count=$((pass_count + 1))
  else
    fail_count=$((fail_count + 1))
    failures="$failures $name"
  fi
done

echo
echo "wall time $((SECONDS - started)) s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$pass_count passed, $fail_count failed"
[ "$fail_count" -eq 0 ]
