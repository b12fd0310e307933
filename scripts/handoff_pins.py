#!/usr/bin/env python3
"""Pins of the hand-off abstract against the pin shapes and labels of the hand-off GDS.

Usage: scripts/handoff_pins.py FRC.lef FRC.gds LAYER.map
"""
import re
import sys

import klayout.db as db


def layer_map(path):
    """LEF layer name to (GDS layer, pin datatype, label datatype), from the kit's stream map."""
    pins = {}
    labels = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose[:-len("/PIN")]] = (int(layer), int(datatype))
        elif purpose == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
    return {name: (pins[name][0], pins[name][1], labels[name][1]) for name in pins if name in labels}


def lef_pins(path):
    """Pin name to a list of (layer, box in microns); the macro's own pins only."""
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1(?=\n)", text, re.S)
    if macro is None:
        sys.exit("handoff_pins: no MACRO in " + path)
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", macro.group(2), re.S):
        shapes = []
        for port in re.findall(r"\n\s+PORT\n(.*?)\n\s+END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif words[:1] == ["POLYGON"]:
                    sys.exit(f"handoff_pins: pin {name} has a polygon, which this check does not compare")
        pins[name] = shapes
    return macro.group(1), pins


def main():
    lef_path, gds_path, map_path = sys.argv[1:4]
    layers = layer_map(map_path)
    cell_name, pins = lef_pins(lef_path)

    # Only the pin and label layers are loaded
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    wanted = db.LayerMap()
    for index, (layer, pin_type, label_type) in enumerate(sorted(layers.values())):
        wanted.map(db.LayerInfo(layer, pin_type), 2 * index)
        wanted.map(db.LayerInfo(layer, label_type), 2 * index + 1)
    options.layer_map = wanted
    layout = db.Layout()
    layout.read(gds_path, options)
    top = layout.top_cell()
    if top.name != cell_name:
        sys.exit(f"handoff_pins: GDS top cell {top.name}, LEF macro {cell_name}")
    scale = round(1 / layout.dbu)

    def dbu(box):
        return tuple(round(value * scale) for value in box)

    # Pin shapes and labels of the top cell, by LEF layer name
    shapes = {}
    labels = {}
    for name, (layer, pin_type, label_type) in layers.items():
        index = layout.find_layer(layer, pin_type)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon() and shape.polygon.is_box():
                    box = shape.box if shape.is_box() else shape.polygon.bbox()
                    shapes.setdefault(name, []).append((box.left, box.bottom, box.right, box.top))
                elif not shape.is_text():
                    shapes.setdefault(name, []).append(("not a box", shape.to_s()))
        index = layout.find_layer(layer, label_type)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels.setdefault(name, []).append((text.string, text.x, text.y))

    problems = []
    used_shapes = set()
    used_labels = set()
    count = 0
    for pin, ports in sorted(pins.items()):
        if not ports:
            problems.append(f"LEF pin {pin} has no port shape")
        for layer, box in ports:
            count += 1
            if layer not in layers:
                problems.append(f"LEF pin {pin} on {layer}, which has no pin datatype in the map")
                continue
            x1, y1, x2, y2 = dbu(box)
            if (x1, y1, x2, y2) in shapes.get(layer, []):
                used_shapes.add((layer, (x1, y1, x2, y2)))
            else:
                problems.append(f"LEF pin {pin} {layer} {box} has no pin shape in the GDS")
            inside = [label for label in labels.get(layer, [])
                      if label[0] == pin and x1 <= label[1] <= x2 and y1 <= label[2] <= y2]
            if inside:
                used_labels.update((layer, label) for label in inside)
            else:
                problems.append(f"LEF pin {pin} {layer} {box} has no label {pin} in its shape in the GDS")

    for layer, boxes in sorted(shapes.items()):
        for box in boxes:
            if (layer, box) not in used_shapes:
                shown = box if isinstance(box[0], str) else tuple(value / scale for value in box)
                problems.append(f"GDS pin shape {layer} {shown} is no LEF pin's port")
    for layer, texts in sorted(labels.items()):
        for label in texts:
            if (layer, label) not in used_labels:
                problems.append(f"GDS label {label[0]} on {layer} at ({label[1] / scale}, {label[2] / scale}) "
                                "is in no port shape of that LEF pin")

    total_shapes = sum(len(boxes) for boxes in shapes.values())
    total_labels = sum(len(texts) for texts in labels.values())
    print(f"handoff_pins: {len(pins)} LEF pins with {count} port shapes; GDS top cell {top.name} has "
          f"{total_shapes} pin shapes and {total_labels} labels")
    # The first mismatches tell the cause, the count the extent
    for problem in problems[:20]:
        print("handoff_pins: " + problem)
    if problems:
        print(f"handoff_pins: FAIL, {len(problems)} mismatches")
        sys.exit(1)
    print("handoff_pins: PASS, every LEF pin has its shape and label in the GDS and every GDS pin a LEF pin")


if __name__ == "__main__":
    main()
