#!/usr/bin/env python3
"""TopMetal2 spacing cases"""

import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL5 = (67, 0)
PITCH = 1000.0


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def ring(cell, layer, x0, y0, size, width):
    outer = db.DPolygon(db.DBox(x0, y0, x0 + size, y0 + size))
    outer.insert_hole(db.DBox(x0 + width, y0 + width, x0 + size - width, y0 + size - width).to_itype(0.001).to_dtype(0.001))
    cell.shapes(layer).insert(outer)


def draw(cell, layer, gap):
    # Place each case in its own 1 mm tile
    def at(index):
        return index * PITCH

    # Wide strap beside a narrow line for 80 um
    x = at(0)
    box(cell, layer, x, 0, x + 200, 10)
    box(cell, layer, x + 20, 10 + gap, x + 100, 12 + gap)

    # Narrow strap inside a wide ring for 200 um
    x = at(1)
    ring(cell, layer, x, 0, 300, 8)
    box(cell, layer, x + 50, 8 + gap, x + 250, 11 + gap)

    # Two wide straps for 60 um
    x = at(2)
    box(cell, layer, x, 0, x + 60, 6)
    box(cell, layer, x, 6 + gap, x + 60, 12 + gap)

    # Slot in one wide shape, 70 um long
    x = at(3)
    cell.shapes(layer).insert(db.DPolygon([db.DPoint(x, 0), db.DPoint(x + 100, 0), db.DPoint(x + 100, 12 + gap),
                                           db.DPoint(x + 30, 12 + gap), db.DPoint(x + 30, 6 + gap), db.DPoint(x + 100, 6 + gap),
                                           db.DPoint(x + 100, 6), db.DPoint(x + 30, 6), db.DPoint(x + 30, 0)][::1]))

    # Near misses that the rule allows
    # Two lines exactly 5 um wide, 3 um apart
    x = at(4)
    box(cell, layer, x, 0, x + 200, 5)
    box(cell, layer, x, 8, x + 200, 13)
    # A wide strap and a line 3 um apart for exactly 50 um
    x = at(5)
    box(cell, layer, x, 0, x + 200, 10)
    box(cell, layer, x + 20, 13, x + 70, 15)
    # A wide strap and a line exactly 5 um apart for 200 um
    x = at(6)
    box(cell, layer, x, 0, x + 200, 10)
    box(cell, layer, x, 15, x + 200, 17)
    # A narrow stub leaving a wide strap at right angles
    x = at(7)
    box(cell, layer, x, 0, x + 200, 10)
    box(cell, layer, x + 100, 10, x + 102, 80)


def write(path, gap, layer_pair=TOPMETAL2):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    draw(cell, layout.layer(*layer_pair), gap)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    print(f"wrote {path}")


def main():
    folder = Path(__file__).resolve().parent
    write(folder / "tm2_good.gds", 5.0)
    write(folder / "tm2_bad.gds", 4.0)
    write(folder / "tm2_no_layer.gds", 4.0, METAL5)
    return 0


if __name__ == "__main__":
    sys.exit(main())
