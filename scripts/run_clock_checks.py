#!/usr/bin/env python3
"""Clock slew and clock tree sessions"""

import argparse
import os
import subprocess
import tomllib
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def pairs(values, what):
    found = {}
    for value in values or []:
        key, separator, rest = value.partition("=")
        if not separator or not key or not rest:
            raise SystemExit(f"FAIL cannot run: {what} '{value}' is not NAME=VALUE")
        found.setdefault(key, []).append(rest)
    return found


def session(command, environment, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        stream.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Runs the clock slew check or the clock tree report in one session "
                                                 "for each mode and corner.")
    parser.add_argument("check", choices=["slew", "tree"])
    parser.add_argument("--design", help="slew: final layout, .def or .odb")
    parser.add_argument("--lef", action="append", default=[], help="slew: LEF read before a DEF")
    parser.add_argument("--netlist", action="append", default=[], help="tree: netlist of a level, partitions first")
    parser.add_argument("--top", help="tree: top module of the netlists")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE, for each view of the corner")
    parser.add_argument("--spef", action="append", help="CORNER=FILE, parasitics of the design or the top")
    parser.add_argument("--block-spef", action="append", help="tree: CORNER=INSTANCE=FILE, parasitics of a partition")
    parser.add_argument("--mode", action="append", help="MODE=SDC, for each SDC of the mode")
    parser.add_argument("--env", action="append", default=[], help="VARIABLE=VALUE for the SDC, {mode} replaced")
    parser.add_argument("--limit", help="slew: clock-path slew limit in ns where the SDC sets none")
    parser.add_argument("--apart-from", help="tree: sign-off configuration whose registers clocked apart for pin "
                        "timing are reported in a group of their own")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    arguments = parser.parse_args()

    liberty = pairs(arguments.liberty, "--liberty")
    spef = pairs(arguments.spef, "--spef")
    modes = pairs(arguments.mode, "--mode")
    blocks = pairs(arguments.block_spef, "--block-spef")
    corners = list(spef)
    if not corners or not modes:
        raise SystemExit("FAIL cannot run: give at least one --spef and one --mode")
    missing = [corner for corner in corners if corner not in liberty]
    if missing:
        raise SystemExit(f"FAIL cannot run: no --liberty for corner {', '.join(missing)}")
    if arguments.check == "slew" and not arguments.design:
        raise SystemExit("FAIL cannot run: the slew check needs --design")
    if arguments.check == "tree" and (not arguments.netlist or not arguments.top):
        raise SystemExit("FAIL cannot run: the clock tree report needs --netlist and --top")

    apart = []
    if arguments.apart_from:
        with open(arguments.apart_from, "rb") as handle:
            configuration = tomllib.load(handle)
        apart = [name for entry in configuration.get("timing", {}).get("offset", []) for name in entry["name"]]
        print(f"clock tree: {len(apart)} registers clocked apart, from {arguments.apart_from}")

    out = Path(arguments.out)
    failed = []
    rows = []
    for mode, sdc_files in modes.items():
        for corner in corners:
            environment = dict(os.environ)
            for setting in arguments.env:
                name, _, value = setting.partition("=")
                environment[name] = value.replace("{mode}", mode)
            environment.update({
                "CHECK_MODE": mode,
                "CHECK_CORNER": corner,
                "CHECK_LIBERTY": " ".join(liberty[corner]),
                "CHECK_SPEF": " ".join(spef[corner]),
                "CHECK_SDC": " ".join(sdc_files),
            })
            if arguments.check == "slew":
                environment.update({"CHECK_DESIGN": arguments.design, "CHECK_LEFS": " ".join(arguments.lef),
                                    "CHECK_LIMIT": arguments.limit or ""})
                command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(SCRIPTS / "check_clock_slew.tcl")]
            else:
                environment.update({"CHECK_NETLISTS": " ".join(arguments.netlist), "CHECK_TOP": arguments.top,
                                    "CHECK_BLOCK_SPEF": " ".join(value for value in blocks.get(corner, [])),
                                    "CHECK_APART": " ".join(apart)})
                command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "report_clock_tree.tcl")]
            status, lines = session(command, environment, out / f"{arguments.check}_{mode}_{corner}.log")
            for line in lines:
                if line.startswith("row: "):
                    rows.append(line[5:].split())
                elif line.startswith(("clock ", "FAIL")):
                    print(line)
            # A session passes only by exit 0 and its closing line
            closing = f"clock slew: {mode} {corner}: 0 over the limit" if arguments.check == "slew" else f"clock tree: {mode} {corner}: done"
            if status != 0 or closing not in lines:
                failed.append(f"{mode} {corner}")
                if not any(line.startswith("FAIL") for line in lines):
                    print(f"FAIL {arguments.check} {mode} {corner}: session ended with status {status}; see its log")
                    print("\n".join(lines[-10:]))

    if arguments.check == "tree":
        print_table(rows)
    print(f"clock {arguments.check}: {len(modes) * len(corners) - len(failed)} of {len(modes) * len(corners)} sessions passed")
    return 1 if failed else 0


def print_table(rows):
    header = ["mode", "corner", "clock", "group", "sinks", "min_ns", "mean_ns", "max_ns", "skew_ns"]
    table = [header] + rows
    widths = [max(len(row[column]) for row in table if len(row) > column) for column in range(len(header))]
    for row in table:
        print("  ".join(value.ljust(width) if index < 4 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


if __name__ == "__main__":
    sys.exit(main())
