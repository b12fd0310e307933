#!/usr/bin/env python3
"""Tables of a sign-off power run: units, classes, SRAMs, clock gates, clock tree, buffers and registers."""
import argparse
import collections
import json
import os
import re
import shlex
import sys

GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = re.compile(r"^sg13g2_(sdf|df|dll|dlh)")
LATCH_CELL = re.compile(r"^sg13g2_(dll|dlh)")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
CLOCK_PORTS = ("clk_core", "clk_sc")
VOLTS = 1.2

# Flat names given by the layout steps, in the order they are matched
FLAT_GROUPS = [
    ("clkbuf_leaf", "clock tree leaf buffers"),
    ("clkbuf", "clock tree buffers"),
    ("rebuffer", "timing repair buffers"),
    ("fanout", "fanout buffers"),
    ("load_slew", "slew repair buffers"),
    ("max_cap", "capacitance repair buffers"),
    ("split", "split buffers"),
    ("remap", "gates remapped by repair"),
    ("hold", "hold buffers"),
    ("input", "input port buffers"),
    ("output", "output port buffers"),
    ("scan_in_buffer", "scan input buffers"),
    ("scan_out_buffer", "scan output buffers"),
]

INGRESS = "ingress and power controller"
EGRESS_WRITE = "egress write side"
EGRESS_READ = "egress read side"
EGRESS_BUFFERS = "egress output buffers"
BYPASS = "bypass"
CLAMPS = "clamps"
LINEBUF = "line buffer, shared part"
COMMIT = "commit register"
DP_FLAGS = "datapath flags (u_dp)"
SPARES = "spares"
TOP = "top level"
UNATTRIBUTED = "unattributed"
LANES = 4
PAIR_PARTS = (("window", "window"), ("u_corr", "correlator"), ("u_peakfit", "peak fit"), ("u_warp", "warp"))


def pair_unit(pair, part):
    return f"pair {pair} {part}"


def window_unit(line):
    if line < LANES:
        return pair_unit(line, "window")
    return f"window of line {line}"


UNITS = [INGRESS, EGRESS_WRITE, EGRESS_READ, EGRESS_BUFFERS, BYPASS, CLAMPS]
for pair_index in range(LANES):
    UNITS += [pair_unit(pair_index, label) for _, label in PAIR_PARTS]
UNITS += [window_unit(LANES), LINEBUF, COMMIT, DP_FLAGS, SPARES, TOP, UNATTRIBUTED]
DP_UNITS = {unit for unit in UNITS if unit.startswith(("pair ", "window of"))} | {LINEBUF, COMMIT, DP_FLAGS}
EGRESS_UNITS = {EGRESS_WRITE, EGRESS_READ, EGRESS_BUFFERS}
CLASSES = ("clock", "sequential", "combinational", "macro")


def fail(message):
    sys.exit(f"power_analysis: {message}")


def plain(name):
    return name.replace("\\", "").strip()


# Netlist

instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
port_re = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$")


def net_name(token):
    token = token.strip()
    if not token or "'" in token:
        return None
    return plain(token)


def read_netlist(path, liberty):
    text = open(path).read()
    cells = {}
    inputs = set()
    outputs = set()
    unparsed = []
    for statement in text.split(";"):
        stripped = statement.strip()
        if not stripped or stripped.startswith(("module", "endmodule", "wire")):
            if stripped.startswith("endmodule"):
                break
            continue
        port = port_re.match(stripped)
        if port:
            direction, high, low, name = port.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
            continue
        match = instance_re.match(stripped)
        if not match:
            unparsed.append(stripped[:80])
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, connection in pin_re.findall(body):
            if connection.startswith("{"):
                nets = connection[1:-1].split(",")
                for offset, token in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net_name(token)
            else:
                pins[pin] = net_name(connection)
        cells[plain(name)] = (cell, pins)
    if unparsed:
        fail(f"{len(unparsed)} netlist statements not parsed, first: {unparsed[0]}")
    if not cells:
        fail(f"no instances in {path}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        directions = liberty.get(cell)
        if directions is None:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if net is None:
                continue
            info = directions.get(pin) or directions.get(pin.split("[")[0])
            if info is None:
                fail(f"pin {pin} of cell {cell} is not in its Liberty file")
            if info[0] == "output":
                driver[net] = (name, pin)
            elif not PHYSICAL_CELL.match(cell):
                loads[net].append((name, pin))
    return cells, driver, loads, inputs, outputs


# Liberty: direction and capacitance of each pin

liberty_token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        stack = []
        for group, argument, close, attribute, value in liberty_token.findall(text):
            if close:
                if stack:
                    stack.pop()
                continue
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cells.setdefault(argument, {})
                continue
            if len(stack) < 2 or stack[-1][0] not in ("pin", "bus") or attribute not in ("direction", "capacitance"):
                continue
            cell_name = next((arg for kind, arg in stack if kind == "cell"), None)
            if cell_name is None:
                continue
            entry = cells[cell_name].setdefault(stack[-1][1], ["input", 0.0])
            if stack[-1][0] == "pin" and len(stack) >= 3 and stack[-2][0] == "bus":
                bus = cells[cell_name].get(stack[-2][1], ["input", 0.0])
                entry[0] = bus[0]
            if attribute == "direction":
                entry[0] = value.strip()
            else:
                entry[1] = float(value)
    return cells


def pin_capacitance(liberty, cell, pin):
    info = liberty[cell].get(pin) or liberty[cell].get(pin.split("[")[0])
    return info[1] if info else 0.0


# Run outputs

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"header of {path} not recognized")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not power:
        fail(f"{path} is empty")
    return power


activity_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for line in open(path):
        match = activity_re.match(line.strip())
        # The file ends with the Tcl loop that applies the values
        if line.startswith("foreach"):
            break
        if not match:
            if line.strip():
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            continue
        activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} is empty")
    return activity


def read_spef_caps(path, wanted):
    """Total capacitance (pF) of the wanted nets."""
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = plain(parts[1])
                elif line.startswith(("*PORTS", "*POWER", "*GROUND")):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                _, token, total = line.split()[:3]
                net = plain(names.get(token, token))
                if net in wanted:
                    caps[net] = float(total)
    if not caps:
        fail(f"no clock net found in {path}")
    return caps


def lib_paths(run):
    script = open(os.path.join(run, "power", "power.tcl")).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not match:
        fail("no Liberty list in power/power.tcl")
    return shlex.split(match.group(1))


# Units by name

def named_unit(name, clock_root):
    if name.startswith(("spare.", "u_dp.spare.")):
        return SPARES
    if name.startswith("u_ingress."):
        return INGRESS
    if name.startswith("u_egress."):
        if re.match(r"u_egress\.g_lane\[\d+\]\.u_buffer\.u_mem$", name):
            return EGRESS_BUFFERS
        if name.startswith(("u_egress.u_read.", "u_egress.u_read_reset_sync.")):
            return EGRESS_READ
        return EGRESS_READ if clock_root.get(name) == "clk_sc" else EGRESS_WRITE
    if name.startswith("u_bypass."):
        return BYPASS
    if name.startswith("u_clamp."):
        return CLAMPS
    match = re.match(r"u_dp\.g_pair\[(\d+)\]\.(u_corr|u_peakfit|u_warp)\.", name)
    if match:
        return pair_unit(int(match.group(1)), dict(PAIR_PARTS)[match.group(2)])
    match = re.match(r"u_dp\.u_linebuf\.g_line\[(\d+)\]\.", name)
    if match:
        return window_unit(int(match.group(1)))
    if name.startswith("u_dp.u_linebuf."):
        return LINEBUF
    if name.startswith("u_dp.u_commit."):
        return COMMIT
    if name.startswith("u_dp."):
        return DP_FLAGS
    if name.startswith(("u_cg_dp.", "u_rst_core_sync.", "u_rst_sc_sync.", "scan_stitch.")):
        return TOP
    return None


def is_generic(name):
    """Cells named by synthesis or layout, which take the unit of their loads."""
    return "." not in name or bool(SYNTHESIS_NAME.match(name.rsplit(".", 1)[-1]))


def scope_of(name):
    if name.startswith("u_dp."):
        return DP_UNITS, DP_FLAGS
    if name.startswith("u_egress."):
        return EGRESS_UNITS, EGRESS_WRITE
    return None, None


def flat_group(name):
    if "." in name:
        return None
    for prefix, label in FLAT_GROUPS:
        if name.startswith(prefix):
            return label
    if SYNTHESIS_NAME.match(name):
        return "top-level synthesis cells"
    return "other flat cells"


class Design:
    def __init__(self, cells, driver, loads, inputs, outputs):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.inputs = inputs
        self.outputs = outputs
        self.output_nets = {}
        for name, (cell, pins) in cells.items():
            self.output_nets[name] = [net for pin, net in pins.items() if net is not None and driver.get(net) == (name, pin)]

    def load_pins(self, name):
        for net in self.output_nets[name]:
            for load in self.loads.get(net, ()):
                yield load
            if net in self.outputs:
                yield (None, net)

    def spread(self, start, memo, passes, endpoint):
        """Share of a cell's load pins, through the cells that pass, that ends at each endpoint key."""
        if start in memo:
            return memo[start]
        stack = [start]
        entered = set()
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            if name not in entered:
                entered.add(name)
                pending = [load for load, _ in self.load_pins(name)
                           if load is not None and load not in memo and load not in entered and passes(load)]
                if pending:
                    stack.extend(pending)
                    continue
            shares = collections.Counter()
            count = 0
            for load, pin in self.load_pins(name):
                count += 1
                if load is not None and passes(load):
                    for key, share in memo.get(load, {UNATTRIBUTED: 1.0}).items():
                        shares[key] += share
                else:
                    shares[endpoint(load, pin)] += 1
            memo[name] = {key: share / count for key, share in shares.items()} if count else {UNATTRIBUTED: 1.0}
            stack.pop()
        return memo[start]


def trace_clocks(design):
    """Clock root and gates (nearest first) of every clock net, and the cells of the clock tree."""
    cells, driver = design.cells, design.driver
    memo = {}
    tree = set()

    def source(start):
        chain = []
        net = start
        while net not in memo:
            if net in CLOCK_PORTS:
                memo[net] = (net, ())
                break
            if net not in driver:
                memo[net] = (None, ())
                break
            name, pin = driver[net]
            cell, pins = cells[name]
            if cell == GATE_CELL and pin == "GCLK":
                chain.append((net, name, True))
                net = pins.get("CLK")
            elif TREE_CELL.match(cell):
                chain.append((net, name, False))
                net = pins.get("A")
            else:
                memo[net] = (None, ())
                break
        root, gates = memo[net]
        for step_net, name, gate in reversed(chain):
            if gate:
                gates = (name,) + gates
            memo[step_net] = (root, gates)
            if root is not None:
                tree.add(name)
        return memo[start]

    sinks = {}
    untraced = []
    for name, (cell, pins) in cells.items():
        if REGISTER_CELL.match(cell):
            clock_pins = ["GATE" if "GATE" in pins else "GATE_N"] if LATCH_CELL.match(cell) else ["CLK"]
        elif MACRO_CELL.match(cell):
            clock_pins = [pin for pin in ("A_CLK", "B_CLK") if pin in pins]
        elif cell == GATE_CELL:
            clock_pins = ["CLK"]
        else:
            continue
        for pin in clock_pins:
            root, gates = source(pins.get(pin))
            if root is None:
                untraced.append(f"{name}.{pin}")
            sinks[(name, pin)] = (root, gates)
    if untraced:
        fail(f"{len(untraced)} clock pins reach no clock port, first {untraced[0]}")
    return sinks, tree, memo


def cell_class(name, cell, tree):
    if MACRO_CELL.match(cell):
        return "macro"
    if name in tree or cell == GATE_CELL:
        return "clock"
    if REGISTER_CELL.match(cell):
        return "sequential"
    return "combinational"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", base)


def sram_pin_class(pin):
    base = pin.split("[")[0]
    if "BIST" in base:
        return "SRAM other pins"
    if base.endswith("ADDR"):
        return "SRAM address"
    if base.endswith("DIN"):
        return "SRAM data"
    if base.endswith(("WEN", "REN", "MEN")):
        return "SRAM enables"
    return "SRAM other pins"


# Tables

def mw(value):
    return f"{1e3 * value:.2f}"


def uw(value):
    return f"{1e6 * value:.1f}"


def pct(value):
    return "" if value is None else f"{100 * value:.1f}"


def table(headers, rows, aligns=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in rows)) if rows else len(str(header))
              for index, header in enumerate(headers)]
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if align == "l" else value.rjust(width)
                         for value, width, align in zip(values, widths, aligns)).rstrip()

    out = [rule, line([str(header) for header in headers]), rule]
    out += [line(row) for row in rows]
    out.append(rule)
    return "\n".join(out)


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder (layout/, power/, activity/)")
    parser.add_argument("--name", required=True, help="run name used in the captions")
    parser.add_argument("--spef", help="parasitics for wire capacitance; default the run's own typical SPEF")
    parser.add_argument("--many", type=int, default=16, help="flops behind a gate that count as many")
    parser.add_argument("--beside", help="summary JSON of another run, shown beside this one")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--summary", help="JSON file of the headline figures to write")
    args = parser.parse_args()

    run = args.run.rstrip("/")
    liberty = read_liberty(lib_paths(run))
    cells, driver, loads, inputs, outputs = read_netlist(os.path.join(run, "layout", "final.v"), liberty)
    design = Design(cells, driver, loads, inputs, outputs)
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    report = json.load(open(os.path.join(run, "report.json")))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{run}/report.json has no power_mw figure")
    beside = json.load(open(args.beside)) if args.beside else None

    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")

    def rate(name, pin):
        key = f"{name}.{pin}" if name else pin
        if key not in activity:
            return None
        return activity[key]

    clock_rate = {}
    for port in CLOCK_PORTS:
        if port not in activity:
            fail(f"no activity on {port}")
        clock_rate[port] = activity[port][0]

    # Clock tree and classes
    sinks, tree, clock_nets = trace_clocks(design)
    register_root = {}
    gates_above = {}
    for (name, pin), (root, gates) in sinks.items():
        register_root.setdefault(name, root)
        if cells[name][0] != GATE_CELL:
            gates_above[name] = gates
    clock_root = dict(register_root)

    classes = {name: cell_class(name, cell, tree) for name, (cell, _) in cells.items()}

    # Units: named cells by name, the rest by the loads they drive
    named = {}
    for name in cells:
        if not is_generic(name):
            unit = named_unit(name, clock_root)
            if unit is not None:
                named[name] = unit

    def unit_endpoint(load, pin):
        if load is None:
            return ("port", pin)
        return named.get(load, UNATTRIBUTED)

    unit_memo = {}
    back_memo = {}

    def backward(name, depth=0):
        if name in named:
            return named[name]
        if name in back_memo:
            return back_memo[name]
        back_memo[name] = TOP
        cell, pins = cells[name]
        for pin, net in pins.items():
            if net is None or driver.get(net) == (name, pin):
                continue
            if net in inputs:
                continue
            if net in driver and depth < 500:
                back_memo[name] = backward(driver[net][0], depth + 1)
                break
        return back_memo[name]

    shares = {}
    for name in cells:
        if name in named:
            shares[name] = {named[name]: 1.0}
            continue
        spread = design.spread(name, unit_memo, lambda load: load not in named, unit_endpoint)
        resolved = collections.Counter()
        for key, share in spread.items():
            if isinstance(key, tuple):
                resolved[backward(name)] += share
            else:
                resolved[key] += share
        allowed, fallback = scope_of(name)
        if allowed is not None:
            inside = {key: share for key, share in resolved.items() if key in allowed}
            total = sum(inside.values())
            resolved = {key: share / total for key, share in inside.items()} if total > 0 else {fallback: 1.0}
        shares[name] = dict(resolved)

    # Sums by unit and class
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_flat = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()])
    total_power = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in cells:
            if PHYSICAL_CELL.match(cell) or abs(total) < 1e-9:
                continue
            fail(f"power row {name} ({cell}, {total:.3g} W) is not in the netlist")
        total_power += total
        group = classes[name]
        entry = by_class[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value
        for unit, share in shares[name].items():
            by_unit[unit][group] += share * total
        label = flat_group(name)
        if label and not PHYSICAL_CELL.match(cell) and not cell.startswith("sg13g2_tie"):
            flat = by_flat[label]
            flat[0] += 1
            for index, value in enumerate((internal, switching, leakage, total)):
                flat[index + 1] += value
            flat[5][group] += 1

    out = []
    command = "python3 scripts/power_analysis.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    out.append(f".. Generated by scripts/power_analysis.py, do not edit. Command, from the project's root:\n   {command}\n")
    out.append(heading(f"Power of run {args.name}", "="))
    window = ""
    command_file = os.path.join(run, "activity", "run.log.cmd")
    if os.path.exists(command_file):
        bounds = dict(re.findall(r"\+so_(from|to)_ns=(\S+)", open(command_file).read()))
        if bounds:
            window = f", counted from {bounds.get('from', '0')} ns to {bounds.get('to', 'the end')} ns"
    out.append(f"Run {args.name} is the sign-off power run in {run} (verdict {report.get('verdict')}), "
               f"{figures['power_mw']:.2f} mW at the typical corner over "
               f"{figures.get('workload_ns', 0):,.1f} ns of the workload{window}.")
    out.append(f"This script sums {1e3 * total_power:.2f} mW over the instances of power/instances.tsv.\n")

    # Classes
    out.append(heading(f"By class ({args.name})"))
    signoff_figure = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                      "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
    rows = []
    for group in CLASSES:
        count, internal, switching, leakage, total = by_class[group]
        row = [group, count, mw(internal), mw(switching), f"{1e3 * leakage:.3f}", mw(total),
               pct(total / total_power), f"{figures.get(signoff_figure[group], float('nan')):.2f}"]
        if beside:
            row.append(f"{beside['classes'][group]:.2f}")
        rows.append(row)
    row = ["total", sum(by_class[group][0] for group in CLASSES), mw(sum(by_class[group][1] for group in CLASSES)),
           mw(sum(by_class[group][2] for group in CLASSES)), f"{1e3 * sum(by_class[group][3] for group in CLASSES):.3f}",
           mw(total_power), "100.0", f"{figures['power_mw']:.2f}"]
    if beside:
        row.append(f"{beside['total']:.2f}")
    rows.append(row)
    headers = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%", "sign-off mW"]
    if beside:
        headers.append(f"{beside['name']} mW")
    out.append("The clock class holds the clock gates and every buffer or inverter between a clock port and a "
               "clock pin. The last columns give sign-off's own figures" +
               (f" and those of run {beside['name']}." if beside else "."))
    out.append("")
    out.append(table(headers, rows))
    out.append("")

    # Units
    out.append(heading(f"By unit ({args.name})"))
    out.append("Cells named by synthesis or by the layout steps take the unit of the registers, macros, "
               "gates and ports that they drive, shared by load pin. Inside ``u_dp`` and ``u_egress`` only "
               "loads of the same instance count. A cell that drives only output ports takes the unit of its "
               "driver. Pair k's window is line k's delay line, window registers and gate in ``u_linebuf`` "
               "(pair k reads it as its a side and pair k-1 as its b side). Line 4 has a row of its own.")
    out.append("")
    headers = ["unit", "clock mW", "sequential mW", "combinational mW", "macro mW", "total mW", "%"]
    if beside:
        headers.append(f"{beside['name']} mW")
    rows = []
    unit_totals = {}
    for unit in UNITS:
        values = by_unit.get(unit, collections.Counter())
        total = sum(values.values())
        unit_totals[unit] = 1e3 * total
        if unit == UNATTRIBUTED and abs(total) < 1e-9:
            continue
        row = [unit] + [mw(values[group]) for group in CLASSES] + [mw(total), pct(total / total_power)]
        if beside:
            row.append(f"{beside['units'].get(unit, 0.0):.2f}")
        rows.append(row)
    dp_values = collections.Counter()
    for unit in DP_UNITS:
        dp_values.update(by_unit.get(unit, {}))
    dp_total = sum(dp_values.values())
    row = ["u_dp together"] + [mw(dp_values[group]) for group in CLASSES] + [mw(dp_total), pct(dp_total / total_power)]
    if beside:
        row.append(f"{sum(beside['units'].get(unit, 0.0) for unit in DP_UNITS):.2f}")
    rows.append(row)
    out.append(table(headers, rows))
    out.append("")

    out.append(heading(f"Pairs ({args.name})"))
    headers = ["pair"] + [label + " mW" for _, label in PAIR_PARTS] + ["total mW"]
    rows = []
    for pair in range(LANES):
        values = [unit_totals[pair_unit(pair, label)] for _, label in PAIR_PARTS]
        rows.append([str(pair)] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"])
    out.append(table(headers, rows))
    out.append("")

    # Cells with flat names
    out.append(heading(f"Cells with flat names ({args.name})"))
    out.append("These cells were added by the layout steps (clock tree, repair, port buffers), or are synthesis "
               "cells at the top level. Their power is also in the unit rows above.")
    out.append("")
    rows = []
    for label in [label for _, label in FLAT_GROUPS] + ["top-level synthesis cells", "other flat cells"]:
        if label not in by_flat:
            continue
        count, internal, switching, leakage, total, groups = by_flat[label]
        rows.append([label, count, ", ".join(sorted(groups)), mw(internal), mw(switching), mw(total),
                     pct(total / total_power)])
    out.append(table(["cells", "count", "class", "internal mW", "switching mW", "total mW", "%"], rows,
                     ["l", "r", "l", "r", "r", "r", "r"]))
    out.append("")

    # SRAMs
    out.append(heading(f"SRAMs ({args.name})"))
    out.append("Clocked is the clock pin's toggle rate over its clock port's. MEN is the share of time the "
               "port's memory enable is high.")
    out.append("")
    rows = []
    sram_total = 0.0
    for name in sorted(name for name, (cell, _) in cells.items() if MACRO_CELL.match(cell)):
        cell, internal, switching, leakage, total = power[name]
        sram_total += total
        row = [name, cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""), named.get(name, "?"),
               mw(internal), mw(switching), mw(total)]
        for side in ("A", "B"):
            clock = rate(name, f"{side}_CLK")
            enable = rate(name, f"{side}_MEN")
            root = sinks.get((name, f"{side}_CLK"), (None,))[0]
            row.append(pct(clock[0] / clock_rate[root]) if clock and root else "")
            row.append(pct(enable[1]) if enable else "")
        rows.append(row)
    rows.append(["total", "", "", "", "", mw(sram_total), "", "", "", ""])
    out.append(table(["instance", "macro", "unit", "internal mW", "switching mW", "total mW", "A clocked %",
                      "A_MEN %", "B clocked %", "B_MEN %"], rows, ["l", "l", "l"] + ["r"] * 7))
    out.append("")

    # Clock gates
    flops_direct = collections.Counter()
    flops_behind = collections.Counter()
    for name, gates in gates_above.items():
        if not REGISTER_CELL.match(cells[name][0]):
            continue
        if gates:
            flops_direct[gates[0]] += 1
        for gate in gates:
            flops_behind[gate] += 1
    gate_rows = []
    for name, (cell, pins) in cells.items():
        if cell != GATE_CELL:
            continue
        root = sinks[(name, "CLK")][0]
        enable = rate(name, "GATE")
        gated = rate(name, "GCLK")
        if enable is None or gated is None:
            fail(f"no activity on the pins of clock gate {name}")
        gate_rows.append({
            "name": name,
            "module": re.sub(r"\[\d+\]", "", name).removesuffix(".u_cell"),
            "root": root,
            "enable": enable[1],
            "clocked": gated[0] / clock_rate[root],
            "direct": flops_direct[name],
            "behind": flops_behind[name],
            "power": power[name][4],
        })
    out.append(heading(f"Clock gates by module ({args.name})"))
    out.append("Enable is the share of time the GATE pin is high, clocked the gated clock's toggle rate over "
               "its clock port's, both averaged over the gates of a module. Direct flops have this gate as "
               "the nearest one on their clock path. Behind counts every flop below the gate.")
    out.append("")
    modules = collections.defaultdict(list)
    for row in gate_rows:
        modules[row["module"]].append(row)
    rows = []
    for module, members in sorted(modules.items(), key=lambda item: -sum(row["direct"] for row in item[1])):
        direct = sum(row["direct"] for row in members)
        weighted = sum(row["clocked"] * row["direct"] for row in members) / direct if direct else None
        rows.append([module, len(members), direct, pct(sum(row["enable"] for row in members) / len(members)),
                     pct(sum(row["clocked"] for row in members) / len(members)), pct(weighted),
                     f"{1e3 * sum(row['power'] for row in members):.3f}"])
    out.append(table(["gate", "gates", "direct flops", "enable %", "clocked %", "clocked % by flop",
                      "gates mW"], rows))
    out.append("")
    out.append(heading(f"Clock gates open most of the time ({args.name})"))
    out.append(f"Gates whose enable is high more than 90% of the time, with {args.many} or more flops behind them.")
    out.append("")
    rows = [[row["name"], row["root"], pct(row["enable"]), pct(row["clocked"]), row["direct"], row["behind"]]
            for row in sorted(gate_rows, key=lambda row: -row["behind"])
            if row["enable"] > 0.9 and row["behind"] >= args.many]
    out.append(table(["gate", "clock", "enable %", "clocked %", "direct flops", "flops behind"], rows,
                     ["l", "l", "r", "r", "r", "r"]))
    out.append("")

    # Clock tree by level
    region_gate = "u_cg_dp.u_cell"
    clock_sink_nets = {pins.get("CLK") for name, (cell, pins) in cells.items() if REGISTER_CELL.match(cell)}
    for name, (cell, pins) in cells.items():
        if MACRO_CELL.match(cell):
            clock_sink_nets.update(pins.get(pin) for pin in ("A_CLK", "B_CLK") if pins.get(pin))

    def level(name):
        cell = cells[name][0]
        if cell == GATE_CELL:
            if name == region_gate:
                return "u_cg_dp"
            return "bank gates, u_dp" if name.startswith("u_dp.") else "bank gates, strip"
        net = design.output_nets[name][0]
        gates = clock_nets.get(net, (None, ()))[1]
        leaf = any(load_net in clock_sink_nets for load_net in design.output_nets[name])
        if not gates:
            return "leaf buffers, ungated" if leaf else "root tree"
        if gates == (region_gate,):
            return "leaf buffers, behind u_cg_dp only" if leaf else "u_dp trunk"
        return "leaf buffers, behind a bank gate" if leaf else "trees behind bank gates"

    levels = ["root tree", "u_cg_dp", "u_dp trunk", "bank gates, strip", "bank gates, u_dp",
              "trees behind bank gates", "leaf buffers, ungated", "leaf buffers, behind u_cg_dp only",
              "leaf buffers, behind a bank gate"]
    by_level = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
    net_level = {}
    for name in tree | {name for name, (cell, _) in cells.items() if cell == GATE_CELL}:
        entry = by_level[level(name)]
        cell, internal, switching, leakage, total = power[name]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        for net in design.output_nets[name]:
            net_level[net] = level(name)
    for port in CLOCK_PORTS:
        net_level[port] = "root tree"

    spef = args.spef or os.path.join(run, "parasitics", "typ_1p20V_25C.spef")
    wire_note = ""
    if os.path.exists(spef):
        caps = read_spef_caps(spef, set(net_level))
        for net, label in net_level.items():
            if net not in caps:
                fail(f"clock net {net} is not in {spef}")
            toggles = activity.get(net if net in CLOCK_PORTS else f"{driver[net][0]}.{driver[net][1]}")
            if toggles is None:
                fail(f"no activity on the driver of clock net {net}")
            pins = sum(pin_capacitance(liberty, cells[load][0], pin) for load, pin in loads.get(net, ()))
            entry = by_level[label]
            entry[4] += 0.5 * caps[net] * 1e-12 * VOLTS ** 2 * toggles[0]
            entry[5] += 0.5 * pins * 1e-12 * VOLTS ** 2 * toggles[0]
            entry[6] += caps[net]
            entry[7] += 1
        wire_note = (f"Wire and pin power are 0.5 C V^2 times the driver's toggle rate, with V = {VOLTS} V at the "
                     f"typical corner. The wire capacitance is each clock net's total in {spef}, which declares "
                     "PIN_CAP NONE, so its totals hold no pin capacitance. Pin capacitance is from the Liberty "
                     "files. Both are part of the switching power of the level's cells, except on the two "
                     "port nets, which no cell drives.")
    else:
        wire_note = f"No SPEF at {spef}, so the wire power is not given."
    out.append(heading(f"Clock tree by level ({args.name})"))
    out.append("Leaf buffers drive register or SRAM clock pins. The internal power of the flops' clock pins is "
               "in the sequential class, not here. " + wire_note)
    out.append("")
    rows = []
    sums = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0]
    for label in levels:
        entry = by_level.get(label, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
        sums = [a + b for a, b in zip(sums, entry)]
        rows.append([label, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), entry[7], f"{entry[6]:.1f}",
                     mw(entry[4]), mw(entry[5])])
    rows.append(["total", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), sums[7], f"{sums[6]:.1f}",
                 mw(sums[4]), mw(sums[5])])
    out.append(table(["level", "cells", "internal mW", "switching mW", "total mW", "nets", "wire pF",
                      "wire mW", "pin mW"], rows))
    out.append("")

    # Repair, hold and port buffers
    hold_memo = {}

    def hold_passes(load):
        return "." not in load and bool(BUFFER_CELL.match(cells[load][0])) and load not in tree

    def hold_endpoint(load, pin):
        if load is None:
            return "ports"
        cell = cells[load][0]
        if MACRO_CELL.match(cell):
            return sram_pin_class(pin)
        if REGISTER_CELL.match(cell):
            if pin == "D":
                return "flops, D"
            return "flops, scan data" if pin == "SCD" else "flops, scan enable and reset"
        return "logic"

    hold_classes = ["SRAM address", "SRAM data", "SRAM enables", "SRAM other pins", "flops, D",
                    "flops, scan data", "flops, scan enable and reset", "logic", "ports", UNATTRIBUTED]
    hold_power = collections.Counter()
    hold_cells = collections.Counter()
    hold_by_unit = collections.Counter()
    repair_power = collections.defaultdict(lambda: [0, 0.0])
    renamed = 0
    port_power = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in cells.items():
        label = flat_group(name)
        total = power[name][4]
        if label == "hold buffers" or (DELAY_CELL.match(cell) and label is not None):
            for key, share in design.spread(name, hold_memo, hold_passes, hold_endpoint).items():
                hold_power[key] += share * total
                hold_cells[key] += share
            if label != "hold buffers":
                renamed += 1
            for unit, share in shares[name].items():
                hold_by_unit[unit] += share * total
        elif label in ("timing repair buffers", "fanout buffers", "slew repair buffers", "capacitance repair buffers",
                       "split buffers", "gates remapped by repair"):
            repair_power[label][0] += 1
            repair_power[label][1] += total
        elif label in ("input port buffers", "output port buffers", "scan input buffers", "scan output buffers"):
            port_power[label][0] += 1
            port_power[label][1] += total
    out.append(heading(f"Repair, hold and port buffers ({args.name})"))
    out.append("Hold cells are the hold buffers and every delay cell (dlygate) with a flat name. Each is shared "
               "out by the pins that it reaches through other flat buffers and delay cells.")
    out.append("")
    rows = [[key, f"{hold_cells[key]:.0f}", mw(hold_power[key]), pct(hold_power[key] / total_power)]
            for key in hold_classes if hold_cells[key] > 0]
    hold_total = sum(hold_power.values())
    rows.append(["hold cells together", f"{sum(hold_cells.values()):.0f}", mw(hold_total), pct(hold_total / total_power)])
    out.append(table(["hold cells feeding", "cells", "mW", "%"], rows))
    out.append("")
    out.append(f"The {renamed} delay cells that carry a repair name are counted as hold cells, not below.")
    out.append("")
    rows = [[label, count, mw(value)] for label, (count, value) in repair_power.items()]
    repair_total = sum(value for _, value in repair_power.values())
    rows.append(["repair cells together", sum(count for count, _ in repair_power.values()), mw(repair_total)])
    rows += [[label, count, mw(value)] for label, (count, value) in port_power.items()]
    port_total = sum(value for _, value in port_power.values())
    rows.append(["port buffers together", sum(count for count, _ in port_power.values()), mw(port_total)])
    out.append(table(["repair and port cells", "cells", "mW"], rows))
    out.append("")
    out.append("Hold cells by the unit of their loads:")
    out.append("")
    rows = [[unit, mw(value)] for unit, value in sorted(hold_by_unit.items(), key=lambda item: -item[1])
            if value > 5e-6]
    out.append(table(["unit", "hold cells mW"], rows))
    out.append("")

    # Registers by name group
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    flop_rows = []
    for name, (cell, pins) in cells.items():
        if not REGISTER_CELL.match(cell):
            continue
        root = register_root[name]
        clock = rate(name, "GATE" if LATCH_CELL.match(cell) else "CLK")
        output = rate(name, "Q")
        if clock is None or output is None:
            fail(f"no activity on the clock or Q pin of {name}")
        clocked = clock[0] / clock_rate[root]
        changed = output[0] / (clock_rate[root] / 2)
        entry = groups[register_group(name)]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2] += clocked
        entry[3] += changed
        flop_rows.append((name, clocked, changed, power[name][4], gates_above.get(name, ())))
    out.append(heading(f"Registers by name group ({args.name})"))
    out.append("Names lose their bit and generate indices, so the four pairs and five lines share a group. "
               "Clocked is the clock pin's toggle rate over its clock port's, changed the Q pin's toggles per "
               "clock cycle, both averaged over the group's flops. The power is that of the flop cells alone. "
               "Groups clocked in more than 90% of cycles that change in fewer than 10% are marked with "
               "an asterisk.")
    out.append("")
    rows = []
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for group, (count, total, clocked, changed) in ranked[:60]:
        mark = "*" if clocked / count > 0.9 and changed / count < 0.1 else ""
        rows.append([group + (" *" if mark else ""), count, mw(total), uw(total / count), pct(clocked / count),
                     pct(changed / count)])
    out.append(table(["register group", "flops", "mW", "uW per flop", "clocked %", "changed %"], rows))
    out.append("")
    out.append(heading(f"Candidates for finer enables ({args.name})"))
    out.append("Every register group clocked in more than 90% of cycles whose Q changes in fewer than 10%.")
    out.append("")
    marked = [(group, values) for group, values in ranked
              if values[2] / values[0] > 0.9 and values[3] / values[0] < 0.1]
    rows = [[group, count, mw(total), uw(total / count), pct(clocked / count), pct(changed / count)]
            for group, (count, total, clocked, changed) in marked if count >= 8]
    small = [values for group, values in marked if values[0] < 8]
    rows.append([f"{len(small)} groups of fewer than 8 flops", sum(values[0] for values in small),
                 mw(sum(values[1] for values in small)), "", "", ""])
    rows.append(["together", sum(values[0] for _, values in marked), mw(sum(values[1] for _, values in marked)),
                 "", "", ""])
    out.append(table(["register group", "flops", "mW", "uW per flop", "clocked %", "changed %"], rows))
    out.append("")
    out.append("Single flops clocked in more than 90% of cycles whose Q changes in fewer than 10%, by group, "
               "which also finds the quiet bits of wide registers:")
    out.append("")
    quiet_bits = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, clocked, changed, value, _ in flop_rows:
        group = register_group(name)
        quiet_bits[group][2] += 1
        if clocked > 0.9 and changed < 0.1:
            quiet_bits[group][0] += 1
            quiet_bits[group][1] += value
    rows = [[group, f"{count} of {flops}", mw(value), uw(value / count)]
            for group, (count, value, flops) in sorted(quiet_bits.items(), key=lambda item: -item[1][1])[:30]
            if count]
    out.append(table(["register group", "quiet flops", "mW", "uW per flop"], rows))
    out.append("")

    # Figures for estimates
    leaf_levels = [label for label in levels if label.startswith("leaf")]
    leaf_power = sum(by_level[label][3] for label in leaf_levels if label in by_level)
    register_count = len(flop_rows)
    busy = [row for row in flop_rows if row[1] > 0.95]
    quiet = [row for row in busy if row[2] < 0.01]
    tree_buffers = sum(by_level[label][3] for label in levels if label in by_level
                       and not label.startswith("bank gates") and label != "u_cg_dp")
    clocked_flops = sum(row[1] for row in flop_rows)
    candidates = [row for row in flop_rows if row[1] > 0.9 and row[2] < 0.1]
    wire_total = sum(by_level[label][4] for label in levels if label in by_level)
    out.append(heading(f"Figures for the estimates ({args.name})"))
    out.append("")
    rows = [
        ["registers", register_count, ""],
        ["registers clocked in more than 95% of cycles", len(busy),
         f"{1e6 * sum(row[3] for row in busy) / max(len(busy), 1):.2f} uW per flop"],
        ["of these, Q changing in fewer than 1% of cycles", len(quiet),
         f"{1e6 * sum(row[3] for row in quiet) / max(len(quiet), 1):.2f} uW per flop"],
        ["registers clocked >90% and changing <10%", len(candidates), f"{mw(sum(row[3] for row in candidates))} mW"],
        ["leaf clock buffers", sum(by_level[label][0] for label in leaf_levels if label in by_level),
         f"{mw(leaf_power)} mW, {1e6 * leaf_power / register_count:.2f} uW per register"],
        ["clock buffers of every level", "",
         f"{mw(tree_buffers)} mW, {1e6 * tree_buffers / clocked_flops:.2f} uW per register clocked in every cycle"],
        ["clock wire", "", f"{mw(wire_total)} mW"],
        ["hold cells", f"{sum(hold_cells.values()):.0f}", f"{mw(hold_total)} mW"],
        ["repair cells", "", f"{mw(repair_total)} mW"],
        ["port buffers", "", f"{mw(port_total)} mW"],
        ["SRAMs", 17, f"{mw(sram_total)} mW"],
    ]
    out.append(table(["figure", "count", "value"], rows, ["l", "r", "l"]))
    out.append("")

    # All gates
    out.append(heading(f"Every clock gate ({args.name})"))
    out.append("")
    rows = [[row["name"], row["root"], pct(row["enable"]), pct(row["clocked"]), row["direct"], row["behind"]]
            for row in sorted(gate_rows, key=lambda row: (-row["behind"], natural(row["name"])))]
    out.append(table(["gate", "clock", "enable %", "clocked %", "direct flops", "flops behind"], rows,
                     ["l", "l", "r", "r", "r", "r"]))
    out.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    if args.summary:
        summary = {
            "name": args.name,
            "total": 1e3 * total_power,
            "classes": {group: 1e3 * by_class[group][4] for group in CLASSES},
            "units": unit_totals,
            "levels": {label: 1e3 * by_level[label][3] for label in levels if label in by_level},
            "wire_mw": 1e3 * wire_total,
            "hold_mw": 1e3 * hold_total,
            "repair_mw": 1e3 * repair_total,
            "port_mw": 1e3 * port_total,
        }
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    print(f"power_analysis: {args.output}, {1e3 * total_power:.2f} mW, sign-off {figures['power_mw']:.2f} mW")


if __name__ == "__main__":
    main()
