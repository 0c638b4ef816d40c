#!/usr/bin/env python3
"""Chip top floorplan check"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SUPPLY_PADS = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss", "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
PARTITION = "u_core.u_rsdec"
PARTITION_NORTH = {"clk", "rst_n", "enable", "scan_en", "test_mode"}
REGION_LIMIT = 0.75
PARTITION_LIMIT = 0.70
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0
# Pins of every kit macro lie on its bottom edge; the DEF orientation decides where that edge faces.
PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north", "W": "east", "FE": "east", "E": "west", "FW": "west"}

failures = []


def report(ok, text):
    print(f"{'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


# Settings of the flow

def tcl_block(text, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: no '{name}' in the flow settings")
    return match.group(1)


def tcl_value(text, name):
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no '{name}' in the flow settings")
    return match.group(1)


def read_settings(path):
    text = Path(path).read_text()
    slots = []
    for line in tcl_block(text, "macro_slots").splitlines():
        fields = line.strip().strip("{}").split()
        if len(fields) == 4:
            slots.append({"pattern": fields[0], "x": fields[1], "y": float(fields[2]), "orientation": fields[3]})
    regions = []
    for line in tcl_block(text, "regions").splitlines():
        match = re.match(r"\s*\{(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\{(.*)\}\}", line)
        if match:
            name, x0, y0, x1, y1, prefixes = match.groups()
            regions.append({"name": name, "box": (x0, y0, x1, y1), "prefixes": prefixes.split()})
    sides = {}
    block = text.split("set pad_sides", 1)[1].split("\n\n", 1)[0]
    for side, words in re.findall(r"^\s+(west|east|north|south) (.*?)\s*\\?$", block, re.M):
        words = re.sub(r"\[bus_pads (\S+) (\d+)\]", lambda m: " ".join(f"{m[1]}[{bit}]" for bit in range(int(m[2]), -1, -1)), words)
        words = words.strip().rstrip("]") if words.startswith("[concat") else words
        sides[side] = [word for word in words.replace("[concat", " ").replace("{", " ").replace("}", " ").split() if word != "]"]
    return {
        "slots": slots,
        "regions": regions,
        "sides": sides,
        "keepout": float(tcl_value(text, "macro_keepout")),
        "ring_space": float(tcl_value(text, "ring_space")),
        "sealring": float(tcl_value(text, "sealring_offset")),
        "bondpad": float(tcl_value(text, "bondpad_size")),
        "filler": tcl_value(text, "pad_filler"),
        "signal_layers": tcl_value(text, "signal_layers").split("-"),
    }


# Views

def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[name][pin] = (direction[1] if direction else "INOUT", rects)
    return sizes, pins


# Placed design

def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, status, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)(?:[^;]*?)\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section.group(1) if section else "", re.M):
        components[name.replace("\\", "")] = {"master": master, "status": status, "x": float(x) / units, "y": float(y) / units, "orientation": orientation}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    special_section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    routed_layers = set()
    for block in (special_section.group(1).split(";") if special_section else []):
        head = re.match(r"\s*- (\S+)((?: \( \S+ \S+ \))+)", block)
        if head:
            nets[head[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[2])]
    for block in (section.group(1).split(";") if section else []):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        nets[head[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        routed_layers |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
    special = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer, width, path in re.findall(r"(?:ROUTED|NEW) (TopMetal2) (\d+)[^(]*((?:\( [\d* ]+\) ?)+)", section.group(1) if section else ""):
        points = [tuple(p.split()) for p in re.findall(r"\(([\d* ]+)\)", path)]
        if len(points) != 2:
            continue
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
        # Special wires end flush with their end points
        half = float(width) / units / 2
        if y0 == y1:
            special.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            special.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    scan = re.findall(r"^\s*- (\S+)", re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S).group(1), re.M) \
        if "SCANCHAINS" in text else []
    return {"die": die, "rows": rows, "components": components, "nets": nets, "routed_layers": routed_layers,
            "tm2": special, "scan_chains": scan}


def placed_box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


# Checks

def check_pads(design, settings, sizes):
    print("pads: order and side of every pad, fillers beside supply pads, corners and bond pads")
    die = design["die"]
    pads = {name: c for name, c in design["components"].items() if c["master"].startswith("sg13g2_IOPad")}
    nets = design["nets"]
    pad_of_port = {}
    for net, pins in nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for inst, pin in pins:
            if inst in pads and pin == "pad" and ports:
                pad_of_port[ports[0]] = inst
    inner = settings["sealring"] + settings["bondpad"]

    def side_of(component):
        x0, y0, x1, y1 = placed_box(component, sizes)
        if x0 <= inner + 1:
            return "west"
        if x1 >= die[2] - inner - 1:
            return "east"
        return "south" if y0 <= inner + 1 else "north"

    for side, slots in settings["sides"].items():
        found = sorted((name for name, c in pads.items() if side_of(c) == side),
                       key=lambda name: -pads[name]["y"] if side in ("west", "east") else pads[name]["x"])
        expected = []
        for slot in slots:
            if slot.startswith("@"):
                expected.append(SUPPLY_PADS[slot[1:]])
            else:
                expected.append(pad_of_port.get(slot, f"(no pad on {slot})"))
        got = [pads[name]["master"] if pads[name]["master"] in SUPPLY_PADS.values() else name for name in found]
        wrong = next((f" (place {i}: {g}, planned {e})" for i, (g, e) in enumerate(zip(got, expected)) if g != e), "")
        if len(got) != len(expected):
            wrong = f" (planned {len(expected)})"
        report(not wrong, f"{side}: {len(found)} pads in the order of the pad list{wrong}")
        boxes = [placed_box(pads[name], sizes) for name in found]
        along = 1 if side in ("west", "east") else 0
        tight = []
        for i in range(1, len(found)):
            if pads[found[i]]["master"] in SUPPLY_PADS.values() or pads[found[i - 1]]["master"] in SUPPLY_PADS.values():
                a, b = sorted((boxes[i - 1], boxes[i]), key=lambda box: box[along])
                if b[along] - a[along + 2] < sizes[settings["filler"]][0] - 1e-6:
                    tight.append(f"{found[i - 1]}/{found[i]}")
        report(not tight, f"{side}: a filler beside each supply pad" + (f" (missing at {', '.join(tight[:3])})" if tight else ""))
    corners = [c for c in design["components"].values() if c["master"] == "sg13g2_Corner"]
    report(len(corners) == 4, f"ring: {len(corners)} corner cells")
    bonds = [name for name, c in design["components"].items() if c["master"] == "bondpad_70x70"]
    report(len(bonds) == len(pads), f"ring: {len(bonds)} bond pads for {len(pads)} pads")
    return pads


def check_die(design, settings, sizes, pads):
    print("die: sized from the pad list, core inside the ring space")
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
    row_height = sizes["sg13g2_inv_1"][1]
    core = (core[0], core[1], core[2], core[3] + row_height)
    edge = settings["sealring"] + settings["bondpad"] + sizes["sg13g2_Corner"][1]
    filler = sizes[settings["filler"]][0]
    lengths = {}
    for side, slots in settings["sides"].items():
        supply = [slot.startswith("@") for slot in slots]
        gaps = sum(1 for i in range(1, len(slots)) if supply[i] or supply[i - 1])
        lengths[side] = sum(sizes[SUPPLY_PADS[s[1:]]][0] if s.startswith("@") else 80.0 for s in slots) + gaps * filler
    height = 2 * edge + max(lengths["west"], lengths["east"])
    width = 2 * edge + max(lengths["north"], lengths["south"])
    report(abs(die[3] - height) < 0.01, f"die height {die[3]:.2f} um, {height:.2f} um from the west and east pads")
    report(die[2] >= width - 0.01, f"die width {die[2]:.2f} um, at least {width:.2f} um from the north and south pads")
    space = min(core[0] - edge, core[1] - edge, die[2] - edge - core[2], die[3] - edge - core[3])
    report(space >= settings["ring_space"] - 0.01, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
           f"{space:.2f} um from the pads (ring space {settings['ring_space']:.0f} um)")
    return core


def check_macros(design, settings, sizes, pins, core):
    print("macros: slot, orientation, pins toward the logic, keep-outs")
    components = design["components"]
    macros = {name: c for name, c in components.items() if sizes.get(c["master"], (0, 0, ""))[2] == "BLOCK"}
    boxes = {name: placed_box(c, sizes) for name, c in macros.items()}
    for slot in settings["slots"]:
        pattern = re.compile(slot["pattern"].replace(".", r"\.").replace("*", ".*") + "$")
        found = [name for name in macros if pattern.match(name)]
        if len(found) != 1:
            report(False, f"slot {slot['pattern']}: {len(found)} macros")
            continue
        name = found[0]
        box = boxes[name]
        x = box[0] - core[0]
        y = box[1] - core[1]
        expected_x = core[2] - core[0] - (box[2] - box[0]) if slot["x"] == "east" else float(slot["x"])
        row_height = sizes["sg13g2_inv_1"][1]
        placed = abs(x - expected_x) <= 0.5 and -0.01 <= y - slot["y"] < row_height
        report(placed, f"{name}: core ({x:.2f}, {y:.2f}), slot ({expected_x:.2f}, {slot['y']:.2f})")
        orientation = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}[slot["orientation"]]
        report(macros[name]["orientation"] == orientation, f"{name}: orientation {macros[name]['orientation']}, planned {orientation}")
        report(box[0] >= core[0] - 0.01 and box[2] <= core[2] + 0.01 and box[1] >= core[1] - 0.01 and box[3] <= core[3] + 0.01,
               f"{name}: inside the core")
        if macros[name]["master"] in SRAMS:
            facing = PIN_EDGE[macros[name]["orientation"]]
            toward = "east" if (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2 else "west"
            report(facing == toward, f"{name}: pins face {facing}, toward the logic {toward}")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            distance = gap(boxes[a], boxes[b])
            if distance < 100.0:
                report(distance >= settings["keepout"] - 0.01, f"keep-out {a} to {b}: {distance:.2f} um")
    cells = [(name, c) for name, c in components.items() if sizes.get(c["master"], (0, 0, ""))[2] == "CORE"]
    inside = [name for name, c in cells for box in boxes.values() if overlap(placed_box(c, sizes), box) > 0]
    report(not inside, f"no standard cell on a macro ({len(inside)} found{': ' + ', '.join(inside[:3]) if inside else ''})")
    return macros, boxes


def check_partition_pins(pins, partition_master):
    print("partition pins: inputs east, outputs west, clock and control north")
    width = max(r[2] for _, rects in pins[partition_master].values() for r in rects)
    height = max(r[3] for _, rects in pins[partition_master].values() for r in rects)
    wrong = []
    for pin, (direction, rects) in pins[partition_master].items():
        if pin in ("VDD", "VSS") or not rects:
            continue
        rect = rects[0]
        side = "west" if rect[0] <= 0.01 else "east" if rect[2] >= width - 0.01 else "north" if rect[3] >= height - 0.01 else "south"
        base = pin.split("[")[0]
        wanted = "north" if base in PARTITION_NORTH else "east" if direction == "INPUT" else "west"
        if side != wanted:
            wrong.append(f"{pin} {side}")
    report(not wrong, f"{len(pins[partition_master]) - 2} pins on their edges" + (f" (not: {', '.join(wrong[:4])})" if wrong else ""))


def check_utilization(design, settings, sizes, core, boxes, partition_def):
    print("utilization: by region and over the core")
    components = design["components"]
    cells = {name: c for name, c in components.items() if sizes.get(c["master"], (0, 0, ""))[2] == "CORE"
             and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))}
    area = {name: sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in cells.items()}
    strip_west = min((box[0] for name, box in boxes.items() if box[0] > (core[0] + core[2]) / 2), default=core[2])
    placed_in = {}
    for region in settings["regions"]:
        x0, y0, x1, y1 = region["box"]
        x1 = strip_west - core[0] - settings["keepout"] if x1 == "strip" else float(x1)
        y1 = core[3] - core[1] if y1 == "top" else float(y1)
        box = (core[0] + float(x0), core[1] + float(y0), core[0] + x1, core[1] + y1)
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, other) for other in boxes.values())
        # Tie cells stand beside the pins that they hold, which for the memories lie outside the regions
        members = [name for name in cells if any(name.startswith(prefix) for prefix in region["prefixes"])
                   and not cells[name]["master"].startswith(("sg13g2_tiehi", "sg13g2_tielo"))]
        outside = [name for name in members if overlap(placed_box(cells[name], sizes), box) < area[name] - 1e-6]
        used = sum(area[name] for name in members)
        placed_in[region["name"]] = members
        report(used / free <= REGION_LIMIT, f"{region['name']}: {len(members)} cells, {used:.0f} um2 of {free:.0f} um2, "
               f"{100 * used / free:.1f}% (limit {100 * REGION_LIMIT:.0f}%)")
        report(not outside, f"{region['name']}: every unit's cell inside" + (f" ({len(outside)} outside, first {outside[0]})" if outside else ""))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    top_cells = sum(area.values())
    free = core_area - macro_area
    print(f"     top cells {len(cells)}, {top_cells:.0f} um2; macros {macro_area:.0f} um2; core {core_area:.0f} um2")
    report(top_cells / free <= REGION_LIMIT, f"core outside the macros: {100 * top_cells / free:.1f}% (limit {100 * REGION_LIMIT:.0f}%)")
    if partition_def:
        inner = read_def(partition_def)
        partition_cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in inner["components"].values()
                              if sizes.get(c["master"], (0, 0, ""))[2] == "CORE" and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
        partition_srams = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in inner["components"].values() if c["master"] in SRAMS)
        die = inner["die"]
        partition_area = (die[2] - die[0]) * (die[3] - die[1])
        used = (partition_cells + partition_srams) / partition_area
        report(used <= PARTITION_LIMIT, f"partition: {partition_cells:.0f} um2 of cells and {partition_srams:.0f} um2 of SRAM in "
               f"{partition_area:.0f} um2, {100 * used:.1f}% (limit {100 * PARTITION_LIMIT:.0f}%)")
        sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for name, b in boxes.items() if name != PARTITION)
        both = (top_cells + partition_cells + sram_area + partition_srams) / core_area
        print(f"     both levels over the core: {100 * both:.1f}%")
    else:
        print("     partition: no placed DEF given, its utilization is judged in its own flow")


def check_scan(design):
    print("scan: every flip-flop a scan flip-flop on the scan enable, chains where stitched")
    components = design["components"]
    plain = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    scan = {name for name, c in components.items() if re.match(r"sg13g2_sdf", c["master"])}
    report(not plain, f"{len(scan)} scan flip-flops, {len(plain)} plain ones" + (f" (first {plain[0]})" if plain else ""))

    # Spare flip-flops stay off the enable and the chains until an ECO uses them
    spares = {name for name in scan if name.startswith("spare_")}
    scan -= spares
    enable = None
    for net, pins in design["nets"].items():
        if ("PIN", "scan_en") in pins:
            pad = next((inst for inst, pin in pins if pin == "pad"), None)
            enable = next((name for name, members in design["nets"].items() if (pad, "p2c") in members), None)
    if scan:
        # Follow the enable through its buffer and inverter tree, counting inversions
        driven = {}
        for net, members in design["nets"].items():
            for inst, pin in members:
                if pin in ("X", "Y"):
                    driven[inst] = net
        joined, inverted, waiting, seen = set(), set(), [(enable, 0)], set()
        while waiting:
            net, parity = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SCE":
                    (inverted if parity else joined).add(inst)
                elif pin == "A" and inst in driven and master.startswith(("sg13g2_buf", "sg13g2_inv")):
                    waiting.append((driven[inst], parity ^ master.startswith("sg13g2_inv")))
        loose = sorted(scan - joined)
        report(enable is not None and not loose, f"scan enable {enable}: {len(joined)} SCE pins" + (f", {len(loose)} not joined (first {loose[0]})" if loose else "")
               + (f", {len(inverted)} inverted" if inverted else ""))
        enabled = sorted(spares & (joined | inverted))
        report(not enabled, f"{len(spares)} spare flip-flops off the scan enable" + (f", {len(enabled)} on it (first {enabled[0]})" if enabled else ""))
    check_chains(design, scan, spares)


def check_chains(design, scan, spares):
    """Follow each chain from its scan input pad, through the partition's segments, to its tail buffer"""
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    pad_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                pad = next((i for i, p in members if p == "pad"), None)
                if pad:
                    pad_of[pin] = net_of.get((pad, "p2c"))
    if not any((inst, "SCD") in net_of for inst in scan):
        print("     chains not stitched in this database")
        return
    seen, segments, lengths = set(), set(), []
    for chain in range(8):
        net = pad_of.get(f"adc_data[{chain}]")
        flops, last, end, trouble = 0, None, None, None
        while net and end is None and trouble is None:
            links, waiting, passed = [], [net], set()
            while waiting:
                hop = waiting.pop()
                if hop in passed:
                    continue
                passed.add(hop)
                for inst, pin in nets.get(hop, []):
                    master = components.get(inst, {}).get("master", "")
                    if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllrq")) \
                            or (inst == PARTITION and pin.startswith("scan_in")) or (".u_tail.u_buf" in inst and pin == "A"):
                        links.append((inst, pin))
                    elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                        waiting.append(net_of.get((inst, "Y" if "_inv" in master else "X")))
            if len(links) != 1:
                trouble = f"{len(links)} scan loads on net {net}"
                break
            inst, pin = links[0]
            if inst in seen:
                trouble = f"{inst} reached twice"
            elif inst == PARTITION:
                segment = pin[len("scan_in"):]
                segments.add(segment)
                net = net_of.get((PARTITION, f"scan_out{segment}"))
            elif pin == "A":
                end = inst
            else:
                seen.add(inst)
                if pin == "SCD":
                    flops += 1
                    last = inst
                net = net_of.get((inst, "Q"))
        expected = f"u_core.g_scan_out[{chain}].u_tail.u_buf"
        ok = trouble is None and end == expected and last is not None and not re.search(r"\.stage[12]\W", last)
        report(ok, f"chain {chain}: adc_data[{chain}] to {end or 'nowhere'}, {flops} top flip-flops, last {last}"
               + (f" ({trouble})" if trouble else ""))
        lengths.append(flops)
    report(segments == {f"[{index}]" for index in range(4)}, f"partition segments in the chains: {', '.join(sorted(segments)) or 'none'}")
    loose = sorted(scan - seen)
    report(not loose, f"{len(seen & scan)} of {len(scan)} scan flip-flops on a chain" + (f" (first loose {loose[0]})" if loose else ""))
    chained = sorted(spares & seen)
    report(not chained, f"{len(spares)} spare flip-flops off the chains" + (f", {len(chained)} on one (first {chained[0]})" if chained else ""))


def check_layers(design, settings):
    print("layers: signals up to TopMetal1, TopMetal2 for supply only with its wide-metal spacing")
    top = settings["signal_layers"][1]
    above = sorted(layer for layer in design["routed_layers"] if layer == "TopMetal2")
    report(top == "TopMetal1", f"signal layers {'-'.join(settings['signal_layers'])}")
    report(not above, f"signal routes on {', '.join(sorted(design['routed_layers'])) or 'no layer yet'}")
    shapes = design["tm2"]
    close = []
    for i, a in enumerate(shapes):
        for b in shapes[i + 1:]:
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) >= TM2_WIDE
            if not wide:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if run_x > TM2_RUN and 0 < -run_y < TM2_SPACING:
                close.append((a, b))
            if run_y > TM2_RUN and 0 < -run_x < TM2_SPACING:
                close.append((a, b))
    report(not close, f"TopMetal2 supply shapes: {len(shapes)}, {len(close)} wide pairs closer than {TM2_SPACING:.0f} um over {TM2_RUN:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed chip top to its floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF of the chip top")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "matariki_ifl" / "settings.tcl"))
    parser.add_argument("--partition-lef", default=os.environ.get("PARTITION_LEF", str(ROOT / "build" / "ifl_rsdec" / "views" / "ifl_rsdec.lef")))
    parser.add_argument("--partition-def", default=None, help="placed DEF of the decoder partition")
    arguments = parser.parse_args()

    lefs = [PLATFORM / "lef" / "sg13g2_stdcell.lef", KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef", PLATFORM / "lef" / "bondpad_70x70.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS] + [Path(arguments.partition_lef)]
    missing = [str(path) for path in lefs + [Path(arguments.def_file), Path(arguments.settings)] if not path.exists()]
    if missing:
        print(f"FAIL cannot run: missing {', '.join(missing)}")
        return 1
    settings = read_settings(arguments.settings)
    sizes, pins = read_lef_sizes(lefs)
    print(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        print(f"FAIL cannot run: no LEF for {', '.join(unknown[:5])}")
        return 1

    pads = check_pads(design, settings, sizes)
    core = check_die(design, settings, sizes, pads)
    macros, boxes = check_macros(design, settings, sizes, pins, core)
    partition = design["components"].get(PARTITION)
    if partition:
        check_partition_pins(pins, partition["master"])
    else:
        report(False, f"no instance {PARTITION}")
    check_utilization(design, settings, sizes, core, boxes, arguments.partition_def)
    check_scan(design)
    check_layers(design, settings)

    print(f"floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
