# Chip top GDS: routed DEF with every cell's layout, and the kit's seal ring

import os
import sys

import klayout.db as db

definition, output, sealring = sys.argv[1:4]
cell_views = sys.argv[4:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Read the DEF on the kit's layer map, with empty cells for the library's cells
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"), os.path.join(platform, "lef", "bondpad_70x70.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_{size}_c2_bm_bist.lef") for size in ("1P_256x32", "1P_512x32", "2P_256x32")]
lefs += [os.environ.get("PARTITION_LEF", "build/ifl_rsdec/views/ifl_rsdec.lef")]
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.macro_resolution_mode = 2
config.read_lef_with_def = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {definition}")
layout.read(definition, options)
top = layout.top_cell()

# Fill the empty cells with their layouts
for path in cell_views:
    print(f"gds: taking cell layouts from {path}")
    layout.read(path)
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty)[:8])}")

# Put the seal ring into the top cell
seal = db.Layout()
seal.read(sealring)
seal_top = seal.top_cell()
target = layout.create_cell(seal_top.name)
target.copy_tree(seal_top)
top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
print(f"gds: seal ring {seal_top.name} in {top.name}")

# Drop the library cells that the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)
print(f"gds: {len(unused)} unused library cells dropped")
layout.write(output)
print(f"gds: wrote {output}")
