#!/usr/bin/env python3
"""Masks of a metal-only ECO"""

import argparse
import sys
import time
import traceback
from pathlib import Path

import klayout.db as db

from check_base_layers import METAL_STACK, CannotRun, Log, kit_paths, plural, read_gds

THREADS = 4


# Layer map

def stack_datatypes(layer_map):
    """Each metal and via layer of the map: its GDS layer, and its datatypes by kind."""
    stack = {name: {"layer": set(), "drawing": set(), "fill": set(), "pin": set(), "text": set()} for name in METAL_STACK}
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        if name == "NAME":
            name, purposes = purposes.partition("/")[0], "NAME"
        if name not in stack:
            continue
        if not (layer.isdigit() and datatype.isdigit()):
            raise CannotRun(f"{layer_map}: unreadable line '{line.strip()}'")
        purposes = set(purposes.split(","))
        entry = stack[name]
        entry["layer"].add(int(layer))
        if purposes & {"NET", "SPNET", "VIA"}:
            entry["drawing"].add(int(datatype))
        elif "FILL" in purposes:
            entry["fill"].add(int(datatype))
        elif purposes <= {"PIN", "LEFPIN"}:
            entry["pin"].add(int(datatype))
        elif purposes == {"NAME"}:
            entry["text"].add(int(datatype))
    for name, entry in stack.items():
        if len(entry["layer"]) != 1 or not entry["drawing"]:
            raise CannotRun(f"{layer_map}: {name} has layers {sorted(entry['layer']) or 'none'} and drawing datatypes"
                            f" {sorted(entry['drawing']) or 'none'}, expected one layer with a drawing datatype")
        entry["layer"] = entry["layer"].pop()
        entry["pin"] -= entry["drawing"]
    return stack


# Stage's record

def read_routing(path):
    """The range that the stage routed in and the layers of the rerouted nets' wiring, before and after."""
    record = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"routing record {path}: {error}")
    for line in lines:
        key, _, rest = line.partition(" ")
        record[key] = rest.split()
    for key in ("range", "before", "after"):
        if key not in record:
            raise CannotRun(f"routing record {path}: no '{key}' line")
    unknown = (set(record["before"]) | set(record["after"])) - set(METAL_STACK)
    if unknown:
        raise CannotRun(f"routing record {path}: layers {sorted(unknown)} are not in the metal stack")
    return record


# Comparison

def indexes(layout, layer, datatypes):
    found = [layout.find_layer(layer, datatype) for datatype in sorted(datatypes)]
    return [index for index in found if index is not None]


def region(layout, top, layer, datatypes, store):
    result = db.Region()
    for index in indexes(layout, layer, datatypes):
        result += db.Region(top.begin_shapes_rec(index), store)
    return result


def shapes_near(layout, top, layer, datatypes, box):
    result = db.Region()
    for index in indexes(layout, layer, datatypes):
        result += db.Region(top.begin_shapes_rec_touching(index, box))
    return result


def own_texts(layout, top, layer, datatypes):
    found = set()
    for index in indexes(layout, layer, datatypes):
        for shape in top.shapes(index).each(db.Shapes.STexts):
            found.add((shape.text_string, shape.text_pos.x, shape.text_pos.y))
    return found


def compare(base, eco, layer, datatypes, store, parts=()):
    """XOR of one group of datatypes, with the polygons added and removed where it differs, in all and by part."""
    old, new = region(*base, layer, datatypes, store), region(*eco, layer, datatypes, store)
    result = {"changed": False, "base": old.count(), "eco": new.count()}
    xor = old ^ new
    if xor.is_empty():
        return result

    # Count whole polygons, flat, around the XOR alone, since a polygon that touches no XOR piece is in both
    box = xor.bbox().enlarged(1, 1)
    result.update(changed=True, pieces=xor.count(), area=xor.area(), box=xor.bbox(), parts={})
    for name, selected in (("all", datatypes),) + tuple(parts):
        near_old, near_new = shapes_near(*base, layer, selected, box), shapes_near(*eco, layer, selected, box)
        result["parts"][name] = (near_new.not_in(near_old).count(), near_old.not_in(near_new).count())
    return result


def describe(result, dbu, part="all"):
    counts = f"{result['base']:>9} {result['eco']:>9}"
    if not result["changed"]:
        return f"{'unchanged':<10} {counts}"
    added, removed = result["parts"][part]
    if part != "all":
        return f"{'':<10} {'':>9} {'':>9}  {added} added, {removed} removed"
    box = result["box"]
    return (f"{'changed':<10} {counts}  {added} added, {removed} removed; XOR {plural(result['pieces'], 'piece')},"
            f" {result['area'] * dbu * dbu:.2f} um2 within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) -"
            f" ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")


def report_masks(arguments, log):
    layer_map, _ = kit_paths()
    stack = stack_datatypes(layer_map)
    log(f"kit: metal and via layers from {layer_map}")
    record = read_routing(arguments.routing) if arguments.routing else None
    base_layout, base_top = read_gds(Path(arguments.base_gds), "base", log)
    eco_layout, eco_top = read_gds(Path(arguments.eco_gds), "ECO", log)
    if base_layout.dbu != eco_layout.dbu:
        raise CannotRun(f"database units differ: base {base_layout.dbu} um, ECO {eco_layout.dbu} um")
    if base_top.name != eco_top.name:
        raise CannotRun(f"top cell {base_top.name} in the base, {eco_top.name} in the ECO")
    dbu = base_layout.dbu

    # Insist on routing in the base, so that an empty stack cannot read as unchanged
    for name in ("Metal2", "Via1"):
        entry = stack[name]
        index = base_layout.find_layer(entry["layer"], min(entry["drawing"]))
        if index is None or base_top.begin_shapes_rec(index).at_end():
            raise CannotRun(f"base GDS has no {name} shapes, so it is not a routed layout")

    # Compare each mask, drawn shapes and fill together, then its pin shapes and the level's own labels
    # A mask is what the layer's drawing and fill datatypes print. Pins and labels print nothing, but a changed pin
    # or label tells of a changed port, so each is listed too. Labels inside cells go with their cells' masters,
    # which the base-layer check holds.
    store = db.DeepShapeStore()
    store.threads = THREADS
    base, eco = (base_layout, base_top), (eco_layout, eco_top)
    changed = []
    start = time.time()
    log(f"masks: {'layer':<10} {'':<7} {'state':<10} {'base':>9} {'ECO':>9}  polygons")
    for name in METAL_STACK:
        entry = stack[name]
        layer = entry["layer"]
        parts = [(kind, entry[kind]) for kind in ("drawing", "fill") if entry[kind]]
        mask = compare(base, eco, layer, entry["drawing"] | entry["fill"], store, parts)
        log(f"masks: {name:<10} {'mask':<7} {describe(mask, dbu)}")
        if mask["changed"]:
            changed.append(name)
            for kind, _ in parts:
                log(f"masks: {name:<10} {kind:<7} {describe(mask, dbu, kind)}")
        if entry["pin"]:
            pins = compare(base, eco, layer, entry["pin"], store)
            log(f"masks: {name:<10} {'pin':<7} {describe(pins, dbu)}")
        if entry["text"]:
            old, new = own_texts(*base, layer, entry["text"]), own_texts(*eco, layer, entry["text"])
            state = f"{'unchanged' if old == new else 'changed':<10} {len(old):>9} {len(new):>9}"
            if old != new:
                state += f"  {len(new - old)} added, {len(old - new)} removed"
            log(f"masks: {name:<10} {'label':<7} {state}")
    log(f"masks: compared in {time.time() - start:.1f} s")

    # Hold the changed masks to the layers that the rerouted nets' wiring drew on
    differences = []
    if record is not None:
        wiring = set(record["before"]) | set(record["after"])
        kind = " ".join(record["range"]) if record["range"] != ["none"] else "none, no net routed again"
        log(f"masks: routing range {kind}")
        log(f"masks: rerouted wiring before on {', '.join(record['before']) or 'no layer'},"
            f" after on {', '.join(record['after']) or 'no layer'}")
        for name in changed:
            if name not in wiring:
                differences.append(f"{name} changed, but no rerouted net's wiring drew on it")
    log.differences("masks", differences)
    log(f"masks changed: {', '.join(changed) if changed else 'none'} ({len(changed)} of {len(METAL_STACK)})")
    return differences, f"{plural(len(changed), 'mask')} changed"


def main():
    parser = argparse.ArgumentParser(description="Lists the metal and via masks that a metal-only ECO changes.")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--routing", help="the stage's routing record; each changed mask must carry rerouted wiring")
    parser.add_argument("--report", help="file for a copy of this output")
    arguments = parser.parse_args()

    log = Log()
    status = 0
    try:
        differences, scope = report_masks(arguments, log)
        if differences:
            log(f"mask report: FAIL ({plural(len(differences), 'mask')} changed beyond the rerouted wiring; {scope})")
            status = 1
        else:
            log(f"mask report: PASS ({scope})")
    except CannotRun as error:
        log(f"mask report: cannot run: {error}")
        status = 2
    except BaseException as error:
        log(traceback.format_exc().rstrip())
        log(f"mask report: cannot run: {type(error).__name__}: {error}")
        status = 2
    if arguments.report:
        try:
            Path(arguments.report).write_text("\n".join(log.lines) + "\n")
        except OSError as error:
            print(f"mask report: report not written: {error}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
