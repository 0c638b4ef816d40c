#!/usr/bin/env python3
# Pad list check

import argparse
import csv
import re
import sys

SIDES = ("west", "east", "north", "south")
FIELDS = ("pad", "side", "position", "cell", "direction", "bond_x_um", "bond_y_um", "net", "supply_domain")
TITLE = re.compile(r"^\.\. list-table:: (West|East|North|South) edge, .*\((\d+) pads\)\s*$")
BUS_RANGE = re.compile(r"^``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``$")


class PadListError(Exception):
    pass


def section_lines(path, title):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PadListError(f"cannot read {path}: {error.strerror}")
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            end = index + 2
            while end < len(lines) - 1 and not (lines[end + 1].strip() and re.fullmatch(r"[-=~^]{3,}", lines[end + 1].strip())):
                end += 1
            return lines[index + 2:end], index + 3
    raise PadListError(f"{path}: no section '{title}'")


def table_rows(lines, first, path):
    rows = []
    cells = None
    for number, line in enumerate(lines, first):
        if not line.strip() or line.strip().startswith(":"):
            continue
        match = re.match(r"^   \* - ?(.*)$", line)
        if match:
            cells = [match.group(1).strip()]
            rows.append((number, cells))
            continue
        match = re.match(r"^     - ?(.*)$", line)
        if match and cells is not None:
            cells.append(match.group(1).strip())
            continue
        raise PadListError(f"{path}:{number}: unparsed line in a pad table: {line.strip()}")
    return rows


def expand(number, cells, path):
    if len(cells) != 5:
        raise PadListError(f"{path}:{number}: {len(cells)} cells where a pad row has 5")
    position, pad, cell, direction, _ = cells
    match = re.fullmatch(r"(\d+)(?:-(\d+))?", position)
    if not match:
        raise PadListError(f"{path}:{number}: position '{position}' is no number or range")
    first = int(match.group(1))
    last = int(match.group(2) or first)
    if last == first:
        name = re.fullmatch(r"``([^`]+)``", pad)
        if not name:
            raise PadListError(f"{path}:{number}: pad '{pad}' is not a literal name")
        names = [name.group(1)]
    else:
        bus = BUS_RANGE.fullmatch(pad)
        if not bus or bus.group(1) != bus.group(3):
            raise PadListError(f"{path}:{number}: pad range '{pad}' is not one bus from a bit to a bit")
        step = -1 if int(bus.group(2)) > int(bus.group(4)) else 1
        names = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(4)) + step, step)]
        if len(names) != last - first + 1:
            raise PadListError(f"{path}:{number}: positions {position} hold {last - first + 1} pads, the range {len(names)}")
    return [(first + offset, name, cell, direction) for offset, name in enumerate(names)]


def read_specification(path):
    lines, first = section_lines(path, "Pads")
    tables = {}
    index = 0
    while index < len(lines):
        match = TITLE.match(lines[index])
        if not match:
            if lines[index].startswith(".. list-table::"):
                raise PadListError(f"{path}:{first + index}: pad table with an unknown title: {lines[index]}")
            index += 1
            continue
        side = match.group(1).lower()
        end = index + 1
        while end < len(lines) and not lines[end].startswith(".. ") and not (lines[end] and not lines[end].startswith(" ")):
            end += 1
        rows = table_rows(lines[index + 1:end], first + index + 1, path)
        if not rows or [cell.lower() for cell in rows[0][1]] != ["position", "pad", "cell", "direction", "clock domain"]:
            raise PadListError(f"{path}:{first + index}: the {side} table has no header row Position, Pad, Cell, Direction, Clock domain")
        pads = []
        for number, cells in rows[1:]:
            pads.extend(expand(number, cells, path))
        if len(pads) != int(match.group(2)):
            raise PadListError(f"{path}:{first + index}: the {side} table says {match.group(2)} pads and lists {len(pads)}")
        tables[side] = pads
        index = end
    missing = [side for side in SIDES if side not in tables]
    if missing:
        raise PadListError(f"{path}: no pad table for the {', '.join(missing)} side")
    return tables


def read_pad_list(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise PadListError(f"cannot read {path}: {error.strerror}")
    reader = csv.DictReader(lines)
    if tuple(reader.fieldnames or ()) != FIELDS:
        raise PadListError(f"{path}: columns {reader.fieldnames}, expected {', '.join(FIELDS)}")
    sides = {side: [] for side in SIDES}
    for row in reader:
        if None in row or None in row.values() or row["side"] not in sides:
            raise PadListError(f"{path}: unparsed row {row}")
        try:
            position = int(row["position"])
            float(row["bond_x_um"])
            float(row["bond_y_um"])
        except ValueError:
            raise PadListError(f"{path}: position or bond pad centre is no number in {row}")
        if not row["net"] or not row["supply_domain"]:
            raise PadListError(f"{path}: no net or supply domain for {row['pad']}")
        sides[row["side"]].append((position, row["pad"], row["cell"], row["direction"]))
    return sides


def main():
    parser = argparse.ArgumentParser(description="Compare the pad list of the routed layout with the specification's pad tables")
    parser.add_argument("specification", help="reStructuredText with the section Pads")
    parser.add_argument("pad_list", help="pad list written from the routed layout")
    arguments = parser.parse_args()

    print(f"pad list: {arguments.pad_list} against {arguments.specification}")
    try:
        specified = read_specification(arguments.specification)
        built = read_pad_list(arguments.pad_list)
    except PadListError as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    for side in SIDES:
        before = failures
        expected = {pad[0]: pad for pad in specified[side]}
        found = {}
        for pad in built[side]:
            if pad[0] in found:
                print(f"FAIL {side} {pad[0]}: two pads at one position, {found[pad[0]][1]} and {pad[1]}")
                failures += 1
            found[pad[0]] = pad
        for position in sorted(set(expected) | set(found)):
            want = expected.get(position)
            have = found.get(position)
            if want == have:
                continue
            failures += 1
            if want is None:
                print(f"FAIL {side} {position}: {have[1]} ({have[2]}, {have[3]}) is not in the specification")
            elif have is None:
                print(f"FAIL {side} {position}: {want[1]} ({want[2]}, {want[3]}) is not in the layout")
            else:
                print(f"FAIL {side} {position}: specified {want[1]} ({want[2]}, {want[3]}), laid out {have[1]} ({have[2]}, {have[3]})")
        state = "ok  " if failures == before else "FAIL"
        print(f"{state} {side}: {len(specified[side])} specified, {len(built[side])} laid out")

    names = [pad[1] for side in SIDES for pad in built[side]]
    for name in sorted({name for name in names if names.count(name) > 1}):
        print(f"FAIL {name} is laid out more than once")
        failures += 1
    total = sum(len(pads) for pads in specified.values())
    print(f"pad list: {total} pads specified, {len(names)} laid out, {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
