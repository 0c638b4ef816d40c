# Chip top fill: tiles on every metal, and on Activ and GatPoly between the cells

import sys
import time

import klayout.db as db

source, output = sys.argv[1:3]

# Tiles by layer: GDS layer, tile width and height, space between tiles and to the layer's own shapes (um)
# Metal1 to Metal5 alternate their long side like their routing direction. TopMetal tiles keep the kit's 3 um from each
# other and 3.5 um from drawn shapes, since at exactly 3 um a tile's corner met the pad ring corner's diagonal rings too close.
METALS = {
    "Metal1": (8, 2.0, 5.0, 1.2, 0.6),
    "Metal2": (10, 5.0, 2.0, 1.2, 0.6),
    "Metal3": (30, 2.0, 5.0, 1.2, 0.6),
    "Metal4": (50, 5.0, 2.0, 1.2, 0.6),
    "Metal5": (67, 2.0, 5.0, 1.2, 0.6),
    "TopMetal1": (126, 10.0, 5.0, 3.0, 3.5),
    "TopMetal2": (134, 5.0, 10.0, 3.0, 3.5),
}
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
ACTIV, GATPOLY = (1, 0), (5, 0)
FRONT_TILE = 4.0
FRONT_SPACE = 1.2
FRONT_KEEPOUT = 1.1
SEAL_KEEPOUT = 80.0

layout = db.Layout()
print(f"fill: reading {source}")
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def tile_cell(name, layer, width, height, space):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.Box(0, 0, um(width), um(height)))
    return cell, db.Box(0, 0, um(width + space), um(height + space))


def fill(area, name, layer, width, height, space, holder):
    cell, footprint = tile_cell(name, layer, width, height, space)
    # Align every tile to one lattice from the origin, which keeps them on the kit's 5 nm grid
    holder.fill_region(area, cell.cell_index(), footprint, db.Point(0, 0))
    tiles = sum(1 for _ in holder.each_inst() if _.cell_index == cell.cell_index())
    return tiles


# Fill inside the seal ring, and leave the partition to its own fill
seal = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
die = top.bbox()
inside = db.Region(die.enlarged(-um(SEAL_KEEPOUT), -um(SEAL_KEEPOUT)))
partition = db.Region()
outlines = db.Region()
for inst in top.each_inst():
    if inst in seal:
        continue
    if inst.cell.name == "ifl_rsdec":
        partition.insert(inst.bbox())
    outlines.insert(inst.bbox())
outlines.merge()
area = inside - partition
holder = layout.create_cell("fill_tiles")

# Metal tiles, clear of the layer's own shapes and of areas marked for no fill
for name, (layer, width, height, space, clearance) in METALS.items():
    started = time.time()
    keep_out = (shapes(layer, 0) + shapes(layer, 2) + shapes(layer, FILL_DATATYPE)).sized(um(clearance))
    keep_out += shapes(layer, NO_FILL_DATATYPE)
    tiles = fill(area - keep_out, f"fill_{name}", layer, width, height, space, holder)
    print(f"fill: {name} {tiles} tiles of {width} x {height} um, {time.time() - started:.0f} s")

# Activ and GatPoly tiles, off every cell and in a checkerboard, so that each kind keeps its space to the other
# Every device layer lies inside some cell's outline, the seal ring's aside, so the outlines keep the tiles clear.
front_area = area - outlines.sized(um(FRONT_KEEPOUT))
pitch = FRONT_TILE + 2 * FRONT_KEEPOUT
checker_activ = db.Region()
checker_gatpoly = db.Region()
box = front_area.bbox()
step = um(pitch)
for row, y in enumerate(range(box.bottom, box.top, step)):
    for column, x in enumerate(range(box.left, box.right, step)):
        cell_box = db.Box(x, y, x + step, y + step)
        (checker_activ if (row + column) % 2 == 0 else checker_gatpoly).insert(cell_box)
for name, layer, checker in (("Activ", ACTIV[0], checker_activ), ("GatPoly", GATPOLY[0], checker_gatpoly)):
    started = time.time()
    region = front_area & checker
    tiles = fill(region, f"fill_{name}", layer, FRONT_TILE, FRONT_TILE, pitch - FRONT_TILE, holder)
    print(f"fill: {name} {tiles} tiles of {FRONT_TILE} x {FRONT_TILE} um, {time.time() - started:.0f} s")

# Move the tiles into the top cell as plain shapes
holder.flatten(True)
for index in layout.layer_indexes():
    top.shapes(index).insert(holder.shapes(index))
layout.delete_cell(holder.cell_index())
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("fill_")]:
    layout.delete_cell(cell.cell_index())
layout.write(output)
print(f"fill: wrote {output}")
