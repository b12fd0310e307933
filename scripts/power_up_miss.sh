#!/usr/bin/env bash
# Listed miss power_up_restart: the power-up count test against signoff/pending and the README.
# While both list the miss, the test must fail in exactly the three windows of the count's last cycles
# and pass every other case; once neither lists it, every case must pass.
# Usage: scripts/power_up_miss.sh [RTL_FOLDER]; PENDING and README name other copies of those files.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-build/frc_eco/src/rtl}
pending=${PENDING:-signoff/pending}
readme=${README:-README.rst}
work=build/power_up_miss
expected_failures=("fall inside (S14,S15)" "fall spanning S15" "fall inside (S15,S16)")

# Where the miss is listed
listed=0
for file in "$pending" "$readme"; do
  if [ ! -r "$file" ]; then
    echo "power-up-miss: FAIL, cannot read $file"
    exit 1
  fi
done
grep -Eq '^project:power_up_restart[[:space:]]+[^[:space:]]' "$pending" && listed=$((listed + 1))
grep -Eq '^- Listed miss ``power_up_restart``' "$readme" && listed=$((listed + 1))
if [ "$listed" -eq 1 ]; then
  echo "power-up-miss: FAIL, the miss is listed in only one of $pending and $readme"
  exit 1
fi

# The test
mkdir -p "$work"
sh tests/units/run_power_up.sh "$rtl" > "$work/test.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|VERDICT) ' "$work/test.log"

# Its case lines and verdict must agree, so that a build error or a crash never counts as a failing case
verdicts=$(grep -c '^VERDICT ' "$work/test.log")
if [ "$verdicts" -ne 1 ]; then
  tail -20 "$work/test.log"
  echo "power-up-miss: FAIL, the test gave no verdict (exit status $status)"
  exit 1
fi
cases=$(grep -Ec '^(PASS|FAIL) [^:]+: ' "$work/test.log")
failed=$(grep -E '^FAIL [^:]+: ' "$work/test.log" | sed -E 's/^FAIL ([^:]+): .*/\1/' | sort)
failures=$(printf '%s' "$failed" | grep -c . || true)
if grep -q "^VERDICT PASS: $cases of $cases cases pass\$" "$work/test.log"; then
  [ "$status" -eq 0 ] && [ "$failures" -eq 0 ] && [ "$cases" -gt 0 ] || {
    echo "power-up-miss: FAIL, verdict PASS with exit status $status and $failures failing cases"
    exit 1
  }
elif grep -q "^VERDICT FAIL: $failures of $cases cases fail\$" "$work/test.log"; then
  [ "$status" -ne 0 ] && [ "$failures" -gt 0 ] || {
    echo "power-up-miss: FAIL, verdict FAIL with exit status $status"
    exit 1
  }
else
  echo "power-up-miss: FAIL, the verdict does not match the $cases case lines"
  exit 1
fi

# Against the lists
if [ "$listed" -eq 0 ]; then
  if [ "$failures" -ne 0 ]; then
    echo "power-up-miss: FAIL, the miss is not listed and $failures of $cases cases fail"
    exit 1
  fi
  echo "power-up-miss: PASS, the miss is not listed and all $cases cases pass"
  exit 0
fi
if [ "$failures" -eq 0 ]; then
  echo "power-up-miss: FAIL, all $cases cases pass while the miss is listed, so its two entries must go"
  exit 1
fi
expected=$(printf '%s\n' "${expected_failures[@]}" | sort)
if [ "$failed" != "$expected" ]; then
  echo "power-up-miss: FAIL, the miss is listed, and the failing cases are not exactly these ${#expected_failures[@]}:"
  printf '  %s\n' "${expected_failures[@]}"
  exit 1
fi

# Each must fail as the miss does: no fault, and the datapath out of reset before the 21st edge
pattern='^FAIL [^:]+: no RAIL_FAULT, clock gate opened [0-9]+ and reset released ([0-9]+) edges after the last rise of dp_power_good, 19 and 21 required$'
for name in "${expected_failures[@]}"; do
  line=$(grep -F "FAIL $name: " "$work/test.log")
  if ! [[ $line =~ $pattern ]] || [ "${BASH_REMATCH[1]}" -ge 21 ]; then
    echo "power-up-miss: FAIL, case \"$name\" fails in another way than the listed miss"
    exit 1
  fi
done
echo "power-up-miss: PASS, the miss is listed and the test fails in exactly its ${#expected_failures[@]} cases of $cases"
