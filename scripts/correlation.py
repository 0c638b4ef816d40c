#!/usr/bin/env python3
"""Timing correlation table of the chip top."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
STAGE_NAMES = {"7_detail_place": "placement", "8_cts": "clock tree", "9_test_hold": "clock tree", "13_final": "route"}
BRANCHES = ["north half", "south half", "behind u_core.u_uplink_gate", "behind u_core.u_downlink_gate",
            "free-running", "core output branch", "partition clock pin", "SRAM clock pins", "rising-edge registers"]
OTHER_CLOCKS = ["clk_lo", "li_clk", "adc_clk", "vcxo_clk", "spi_sclk"]
LIMIT = 0.050
SAME = 0.002


def fail(text):
    print(f"correlation: FAIL {text}")
    sys.exit(1)


def layout_matches(definition, report):
    """Whether a sign-off run's report names this DEF's content among its inputs."""
    if not Path(report).is_file():
        return False
    digest = hashlib.sha256(Path(definition).read_bytes()).hexdigest()
    inputs = json.loads(Path(report).read_text()).get("inputs", {})
    return any(name.endswith("final.def") and value == digest for name, value in inputs.items())


def read_figures(paths):
    latency, slack, sinks = {}, {}, {}
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no figures in {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "latency":
                _, stage, side, corner, clock, branch, mean, count = fields
                latency[(stage, side, corner, clock, branch)] = (float(mean), int(count))
            elif fields[0] == "slack":
                _, stage, side, corner, check, group, value = fields
                slack[(stage, side, corner, check, group)] = float(value)
            elif fields[0] == "sink":
                _, stage, side, corner, clock, pin, value = fields
                sinks[(stage, corner, pin)] = float(value)
            else:
                fail(f"unread line in {path}: {line}")
    return latency, slack, sinks


def check_signoff_method(stage, slack, sinks, signoff):
    """Hold the sign-off side of the routed stage to sign-off's own figures of the same run."""
    figures = json.loads((signoff / "report.json").read_text())["figures"]
    for corner, name in CORNERS.items():
        for check in ("setup", "hold"):
            own = figures.get(f"{check}_slack_func_{name}_ns")
            values = [value for (s, side, c, k, _), value in slack.items()
                      if s == stage and side == "signoff" and c == corner and k == check]
            if own is None or not values:
                fail(f"no {check} slack at the {corner} corner to compare with sign-off's report")
            print(f"correlation: sign-off's method, {check} at the {corner} corner: {min(values):.4f} ns, "
                  f"sign-off's report {own:.4f} ns")
            if abs(min(values) - own) > SAME:
                fail(f"sign-off's method reads {check} {min(values):.4f} ns where sign-off's report gives {own:.4f} ns")
        table = signoff / "timing" / "func" / name / "sta.tsv"
        if not table.is_file():
            fail(f"no {table}")
        own = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink" and fields[1] == "clk_core":
                own[fields[2]] = float(fields[3])
        pins = [pin for (s, c, pin) in sinks if s == stage and c == corner and pin in own]
        if len(pins) < 0.9 * len(own):
            fail(f"sign-off's method measured {len(pins)} of sign-off's {len(own)} core clock sinks at the {corner} corner")
        worst = max(abs(sinks[(stage, corner, pin)] - own[pin]) for pin in pins)
        print(f"correlation: sign-off's method, {len(pins)} core clock sinks at the {corner} corner, "
              f"largest difference to sign-off's own {worst * 1000:.1f} ps")
        if worst > SAME:
            fail(f"sign-off's method reads core clock sinks up to {worst * 1000:.1f} ps off sign-off's own")


def number(value):
    return "" if value is None else f"{value:.3f}"


def row(cells, widths):
    return "  ".join(str(cell).ljust(width) if index < 2 else str(cell).rjust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths)))


def comparison(flow, signoff):
    if flow is None or signoff is None:
        return ["", ""]
    difference = flow - signoff
    return [f"{difference:+.3f}", "*" if abs(difference) > LIMIT else ""]


def write_table(args):
    figures = Path(args.figures)
    paths = [figures / f"{stage}.flow.tsv" for stage in args.stages]
    paths += [figures / f"{stage}.signoff_{corner}.tsv" for stage in args.stages for corner in CORNERS]
    latency, slack, sinks = read_figures(paths)
    check_signoff_method(args.route_stage, slack, sinks, Path(args.signoff))

    lines = [f"Timing correlation of run {args.run}: layout {args.layout}, sign-off run {args.signoff}, "
             f"routed timer of the flow: {args.route_timer}", ""]
    widths = [26, 36, 7, 8, 7, 1, 7, 8, 7, 1]
    header = ["stage", "clock and branch", "flow", "sign-off", "diff", "", "flow", "sign-off", "diff", ""]
    lines += ["Mean clock arrival (ns), midway between early and late; slow corner, then fast", row(header, widths)]
    marked = 0
    for stage in args.stages:
        label = f"{STAGE_NAMES.get(stage, stage)} ({stage})"
        keys = [("clk_core", branch) for branch in BRANCHES] + [(clock, "all registers") for clock in OTHER_CLOCKS]
        ideal = True
        rows = []
        for clock, branch in keys:
            cells = [label, f"{clock} {branch}" if clock != "clk_core" or branch == "rising-edge registers" else branch]
            found = False
            for corner in CORNERS:
                flow = latency.get((stage, "flow", corner, clock, branch))
                signoff = latency.get((stage, "signoff", corner, clock, branch))
                found |= flow is not None or signoff is not None
                ideal &= all(value is None or abs(value[0]) < 1e-6 for value in (flow, signoff))
                flow_mean = None if flow is None else flow[0]
                signoff_mean = None if signoff is None else signoff[0]
                cells += [number(flow_mean), number(signoff_mean)] + comparison(flow_mean, signoff_mean)
            if found:
                rows.append(cells)
        if not rows or ideal:
            lines.append(row([label, "ideal clocks, no latency to compare"], widths[:2]))
            continue
        for cells in rows:
            marked += cells[5] == "*" or cells[9] == "*"
            lines.append(row(cells, widths))

    lines += ["", "Worst slack by path group (ns); slow corner, then fast", row(header[:1] + ["group and check"] + header[2:], widths)]
    for stage in args.stages:
        label = f"{STAGE_NAMES.get(stage, stage)} ({stage})"
        groups = sorted({key[4] for key in slack if key[0] == stage})
        for key in list(slack):
            if key[0] == stage:
                overall = (stage, key[1], key[2], key[3], "all groups")
                slack[overall] = min(slack.get(overall, slack[key]), slack[key])
        for check in ("setup", "hold"):
            for group in ["all groups"] + groups:
                cells = [label, f"{group} {check}"]
                found = False
                for corner in CORNERS:
                    flow = slack.get((stage, "flow", corner, check, group))
                    signoff = slack.get((stage, "signoff", corner, check, group))
                    found |= flow is not None or signoff is not None
                    cells += [number(flow), number(signoff)] + comparison(flow, signoff)
                if found:
                    marked += cells[5] == "*" or cells[9] == "*"
                    lines.append(row(cells, widths))
    lines += ["", f"{marked} rows differ by more than {LIMIT * 1000:.0f} ps (*)"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"correlation: table in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    matches = commands.add_parser("matches", help="exit 0 if a sign-off run timed this DEF")
    matches.add_argument("definition")
    matches.add_argument("report")
    table = commands.add_parser("table", help="join the sessions' figures into the table")
    table.add_argument("--run", required=True)
    table.add_argument("--layout", required=True)
    table.add_argument("--signoff", required=True)
    table.add_argument("--route-timer", required=True)
    table.add_argument("--figures", required=True)
    table.add_argument("--stages", nargs="+", required=True)
    table.add_argument("--route-stage", required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "matches":
        sys.exit(0 if layout_matches(args.definition, args.report) else 1)
    write_table(args)


if __name__ == "__main__":
    main()
