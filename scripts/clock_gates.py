#!/usr/bin/env python3
"""Clock gates of a flat netlist, the registers behind them, and power by class."""
import argparse
import collections
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = re.compile(r"^sg13g2_(sdf|dfr|dll|dlh)")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}
CLOCK_PORTS = ("clk_core", "clk_sc")

instance_re = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    unparsed = 0
    for statement in text.split(";"):
        stripped = statement.strip()
        if not (stripped.startswith("sg13g2_") or stripped.startswith("RM_IHPSG13_")):
            continue
        match = instance_re.match(stripped)
        if not match:
            unparsed += 1
            continue
        cell, name, body = match.groups()
        pins = {pin: (net or "").strip() for pin, net in pin_re.findall(body)}
        if not pins and body.strip():
            unparsed += 1
            continue
        name = name.strip().lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return cells, driver, unparsed


def trace_clock(net, cells, driver):
    """Cells from a clock pin back to its port; gates on the way, or None if it ends elsewhere."""
    tree = []
    gates = []
    for _ in range(200):
        if net in CLOCK_PORTS:
            return net, tree, gates
        if net not in driver:
            return None, tree, gates
        name, pin = driver[net]
        cell, pins = cells[name]
        if cell == GATE_CELL and pin == "GCLK":
            gates.append(name)
            tree.append(name)
            net = pins.get("CLK", "")
        elif TREE_CELL.match(cell):
            tree.append(name)
            net = pins.get("A", "")
        else:
            return None, tree, gates
    return None, tree, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--power", help="instance power table (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("--region-gate", default="u_cg_dp.u_cell", help="the switched region's own gate")
    args = parser.parse_args()

    cells, driver, unparsed = read_netlist(args.netlist)
    if unparsed or not cells:
        sys.exit(f"error: {unparsed} instance statements not parsed, {len(cells)} read")

    gates = sorted(name for name, (cell, _) in cells.items() if cell == GATE_CELL)
    clock_tree = set()
    registers = 0
    behind_any = 0
    behind_bank = 0
    per_gate = collections.Counter()
    per_root = collections.Counter()
    untraced = []
    for name, (cell, pins) in cells.items():
        if not REGISTER_CELL.match(cell):
            continue
        registers += 1
        clock_net = pins.get("CLK", pins.get("GATE", pins.get("GATE_N", "")))
        root, tree, on_path = trace_clock(clock_net, cells, driver)
        if root is None:
            untraced.append(name)
            continue
        clock_tree.update(tree)
        per_root[root] += 1
        if on_path:
            behind_any += 1
            per_gate[on_path[0]] += 1
        if any(gate != args.region_gate for gate in on_path):
            behind_bank += 1
    if untraced:
        sys.exit(f"error: {len(untraced)} registers with a clock from no port, first {untraced[0]}")
    if registers == 0:
        sys.exit("error: no registers found")

    print(f"netlist             {args.netlist}")
    print(f"clock gates         {len(gates)}")
    print(f"  in u_dp           {len([gate for gate in gates if gate.startswith('u_dp.')])}")
    print(f"registers           {registers}")
    for root in CLOCK_PORTS:
        print(f"  on {root:<15} {per_root[root]}")
    print(f"behind any gate     {behind_any} ({100.0 * behind_any / registers:.1f}%)")
    print(f"behind a bank gate  {behind_bank} ({100.0 * behind_bank / registers:.1f}%)")
    if per_gate:
        counts = sorted(per_gate.values())
        print(f"registers per gate  min {counts[0]}, median {counts[len(counts) // 2]}, max {counts[-1]}")
    print(f"gates with no register directly below: {len([gate for gate in gates if gate not in per_gate])}")

    if not args.power:
        return
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    seen = 0
    with open(args.power) as table:
        header = table.readline().split("\t")
        if header[0] != "instance" or len(header) != 6:
            sys.exit("error: power table header not recognized")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"error: unparsed power line: {line.strip()}")
            name, cell = fields[0], fields[1]
            values = [float(value) for value in fields[2:]]
            if MACRO_CELL.match(cell):
                group = "macro"
            elif name in clock_tree or cell == GATE_CELL:
                group = "clock"
            elif REGISTER_CELL.match(cell):
                group = "sequential"
            else:
                group = "combinational"
            for index, value in enumerate(values):
                classes[group][index] += value
            seen += 1
    if seen == 0:
        sys.exit("error: empty power table")
    total = sum(values[3] for values in classes.values())
    print()
    print(f"{'power (mW)':<15}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
    for group in ("clock", "sequential", "combinational", "macro"):
        internal, switching, leakage, group_total = (1e3 * value for value in classes[group])
        print(f"{group:<15}{internal:>10.2f}{switching:>11.2f}{leakage:>10.3f}{group_total:>10.2f}{100 * classes[group][3] / total:>7.1f}%")
    print(f"{'total':<15}{'':>10}{'':>11}{'':>10}{1e3 * total:>10.2f}")


if __name__ == "__main__":
    main()
