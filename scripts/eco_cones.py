#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed endpoints, from the resynthesized netlist, as Tcl data for flow/eco.tcl.

Usage: eco_cones.py NEW.v BASE.v OUT.tcl ENDPOINT...

An endpoint is a register that BASE.v lacks (all its inputs but the clock), or INSTANCE/PIN of a cell
that both netlists hold, where a register may be named by its output. Register and kept cell names
match between the netlists, gate and net names do not, so each cone is copied back to ports, register
outputs and kept cells. A net of the cone that also reaches an unchanged register's data or reset pin
stops the copy there, since the layout already holds a net of the same function at that pin. Each
endpoint also carries its net in BASE.v and the count of that net's other loads there.
"""
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)|^RM_")
OUTPUT_PINS = re.compile(r"^(X|Y|Q|QN|GCLK|L_HI|L_LO|[AB]_DOUT\[\d+\])$")
ANCHOR_PINS = ("D", "RESET_B", "SET_B", "GATE")
GENERATED = re.compile(r"^_\d+_$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(1).split(","))
    cells = {}
    cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^)\s]+)\s*\)")
    for match in cell_pattern.finditer(text):
        pins = {pin: plain(net.strip()) for pin, net in pin_pattern.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if OUTPUT_PINS.match(pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return ports, cells, drivers, loads


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    new_path, base_path, out_path = sys.argv[1:4]
    endpoint_args = sys.argv[4:]
    ports, cells, drivers, loads = read_netlist(new_path)
    _, base_cells, _, base_loads = read_netlist(base_path)

    registers = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master) and "Q" in pins:
            registers[pins["Q"]] = name

    # Endpoints as (instance, pin)
    new_registers = []
    changed = []
    for argument in endpoint_args:
        if "/" in argument:
            instance, pin = argument.rsplit("/", 1)
            instance = registers.get(instance, instance)
            if instance not in cells or instance not in base_cells:
                sys.exit(f"eco_cones: {argument} is no cell of both netlists")
            changed.append((instance, pin))
        else:
            instance = registers.get(argument)
            if instance is None or instance in base_cells:
                sys.exit(f"eco_cones: {argument} is no new register")
            new_registers.append(instance)
            for pin in cells[instance][1]:
                if pin not in ("CLK", "Q"):
                    changed.append((instance, pin))
    changed_set = set(changed)

    def kept(name):
        return name in base_cells and not GENERATED.match(name)

    gates = []
    copied = {}

    def source(net, path):
        if net in ports:
            return f"port {tcl_word(net)}"
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco_cones: constant {net} in a cone, {' <- '.join(path)}")
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver, {' <- '.join(path)}")
        cell, pin = drivers[net]
        master = cells[cell][0]
        if cell in new_registers:
            return f"new {tcl_word(cell)}"
        if kept(cell) or SEQUENTIAL.match(master):
            if not kept(cell):
                sys.exit(f"eco_cones: {cell} drives {net} and is in the old netlist under another name")
            return f"cell {tcl_word(cell)} {pin}"
        if master.startswith("sg13g2_tie"):
            sys.exit(f"eco_cones: tie cell {cell} in a cone, {' <- '.join(path)}")
        anchors = [f"{tcl_word(load)} {load_pin}" for load, load_pin in loads.get(net, [])
                   if load_pin in ANCHOR_PINS and SEQUENTIAL.match(cells[load][0]) and kept(load)
                   and (load, load_pin) not in changed_set]
        if anchors:
            return f"same {tcl_list(tcl_list([a]) for a in anchors)}"
        if cell not in copied:
            if len(path) > 64:
                sys.exit(f"eco_cones: cone deeper than 64 gates at {net}")
            inputs = []
            for input_pin, input_net in cells[cell][1].items():
                if input_pin != pin:
                    inputs.append(f"{input_pin} {tcl_list([source(input_net, path + [net])])}")
            copied[cell] = True
            gates.append(f"  {tcl_list([tcl_word(cell), master, pin, tcl_list(inputs)])}")
        return f"gate {tcl_word(cell)}"

    endpoint_lines = []
    for instance, pin in changed:
        net = cells[instance][1][pin]
        reference = source(net, [f"{instance}/{pin}"])
        old_net = ""
        old_loads = 0
        if instance in base_cells:
            old_net = base_cells[instance][1].get(pin, "")
            old_loads = sum(1 for load in base_loads.get(old_net, []) if load != (instance, pin))
        endpoint_lines.append(f"  {tcl_list([tcl_word(instance), pin, tcl_word(old_net), str(old_loads), tcl_list([reference])])}")

    register_lines = []
    for instance in new_registers:
        master, pins = cells[instance]
        register_lines.append(f"  {tcl_list([tcl_word(instance), master, tcl_word(pins['Q'])])}")

    with open(out_path, "w") as out:
        out.write(f"# Cones of {new_path} for {' '.join(endpoint_args)}, written by scripts/eco_cones.py\n")
        out.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
        out.write("set eco_gates {\n" + "\n".join(gates) + "\n}\n")
        out.write("set eco_endpoints {\n" + "\n".join(endpoint_lines) + "\n}\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(gates)} gates to copy, "
          f"{len(changed)} endpoint pins, into {out_path}")


if __name__ == "__main__":
    main()
