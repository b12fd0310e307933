#!/usr/bin/env bash
# Proof that the surviving commit register mutant changes no table write under the inputs ingress gives it
# scripts/coef_commit_proof.sh
set -euo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/coef_commit_proof}
start=$SECONDS
rm -rf "$work"
mkdir -p "$work"
python3 scripts/coef_commit_mutants.py rtl "$work"

# The open and test_mode tasks must find a counterexample, which sby's expect turns into its pass
failed=0
for task in pair_both pair_phase source_both source_phase pair_cover source_cover pair_open source_test_mode; do
  status=0
  MUTANTS=$work sby -f -d "$work/$task" tests/formal/coef_commit.sby "$task" > "$work/$task.log" 2>&1 || status=$?
  result=$(tail -1 "$work/$task.log")
  echo "coef_commit_proof: $task ${result##*] }"
  grep -E 'Assert failed|Reached cover|Unreached|Property proved|summary: engine_0' "$work/$task.log" \
    | sed 's/^SBY [0-9: ]*\[[^]]*\] /  /' || true
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done
echo "coef_commit_proof: $((SECONDS - start)) s"

if [ "$failed" -ne 0 ]; then
  echo "coef_commit_proof: FAIL, $failed tasks"
  exit 1
fi
echo "coef_commit_proof: PASS"
