#!/usr/bin/env python3
# Copy of a release 1.1 netlist with its rail flag broken, to see the power simulation fail
# power_break_flag.py NETLIST OUT [clear|release]
# The flag flop is found by its output net. With clear (the default) its RESET_B is moved to the net at
# RESET_B of the power controller's reset release register, which takes the core reset alone, so
# dp_power_good no longer reaches the flag. With release its D is tied to 1, so the flag is set again at
# the first clk_core edge with the pin high, whatever the power controller's state.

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
    what = sys.argv[3] if len(sys.argv) > 3 else 'clear'
    with open(source) as handle:
        text = handle.read()
    flag, flag_pins = flop_by_output(text, 'u_ingress.u_rail_flag.good_q')

    if what == 'clear':
        reference, reference_pins = flop_by_output(text, 'u_ingress.u_power_ctrl.reset_release_q')
        pin_name = 'RESET_B'
        net = reference_pins['RESET_B']
        source_text = 'the RESET_B net of %s' % plain(reference.group(2))
    elif what == 'release':
        pin_name = 'D'
        net = "1'b1"
        source_text = 'a constant'
    else:
        raise SystemExit('power_break_flag: %s is neither clear nor release' % what)
    if plain(flag_pins[pin_name]) == plain(net):
        raise SystemExit('power_break_flag: the flag flop already takes %s at %s' % (plain(net), pin_name))

    pins_text = flag.group(3)
    pin = re.search(r'(\.' + pin_name + r'\s*\(\s*)([^()]*?)(\s*\))', pins_text)
    pins_text = pins_text[:pin.start(2)] + net + pins_text[pin.end(2):]
    text = text[:flag.start(3)] + pins_text + text[flag.end(3):]
    with open(target, 'w') as handle:
        handle.write(text)
    print('power_break_flag: %s %s taken from %s to %s, %s, in %s'
          % (plain(flag.group(2)), pin_name, plain(flag_pins[pin_name]), plain(net), source_text, target))


if __name__ == '__main__':
    main()
