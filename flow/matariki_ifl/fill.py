# Chip top fill

import multiprocessing
import sys
import time

import klayout.db as db

source, output = sys.argv[1:3]

# Tiles by layer: GDS layer, then passes of tile width, height, space between tiles and clearance to drawn shapes (um)
# Metal1 to Metal5 alternate the long side of their large tiles like their routing direction, and 1 um tiles on
# shifted lattices then take the gaps between wires. Metal5 takes the large tiles only, since with the small ones
# as well it reached 62.6% of the die, over the kit's global maximum of 60%. TopMetal tiles keep the kit's 3 um from each other and 3.5 um
# from drawn shapes, since at exactly 3 um a tile's corner met the pad ring corner's diagonal rings too close.
METALS = {
    "Metal1": (8, [(2.0, 5.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal2": (10, [(5.0, 2.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal3": (30, [(2.0, 5.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal4": (50, [(5.0, 2.0, 0.6, 0.45), (1.0, 1.0, 0.5, 0.45)]),
    "Metal5": (67, [(2.0, 5.0, 0.6, 0.45)]),
    "TopMetal1": (126, [(10.0, 5.0, 3.0, 3.5)]),
    "TopMetal2": (134, [(5.0, 10.0, 3.0, 3.5)]),
}
SMALL_SHIFTS = [(0.0, 0.0), (0.75, 0.75)]
WIDE_METAL, WIDE_CLEARANCE = 10.0, 0.6
DRAWN, PIN, FILL_DATATYPE, NO_FILL_DATATYPE = 0, 2, 22, 23
ACTIV, GATPOLY = 1, 5

# Front-end tiles: both kinds on one checkerboard, the second kind also taking what the first left
# GatPoly tiles stay 1.1 um off Activ tiles too, like off drawn Activ, so that no tile forms a gate over an Activ tile.
FRONT_PASSES = [(5.0, 1.1), (2.0, 1.1)]
FRONT_KEEPOUT = 1.1
FRONT_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
SEAL_CLEARANCE = 5.0
WORKERS = 4

layout = db.Layout()
print(f"fill: reading {source}", flush=True)
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    return layout.find_layer(layer, datatype)


def shapes(layer, datatype, skipped=()):
    index = layer_index(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    for pattern in skipped:
        iterator.unselect_cells(pattern)
    region = db.Region(iterator)
    region.merge()
    return region


def coverage(layer, datatype):
    index = layer_index(layer, datatype)
    if index is None:
        return 0.0
    store = db.DeepShapeStore()
    return 100.0 * db.Region(top.begin_shapes_rec(index), store).area() / die.area()


def lattice(allowed, width, height, space, origin, checker=False):
    # Place tiles whose footprint, the tile grown by half the space, lies in the allowed region
    cell = layout.create_cell("fill_tile")
    cell_index = cell.cell_index()
    tile = db.Box(0, 0, um(width), um(height))
    cell.shapes(layout.layer(255, 0)).insert(tile)
    half = um(space / 2)
    footprint = tile.enlarged(half, half)
    holder = layout.create_cell("fill_holder")
    pitch_x, pitch_y = footprint.width(), footprint.height()
    row = db.Vector(2 * pitch_x if checker else pitch_x, 0)
    column = db.Vector(pitch_x if checker else 0, pitch_y)
    # Start the lattice on a point of the kit's 5 nm grid, which keeps every tile on that grid
    holder.fill_region(allowed, cell_index, footprint, row, column, db.Point(um(origin[0]), um(origin[1])),
                       None, db.Vector(), None, db.Box())
    tiles = db.Region(holder.begin_shapes_rec(layout.layer(255, 0))).merged()
    layout.delete_cell_rec(holder.cell_index())
    if layout.is_valid_cell_index(cell_index):
        layout.delete_cell(cell_index)
    return tiles


# Find the seal ring's inner edge, the partition and the cell outlines
seal = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
seal_shapes = db.Region()
for inst in seal:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWN and info.layer != 63:
            seal_shapes.insert(db.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.trans))
seal_shapes.merge()
holes = sorted(seal_shapes.holes().each(), key=lambda polygon: polygon.area())
inside = db.Region(holes[0]) if holes else db.Region(die)
inside = inside.sized(-um(SEAL_CLEARANCE))
partition = db.Region()
macros = []
outlines = db.Region()
core_cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sealring") or name.startswith("VIA"):
        continue
    outlines.insert(inst.bbox())
    if name == "ifl_rsdec":
        partition.insert(inst.bbox())
    elif name.startswith("RM_IHPSG13_"):
        macros.append(inst)
    elif name.startswith("sg13g2_") and name[7].islower():
        core_cells.insert(inst.bbox())
outlines.merge()
core_cells.merge()
print(f"fill: seal ring inner edge {inside.bbox().enlarged(um(SEAL_CLEARANCE), um(SEAL_CLEARANCE))}, "
      f"{len(macros)} macros", flush=True)


def fill_metal(name):
    started = time.time()
    layer, passes = METALS[name]
    before = coverage(layer, DRAWN)

    # Collect the drawn shapes, and the outlines taken whole instead of their shapes
    # The kit's macros are black boxes at sign-off, so a tile keeps off the whole outline of any macro using the layer.
    # The partition keeps its own fill, and core cells hold Metal1 up to their outlines, so those outlines are
    # cheaper than their millions of shapes.
    skipped = ["ifl_rsdec", "RM_IHPSG13_*"]
    blocked = partition.dup()
    index = layer_index(layer, DRAWN)
    for macro in macros:
        if index is not None and not macro.cell.bbox_per_layer(index).empty():
            blocked.insert(macro.bbox())
    if layer == 8:
        skipped.append("sg13g2_[a-z]*")
        blocked += core_cells
    drawn = shapes(layer, DRAWN, skipped) + shapes(layer, PIN, skipped) + blocked
    drawn.merge()
    wide = drawn.sized(-um(WIDE_METAL / 2)).sized(um(WIDE_METAL / 2))
    no_fill = shapes(layer, NO_FILL_DATATYPE)

    # Place each pass on what the earlier ones left
    tiles = db.Region()
    for number, (width, height, space, clearance) in enumerate(passes):
        half = space / 2
        keep_out = drawn.sized(um(clearance - half)) + no_fill.sized(um(clearance - half))
        if clearance < WIDE_CLEARANCE:
            keep_out += wide.sized(um(WIDE_CLEARANCE - half))
        area = inside.sized(um(half)) - keep_out
        for origin in SMALL_SHIFTS if number else SMALL_SHIFTS[:1]:
            placed = lattice(area - tiles.sized(um(half)), width, height, space, origin)
            tiles += placed
            tiles.merge()
    after = before + 100.0 * tiles.area() / die.area()
    print(f"fill: {name} {tiles.count()} tiles, coverage {before:.1f}% to {after:.1f}%, {time.time() - started:.0f} s",
          flush=True)
    return [(layer, [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in tiles.each())])]


def fill_front(_):
    started = time.time()
    before = {layer: coverage(layer, DRAWN) for layer in (ACTIV, GATPOLY)}

    # Keep every tile off the cell outlines and the top's own front-end shapes
    # Every device layer lies inside some cell's outline, the seal ring's aside, so the outlines clear them.
    drawn = db.Region()
    for layer, datatype in FRONT_LAYERS:
        index = layer_index(layer, datatype)
        if index is not None:
            drawn.insert(top.shapes(index))
    blocked = outlines + drawn + shapes(ACTIV, NO_FILL_DATATYPE) + shapes(GATPOLY, NO_FILL_DATATYPE)
    blocked.merge()

    # Place Activ on the black squares and GatPoly on the white ones, then smaller tiles of both in what is left
    tiles = {ACTIV: db.Region(), GATPOLY: db.Region()}
    for width, space in FRONT_PASSES:
        half = space / 2
        area = inside.sized(um(half)) - blocked.sized(um(FRONT_KEEPOUT - half))
        pitch = width + space
        checker = width == FRONT_PASSES[0][0]
        for layer, origin in ((ACTIV, (0.0, 0.0)), (GATPOLY, (pitch if checker else 0.0, 0.0))):
            taken = (tiles[ACTIV] + tiles[GATPOLY]).sized(um(half))
            placed = lattice(area - taken, width, width, space, origin, checker)
            tiles[layer] += placed
    results = []
    for layer, name in ((ACTIV, "Activ"), (GATPOLY, "GatPoly")):
        after = before[layer] + 100.0 * tiles[layer].area() / die.area()
        print(f"fill: {name} {tiles[layer].count()} tiles, coverage {before[layer]:.1f}% to {after:.1f}%", flush=True)
        results.append((layer, [(box.left, box.bottom, box.right, box.top)
                                for box in (polygon.bbox() for polygon in tiles[layer].each())]))
    print(f"fill: front-end tiles in {time.time() - started:.0f} s", flush=True)
    return results


# Fill every layer in its own process, the slowest first
jobs = [(fill_metal, "Metal1"), (fill_metal, "Metal2"), (fill_metal, "Metal3"), (fill_front, None),
        (fill_metal, "Metal4"), (fill_metal, "Metal5"), (fill_metal, "TopMetal1"), (fill_metal, "TopMetal2")]


def run(job):
    function, argument = job
    return function(argument)


started = time.time()
with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
    results = pool.map(run, jobs, chunksize=1)

# Add the tiles to the top cell as plain boxes
for result in results:
    for layer, boxes in result:
        target = top.shapes(layout.layer(layer, FILL_DATATYPE))
        for left, bottom, right, top_edge in boxes:
            target.insert(db.Box(left, bottom, right, top_edge))
layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s", flush=True)
