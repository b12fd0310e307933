#!/usr/bin/env python3
"""A small GDS with one antenna fault, to see the stricter antenna check fail.

An inverter's input pin A is joined on Metal1 to a plate of 40 by 40 um to its west, 1,600 um2 against the pin's
gate area of 0.2418 um2 (a ratio of about 6,600, the limit being 200). A second inverter's output Y
reaches the same net only through Via1 and Metal2, so its diffusion protects the gate from Metal2 on,
not while Metal1 is etched: the kit's own deck counts that driver for Metal1 too, the stricter copy
does not.

Usage: scripts/antenna_bad_gds.py CELLS.gds OUT.gds
"""
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells_path, out_path = sys.argv[1:3]
    layout = db.Layout()
    layout.read(cells_path)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna_bad_gds: no sg13g2_inv_1 in " + cells_path)
    top = layout.create_cell("antenna_bad")
    um = round(1 / layout.dbu)

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 * um), round(y1 * um), round(x2 * um), round(y2 * um))

    # The gate: inverter at the origin, its pin A (0.31 1.52 0.625 1.85 in the LEF) reached by the plate
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    metal1 = layout.layer(*METAL1)
    metal2 = layout.layer(*METAL2)
    via1 = layout.layer(*VIA1)
    top.shapes(metal1).insert(box(0.31, 1.52, 0.625, 1.85))
    top.shapes(metal1).insert(box(-10.0, 1.6, 0.625, 1.77))
    top.shapes(metal1).insert(box(-50.0, -20.0, -10.0, 20.0))

    # The driver: a second inverter 80 um away, its output joined to the plate through Metal2 only
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(round(80 * um), 0)))
    top.shapes(metal1).insert(box(80.9, 1.0, 81.3, 1.4))
    top.shapes(via1).insert(box(81.0, 1.1, 81.19, 1.29))
    top.shapes(metal2).insert(box(-12.0, 1.0, 81.3, 1.4))
    top.shapes(via1).insert(box(-11.9, 1.1, -11.71, 1.29))

    # Only the new top and what it calls are written
    kept = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([index for index in range(layout.cells()) if index not in kept])
    layout.write(out_path)
    print(f"antenna_bad_gds: {out_path}, top cell antenna_bad")


if __name__ == "__main__":
    main()
