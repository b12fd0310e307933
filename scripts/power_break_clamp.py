#!/usr/bin/env python3
# Copy of a netlist with one clamp gate's enable tied open, to see the power simulation fail
# power_break_clamp.py NETLIST OUT INSTANCE [PIN] (for example u_clamp.g_bit[128].u_gate.u_cell A)
# The enable pin is B unless given; synthesis may swap a clamp's inputs, and the power simulation's
# clamp_enables.txt names each clamp's enable pin

import re
import sys


def main():
    source, target, instance = sys.argv[1:4]
    pin = sys.argv[4] if len(sys.argv) > 4 else 'B'
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r'(sg13g2_and2_[12]\s+\\?' + re.escape(instance) + r'\s*\(.*?\.' + pin + r'\()([^()]*)(\))', re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit('power_break_clamp: no clamp gate %s in %s' % (instance, source))
    text = text[:match.start(2)] + "1'b1" + text[match.end(2):]
    with open(target, 'w') as handle:
        handle.write(text)
    print('power_break_clamp: %s enable %s %s tied to 1 in %s' % (instance, pin, match.group(2).strip(), target))


if __name__ == '__main__':
    main()
