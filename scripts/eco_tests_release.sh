#!/usr/bin/env bash
# Release 1.1's new bench runs on release 1.0's RTL, where every one must fail.
# Usage: scripts/eco_tests_release.sh BENCH_SIMULATION_SCRIPT
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=$1
work=build/eco_tests_release
new_runs=("+test=rail_glitch_loading +seed=13" "+test=rail_glitch_functional +seed=14")
# A long fall, which release 1.0 handles, must still pass, so a broken copy is not taken for a catch
control_run="+test=rail_fault +seed=15"

# Release 1.0's sources with the tests patch alone
rm -rf "$work"
mkdir -p "$work/tools"
cp -r rtl tb tests design.json "$work/"
cp "$simulator" "$work/tools/"
patch -p1 --quiet --no-backup-if-mismatch -d "$work" < eco/tests.patch

python3 - "$work/design.json" "$control_run" "${new_runs[@]}" <<'PYTHON'
import json
import sys
path = sys.argv[1]
design = json.load(open(path))
design["bench"]["plusargs"] = sys.argv[2:]
json.dump(design, open(path, "w"), indent=2)
PYTHON

"$work/tools/$(basename "$simulator")" 1 > "$work/runs.txt" || true

# Verdict from each run's last BENCH line
status=0
verdict() {
  local log
  log=$(ls "$work"/build/*/"$(echo "${1#+}" | tr ' +=' '_._')".log 2>/dev/null || true)
  if [ -z "$log" ]; then
    echo "none"
  else
    grep '^BENCH' "$log" | tail -n 1 | cut -d' ' -f2
  fi
}

result=$(verdict "$control_run")
echo "$control_run on release 1.0: $result (must pass)"
[ "$result" = "PASS" ] || status=1
for run in "${new_runs[@]}"; do
  result=$(verdict "$run")
  echo "$run on release 1.0: $result (must fail)"
  [ "$result" = "FAIL" ] || status=1
done
exit $status
