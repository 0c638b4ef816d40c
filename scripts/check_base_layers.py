#!/usr/bin/env python3
"""Base layers of a metal-only ECO"""

import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
REQUIRED_BASE = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")
LISTED_DIFFERENCES = 20
THREADS = 4


class CannotRun(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


class Log:
    def __init__(self):
        self.lines = []

    def __call__(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def differences(self, part, differences):
        for text in differences[:LISTED_DIFFERENCES]:
            self(f"{part}: {text}")
        if len(differences) > LISTED_DIFFERENCES:
            self(f"{part}: ... and {len(differences) - LISTED_DIFFERENCES} more ({len(differences)} in all)")


# Kit files

def kit_file(candidates, what):
    for path in candidates:
        if path and path.is_file():
            return path
    raise CannotRun(f"no {what} at {', '.join(str(path) for path in candidates if path)}")


def kit_paths():
    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = Path(flow) / "platforms" / "ihp-sg13g2" if flow else None
    tech = Path(pdk) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
    layer_map = kit_file([platform / "sg13g2.map" if platform else None, tech / "sg13g2.map"], "layer map")
    properties = kit_file([tech / "sg13g2.lyp", platform / "sg13g2.lyp" if platform else None], "layer properties")
    return layer_map, properties


def metal_numbers(layer_map):
    numbers = {name: set() for name in METAL_STACK}
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in numbers:
            continue
        if not (fields[2].isdigit() and fields[3].isdigit()):
            raise CannotRun(f"{layer_map}: unreadable line '{line.strip()}'")
        numbers[fields[0]].add(int(fields[2]))
    for name, found in numbers.items():
        if len(found) != 1:
            raise CannotRun(f"{layer_map}: {name} has layer numbers {sorted(found) or 'none'}, expected one")
    return {name: found.pop() for name, found in numbers.items()}


def layer_names(properties):
    try:
        root = ElementTree.parse(properties).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CannotRun(f"{properties}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        raise CannotRun(f"{properties}: no named layers")
    return names


def kit_layers(log):
    layer_map, properties = kit_paths()
    metals = metal_numbers(layer_map)
    names = layer_names(properties)

    # Check the two kit files agree on the metal stack
    for metal, number in metals.items():
        elsewhere = {layer for (layer, _), name in names.items() if name.split(".")[0] == metal} - {number}
        if elsewhere:
            raise CannotRun(f"{metal} is layer {number} in {layer_map} but {sorted(elsewhere)} in {properties}")

    required = {}
    for wanted in REQUIRED_BASE:
        found = [pair for pair, name in names.items() if name == wanted]
        if not found:
            raise CannotRun(f"{properties}: no layer {wanted}")
        required[wanted] = found[0]
    log(f"kit: metal stack from {layer_map}: " + ", ".join(f"{name} {number}" for name, number in metals.items()))
    log(f"kit: layer names from {properties}")
    return set(metals.values()), names, required


# GDS part

def read_gds(path, label, log):
    if not path.is_file():
        raise CannotRun(f"no {label} GDS {path}")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{label} GDS {path} unreadable: {error}")
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if len(tops) != 1:
        raise CannotRun(f"{label} GDS {path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), expected one")
    log(f"GDS: {label} {path}: top cell {tops[0].name}, {layout.cells()} cells, read in {time.time() - start:.1f} s")
    return layout, tops[0]


def polygons(top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return shapes


def drawn_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layers


def compare_gds(arguments, log):
    metals, names, required = kit_layers(log)
    base, base_top = read_gds(Path(arguments.base_gds), "base", log)
    eco, eco_top = read_gds(Path(arguments.eco_gds), "ECO", log)
    if base.dbu != eco.dbu:
        raise CannotRun(f"database units differ: base {base.dbu} um, ECO {eco.dbu} um")
    differences = []
    if base_top.name != eco_top.name:
        differences.append(f"top cell {base_top.name} in the base, {eco_top.name} in the ECO")

    # Sort the layers into base and metal
    base_layers, eco_layers = drawn_layers(base, base_top), drawn_layers(eco, eco_top)
    present = sorted(base_layers.keys() | eco_layers.keys())
    compared = [pair for pair in present if arguments.all_layers or pair[0] not in metals]
    skipped = [pair for pair in present if pair not in compared]
    if not compared:
        raise CannotRun("no layer to compare in either GDS")

    def label(pair):
        return f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}"

    log(f"GDS: {len(compared)} layers compared" + (" (all layers)" if arguments.all_layers else ", every layer outside the metal stack"))
    if skipped:
        log(f"GDS: {len(skipped)} metal stack layers not compared: " + ", ".join(label(pair) for pair in skipped))

    # Insist on a front end in the base
    for wanted, pair in required.items():
        index = base_layers.get(pair)
        if index is None or polygons(base_top, index).at_end():
            raise CannotRun(f"base GDS has no {label(pair)} shapes, so it is not a placed layout")

    # XOR each layer over the whole hierarchy
    # Both layouts go into one deep store, which maps the ECO's cells into the base's hierarchy, so the
    # standard cells are compared once each rather than once per placement.
    store = db.DeepShapeStore()
    store.threads = THREADS
    start = time.time()
    texts = []
    log(f"GDS: {'layer':<26} {'base':>10} {'ECO':>10} {'XOR':>8}")
    for pair in compared:
        regions, labels = [], []
        for layers, top in ((base_layers, base_top), (eco_layers, eco_top)):
            index = layers.get(pair)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            labels.append(db.Texts(top.begin_shapes_rec(index), store).count() if index is not None else 0)
        xor = regions[0] ^ regions[1]
        changed = xor.count()
        log(f"GDS: {label(pair):<26} {regions[0].count():>10} {regions[1].count():>10} {changed:>8}")
        if changed:
            box = xor.bbox()
            differences.append(f"{label(pair)}: {plural(changed, 'XOR polygon')} within ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f})"
                               f" - ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
        if any(labels):
            texts.append(f"{label(pair)} ({labels[0]} base, {labels[1]} ECO)")
    log(f"GDS: XOR took {time.time() - start:.1f} s")

    # Name what the XOR does not see
    # Region takes no text shapes, so labels on a compared layer are counted here but not compared.
    if texts:
        log("GDS: text shapes not compared: " + ", ".join(texts))
    else:
        log("GDS: text shapes not compared (none on the compared layers)")
    log.differences("GDS", differences)
    return differences, f"{len(compared)} layers compared"


# Verdict

def run_part(part, compare, arguments, log):
    try:
        differences, scope = compare(arguments, log)
    except CannotRun as error:
        log(f"{part}: cannot run: {error}")
        return "cannot run", str(error)
    except Exception as error:
        log(traceback.format_exc().rstrip())
        log(f"{part}: cannot run: {type(error).__name__}: {error}")
        return "cannot run", f"{type(error).__name__}"
    if differences:
        log(f"{part}: FAIL ({plural(len(differences), 'difference')}; {scope})")
        return "fail", plural(len(differences), "difference")
    log(f"{part}: PASS ({scope}, unchanged)")
    return "pass", ""


def main():
    parser = argparse.ArgumentParser(description="Shows that a metal-only ECO left the base layers of a layout unchanged.")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--all-layers", action="store_true", help="compare the metal stack too (for an empty change list)")
    parser.add_argument("--report", help="file for a copy of this output")
    arguments = parser.parse_args()

    log = Log()
    verdicts = {}
    try:
        for part, compare in (("GDS", compare_gds),):
            verdicts[part] = run_part(part, compare, arguments, log)
    except BaseException as error:
        log(f"run: stopped by {type(error).__name__}")
        verdicts["run"] = ("cannot run", type(error).__name__)

    failed = {part: verdict for part, verdict in verdicts.items() if verdict[0] != "pass"}
    if failed:
        log("base layers: FAIL (" + ", ".join(f"{part} {state}: {reason}" for part, (state, reason) in failed.items()) + ")")
    else:
        log("base layers: PASS")
    if arguments.report:
        try:
            Path(arguments.report).write_text("\n".join(log.lines) + "\n")
        except OSError as error:
            print(f"base layers: report not written: {error}")
            return 2
    if any(state == "cannot run" for state, _ in failed.values()):
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
