# Map of one rail's static IR drop from a voltage file of the IR solve, drawn by KLayout
# klayout -zz -r scripts/ir_map.py -rd voltages=CSV -rd sources=FILE -rd gds=GDS -rd rail=NAME -rd out=PNG
#   [-rd supply=1.2] [-rd scale_mv=MV] [-rd bin=10] [-rd height=1200]
# The sources file is the solve's, one feed point a line: x, y, size and the rail's own voltage.
import csv
import math
import klayout.db as db
import klayout.lay as lay

rail = globals()["rail"]
supply = float(globals().get("supply", "1.2"))
bin_um = float(globals().get("bin", "10"))
height = int(globals().get("height", "1200"))

# Die and SRAM outlines from the GDS
layout = db.Layout()
layout.read(globals()["gds"])
top = layout.top_cell()
die = top.dbbox()
srams = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")]

# Feed points
feeds = []
with open(globals()["sources"]) as file:
    for line in file:
        feeds.append([float(field) for field in line.split(",")])
if not feeds:
    raise RuntimeError("ir_map: no feed points in " + globals()["sources"])
volts = feeds[0][3]

# Worst drop of the pins in each bin, in mV
columns = int(die.width() / bin_um) + 1
rows = int(die.height() / bin_um) + 1
worst = [None] * (columns * rows)
pins = 0
with open(globals()["voltages"]) as file:
    for record in csv.DictReader(file):
        x = float(record["X location"])
        y = float(record["Y location"])
        drop = abs(float(record["Voltage"]) - volts) * 1000.0
        index = int((y - die.bottom) / bin_um) * columns + int((x - die.left) / bin_um)
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
        pins += 1
if pins == 0:
    raise RuntimeError("ir_map: no pin voltages in " + globals()["voltages"])
peak = max(value for value in worst if value is not None)
scale_mv = float(globals().get("scale_mv", str(math.ceil(peak))))

# Blue through green and yellow to red, from no drop to the top of the scale
stops = [(0.0, (40, 70, 200)), (0.35, (40, 180, 170)), (0.6, (120, 200, 60)), (0.8, (250, 210, 40)),
         (1.0, (210, 30, 30))]


def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return [low_rgb[k] + part * (high_rgb[k] - low_rgb[k]) for k in range(3)]
    return list(stops[-1][1])


red, green, blue = [], [], []
for value in worst:
    rgb = [235, 235, 235] if value is None else color(value / scale_mv)
    red.append(rgb[0])
    green.append(rgb[1])
    blue.append(rgb[2])

# Overlay: die and SRAM outlines, feed points, color bar and labels
overlay = db.Layout()
overlay.dbu = 0.001
cell = overlay.create_cell("map")
outline = overlay.layer(1, 0)
feed = overlay.layer(2, 0)
label = overlay.layer(3, 0)
cell.shapes(outline).insert(die)
for box in srams:
    cell.shapes(outline).insert(box)
for x, y, size, _ in feeds:
    half = max(size, 20.0)
    cell.shapes(feed).insert(db.DBox(x - half, y - half, x + half, y + half))

bar_left = die.right + 0.06 * die.width()
bar_width = 0.06 * die.width()
bar_height = 0.5 * die.height()
bar_bottom = die.bottom + 0.25 * die.height()
cell.shapes(outline).insert(db.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_bottom + bar_height))
text_size = die.width() / 22.0
for step in range(5):
    value = scale_mv * step / 4.0
    text = db.DText("%.1f mV" % value, db.DTrans(bar_left + 1.3 * bar_width, bar_bottom + bar_height * step / 4.0))
    text.size = text_size
    text.valign = db.VAlign.VAlignCenter
    cell.shapes(label).insert(text)
title = db.DText("%s: worst drop %.1f mV, %.2f%% of %.2f V, %d feed points" % (
    rail, peak, 100.0 * peak / 1000.0 / supply, supply, len(feeds)),
    db.DTrans(die.left, die.top + 0.02 * die.height()))
title.size = text_size
cell.shapes(label).insert(title)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_size))
view.show_layout(overlay, False)
view.clear_layers()
for source, color_value, pattern in (("1/0", 0x202020, 1), ("2/0", 0x000000, 0), ("3/0", 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = color_value
    node.frame_color = color_value
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)

# The map image, bin by bin, lower left at the die's corner
image = lay.Image(columns, rows, db.DCplxTrans(bin_um, 0, False, db.DVector(die.left, die.bottom)), red, green, blue)
image.min_value = 0.0
image.max_value = 255.0
view.insert_image(image)

# Color bar, 64 steps upwards
steps = 64
bar_columns = max(1, int(round(bar_width * steps / bar_height)))
bar_red, bar_green, bar_blue = [], [], []
for step in range(steps):
    rgb = color(step / (steps - 1.0))
    bar_red += [rgb[0]] * bar_columns
    bar_green += [rgb[1]] * bar_columns
    bar_blue += [rgb[2]] * bar_columns
bar = lay.Image(bar_columns, steps, db.DCplxTrans(bar_height / steps, 0, False, db.DVector(bar_left, bar_bottom)),
                bar_red, bar_green, bar_blue)
bar.min_value = 0.0
bar.max_value = 255.0
view.insert_image(bar)

view.max_hier()
box = db.DBox(die.left - 0.03 * die.width(), die.bottom - 0.03 * die.height(),
              bar_left + 3.2 * bar_width, die.top + 0.06 * die.height())
view.save_image_with_options(globals()["out"], int(height * box.width() / box.height()), height, 0, 2, 0,
                             box, False)
print("ir_map: %s %d pins, worst drop %.2f mV, %s" % (rail, pins, peak, globals()["out"]))
