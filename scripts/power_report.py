#!/usr/bin/env python3
# Workload power report

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

FRAME_CYCLES = 2040
TARGET_MW = 30.0
TOLERANCE_MW = 0.01
# A committed macro power may differ from a fresh count by this much before make signoff fails
MACRO_TOLERANCE_MW = 0.05
GROUPS = ("pad", "macro", "sequential", "clock", "combinational")
POWERS = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw", "total": "power_mw"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# The repair names its hold buffers hold<N>, as the hold-cell review reads them.
HOLD = re.compile(r"hold\d+")
REPEATER = re.compile(r"(rebuffer|load_slew|fanout|wire|max_cap|split|input|output|pad_drive_\w+?)\d+")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class PowerError(Exception):
    pass


def progress(text):
    print(f"power report: {text}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")


def read_report(folder):
    try:
        report = json.loads(read_text(folder / "report.json"))
    except json.JSONDecodeError as error:
        raise PowerError(f"{folder}/report.json: {error}")
    figures = report.get("figures", {})
    for key in list(POWERS.values()) + [f"{group}_power_mw" for group in GROUPS]:
        if not isinstance(figures.get(key), (int, float)):
            raise PowerError(f"{folder}/report.json has no figure {key}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", next((i["text"] for i in items if i.get("name") == "total"), ""))
    if not run:
        raise PowerError(f"{folder}/report.json has no power item 'total' naming the run, mode and corner")
    return report["top"], figures, run.groups()


def read_cells(folder):
    path, cells = folder / "power/instances.tsv", {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise PowerError(f"{path}: the header is not '{' '.join(HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power = dict(zip(POWERS, (float(value) * 1e3 for value in fields[2:]), strict=True))
            cells[fields[0]] = SimpleNamespace(name=fields[0], master=fields[1], unit=None, **power)
        except (ValueError, IndexError):
            raise PowerError(f"{path}:{number}: unparsed line: {line[:80]}")
    return cells


def read_groups(folder):
    path, groups, clocks, finished = folder / "power/clocks.log", {}, [], False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if match := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append((int(match[3]), match[1]))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(INFO|WARNING) |\s", line):
            raise PowerError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not finished or not clocks:
        raise PowerError(f"{path} did not finish or names no clock")
    kinds = {}
    for lef in sorted(folder.glob("macros/*/signoff_view.lef")):
        if not (match := re.search(r"^MACRO signoff_view\b.*?^\s*CLASS (\w+)", read_text(lef), re.M | re.S)):
            raise PowerError(f"{lef}: no CLASS of the macro")
        kinds[lef.parent.name] = match[1]
    if not kinds:
        raise PowerError(f"{folder}/macros holds no macro view")
    return groups, max(clocks)[1], kinds


def read_macro_mw(path):
    try:
        table = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}")
    values = table.get("power", {}).get("macro_mw")
    if set(table) != {"power"} or set(table["power"]) != {"macro_mw"} or not isinstance(values, dict) \
            or not all(isinstance(value, (int, float)) and value >= 0 for value in values.values()):
        raise PowerError(f"{path} holds more than [power] macro_mw, or a value that is not a power")
    return values


def read_activity(folder):
    path, activity = folder / "activity/activity.tcl", {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            return activity
        if not (match := ACTIVITY.fullmatch(line)):
            raise PowerError(f"{path}:{number}: unparsed line: {line[:80]}")
        activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    raise PowerError(f"{path} ends before the block that applies the activity")


def classify(cell, groups, kinds, depth, level, partition):
    cell.kind = kinds.get(cell.master, "")
    cell.group = {"BLOCK": "macro", "PAD": "pad"}.get(cell.kind) or groups.get(cell.name, "combinational")
    spare, parts = cell.name.startswith("spare_"), [re.sub(r"\[\d+\]$", "", part) for part in cell.name.split(".")]
    if cell.group == "clock":
        name = "clock gates and muxes" if len(parts) > 1 else "clock-tree buffers and inverters"
    elif cell.group != "combinational":
        name = {"pad": "pad cells", "macro": f"partition {partition}" if cell.master == partition else "SRAM macros",
                "sequential": "spare flip-flops" if spare else "registers"}[cell.group]
    else:
        name = ("spare logic" if spare else "hold cells" if HOLD.fullmatch(cell.name)
                else "repeaters and port buffers" if REPEATER.fullmatch(cell.name)
                else "fill, decap and antenna" if PHYSICAL.fullmatch(cell.master) else "other combinational")

    # Give each cell the unit of its RTL instance, or a row of its own where synthesis or the layout flow named it
    if cell.master == partition:
        cell.unit = f"{cell.name} (own run)"
    elif cell.kind and cell.group != "macro":
        cell.unit = "pad ring"
    elif spare or PHYSICAL.fullmatch(cell.master):
        cell.unit = "spare cells" if spare else name
    elif cell.group == "clock" and len(parts) == 1:
        cell.unit = "clock tree"
    elif len(parts) > 1 or cell.group != "combinational":
        cell.unit = ".".join(parts[:depth]) if len(parts) > depth else f"{'.'.join(parts[:-1]) or level} own logic"
    else:
        cell.unit = "logic without a hierarchical name" if name == "other combinational" else name
    return name


def load_level(folder, macro_mw, inner=None):
    progress(f"reading {folder}")
    level, figures, run = read_report(folder)
    cells, (groups, clock, kinds), activity = read_cells(folder), read_groups(folder), read_activity(folder)

    # Add the committed power of each SRAM's counted accesses, as sign-off adds it to the totals alone
    for cell in cells.values():
        cell.added = macro_mw.get(cell.master, 0.0)
        cell.total += cell.added
    for master in set(macro_mw) - {cell.master for cell in cells.values()}:
        raise PowerError(f"{level}: the committed macro power names {master}, which has no instance")

    # Count the partition with its own run's power, as sign-off does
    partition = inner and next((cell for cell in cells.values() if cell.master == inner["level"]), None)
    if inner and not partition:
        raise PowerError(f"{folder}: no instance of the partition {inner['level']}")
    for part, key in POWERS.items() if partition else ():
        setattr(partition, part, getattr(partition, part) + inner["figures"][key])

    depth = partition.name.count(".") + 1 if partition else 1
    for cell in cells.values():
        cell.category = classify(cell, groups, kinds, depth, level, inner and inner["level"])
    progress(f"{level}: {len(cells)} instances")
    return dict(level=level, figures=figures, run=run, cells=cells, activity=activity, clock=clock, folder=folder,
                path=partition and partition.name, inner=inner, macro_mw=macro_mw)


def check_figures(data):
    cells, figures, inner = data["cells"].values(), data["figures"], data["inner"]
    sums = {f"{group}_power_mw": sum(cell.total for cell in cells if cell.group == group) for group in GROUPS}
    for part, key in POWERS.items():
        sums[key] = sum(getattr(cell, part) for cell in cells) - (inner["figures"][key] if inner and part != "total" else 0)
    rows = [[key, f"{value:.4f}", f"{figures[key]:.4f}", f"{round(value - figures[key], 4) + 0.0:+.4f}"] for key, value in sums.items()]
    return rows, [f"{data['level']} {key}" for key, value in sums.items() if abs(value - figures[key]) > TOLERANCE_MW]


def table(out, title, headings, rows, widths):
    # A negative width sets a column left
    out += ["", title, ""]
    for line in [headings, ["-" * abs(width) for width in widths]] + rows:
        out.append("  ".join(str(text).ljust(-width) if width < 0 else str(text).rjust(width) for text, width in zip(line, widths)).rstrip())


def class_rows(data):
    sums, groups = collections.defaultdict(collections.Counter), {}
    for cell in data["cells"].values():
        sums[cell.category].update({"cells": 1, **{part: getattr(cell, part) for part in POWERS}})
        groups[cell.category] = cell.group
    order = sorted(sums, key=lambda name: (GROUPS.index(groups[name]), -sums[name]["total"]))
    return [[name, groups[name], sums[name]["cells"], *(f"{round(sums[name][part], 3) + 0.0:.3f}" for part in POWERS)] for name in order]


def unit_rows(data, base):
    sums = collections.defaultdict(collections.Counter)
    for cell in data["cells"].values():
        sums[cell.unit].update({cell.group: cell.total, "all": cell.total, "cells": 1})
    order = sorted(sums, key=lambda unit: (unit == "pad ring", -sums[unit]["all"]))
    return [[unit, sums[unit]["cells"], *(f"{sums[unit][key]:.3f}" for key in ("sequential", "clock", "combinational", "macro", "all")),
             "" if unit == "pad ring" else f"{100 * sums[unit]['all'] / base:.1f}"] for unit in order]


def library_energy(folder, master, port):
    # Take the clock pin's energy of a read and of a write from the macro's Liberty at the power corner
    for path in sorted(folder.glob("power/macro*.lib")):
        text = read_text(path)
        if not re.search(rf"^\s*cell\s*\(\s*\"?{master}\"?\s*\)", text, re.M):
            continue
        if not (re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) and re.search(r'voltage_unit\s*:\s*"1V"', text)):
            raise PowerError(f"{path}: the energy unit is not pF times V squared")
        pin = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)(.*?)(?=\n\s*(?:pin|bus)\s*\()", text, re.S)
        states = {re.sub(r"\s", "", when): float(value) for when, value in re.findall(
            r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)', pin[1] if pin else "")}
        read, write = f"{port}_MEN&!{port}_WEN&{port}_REN", f"{port}_MEN&{port}_WEN&!{port}_REN"
        if read not in states or write not in states:
            raise PowerError(f"{path}: no read or write energy at {master} pin {port}_CLK")
        return states[read], states[write]
    raise PowerError(f"{folder}/power holds no Liberty of {master}")


def sram_rows(data, prefix):
    activity, rows = data["activity"], []
    if data["clock"] not in activity:
        raise PowerError(f"{data['folder']}/activity/activity.tcl has no activity at the clock {data['clock']}")
    frame_s = FRAME_CYCLES / (activity[data["clock"]][0] / 2)
    for cell in sorted((cell for cell in data["cells"].values() if cell.category == "SRAM macros"), key=lambda cell: cell.name):
        counts = collections.Counter()
        for port in [port for port in "AB" if f"{cell.name}.{port}_MEN" in activity] or ["A"]:
            clock, enable, write = (activity.get(f"{cell.name}.{port}_{pin}") for pin in ("CLK", "MEN", "WEN"))
            if None in (clock, enable, write):
                raise PowerError(f"{data['folder']}/activity/activity.tcl has no {port}_CLK, {port}_MEN or {port}_WEN at {cell.name}")
            if write[1] > enable[1] * 1.001:
                raise PowerError(f"{cell.name}: {port}_WEN is high for longer than {port}_MEN, so writes cannot be told from reads")
            cycles, (read_pj, write_pj) = clock[0] / 2 * frame_s, library_energy(data["folder"], cell.master, port)
            enabled, writes = enable[1] * cycles, write[1] * cycles
            counts.update({"enabled": enabled, "writes": writes, "reads": enabled - writes,
                           "mW": ((enabled - writes) * read_pj + writes * write_pj) * 1e-9 / frame_s})
        rows.append(SimpleNamespace(name=prefix + cell.name, master=cell.master, counts=counts, read_pj=read_pj,
                                    write_pj=write_pj, internal=cell.internal, added=cell.added))
    return rows


def fresh_macro_mw(rows):
    # Give each macro the largest shortfall of sign-off's own internal power against its instances' counted accesses
    fresh = {}
    for row in rows:
        fresh[row.master] = max(fresh.get(row.master, 0.0), row.counts["mW"] - row.internal)
    return {master: round(value, 3) for master, value in sorted(fresh.items())}


def macro_mw_text(level, folder, values):
    lines = ["# Power of counted SRAM accesses", "",
             f"# Generated by make power-macro-update (scripts/power_report.py) from the power check of {level}'s",
             "# sign-off run on its final layout. Do not edit: run the generator again after a change of layout or workload.",
             "# Sign-off adds each value to every instance of the macro, and each is the largest amount by which an",
             "# instance's reads and writes at its Liberty energies exceed sign-off's own internal power of it.",
             "[power]"]
    return "\n".join(lines + [f"macro_mw.{master} = {value:.3f}" for master, value in values.items()]) + "\n"


def report(top, inner):
    out, failed = [f"Workload power of {top['level']} ({top['folder']}) and {inner['level']} ({inner['folder']})"], []
    out.append("Sign-off run {}, mode {}, corner {}".format(*top["run"]))
    for data in (top, inner):
        table(out, f"Cell classes of {data['level']}", ["Class", "Sign-off group", "Cells", "Internal", "Switching", "Leakage", "Total mW"],
              class_rows(data), [-32, -14, 6, 9, 9, 9, 9])
        rows, mismatches = check_figures(data)
        table(out, f"Sums of {data['level']} against its report.json", ["Figure", "This report", "report.json", "Difference"],
              rows, [-24, 12, 12, 11])
        failed += mismatches
    out += ["", "The top's internal, switching and leakage figures leave out the partition, as sign-off's do."]
    if failed:
        print("\n".join(out), file=sys.stderr)
        raise PowerError(f"the sums disagree with report.json by more than {TOLERANCE_MW} mW: {', '.join(failed)}")

    core = top["figures"]["power_mw"] - top["figures"]["pad_power_mw"]
    state = f"{core - TARGET_MW:.2f} mW over" if core > TARGET_MW else "met"
    out += ["", f"Core side (all but the pad cells): {core:.2f} mW of {top['figures']['power_mw']:.2f} mW; target at most {TARGET_MW:.1f} mW, {state}"]
    headings = ["Unit", "Cells", "Sequential", "Clock", "Comb", "Macro", "Total mW", "%"]
    table(out, f"{top['level']} by unit, the partition from its own run (% of the core side)", headings,
          unit_rows(top, core), [-34, 6, 10, 8, 8, 8, 9, 5])
    table(out, f"Partition {inner['level']} ({top['path']}) by unit (% of the partition)", headings,
          unit_rows(inner, inner["figures"]["power_mw"]), [-34, 6, 10, 8, 8, 8, 9, 5])
    out += ["", "Synthesis flattens the design, so only registers, macros and cells of the RTL's wrappers keep the name of their",
            "unit. The combinational logic that it wrote, the hold cells and the repeaters stand in rows of their own."]

    macros = [[cell.name, cell.master, *(f"{getattr(cell, part):.3f}" for part in POWERS)]
              for cell in sorted(top["cells"].values(), key=lambda cell: -cell.total) if cell.group == "macro"]
    table(out, f"Macros of {top['level']}", ["Instance", "Cell", "Internal", "Switching", "Leakage", "Total mW"], macros, [-40, -32, 9, 9, 9, 9])
    srams = {"top": sram_rows(top, ""), "inner": sram_rows(inner, f"{top['path']}.")}
    rows = [[row.name, *(f"{row.counts[key]:.0f}" for key in ("enabled", "writes", "reads")), f"{row.read_pj:.1f}", f"{row.write_pj:.1f}",
             f"{row.counts['mW']:.3f}", f"{row.internal:.3f}", f"{row.added:.3f}", f"{round(row.internal + row.added - row.counts['mW'], 3) + 0.0:+.3f}"]
            for row in srams["top"] + srams["inner"]]
    table(out, f"SRAM accesses per frame of {FRAME_CYCLES} core cycles, averaged over the workload run",
          ["Instance", "Enabled", "Writes", "Reads", "pJ/read", "pJ/write", "Access mW", "Internal mW", "Added mW", "Margin mW"],
          rows, [-40, 8, 8, 8, 8, 8, 10, 11, 9, 10])
    out += ["", "Enabled cycles are each port's MEN duty times its clock cycles in a frame, writes its WEN duty likewise (the wrappers",
            "raise WEN only with MEN), reads the rest. Energies are the clock pin's in the macro's Liberty at the power corner, and",
            "Access mW is those accesses at those energies. Sign-off's internal power weighs each Liberty state by the pins' duties",
            "taken as independent, so it counts fewer accesses. Added mW is the committed [power] macro_mw that sign-off adds to",
            "each instance of the macro, and Margin mW is internal plus added less the counted accesses."]

    # Compare the committed macro power of each level with a fresh count of this run
    fresh, compared = {}, []
    for key in ("top", "inner"):
        data = top if key == "top" else inner
        fresh[data["level"]] = fresh_macro_mw(srams[key])
        for master in sorted(set(fresh[data["level"]]) | set(data["macro_mw"])):
            committed, counted = data["macro_mw"].get(master), fresh[data["level"]].get(master, 0.0)
            state = "no committed value" if committed is None else "ok" if abs(committed - counted) <= MACRO_TOLERANCE_MW else "differs"
            compared.append([data["level"], master, "-" if committed is None else f"{committed:.3f}", f"{counted:.3f}", state])
    table(out, f"Committed macro power against this run (at most {MACRO_TOLERANCE_MW} mW apart)",
          ["Level", "Macro", "Committed", "Fresh", "State"], compared, [-14, -32, 10, 8, -18])

    everything = [(cell.name, cell) for cell in top["cells"].values()] + [(f"{top['path']}.{cell.name}", cell) for cell in inner["cells"].values()]
    largest = sorted((item for item in everything if item[1].group not in ("pad", "macro")), key=lambda item: -item[1].total)[:15]
    table(out, "Top 15 instances outside pads and macros", ["Instance", "Cell", "Class", "Total mW"],
          [[name, cell.master, cell.category, f"{cell.total:.4f}"] for name, cell in largest], [-50, -18, -32, 9])
    misses = [f"{row[0]} {row[1]} (committed {row[2]}, fresh {row[3]} mW)" for row in compared if row[4] != "ok"]
    return "\n".join(out) + "\n", fresh, misses


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's workload power down by unit, cell class and SRAM")
    parser.add_argument("top", nargs="?", default="build/signoff/matariki_ifl")
    parser.add_argument("partition", nargs="?", default="build/signoff/ifl_rsdec")
    parser.add_argument("--macro-mw", default="signoff/matariki_ifl.power.toml", help="the top's committed macro power")
    parser.add_argument("--partition-macro-mw", default="signoff/ifl_rsdec.power.toml", help="the partition's committed macro power")
    parser.add_argument("--out", default="build/power/power_report.txt")
    args = parser.parse_args()
    inner = load_level(Path(args.partition), read_macro_mw(args.partition_macro_mw))
    top = load_level(Path(args.top), read_macro_mw(args.macro_mw), inner)
    text, fresh, misses = report(top, inner)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(text, end="")
    progress(f"written to {out}")

    # Write each level's fresh macro power beside the report, for make power-macro-update
    for data in (top, inner):
        path = out.parent / f"{data['level']}.power.toml"
        path.write_text(macro_mw_text(data["level"], data["folder"], fresh[data["level"]]))
        progress(f"fresh macro power written to {path}")
    if misses:
        raise PowerError(f"the committed macro power differs from this run by more than {MACRO_TOLERANCE_MW} mW: {', '.join(misses)}")


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
