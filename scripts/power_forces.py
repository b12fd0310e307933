#!/usr/bin/env python3
# Rail-off forces and watch lists for the power simulation, generated from the netlist and its DEF
# power_forces.py NETLIST DEF OUT_DIR MODEL_DIR [MODEL_DIR ...]

import os
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01xXzZ]+")
OUTPUT = re.compile(r'^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)', re.M)
MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)

FLOPS = ('sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2')
CLOCK_GATES = {'sg13g2_slgcp_1': 'enable'}
CLAMP_MASTERS = ('sg13g2_and2_1', 'sg13g2_and2_2')
RESET_RELEASE = 'u_ingress.u_power_ctrl.reset_release_q'
SRAM_CORES = {
    'RM_IHPSG13_1P_': ('i_SRAM_1P_behavioral_bm_bist', 'memory', ('dr_r',)),
    'RM_IHPSG13_2P_': ('i_SRAM_2P_behavioral_bm_bist', 'mem_arr', ('dr_a_r', 'dr_b_r')),
}


def plain(name):
    return name.replace('\\', '').strip()


# Output pins of every cell model
def model_outputs(directories):
    outputs = {}
    for directory in directories:
        for file_name in sorted(os.listdir(directory)):
            if not file_name.endswith('.v'):
                continue
            with open(os.path.join(directory, file_name)) as handle:
                text = handle.read()
            modules = MODULE.findall(text)
            if not modules:
                continue
            header = text.split('endmodule')[0]
            outputs[modules[0]] = sorted(set(OUTPUT.findall(header)))
    return outputs


# Supply of every instance, from the DEF's special nets and from the ordinary nets VDD and VDD_SW,
# which hold the cells that were added after the power grid
def supplies(path):
    members = {}
    masters = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if line.startswith('COMPONENTS'):
                section = 'COMPONENTS'
                continue
            if section == 'COMPONENTS':
                if line.startswith('END COMPONENTS'):
                    section = None
                elif stripped.startswith('- '):
                    fields = stripped.split()
                    masters[fields[1].replace('\\', '')] = fields[2]
                continue
            if line.startswith('SPECIALNETS') or line.startswith('NETS'):
                section = line.split()[0]
                current = None
                continue
            if line.startswith('END SPECIALNETS') or line.startswith('END NETS'):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith('- '):
                current = stripped.split()[1]
            elif stripped.startswith('+') or stripped.startswith('NEW'):
                current = None
            if current in ('VDD', 'VDD_SW'):
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', stripped):
                    if inst != 'PIN':
                        members.setdefault(inst.replace('\\', ''), set()).add(current)
            if stripped.endswith(';'):
                current = None
    return members, masters


def is_clamp(key):
    return key.startswith('u_clamp.') or key.startswith('scan_stitch.clamp')


# A net expression in the bench's scope
def scoped(net):
    if net.startswith('\\'):
        return 'dut.' + net + ' '
    return 'dut.' + net


def scoped_instance(name):
    if name.startswith('\\'):
        return 'dut.' + name + ' '
    return 'dut.' + name


# Output ports of the top module, bit by bit
def output_ports(text):
    ports = set()
    for width, names in re.findall(r'^\s*output\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if not width:
                ports.add(name)
                continue
            high, low = [int(value) for value in re.findall(r'\d+', width)]
            for index in range(min(high, low), max(high, low) + 1):
                ports.add('%s[%d]' % (name, index))
    return ports


def main():
    netlist, def_path, out_dir = sys.argv[1:4]
    outputs = model_outputs(sys.argv[4:])
    supply, placed = supplies(def_path)
    with open(netlist) as handle:
        text = handle.read()
    body = text[text.index(');', text.index('module ')) + 2:]
    ports = output_ports(body)

    cells = []
    drivers = {}
    sinks = {}
    for match in INSTANCE.finditer(body):
        master, name, pins_text = match.group(1), match.group(2), match.group(3)
        if master in ('wire', 'input', 'output', 'assign', 'module', 'endmodule'):
            continue
        if master not in outputs:
            if master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
                continue
            raise SystemExit('power_forces: no model for %s (%s)' % (master, plain(name)))
        pins = {}
        for pin, connection in PIN.findall(pins_text):
            pins[pin] = NET.findall(connection)
        cells.append((master, name, pins))
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                if pin in outputs[master]:
                    drivers[net] = name
                else:
                    sinks.setdefault(net, []).append((name, master, pin))

    # Switched cells: u_dp by name and every other cell that the DEF puts on VDD_SW
    switched = set()
    by_supply = 0
    unsupplied = []
    misplaced = []
    for master, name, pins in cells:
        key = plain(name)
        rails = supply.get(key, set())
        if not rails:
            unsupplied.append(key)
        if key.startswith('u_dp'):
            switched.add(name)
            if 'VDD' in rails:
                misplaced.append('%s on VDD' % key)
        elif 'VDD_SW' in rails:
            switched.add(name)
            by_supply += 1
        if is_clamp(key) and master in CLAMP_MASTERS and rails != {'VDD'}:
            misplaced.append('clamp %s on %s' % (key, ' '.join(sorted(rails)) or 'no supply'))
    cell_names = set(plain(name) for master, name, pins in cells)
    clamp_cells = dict((name, pins) for master, name, pins in cells if is_clamp(plain(name)))
    uncovered = sorted('%s %s' % (key, placed.get(key, '?')) for key, rails in supply.items()
                       if 'VDD_SW' in rails and key not in cell_names
                       and not placed.get(key, '').startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')))

    forces = []
    deposits = []
    resets = []
    sram_count = 0
    switched_flops = []
    aon_flops = []
    clamps = []
    switched_gates = []
    aon_gates = []
    reset_release = None
    for master, name, pins in cells:
        key = plain(name)
        if master in CLOCK_GATES:
            clock = scoped(pins['GCLK'][0]) if pins.get('GCLK') else None
            if clock:
                (switched_gates if name in switched else aon_gates).append(clock)
        if name not in switched:
            if master in FLOPS:
                aon_flops.append((key, scoped_instance(name) + '.Q'))
                if pins.get('Q') and plain(pins['Q'][0]) == RESET_RELEASE:
                    reset_release = scoped_instance(name)
            elif master in CLAMP_MASTERS and is_clamp(key):
                clamps.append((key, scoped_instance(name) + '.X'))
            continue
        if master in FLOPS:
            forces.append(scoped_instance(name) + '.Q')
            switched_flops.append(scoped_instance(name) + '.Q')
            # A reset held low while the rail comes up clears the flop, whatever drives its pin
            resets.append('if (%s.RESET_B === 1\'b0) %s.Q = 1\'b0;' % (scoped_instance(name), scoped_instance(name)))
            continue
        if master in CLOCK_GATES:
            deposits.append('%s.%s = 1\'bx;' % (scoped_instance(name), CLOCK_GATES[master]))
        for prefix, (core, array, reads) in SRAM_CORES.items():
            if master.startswith(prefix):
                words = int(re.search(r'_(\d+)x\d+_', master).group(1))
                deposits.append('for (int word = 0; word < %d; word++) %s.%s.%s[word] = \'x;'
                                % (words, scoped_instance(name), core, array))
                for read in reads:
                    deposits.append('%s.%s.%s = \'x;' % (scoped_instance(name), core, read))
                sram_count += 1
        for pin in outputs[master]:
            for net in pins.get(pin, []):
                if "'" not in net:
                    forces.append(scoped(net))
    if reset_release is None:
        raise SystemExit('power_forces: no register drives %s in %s' % (RESET_RELEASE, netlist))

    # Nets from the switched cells into always-on cells other than a clamp, or to a port. Synthesis may
    # swap a clamp's inputs, so a clamp passes when exactly one of them comes from the region and the
    # other, its enable, from the strip.
    switched_nets = set()
    for master, name, pins in cells:
        if name in switched:
            for pin in outputs[master]:
                switched_nets.update(pins.get(pin, []))
    unclamped = []
    for master, name, pins in cells:
        if name not in switched:
            continue
        for pin in outputs[master]:
            for net in pins.get(pin, []):
                if plain(net) in ports:
                    unclamped.append('%s %s -> port' % (plain(name), plain(net)))
                for sink, sink_master, sink_pin in sinks.get(net, []):
                    if sink in switched:
                        continue
                    sink_key = plain(sink)
                    if is_clamp(sink_key) and sink_master in CLAMP_MASTERS:
                        clamp_pins = clamp_cells[sink]
                        inputs = [clamp_pins.get(input_pin, [''])[0] for input_pin in ('A', 'B')]
                        if sum(1 for input_net in inputs if input_net in switched_nets) == 1:
                            continue
                    unclamped.append('%s %s -> %s.%s' % (plain(name), plain(net), sink_key, sink_pin))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, 'power_forces.svh'), 'w') as handle:
        handle.write('// Generated by scripts/power_forces.py from %s and %s\n' % (netlist, def_path))
        handle.write('localparam int SWITCHED_CELLS = %d;\n' % len(switched))
        handle.write('localparam int AON_REGISTERS = %d;\n' % len(aon_flops))
        handle.write('localparam int CLAMPS = %d;\n' % len(clamps))
        handle.write('localparam int SWITCHED_REGISTERS = %d;\n' % len(switched_flops))
        handle.write('localparam int SWITCHED_GATES = %d;\n' % len(switched_gates))
        handle.write('localparam int AON_GATES = %d;\n' % len(aon_gates))
        handle.write('localparam int UNCLAMPED_NETS = %d;\n' % len(unclamped))
        handle.write('localparam int UNSUPPLIED_CELLS = %d;\n' % len(unsupplied))
        handle.write('localparam int MISPLACED_CELLS = %d;\n' % len(misplaced))
        handle.write('localparam int UNCOVERED_CELLS = %d;\n\n' % len(uncovered))
        handle.write('wire datapath_reset_release = %s.Q;\n' % reset_release)
        handle.write('wire datapath_reset_next = %s.D;\n\n' % reset_release)
        handle.write('task automatic rail_state_lost();\n')
        for line in deposits:
            handle.write('  ' + line + '\n')
        handle.write('endtask\n\n')
        handle.write('task automatic rail_reset_held();\n')
        for line in resets:
            handle.write('  ' + line + '\n')
        handle.write('endtask\n\n')
        handle.write('task automatic rail_force();\n')
        for target in forces:
            handle.write("  force %s = 1'bx;\n" % target)
        handle.write('endtask\n\n')
        handle.write('task automatic rail_release();\n')
        for target in forces:
            handle.write('  release %s;\n' % target)
        handle.write('endtask\n\n')
        handle.write('wire [AON_REGISTERS-1:0] aon_registers = {\n')
        handle.write(',\n'.join('  ' + target for key, target in reversed(aon_flops)))
        handle.write('\n};\n\n')
        handle.write('wire [SWITCHED_REGISTERS-1:0] switched_registers = {\n')
        handle.write(',\n'.join('  ' + target for target in reversed(switched_flops)))
        handle.write('\n};\n\n')
        handle.write('wire [CLAMPS-1:0] clamp_outputs = {\n')
        handle.write(',\n'.join('  ' + target for key, target in reversed(clamps)))
        handle.write('\n};\n\n')
        for vector, targets in (('switched_gate_clocks', switched_gates), ('aon_gate_clocks', aon_gates)):
            handle.write('wire [%d:0] %s = {\n' % (max(len(targets), 1) - 1, vector))
            handle.write(',\n'.join('  ' + target for target in reversed(targets)) if targets else "  1'b0")
            handle.write('\n};\n\n')
    with open(os.path.join(out_dir, 'aon_registers.txt'), 'w') as handle:
        for key, target in aon_flops:
            handle.write(key + '\n')
    with open(os.path.join(out_dir, 'clamps.txt'), 'w') as handle:
        for key, target in clamps:
            handle.write(key + '\n')
    # Enable pin of each clamp, the input that does not come from the region
    clamp_enables = []
    for key, target in clamps:
        pins = clamp_cells['\\' + key if ('\\' + key) in clamp_cells else key]
        for input_pin in ('A', 'B'):
            input_net = pins.get(input_pin, [''])[0]
            if input_net not in switched_nets:
                clamp_enables.append('%s %s %s' % (key, input_pin, plain(input_net)))
    for file_name, lines in (('clamp_enables.txt', clamp_enables), ('unclamped.txt', unclamped), ('unsupplied.txt', unsupplied),
                             ('misplaced.txt', misplaced), ('uncovered.txt', uncovered)):
        with open(os.path.join(out_dir, file_name), 'w') as handle:
            for line in lines:
                handle.write(line + '\n')

    print('power_forces: %d switched cells (%d named u_dp, %d more on VDD_SW in the DEF), %d flops, %d clock gates, '
          '%d SRAMs, %d forced nets' % (len(switched), len(switched) - by_supply, by_supply, len(switched_flops),
                                        len(switched_gates), sram_count, len(forces)))
    print('power_forces: %d always-on registers, %d always-on clock gates, %d clamp gates, %d switched nets into '
          'always-on cells other than a clamp or into ports' % (len(aon_flops), len(aon_gates), len(clamps),
                                                                        len(unclamped)))
    print('power_forces: %d cells without VDD or VDD_SW in the DEF, %d on the wrong supply, %d on VDD_SW in the DEF '
          'but not in the netlist' % (len(unsupplied), len(misplaced), len(uncovered)))


if __name__ == '__main__':
    main()
