#!/usr/bin/env python3
"""Clock gate enables of a flat netlist traced to registers, never to a port, and the share of banked registers."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_gates  # noqa: E402

TEST_ENABLE_PORT = "scan_en"
MIN_BANK_SHARE = 95.2

group_re = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")
statement_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection_re = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
declaration_re = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
bit_re = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")


def read_liberty(path, cells):
    """Pins of each cell (direction, enable or test pin of a gate, clock) and whether the cell is plain logic."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    stack = []
    for match in group_re.finditer(text):
        if match.group(0) == "}":
            if stack:
                stack.pop()
            continue
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "state": False, "gate": False, "functions": set()}
            elif kind in ("ff", "latch", "statetable", "memory") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["state"] = True
            elif kind in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"].setdefault(name, {})
            continue
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
            pin = stack[2][1]
            cell["pins"][pin][attribute] = value
            if attribute == "function":
                cell["functions"].add(pin)


def net_bits(expression, buses):
    """Nets of a connection or port expression, one a bit, with None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        bits = []
        for item in expression[1:-1].split(","):
            bits.extend(net_bits(item, buses))
        return bits
    if re.match(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$", expression):
        return [None]
    match = bit_re.match(expression)
    if not match:
        raise ValueError(expression)
    name = match.group(1).lstrip("\\")
    if match.group(2) is None:
        if name in buses:
            high, low = buses[name]
            return [f"{name}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
        return [name]
    if match.group(3) is None:
        return [f"{name}[{match.group(2)}]"]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    inputs, buses = set(), {}
    instances = {}
    unparsed = []
    modules = len(re.findall(r"(?m)^\s*module\b", text))
    if modules != 1:
        unparsed.append(f"{modules} modules, where a flat netlist has one")
    for statement in text.split(";"):
        stripped = statement.strip()
        if not stripped or stripped == "endmodule":
            continue
        if stripped.startswith("module ") or stripped.startswith("module("):
            continue
        if stripped.startswith("endmodule"):
            stripped = stripped[len("endmodule"):].strip()
            if not stripped:
                continue
        if re.match(r"^wire\b", stripped):
            continue
        declaration = declaration_re.match(stripped)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                if high is not None:
                    buses[name] = (int(high), int(low))
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) - 1, -1)]
                else:
                    bits = [name]
                if direction == "input":
                    inputs.update(bits)
            continue
        if stripped.startswith("assign "):
            unparsed.append(stripped[:80])
            continue
        match = statement_re.match(stripped)
        if not match:
            unparsed.append(stripped[:80])
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, expression in connection_re.findall(body):
            try:
                pins[pin] = net_bits(expression, buses)
            except ValueError:
                unparsed.append(f"{name} .{pin}({expression.strip()[:40]})")
        if not pins and re.sub(r"\s", "", body):
            unparsed.append(stripped[:80])
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return inputs, instances, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="library files (default: the kit's typical ones)")
    parser.add_argument("--min-bank-share", type=float, default=MIN_BANK_SHARE,
                        help="least share of registers behind a bank gate, in percent as the gating report prints it")
    args = parser.parse_args()
    problems = []

    # Libraries
    if not os.path.isfile(args.netlist):
        print(f"gate_enables: FAIL, no netlist {args.netlist}")
        return 1
    inputs, instances, unparsed = read_netlist(args.netlist)
    if unparsed or not instances:
        for line in unparsed[:5]:
            print(f"gate_enables: unparsed: {line}")
        print(f"gate_enables: FAIL, {len(unparsed)} statements of {args.netlist} not parsed, {len(instances)} instances read")
        return 1
    libraries = args.liberty
    if not libraries:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            print("gate_enables: FAIL, PDK_ROOT is not set and no --liberty given")
            return 1
        references = f"{kit}/ihp-sg13g2/libs.ref"
        libraries = [f"{references}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
        for macro in sorted({cell for cell, _ in instances.values() if cell.startswith("RM_IHPSG13_")}):
            libraries.append(f"{references}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib")
    library = {}
    for path in libraries:
        if not os.path.isfile(path):
            print(f"gate_enables: FAIL, no library {path}")
            return 1
        read_liberty(path, library)

    # Drivers of every net, from the library's pin directions
    # Cells without pins (fill, decap and tap cells) are left out.
    driver = {}
    kinds = collections.Counter()
    for name, (cell, pins) in instances.items():
        if not pins:
            continue
        if cell not in library:
            problems.append(f"{name}: cell {cell} is in no library read")
            continue
        kinds[cell] += 1
        for pin, nets in pins.items():
            direction = library[cell]["pins"].get(pin, {}).get("direction")
            if direction is None:
                problems.append(f"{name}: pin {pin} is not a pin of {cell}")
            elif direction in ("output", "inout"):
                for net in nets:
                    if net is None:
                        continue
                    if net in driver or net in inputs:
                        problems.append(f"net {net} has more than one driver ({name}.{pin})")
                    driver[net] = (name, pin)
    if problems:
        for problem in problems[:20]:
            print(f"gate_enables: {problem}")
        print(f"gate_enables: FAIL, the netlist could not be read against its libraries ({len(problems)} problems)")
        return 1

    def logic(cell):
        entry = library[cell]
        outputs_of_cell = [pin for pin, attributes in entry["pins"].items() if attributes.get("direction") == "output"]
        return not entry["state"] and not entry["gate"] and all(pin in entry["functions"] for pin in outputs_of_cell)

    def cone(start):
        """Ports, registers and undriven nets that reach a net through logic cells, with one path to each port."""
        parent = {start: None}
        queue = collections.deque([start])
        ports, registers, undriven = [], set(), []
        while queue:
            net = queue.popleft()
            if net in inputs:
                ports.append(net)
                continue
            if net not in driver:
                undriven.append(net)
                continue
            name, _ = driver[net]
            cell, pins = instances[name]
            if not logic(cell):
                registers.add(name)
                continue
            for pin, nets in pins.items():
                if library[cell]["pins"][pin].get("direction") != "input":
                    continue
                for source in nets:
                    if source is not None and source not in parent:
                        parent[source] = net
                        queue.append(source)

        def path(port):
            steps = []
            net = port
            while parent[net] is not None:
                net = parent[net]
                steps.append(driver[net][0])
            return steps

        return {port: path(port) for port in ports}, registers, undriven

    # Every clock gate: the enable's cone ends at registers, and the test enable is scan_en alone
    gate_cells = sorted(cell for cell in kinds if library[cell]["gate"])
    gates = sorted(name for name, (cell, _) in instances.items() if cell in gate_cells)
    if not gates:
        print(f"gate_enables: FAIL, no clock gate in {args.netlist}")
        return 1
    with_port = 0
    cone_sizes = []
    test_enable_ports = collections.Counter()
    for name in gates:
        cell, pins = instances[name]
        roles = library[cell]["pins"]
        enable_pins = [pin for pin, attributes in roles.items() if attributes.get("clock_gate_enable_pin") == "true"]
        test_pins = [pin for pin, attributes in roles.items() if attributes.get("clock_gate_test_pin") == "true"]
        if len(enable_pins) != 1:
            problems.append(f"{name}: {cell} has {len(enable_pins)} enable pins in its library")
            continue
        enable = enable_pins[0]
        nets = pins.get(enable, [])
        if len(nets) != 1 or nets[0] is None:
            problems.append(f"{name}: enable pin {enable} is unconnected or constant")
            continue
        ports, registers, undriven = cone(nets[0])
        cone_sizes.append(len(registers))
        if ports:
            with_port += 1
            for port, steps in sorted(ports.items()):
                if not steps:
                    problems.append(f"{name}: port {port} reaches enable {enable} directly")
                    continue
                shown = ", ".join(steps[:6]) + (", ..." if len(steps) > 6 else "")
                problems.append(f"{name}: port {port} reaches enable {enable} through {len(steps)} cells ({shown})")
        for net in undriven:
            problems.append(f"{name}: enable cone reaches net {net}, which nothing drives")
        if not registers and not ports:
            problems.append(f"{name}: enable {enable} comes from no register")

        # The test enable is held to scan_en, so that no functional term can ride on it
        for pin in test_pins:
            nets = pins.get(pin, [])
            if len(nets) != 1 or nets[0] is None:
                problems.append(f"{name}: test enable {pin} is unconnected or constant")
                continue
            ports, registers, undriven = cone(nets[0])
            test_enable_ports.update(ports.keys())
            if set(ports) != {TEST_ENABLE_PORT} or registers or undriven:
                found = sorted(ports) + sorted(registers) + sorted(undriven)
                problems.append(f"{name}: test enable {pin} comes from {', '.join(found) or 'nothing'}, "
                                f"not {TEST_ENABLE_PORT} alone")

    # Share of registers behind a bank gate, counted as the gating report counts it
    cells, clock_driver, report_unparsed = clock_gates.read_netlist(args.netlist)
    registers = behind_bank = 0
    untraced = []
    for name, (cell, pins) in cells.items():
        if not clock_gates.REGISTER_CELL.match(cell):
            continue
        registers += 1
        clock_net = pins.get("CLK", pins.get("GATE", pins.get("GATE_N", "")))
        root, _, on_path = clock_gates.trace_clock(clock_net, cells, clock_driver)
        if root is None:
            untraced.append(name)
        elif any(gate != "u_cg_dp.u_cell" for gate in on_path):
            behind_bank += 1
    if report_unparsed or untraced or registers == 0:
        problems.append(f"bank share not counted: {report_unparsed} statements unparsed, {len(untraced)} registers "
                        f"untraced, {registers} registers")
        share = 0.0
    else:
        share = round(100.0 * behind_bank / registers, 1)
        if share < args.min_bank_share:
            problems.append(f"{behind_bank} of {registers} registers behind a bank gate ({share:.1f}%), "
                            f"under {args.min_bank_share:.1f}%")

    print(f"gate_enables: netlist {args.netlist}")
    print(f"gate_enables: {len(gates)} clock gates ({', '.join(f'{kinds[cell]} {cell}' for cell in gate_cells)}), "
          f"enable cones of {min(cone_sizes, default=0)} to {max(cone_sizes, default=0)} registers, "
          f"{with_port} reached by a port")
    print(f"gate_enables: test enables from {', '.join(sorted(test_enable_ports)) or 'no port'}")
    print(f"gate_enables: {behind_bank} of {registers} registers behind a bank gate ({share:.1f}%, "
          f"at least {args.min_bank_share:.1f}%)")
    if problems:
        for problem in problems:
            print(f"gate_enables: {problem}")
        print(f"gate_enables: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} in {args.netlist}")
        return 1
    print(f"gate_enables: PASS, every enable of {len(gates)} clock gates comes from registers and no port, every "
          f"test enable from {TEST_ENABLE_PORT}, and {share:.1f}% of registers are behind a bank gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
