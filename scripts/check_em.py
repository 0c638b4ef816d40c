#!/usr/bin/env python3
"""Supply current density and drop split"""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

KIT_TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
TOLERANCE = 0.001

# Write every supply shape of the nets as tab-separated lines: wires, pins and each via's cuts by cut layer
SHAPES_TCL = r"""
foreach lef $::env(EM_LEFS) { read_lef $lef }
if {[file extension $::env(EM_DESIGN)] eq ".odb"} { read_db $::env(EM_DESIGN) } else { read_def $::env(EM_DESIGN) }
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(EM_SHAPES) w]
proc um {value} { format %.4f [expr {$value / $::units}] }
foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts $out "missing\t$name"; continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} { dict incr cuts [$layer getName] }
      }
      dict for {layer count} $cuts {
        puts $out [join [list via $name $layer $count [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      puts $out [join [list wire $name [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] \t]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list wire $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
      }
    }
  }
}
close $out
"""


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# Technology LEF

def read_tech(path):
    if not path.is_file():
        fail(f"cannot run: no technology LEF {path}")
    text = path.read_text(errors="replace")
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layer = {"name": name, "kind": kind[1], "width": float(width[1]) if width else None, "limit": None, "table": None}
        single = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        table = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s*\n?\s*(WIDTH|CUTAREA)\s+([^;]+);\s*TABLEENTRIES\s+([^;]+);", body, re.M)
        if single:
            layer["limit"] = float(single[1])
        elif table:
            if table[1] == "CUTAREA":
                fail(f"cannot run: {name} gives its current limit by cut area, which this check does not read")
            keys = [float(value) for value in table[2].split()]
            values = [float(value) for value in table[3].split()]
            if len(keys) != len(values):
                fail(f"cannot run: {name}'s current table has {len(keys)} widths and {len(values)} entries")
            layer["table"] = list(zip(keys, values))
        layers.append(layer)
    if not layers:
        fail(f"cannot run: no routing or cut layer in {path}")
    return layers


def wire_limit_ma(layer, width):
    """mA through a wire of this width on this layer"""
    if layer["table"]:
        density = [value for step, value in layer["table"] if step <= width + TOLERANCE]
        density = density[-1] if density else layer["table"][0][1]
    else:
        density = layer["limit"]
    return density * width


# Supply shapes of the layout

def read_shapes(design, lefs, nets, folder):
    shapes_file = folder / "supply_shapes.tsv"
    script = folder / "supply_shapes.tcl"
    script.write_text(SHAPES_TCL)
    environment = dict(os.environ, EM_DESIGN=str(design), EM_LEFS=" ".join(str(lef) for lef in lefs),
                       EM_NETS=" ".join(nets), EM_SHAPES=str(shapes_file))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "supply_shapes.log").write_text(result.stdout)
    if result.returncode != 0 or not shapes_file.is_file():
        print("\n".join(result.stdout.splitlines()[-10:]))
        fail(f"cannot run: reading the supply shapes of {design} failed")
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    for number, line in enumerate(shapes_file.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "missing":
            fail(f"{design} has no net {fields[1]}")
        elif fields[0] == "wire" and len(fields) == 7:
            box = tuple(float(value) for value in fields[3:])
            insert(wires[(fields[1], fields[2])], box, box)
        elif fields[0] == "via" and len(fields) == 8:
            box = tuple(float(value) for value in fields[4:])
            insert(vias[(fields[1], fields[2])], box, (box, int(fields[3])))
        else:
            fail(f"cannot run: line {number} of {shapes_file} unreadable: {line}")
    return wires, vias


def insert(index, box, item):
    for column in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
        for row in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
            index[(column, row)].append(item)


def near(index, x, y):
    return index.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def contains(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


# Segment currents

def check_currents(arguments):
    layers = read_tech(Path(arguments.tech_lef))
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    for layer in layers:
        if layer["limit"] is None and layer["table"] is None:
            print(f"current: {layer['name']} has no DCCURRENTDENSITY, so its wires and cuts are not judged")
    print(f"current: limits from {arguments.tech_lef}, routing layers in mA per um of width, cut layers in mA per cut")

    folder = Path(arguments.ir)
    files = sorted(folder.glob("*.current.csv")) if folder.is_dir() else []
    if not files:
        fail(f"cannot run: no NET.current.csv in {folder}")
    nets = [path.name[:-len(".current.csv")] for path in files]
    design = Path(arguments.design)
    if not design.is_file():
        fail(f"cannot run: no layout {design}")
    work = Path(arguments.work) if arguments.work else Path(tempfile.mkdtemp(prefix="check_em_"))
    work.mkdir(parents=True, exist_ok=True)
    wires, vias = read_shapes(design, [Path(lef) for lef in arguments.lef], nets, work)
    print(f"current: {design.name}, nets {', '.join(nets)}")

    violations = []
    for path, net in zip(files, nets):
        counts = {"wires": 0, "vias": 0, "assumed": 0, "skipped": 0}
        worst = (0.0, "")
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header != CSV_HEADER:
                fail(f"cannot run: {path} does not start with the header {','.join(CSV_HEADER)}")
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
                except (ValueError, IndexError):
                    fail(f"cannot run: line {number} of {path} unreadable: {','.join(row)}")
                if layer0 not in by_name or layer1 not in by_name:
                    fail(f"cannot run: line {number} of {path} names a layer the technology LEF lacks: {layer0}, {layer1}")
                milliamps = abs(amperes) * 1e3
                if layer0 == layer1:
                    layer = by_name[layer0]
                    width = segment_width(wires[(net, layer0)], x0, y0, x1, y1)
                    counts["wires"] += 1
                    if width is None:
                        width = layer["width"]
                        counts["assumed"] += 1
                    if layer["limit"] is None and layer["table"] is None:
                        counts["skipped"] += 1
                        continue
                    limit = wire_limit_ma(layer, width)
                    what = f"{layer0} wire {width:.3f} um wide"
                else:
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    if high - low != 2 or by_name[order[low + 1]]["kind"] != "CUT":
                        fail(f"cannot run: line {number} of {path} joins {layer0} and {layer1}, which no single cut layer joins")
                    cut = by_name[order[low + 1]]
                    cuts = via_cuts(vias[(net, cut["name"])], x0, y0, x1, y1)
                    counts["vias"] += 1
                    if not cuts:
                        cuts = 1
                        counts["assumed"] += 1
                    if cut["limit"] is None:
                        counts["skipped"] += 1
                        continue
                    limit = cut["limit"] * cuts
                    what = f"{cut['name']} via of {cuts} cuts"
                share = milliamps / limit
                if share > worst[0]:
                    worst = (share, f"{what} at ({x0:g}, {y0:g})")
                if milliamps > limit:
                    violations.append((share, f"FAIL current {net}: {what} at ({x0:g}, {y0:g}) - ({x1:g}, {y1:g}) um "
                                              f"carries {milliamps:.4g} mA, limit {limit:.4g} mA"))
        print(f"current: {net}: {counts['wires']} wire segments, {counts['vias']} via resistors, "
              f"{counts['assumed']} not found in the layout and taken at minimum width or one cut")
        if counts["skipped"]:
            fail(f"cannot run: {counts['skipped']} segments of {net} lie on layers without a current limit")
        if worst[1]:
            print(f"current: {net}: highest use {100 * worst[0]:.1f}% of its limit, {worst[1]}")
    for _, line in sorted(violations, reverse=True):
        print(line)
    print(f"current: {len(violations)} over the limit")
    return 1 if violations else 0


def segment_width(index, x0, y0, x1, y1):
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    widths = [box[3] - box[1] if along_x else box[2] - box[0]
              for box in near(index, x0, y0) if contains(box, x0, y0) and contains(box, x1, y1)]
    return max(widths) if widths else None


def via_cuts(index, x0, y0, x1, y1):
    placed = {item for item in near(index, x0, y0) if contains(item[0], x0, y0)}
    placed |= {item for item in near(index, x1, y1) if contains(item[0], x1, y1)}
    return sum(count for _, count in placed)


# Static drop against its split between the levels

def check_drop(arguments):
    total = 0.0
    rails = defaultdict(float)
    failed = 0
    for entry in arguments.level:
        name, _, rest = entry.partition("=")
        report_path, _, limits_path = rest.partition(",")
        if not name or not report_path or not limits_path:
            fail(f"cannot run: --level '{entry}' is not NAME=REPORT,LIMITS")
        share = level_share(Path(limits_path))
        drops = level_drops(Path(report_path))
        total += share
        for rail, value in sorted(drops.items()):
            rails[rail] += value
            ok = value <= share
            failed += not ok
            print(f"{'drop' if ok else 'FAIL drop'} {name} {rail}: {value:.3f}% of the supply, share {share:.3f}%")
    if total > arguments.total + 1e-9:
        print(f"FAIL drop: the levels' shares add up to {total:.3f}%, over the {arguments.total:.3f}% allowed")
        failed += 1
    for rail, value in sorted(rails.items()):
        ok = value <= arguments.total
        failed += not ok
        print(f"{'drop' if ok else 'FAIL drop'} {rail} over all levels: {value:.3f}% of the supply, limit {arguments.total:.3f}%")
    print(f"drop: {failed} over the limit")
    return 1 if failed else 0


def level_share(path):
    if not path.is_file():
        fail(f"cannot run: no limits file {path}")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot run: {path} unreadable: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"cannot run: {path} sets no [limits] ir_drop_pct")
    return float(value)


def level_drops(path):
    if not path.is_file():
        fail(f"cannot run: no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot run: {path} unreadable: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        fail(f"cannot run: {path} has no figure ir_drop_pct")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name", "").startswith("drop/"):
            value = re.match(r"\s*([\d.eE+-]+) %", item.get("text", ""))
            if not value:
                fail(f"cannot run: {path}: item {item['name']} gives no drop in %: {item.get('text')!r}")
            drops[item["name"][len("drop/"):]] = float(value[1])
    if not drops:
        fail(f"cannot run: {path} has no drop/NET item under the check ir")
    if abs(max(drops.values()) - figure) > 1e-3 * max(figure, 1e-3):
        fail(f"cannot run: {path}: the worst rail ({max(drops.values()):g}%) is not the figure ir_drop_pct ({figure:g}%)")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Holds supply currents to the technology LEF's limits and the static "
                                                 "drop of each level to its share.")
    commands = parser.add_subparsers(dest="command", required=True)
    current = commands.add_parser("current", help="current of every supply wire segment and via")
    current.add_argument("--design", required=True, help="final layout, .def or .odb")
    current.add_argument("--ir", required=True, help="folder of NET.current.csv files, in amperes")
    current.add_argument("--lef", action="append", default=[], help="LEF read before a DEF")
    current.add_argument("--tech-lef", default=str(KIT_TECH_LEF), help="technology LEF with DCCURRENTDENSITY")
    current.add_argument("--work", help="folder for the shape list and its log")
    drop = commands.add_parser("drop", help="static drop of each rail against its level's share")
    drop.add_argument("--level", action="append", required=True, help="NAME=REPORT.json,LIMITS.toml")
    drop.add_argument("--total", type=float, required=True, help="drop allowed on each rail over all levels, in %%")
    arguments = parser.parse_args()
    return check_currents(arguments) if arguments.command == "current" else check_drop(arguments)


if __name__ == "__main__":
    sys.exit(main())
