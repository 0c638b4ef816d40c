# Tiled fill of a block's GDS

import argparse
import time

import klayout.db as db

# Tiles by layer: GDS layer, then passes of tile width, height, space between tiles and to the layer's own shapes (um)
# Metal1 to Metal5 alternate the long side of their large tiles like their routing direction. Small tiles then take the
# gaps between wires. Every size is a multiple of the kit's 5 nm grid, and the kit asks 1 um width and 0.42 um space.
METALS = {
    "Metal1": (8, [(2.0, 5.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal2": (10, [(5.0, 2.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal3": (30, [(2.0, 5.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal4": (50, [(5.0, 2.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal5": (67, [(2.0, 5.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "TopMetal1": (126, [(10.0, 5.0, 3.0, 3.0)]),
    "TopMetal2": (134, [(5.0, 10.0, 3.0, 3.0)]),
}
DRAWN, PIN, FILL_DATATYPE, NO_FILL_DATATYPE = 0, 2, 22, 23
ACTIV, GATPOLY = 1, 5
FRONT_TILE = 4.0
FRONT_KEEPOUT = 1.1

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--metals", default="Metal1,Metal2,Metal3,Metal4,Metal5")
parser.add_argument("--front", action="store_true", help="fill Activ and GatPoly between the cells")
parser.add_argument("--edge", type=float, default=1.0, help="space from the block's outline (um)")
parser.add_argument("--macros", default="RM_IHPSG13_", help="name prefix of the macros kept clear")
arguments = parser.parse_args()

layout = db.Layout()
print(f"fill: reading {arguments.source}")
layout.read(arguments.source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def coverage(layer):
    covered = shapes(top, layer, DRAWN) + shapes(top, layer, FILL_DATATYPE)
    covered.merge()
    return 100.0 * covered.area() / top.bbox().area()


def fill(area, name, layer, width, height, space, holder, origin=(0.0, 0.0)):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.Box(0, 0, um(width), um(height)))
    footprint = db.Box(0, 0, um(width + space), um(height + space))
    # Put the tiles on a lattice from a point of the kit's 5 nm grid, which keeps every tile on that grid
    holder.fill_region(area, cell.cell_index(), footprint, db.Point(um(origin[0]), um(origin[1])))
    tiles = sum(inst.size() for inst in holder.each_inst() if inst.cell_index == cell.cell_index())
    index = layout.layer(layer, FILL_DATATYPE)
    top.shapes(index).insert(db.Region(holder.begin_shapes_rec(index)))
    holder.clear_insts()
    return tiles


# Find the block's outline and its macros
outline = top.bbox()
area = db.Region(outline.enlarged(-um(arguments.edge), -um(arguments.edge)))
macros = [inst for inst in top.each_inst() if inst.cell.name.startswith(arguments.macros)]
holder = layout.create_cell("fill_tiles")

# Fill the metals, clear of each layer's own shapes and of a macro that draws on the layer
# The kit's macros are black boxes at sign-off, so a tile keeps off the whole outline of any macro using that layer.
for name in arguments.metals.split(","):
    layer, passes = METALS[name]
    before = coverage(layer)
    drawn = shapes(top, layer, DRAWN) + shapes(top, layer, PIN)
    blocked = shapes(top, layer, NO_FILL_DATATYPE)
    for macro in macros:
        if not shapes(macro.cell, layer, DRAWN).is_empty() or not shapes(macro.cell, layer, PIN).is_empty():
            blocked.insert(macro.bbox())
    for number, (width, height, space, clearance) in enumerate(passes):
        # Shift the lattice of the small tiles by part of a pitch in turn, so that gaps missed by one lattice are taken
        origins = [(0.0, 0.0)] if number == 0 else [(x, y) for x in (0.0, 0.75) for y in (0.0, 0.75)]
        keep_out = (drawn + blocked).sized(um(clearance))
        for origin in origins:
            started = time.time()
            area_left = area - keep_out - shapes(top, layer, FILL_DATATYPE).sized(um(space))
            tiles = fill(area_left, f"fill_{name}_{number}", layer, width, height, space, holder, origin)
            print(f"fill: {name} {tiles} tiles of {width} x {height} um from {origin}, {time.time() - started:.0f} s")
    print(f"fill: {name} coverage {before:.1f}% to {coverage(layer):.1f}%")

# Fill Activ and GatPoly off every cell, in a checkerboard so that each kind keeps its space to the other
# Every device layer lies inside some cell's outline, so the outlines sized by the fill's keep-out clear them.
if arguments.front:
    outlines = db.Region()
    for inst in top.each_inst():
        if not inst.cell.name.startswith("VIA"):
            outlines.insert(inst.bbox())
    outlines.merge()
    front_area = area - outlines.sized(um(FRONT_KEEPOUT))
    pitch = FRONT_TILE + 2 * FRONT_KEEPOUT
    step = um(pitch)
    checkers = {ACTIV: db.Region(), GATPOLY: db.Region()}
    box = front_area.bbox()
    for row, y in enumerate(range(box.bottom, box.top, step)):
        for column, x in enumerate(range(box.left, box.right, step)):
            checkers[ACTIV if (row + column) % 2 == 0 else GATPOLY].insert(db.Box(x, y, x + step, y + step))
    for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        before = coverage(layer)
        tiles = fill(front_area & checkers[layer], f"fill_{name}", layer, FRONT_TILE, FRONT_TILE, pitch - FRONT_TILE,
                     holder)
        print(f"fill: {name} {tiles} tiles of {FRONT_TILE} x {FRONT_TILE} um, coverage {before:.1f}% to"
              f" {coverage(layer):.1f}%")

# Keep the tiles as plain shapes in the top cell alone
layout.delete_cell_rec(holder.cell_index())
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("fill_")]:
    layout.delete_cell(cell.cell_index())
layout.write(arguments.output)
print(f"fill: wrote {arguments.output}")
