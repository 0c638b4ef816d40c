# GDS stream of a routed DEF

# Run as: klayout -zz -r flow/common/stream_gds.py -rd design_def=IN.def -rd gds_out=OUT.gds -rd top=NAME
#   -rd tech=FILE.lyt -rd layer_map=FILE.map -rd lefs="A.lef B.lef" -rd cells="CELLS.gds SRAM.gds"
# The LEF files are given with full paths, because the technology file counts its own from the DEF's folder and a
# DEF read from elsewhere then loses its vias with only a warning.

import os
import sys

import pya


def paths(text):
    return [os.path.abspath(path) for path in text.split()]


def main():
    def_file = os.path.abspath(design_def)
    missing = [path for path in [def_file, tech, layer_map] + paths(lefs) + paths(cells) if not os.path.isfile(path)]
    if missing:
        print("stream: missing " + " ".join(missing))
        sys.exit(1)

    # Read the DEF with the technology's options and the given LEF files
    technology = pya.Technology()
    technology.load(os.path.abspath(tech))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(layer_map)
    options.lefdef_config.lef_files = paths(lefs)
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    print("stream: reading " + def_file)
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print("stream: no cell " + top + " in the DEF")
        sys.exit(1)

    # Empty the cells that the DEF placed, keeping vias, and take their layouts from the libraries
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            placed.add(cell.name)
            cell.clear()
    for library in paths(cells):
        print("stream: merging " + library)
        layout.read(library)

    # Refuse a cell that no library drew
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    if empty:
        print("stream: no layout for " + " ".join(empty))
        sys.exit(1)

    # Keep only the design's tree
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)
    result.write(os.path.abspath(gds_out))
    print("stream: wrote %s with %d cells" % (gds_out, result.cells()))


main()
