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


# Instances on the switched supply, from the DEF's special net VDD_SW
def switched_supply(path):
    members = set()
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('SPECIALNETS'):
                    inside = True
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                current = stripped.split()[1]
            elif stripped.startswith('END SPECIALNETS'):
                break
            if current == 'VDD_SW' and not stripped.startswith('+'):
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', stripped):
                    if inst != 'PIN':
                        members.add(inst.replace('\\', ''))
            if stripped.startswith('+'):
                current = None
    return members


# A net expression in the bench's scope
def scoped(net):
    if net.startswith('\\'):
        return 'dut.' + net + ' '
    return 'dut.' + net


def scoped_instance(name):
    if name.startswith('\\'):
        return 'dut.' + name + ' '
    return 'dut.' + name


def main():
    netlist, def_path, out_dir = sys.argv[1:4]
    outputs = model_outputs(sys.argv[4:])
    supply = switched_supply(def_path)
    with open(netlist) as handle:
        text = handle.read()
    body = text[text.index(');', text.index('module ')) + 2:]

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

    switched = set()
    by_supply = 0
    for master, name, pins in cells:
        key = plain(name)
        if key.startswith('u_dp'):
            switched.add(name)
        elif key in supply:
            switched.add(name)
            by_supply += 1

    forces = []
    deposits = []
    sram_count = 0
    switched_flops = []
    aon_flops = []
    clamps = []
    for master, name, pins in cells:
        key = plain(name)
        if name not in switched:
            if master in FLOPS:
                aon_flops.append((key, scoped_instance(name) + '.Q'))
            elif master == 'sg13g2_and2_1' and (key.startswith('u_clamp.') or key.startswith('scan_stitch.clamp')):
                clamps.append((key, scoped_instance(name) + '.X'))
            continue
        if master in FLOPS:
            forces.append(scoped_instance(name) + '.Q')
            switched_flops.append(scoped_instance(name) + '.Q')
            continue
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

    # Nets from the switched cells into always-on cells other than clamps
    unclamped = []
    for master, name, pins in cells:
        if name not in switched:
            continue
        for pin in outputs[master]:
            for net in pins.get(pin, []):
                for sink, sink_master, sink_pin in sinks.get(net, []):
                    if sink in switched:
                        continue
                    sink_key = plain(sink)
                    if sink_key.startswith('u_clamp.') or sink_key.startswith('scan_stitch.clamp'):
                        continue
                    unclamped.append('%s %s -> %s.%s' % (plain(name), plain(net), sink_key, sink_pin))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, 'power_forces.svh'), 'w') as handle:
        handle.write('// Generated by scripts/power_forces.py from %s and %s\n' % (netlist, def_path))
        handle.write('localparam int SWITCHED_CELLS = %d;\n' % len(switched))
        handle.write('localparam int AON_REGISTERS = %d;\n' % len(aon_flops))
        handle.write('localparam int CLAMPS = %d;\n' % len(clamps))
        handle.write('localparam int SWITCHED_REGISTERS = %d;\n\n' % len(switched_flops))
        handle.write('task automatic rail_state_lost();\n')
        for line in deposits:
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
        handle.write('\n};\n')
    with open(os.path.join(out_dir, 'aon_registers.txt'), 'w') as handle:
        for key, target in aon_flops:
            handle.write(key + '\n')
    with open(os.path.join(out_dir, 'clamps.txt'), 'w') as handle:
        for key, target in clamps:
            handle.write(key + '\n')
    with open(os.path.join(out_dir, 'unclamped.txt'), 'w') as handle:
        for line in unclamped:
            handle.write(line + '\n')

    print('power_forces: %d switched cells (%d named u_dp, %d more on VDD_SW in the DEF), %d flops, %d SRAMs, '
          '%d forced nets' % (len(switched), len(switched) - by_supply, by_supply, len(switched_flops), sram_count,
                              len(forces)))
    print('power_forces: %d always-on registers, %d clamp gates, %d switched nets into always-on cells '
          'other than clamps' % (len(aon_flops), len(clamps), len(unclamped)))


if __name__ == '__main__':
    main()
