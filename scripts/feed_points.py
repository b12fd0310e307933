#!/usr/bin/env python3
"""Print the [power] sources of signoff/frc.toml from the supply pins of a DEF.

Usage: scripts/feed_points.py build/frc/final.def
"""
import re
import sys

RAILS = ("VDD", "VDD_SW", "VSS")


def supply_pins(path):
    text = open(path).read()
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = {rail: [] for rail in RAILS}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in points:
            continue
        for layer, x, y in re.findall(r"\+ LAYER (\S+) \(.*?\)\s*\(.*?\)\s*\+ FIXED \( (-?\d+) (-?\d+) \)", block):
            points[name].append((layer, int(x) / scale, int(y) / scale))
    return points


def main():
    points = supply_pins(sys.argv[1])
    for rail in RAILS:
        if not points[rail]:
            sys.exit(f"feed_points: no pin of {rail} in {sys.argv[1]}")
        rows = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points[rail])
        print(f"sources.{rail} = [{rows}]")


if __name__ == "__main__":
    main()
