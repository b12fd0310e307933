#!/usr/bin/env python3
"""Power intent of the hand-off, written from flow/frc.upf for the flat netlist with supplies.

Usage: handoff_upf.py FLOW_UPF NETLIST_PG OUTPUT
"""

import os
import re
import sys

CLAMP_GATE = re.compile(r"u_clamp\.g_bit\[(\d+)\]\.u_gate\.u_cell")
# Output pins of the kit's standard cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
TCL_SPECIAL = set('[]{}$\\";')
LIST_SPECIAL = set('{}\\"')


def fail(message):
    sys.exit(f"handoff_upf: {message}")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} is not one flat module")
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[plain(name.strip())] = direction
    name_token = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    value = r"(?:\{[^}]*\}|\\\S+\s|[^()\s]*)"
    connection = re.compile(r"\.(" + name_token + r")\s*\(\s*(" + value + r")\s*\)")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + name_token + r")\s*\((.*?)\);", re.S | re.M)
    cells = {}
    for master, name, body in instance.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, net in connection.findall(body):
            pins[plain(pin)] = plain(net.strip())
        cells[plain(name)] = (master, pins)
    return ports, cells


def read_upf(path):
    with open(path) as handle:
        text = handle.read()
    power = dict(re.findall(r"^\s*create_supply_set\s+(\S+)\s+-function\s+\{power\s+(\S+)\}", text, re.M))
    primary = {domain: power[supply_set] for supply_set, domain in
               re.findall(r"^\s*associate_supply_set\s+(\S+)\s+-handle\s+(\S+)\.primary", text, re.M)}
    return text, primary


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    upf_path, netlist_path, output_path = sys.argv[1:]
    upf, primary = read_upf(upf_path)

    # Switched domain and its elements of the RTL
    domains = re.findall(r"^create_power_domain\s+(\S+)\s+-elements\s+\{([^}]*)\}\s*$", upf, re.M)
    if len(domains) != 1 or len(domains[0][1].split()) != 1:
        fail(f"{upf_path} must hold exactly one domain with one element")
    domain, scope = domains[0][0], domains[0][1].strip()
    isolations = re.findall(r"-domain\s+" + re.escape(domain) + r"\s.*?-isolation_signal\s+(\S+)", upf, re.S)
    if len(isolations) != 1:
        fail(f"{upf_path} must hold exactly one isolation strategy of {domain}")
    rtl_signal = isolations[0]
    always_on = [net for name, net in primary.items() if name != domain]
    if domain not in primary or len(set(always_on)) != 1:
        fail(f"{upf_path} must give {domain} and one always-on domain their primary supply")
    switched_supply, always_on_supply = primary[domain], always_on[0]

    ports, cells = read_netlist(netlist_path)
    supply_nets = {switched_supply, always_on_supply}
    supply = {}
    for name, (master, pins) in cells.items():
        own = {net for net in pins.values() if net in supply_nets}
        if len(own) != 1:
            fail(f"cell {name} has power {sorted(own) or 'none'}")
        supply[name] = own.pop()

    # Cells of the switched region: the RTL's cells under the scope, and the cells with no RTL path (no
    # hierarchy in the name) that the layout flow joined to the switched supply by their connections
    prefix = scope + "."
    in_scope = [name for name in cells if name.startswith(prefix)]
    outside = [name for name in in_scope if supply[name] != switched_supply]
    other_rtl = [name for name in cells
                 if supply[name] == switched_supply and not name.startswith(prefix) and "." in name]
    if not in_scope:
        fail(f"no cell named {prefix}* in {netlist_path}")
    if outside:
        fail(f"{len(outside)} cells named {prefix}* are not on {switched_supply}, such as {outside[0]}")
    if other_rtl:
        fail(f"{len(other_rtl)} cells of the RTL outside {scope} are on {switched_supply}, such as {other_rtl[0]}")
    elements = sorted(name for name in cells if supply[name] == switched_supply)
    joined = len(elements) - len(in_scope)
    for name in elements:
        if LIST_SPECIAL & set(name) or re.search(r"\s", name):
            fail(f"cell name {name} cannot stand in a braced list")

    # Clamp enable: the valid bit's gate is the third from the top. Its two inputs are swapped wherever the
    # layout flow's timing repair exchanged them, so the enable is the input driven from the always-on side.
    gates = {int(match.group(1)): name for name in cells for match in [CLAMP_GATE.fullmatch(name)] if match}
    if len(gates) < 4 or sorted(gates) != list(range(len(gates))):
        fail(f"clamp gates {sorted(gates)[:4]}... are not numbered 0 to N-1")
    valid_gate = gates[len(gates) - 3]
    master, pins = cells[valid_gate]
    if not re.fullmatch(r"sg13g2_and2_\d+", master):
        fail(f"valid bit's clamp {valid_gate} is a {master}, not a 2-input AND")
    drivers = {}
    for name, (_, cell_pins) in cells.items():
        for pin, net in cell_pins.items():
            if pin in OUTPUT_PINS and net in (pins["A"], pins["B"]):
                drivers.setdefault(net, []).append(name)
    sides = {}
    for pin in ("A", "B"):
        net = pins[pin]
        if ports.get(net) == "input" or len(drivers.get(net, [])) != 1:
            fail(f"net {net} at pin {pin} of {valid_gate} has no single driving cell")
        sides[pin] = (net, supply[drivers[net][0]], drivers[net][0])
    enable = [pin for pin in sides if sides[pin][1] == always_on_supply]
    data = [pin for pin in sides if sides[pin][1] == switched_supply]
    if len(enable) != 1 or len(data) != 1:
        fail(f"inputs of {valid_gate} are not one always-on and one switched: {sides}")
    signal, _, signal_driver = sides[enable[0]]
    signal_word = "{" + signal + "}" if TCL_SPECIAL & set(signal) else signal

    print(f"handoff_upf: {domain}: {len(elements)} cells on {switched_supply}, {len(in_scope)} named {prefix}*"
          f" and {joined} with no RTL path")
    print(f"handoff_upf: {rtl_signal} is net {signal} at pin {enable[0]} of {valid_gate}, driven by"
          f" {signal_driver}; pin {data[0]} takes {sides[data[0]][0]} from {sides[data[0]][2]}")

    # Rewrite
    header = [
        "# Power intent of frc on the hand-off netlist, generated by scripts/handoff_upf.py",
        "# from flow/frc.upf and frc_pg.v. Regenerate it with make, never edit it.",
    ]
    lines = upf.splitlines()
    if not lines[0].startswith("#"):
        fail(f"{upf_path} does not begin with a comment line")
    output = header
    replaced = 0
    for line in lines[1:]:
        if re.match(r"create_power_domain\s+" + re.escape(domain) + r"\s", line):
            output += [
                f"# {scope} of the RTL is flat here: its {len(in_scope)} cells named {prefix}*, and {joined} cells",
                f"# with no RTL path that the layout flow joined to {switched_supply} (buffers, clock tree, gates)",
                f"create_power_domain {domain} -elements {{",
            ]
            output += [f"  {name}" for name in elements]
            output.append("}")
        elif re.match(r"set_isolation\s", line):
            output += [f"# {rtl_signal} of the RTL is net {signal} here, at pin {enable[0]} of {valid_gate}, driven by",
                       f"# {signal_driver} in the always-on strip", line]
        elif "ANDed with the dp_power_good pin" in line:
            # flow/frc.upf is release 1.0's and names 1.0's enable; the driver above says what this netlist has
            output.append(line.replace(", from an always-on flop ANDed with the dp_power_good pin,", ""))
        elif f"-isolation_signal {rtl_signal} " in line:
            output.append(line.replace(f"-isolation_signal {rtl_signal} ", f"-isolation_signal {signal_word} "))
            replaced += 1
        else:
            output.append(line)

    if replaced != 1:
        fail(f"{upf_path} names -isolation_signal {rtl_signal} {replaced} times")

    with open(output_path + ".new", "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(output_path + ".new", output_path)


if __name__ == "__main__":
    main()
