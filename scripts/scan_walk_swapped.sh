#!/usr/bin/env bash
# Scan shift with two registers of one chain swapped, which the order check must fail
# scripts/scan_walk_swapped.sh after scripts/scan_walk.sh, with CHAIN and POSITION to choose the pair, and
# COPY=netlist to rewire the netlist copy (a build of its own) instead of trading the order file's lines
set -euo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/scan_walk}
chain=${CHAIN:-5}
position=${POSITION:-600}
copy=${COPY:-order}
seed=${SEED:-1}
original=$work/input/scan_chains.txt

if [ ! -x "$work/obj/Vscan_walk_tb" ] || [ ! -f "$original" ] || [ ! -f "$work/frc.v" ]; then
  echo "scan_walk_swapped: run scripts/scan_walk.sh first"
  exit 1
fi

if [ "$copy" = order ]; then
  # Positions POSITION and POSITION + 1 of CHAIN trade their instances
  swapped=$work/swapped/scan_chains.txt
  log=$work/swapped/run.log
  mkdir -p "$work/swapped"
  awk -v chain="$chain" -v position="$position" '
    $1 == chain && $2 == position { held = $3; next }
    $1 == chain && $2 == position + 1 && held != "" {
      print $1, position, $3
      print $1, $2, held
      held = ""
      swaps++
      next
    }
    { print }
    END { if (swaps != 1) exit 1 }
  ' "$original" > "$swapped" || { echo "scan_walk_swapped: chain $chain has no positions $position and $((position + 1))"; exit 1; }
  diff "$original" "$swapped" || true

  status=0
  "$work/obj/Vscan_walk_tb" +flops="$work/scan_flops.txt" +chains="$swapped" +verilator+rand+reset+2 \
    +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
else
  # The registers at POSITION and POSITION + 1 of CHAIN change places in the scan wiring, the order file stays
  copy_work=$work/swapped_netlist
  log=$copy_work/run.log
  mkdir -p "$copy_work"
  python3 - "$work/frc.v" "$copy_work/frc.v" "$original" "$chain" "$position" <<'EOF'
import re
import sys

source, target, order_path, chain, position = sys.argv[1:6]
chain = int(chain)
position = int(position)
names = {}
with open(order_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 3 and not line.startswith('#') and int(fields[0]) == chain:
            names[int(fields[1])] = fields[2]
if position not in names or position + 2 not in names:
    sys.exit(f'scan_walk_swapped: chain {chain} has no positions {position} to {position + 2}')

with open(source) as handle:
    lines = handle.readlines()


# Line numbers of an instance's pins, and their nets as written
def pins_of(name):
    start = re.compile(r'^\s*sg13g2_sdfrbpq_\d+\s+\\?' + re.escape(name) + r'\s+\(')
    for index, line in enumerate(lines):
        if start.match(line):
            pins = {}
            for offset in range(index, index + 12):
                for pin, net in re.findall(r'\.(\w+)\((.*?)\)(?=[,)])', lines[offset]):
                    pins[pin] = (offset, net)
                if lines[offset].rstrip().endswith(');'):
                    return pins
    sys.exit(f'scan_walk_swapped: {name} not found in {source}')


def connect(pins, pin, net):
    offset, old = pins[pin]
    lines[offset] = lines[offset].replace(f'.{pin}({old})', f'.{pin}({net})', 1)


first = pins_of(names[position])
second = pins_of(names[position + 1])
after = pins_of(names[position + 2])

# previous -> second -> first -> after
connect(second, 'SCD', first['SCD'][1])
connect(first, 'SCD', second['Q'][1])
connect(after, 'SCD', first['Q'][1])
with open(target, 'w') as handle:
    handle.writelines(lines)
print(f'scan_walk_swapped: {names[position + 1]} now follows position {position - 1}, '
      f'{names[position]} follows it, and position {position + 2} follows {names[position]}')
EOF
  diff "$work/frc.v" "$copy_work/frc.v" || true

  status=0
  WORK=$copy_work NETLIST=$copy_work/frc.v CHAINS=$original scripts/scan_walk.sh > "$copy_work/scan_walk.log" 2>&1 \
    || status=$?
fi
grep -E '^(chain|PASS|FAIL|[0-9]+ passed)' "$log"

# The swapped chain alone must fail, and only on its order
if [ "$status" -ne 0 ] && grep -Eq "^FAIL chain +$chain .* 0 other ones, 2 of [0-9]+ registers out of order$" "$log" \
  && grep -Eq '^11 passed, 1 failed$' "$log"; then
  echo "scan_walk_swapped: the swap is found"
  exit 0
fi
echo "scan_walk_swapped: FAIL, the swap is not found"
exit 1
