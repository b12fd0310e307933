#!/usr/bin/env bash
# Scan shift of a broken netlist copy, which the walk's rail and capture checks must fail
# scripts/scan_walk_rail.sh after scripts/scan_walk.sh, with BREAK=pin (the default) or BREAK=scan_en
#   pin:     the clamp enable of the switched chains' scan outputs (scan_stitch.scan_open) takes the raw
#            dp_power_good pin in place of the clamp enable that test_mode holds open in shift, so every
#            switched chain loses its one while the bench holds the pin low
#   scan_en: the always-on chain 0's output gate (scan_stitch.shift_gate_0) takes 1 in place of scan_en,
#            so scan_out[0] shows chain 0's last register while scan_en is low
set -euo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/scan_walk}
break_kind=${BREAK:-pin}
original=$work/input/scan_chains.txt
copy_work=$work/rail_$break_kind
log=$copy_work/run.log

if [ ! -f "$original" ] || [ ! -f "$work/frc.v" ]; then
  echo "scan_walk_rail: run scripts/scan_walk.sh first"
  exit 1
fi
case $break_kind in
  pin) instance=scan_stitch.scan_open pin=A net=dp_power_good ;;
  scan_en) instance=scan_stitch.shift_gate_0 pin=B net="1'b1" ;;
  *) echo "scan_walk_rail: BREAK is pin or scan_en"; exit 1 ;;
esac
mkdir -p "$copy_work"

python3 - "$work/frc.v" "$copy_work/frc.v" "$instance" "$pin" "$net" <<'EOF'
import re
import sys

source, target, instance, pin, net = sys.argv[1:6]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r'(sg13g2_and2_\d+\s+\\' + re.escape(instance) + r'\s+\(.*?\.' + pin + r'\()([^()]*)(\))', re.S)
match = pattern.search(text)
if match is None:
    sys.exit(f'scan_walk_rail: no {instance} with a pin {pin} in {source}')
text = text[:match.start(2)] + net + text[match.end(2):]
with open(target, 'w') as handle:
    handle.write(text)
print(f'scan_walk_rail: {instance} {pin} takes {net} in place of {match.group(2).strip()}')
EOF
diff "$work/frc.v" "$copy_work/frc.v" || true

status=0
WORK=$copy_work NETLIST=$copy_work/frc.v CHAINS=$original scripts/scan_walk.sh > "$copy_work/scan_walk.log" 2>&1 \
  || status=$?
grep -E '^(PASS|FAIL|[0-9]+ passed)' "$log" || true

switched=$(grep -cE '^# chain +[0-9]+ +switched ' "$original")
always_on=$(grep -cE '^# chain +[0-9]+ +always_on ' "$original")
chains=$((switched + always_on))
if [ "$break_kind" = pin ]; then
  # Every switched chain must lose its one and every always-on chain pass
  lost=$(grep -cE '^FAIL chain .* one first seen after +0 shift edges' "$log" || true)
  if [ "$status" -ne 0 ] && [ "$lost" -eq "$switched" ] && grep -Eq "^$always_on passed, $switched failed$" "$log" \
    && grep -Eq "^FAIL $always_on of $chains arrivals seen with dp_power_good low$" "$log"; then
    echo "scan_walk_rail: the pin at the switched scan outputs is found on all $switched switched chains"
    exit 0
  fi
  echo "scan_walk_rail: FAIL, the pin at the switched scan outputs is not found ($lost of $switched chains lost their one)"
  exit 1
fi
# Every chain still shifts, and the capture check alone fails
if [ "$status" -ne 0 ] && grep -Eq "^$chains passed, 0 failed$" "$log" \
  && grep -Eq '^FAIL a scan output not 0 in [1-9][0-9]* of 16 cycles with scan_en low$' "$log"; then
  echo "scan_walk_rail: scan_out[0] with scan_en low is found"
  exit 0
fi
echo "scan_walk_rail: FAIL, scan_out[0] with scan_en low is not found"
exit 1
