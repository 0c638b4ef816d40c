#!/usr/bin/env python3
"""TopMetal2 wide-line spacing"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

KLAYOUT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
LAYER_MAP = KLAYOUT_TECH / "sg13g2.map"
RULE_VALUES = KLAYOUT_TECH / "drc" / "rule_decks" / "sg13g2_tech_default.json"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# Kit data

def drawn_layer(map_path, name):
    if not map_path.exists():
        fail(f"cannot run: no layer map {map_path}")
    for line in map_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"cannot run: no drawn {name} layer in {map_path}")


def rule_values(json_path):
    if not json_path.exists():
        fail(f"cannot run: no rule values {json_path}")
    rules = json.loads(json_path.read_text()).get("drc_rules", {})
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, ValueError):
        fail(f"cannot run: TM2_bR, TM2_bR_w or TM2_bR_cr missing from {json_path}")


# Layout

def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"cannot run: no cell {name} in the layout")
        return cell
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"cannot run: {len(tops)} top cells, name one with --top")
    return layout.cell(tops[0])


def run_length(pair):
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return max(high - low, 0)
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return max(high - low, 0)
    return min(first.length(), second.length())


def main():
    parser = argparse.ArgumentParser(description="Measures TopMetal2 spacing where a line is wide and runs long beside another.")
    parser.add_argument("gds", help="GDS of the layout")
    parser.add_argument("--top", help="top cell, if the file holds several")
    parser.add_argument("--layer-map", default=str(LAYER_MAP))
    parser.add_argument("--rules", default=str(RULE_VALUES))
    arguments = parser.parse_args()

    spacing, width, run = rule_values(Path(arguments.rules))
    layer, datatype = drawn_layer(Path(arguments.layer_map), "TopMetal2")
    print(f"tm2 spacing: TopMetal2 is {layer}/{datatype}; lines wider than {width:g} um that run beside another "
          f"for more than {run:g} um keep {spacing:g} um (TM2.bR)")

    gds = Path(arguments.gds)
    if not gds.is_file():
        fail(f"cannot run: no GDS {gds}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"cannot run: {gds} unreadable: {error}")
    top = top_cell(layout, arguments.top)
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{gds}: no TopMetal2 layer {layer}/{datatype}")
    lines = db.Region(top.begin_shapes_rec(index))
    lines.merge()
    if lines.is_empty():
        fail(f"{gds}: cell {top.name} has no TopMetal2 shapes")
    print(f"tm2 spacing: {gds.name}, cell {top.name}, {lines.count()} merged TopMetal2 shapes")

    # Keep the parts of each line that are wider than the rule's width
    # Shrinking by half the width and growing back drops every part of exactly that width or less.
    dbu = layout.dbu
    half = int(round(width / 2 / dbu))
    wide = lines.sized(-half).sized(half) & lines
    wide.merge()
    print(f"tm2 spacing: {wide.count()} wide shapes")

    # Measure each wide part against every line, its own notches included
    # Shielding is off because the wide part lies inside its own line and would hide every edge behind it.
    pairs = wide.separation_check(lines, int(round(spacing / dbu)), False, db.Metrics.Euclidian, None,
                                  int(round(run / dbu)) + 1, None, False)
    violations = []
    seen = set()
    for pair in pairs.each():
        # Count a pair of wide lines once, not once from each side
        key = frozenset(tuple(sorted([(edge.x1, edge.y1), (edge.x2, edge.y2)])) for edge in (pair.first, pair.second))
        if key in seen:
            continue
        seen.add(key)
        box = pair.bbox()
        violations.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                           pair.distance() * dbu, run_length(pair) * dbu))
    for x0, y0, x1, y1, distance, length in sorted(violations):
        print(f"FAIL TM2.bR at ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f}) um: {distance:.3f} um apart over {length:.3f} um")
    print(f"tm2 spacing: {len(violations)} violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
