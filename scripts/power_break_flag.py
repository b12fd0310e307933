#!/usr/bin/env python3
# Copy of a release 1.1 netlist whose rail flag is cleared by the core reset alone, to see the power simulation fail
# power_break_flag.py NETLIST OUT [FLAG_NET [RESET_NET_OF]]
# The flag flop is found by its output net (u_ingress.u_rail_flag.good_q), and its RESET_B is moved to the
# net at RESET_B of the flop that drives RESET_NET_OF (u_ingress.u_power_ctrl.reset_release_q), which
# takes the core reset alone. dp_power_good then no longer reaches the flag.

import re
import sys

FLOP = re.compile(r'(sg13g2_s?dfrbpq_[12]\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\()(.*?)(\);)', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', re.S)


def plain(name):
    return name.replace('\\', '').strip()


def flop_by_output(text, net):
    found = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if plain(pins.get('Q', '')) == net:
            found.append((match, pins))
    if len(found) != 1:
        raise SystemExit('power_break_flag: %d flops drive %s, one expected' % (len(found), net))
    return found[0]


def main():
    source, target = sys.argv[1:3]
    flag_net = sys.argv[3] if len(sys.argv) > 3 else 'u_ingress.u_rail_flag.good_q'
    reference_net = sys.argv[4] if len(sys.argv) > 4 else 'u_ingress.u_power_ctrl.reset_release_q'
    with open(source) as handle:
        text = handle.read()

    reference, reference_pins = flop_by_output(text, reference_net)
    core_reset = reference_pins['RESET_B']
    flag, flag_pins = flop_by_output(text, flag_net)
    clear = flag_pins['RESET_B']
    if plain(clear) == plain(core_reset):
        raise SystemExit('power_break_flag: the flag flop already takes %s' % plain(core_reset))

    pins_text = flag.group(3)
    pin = re.search(r'(\.RESET_B\s*\(\s*)([^()]*?)(\s*\))', pins_text)
    pins_text = pins_text[:pin.start(2)] + core_reset + pins_text[pin.end(2):]
    text = text[:flag.start(3)] + pins_text + text[flag.end(3):]
    with open(target, 'w') as handle:
        handle.write(text)
    print('power_break_flag: %s RESET_B moved from %s to %s, the RESET_B net of %s, in %s'
          % (plain(flag.group(2)), plain(clear), plain(core_reset), plain(reference.group(2)), target))


if __name__ == '__main__':
    main()
