#!/usr/bin/env python3
"""Hand-off abstract of frc from the router's abstract and the final DEF.

Usage: scripts/handoff_lef.py RAW.lef FINAL.def OUT.lef
"""
import re
import sys

from feed_points import RAILS, supply_pins

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID_LAYERS = ("TopMetal1", "TopMetal2")


def fail(message):
    sys.exit("handoff_lef: " + message)


def grid_shapes(def_text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS "):def_text.index("\nEND SPECIALNETS")]
    stripe = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    shapes = {layer: [] for layer in GRID_LAYERS}
    for layer, width, x1, y1, x2, y2 in stripe.findall(section):
        if layer not in shapes:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) / 2
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            fail(f"diagonal stripe on {layer} at ({x1} {y1})")
        shapes[layer].append(tuple(value / scale for value in box))
    for layer in GRID_LAYERS:
        if not shapes[layer]:
            fail(f"no supply stripes on {layer} in the DEF")
    return shapes


def die_of(def_text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    values = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()
    return tuple(int(value) / scale for value in values)


def supply_ports(lef_text):
    ports = {}
    for rail in RAILS:
        block = re.search(rf"\n  PIN {rail}\n(.*?)\n  END {rail}\n", lef_text, re.S)
        if block is None:
            fail(f"the router's abstract has no pin {rail}")
        boxes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
        ports[rail] = [(layer, tuple(float(value) for value in box)) for layer, *box in boxes]
    return ports


def minus(box, hole):
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def main():
    raw_path, def_path, out_path = sys.argv[1:4]
    lef_text = open(raw_path).read()
    def_text = open(def_path).read()
    die = die_of(def_text)

    # Feed points: the abstract's supply pins must be exactly the DEF's
    ports = supply_ports(lef_text)
    feeds = supply_pins(def_path)
    for rail in RAILS:
        centers = sorted((layer, round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3))
                         for layer, box in ports[rail])
        expected = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in feeds[rail])
        if centers != expected:
            fail(f"supply pins of {rail} differ from the feed points: {centers} against {expected}")
        if any(layer != "TopMetal2" for layer, _ in ports[rail]):
            fail(f"a supply pin of {rail} is not on TopMetal2")

    # Obstructions of the signal layers cover the whole die, SRAMs included
    obs_start = lef_text.index("\n  OBS\n")
    obs_end = lef_text.index("\n  END\nEND frc")
    obstructions = {}
    layer = None
    for line in lef_text[obs_start:obs_end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    for layer in SIGNAL_LAYERS:
        if die not in obstructions.get(layer, []):
            fail(f"the router's abstract does not block {layer} over the whole die")

    # The grid layers are blocked only where the block's own straps are, less the pins
    holes = [box for rail in RAILS for _, box in ports[rail]]
    grid = grid_shapes(def_text)
    lines = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for box in obstructions[layer]:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % box)
    for layer in GRID_LAYERS:
        pieces = grid[layer]
        if layer == "TopMetal2":
            for hole in holes:
                pieces = [piece for box in pieces for piece in minus(box, hole)]
        lines.append(f"    LAYER {layer} ;")
        for box in pieces:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % box)
    other = sorted(set(obstructions) - set(SIGNAL_LAYERS) - set(GRID_LAYERS))
    for layer in other:
        lines.append(f"    LAYER {layer} ;")
        for box in obstructions[layer]:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % box)

    head = lef_text[:obs_start].split("\n", 1)
    text = (head[0] + "\n# Written by scripts/handoff_lef.py from the router's abstract and " + def_path + "\n"
            + head[1] + "\n" + "\n".join(lines) + lef_text[obs_end:])
    with open(out_path, "w") as handle:
        handle.write(text)
    print("handoff_lef: %s with %d TopMetal1 and %d TopMetal2 strap shapes, supply pins at %d feed points"
          % (out_path, len(grid["TopMetal1"]), len(grid["TopMetal2"]), sum(len(ports[rail]) for rail in RAILS)))


if __name__ == "__main__":
    main()
