#!/usr/bin/env python3
"""Load duty table from the chip testbench's log"""

import argparse
import sys

PREFIX = "LOAD DUTY;"
BENCH_PATH = "matariki_ifl_tb.dut."


def read_rows(log_path):
    rows = {}
    duplicates = []
    with open(log_path) as log:
        for line in log:
            if not line.startswith(PREFIX):
                continue
            fields = line.rstrip("\n").split(";")[1:]
            if len(fields) != 7:
                print(f"FAIL malformed line: {line.strip()}")
                sys.exit(1)
            instance, group = fields[0], fields[1]
            if instance.startswith(BENCH_PATH):
                instance = instance[len(BENCH_PATH):]
            key = (instance, group)
            if key in rows:
                duplicates.append(key)
            rows[key] = [int(value) for value in fields[2:]]
    return rows, duplicates


def read_expected(list_path):
    expected = []
    with open(list_path) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                instance, group = (part.strip() for part in line.split(";"))
                expected.append((instance, group))
    return expected


def main():
    parser = argparse.ArgumentParser(description="Write the load duty table from the chip bench's log")
    parser.add_argument("log")
    parser.add_argument("expected")
    parser.add_argument("out")
    args = parser.parse_args()

    rows, duplicates = read_rows(args.log)
    expected = read_expected(args.expected)
    failures = []

    # Check the rows against the list
    for key in duplicates:
        failures.append(f"duplicate row: {key[0]} {key[1]}")
    for key in expected:
        if key not in rows:
            failures.append(f"missing row: {key[0]} {key[1]}")
    for key in rows:
        if key not in expected:
            failures.append(f"row not in {args.expected}: {key[0]} {key[1]}")

    # Check the counts
    for (instance, group), (bits, cycles, loads, reset_loads, unknown) in rows.items():
        if cycles == 0:
            failures.append(f"no cycles: {instance} {group}")
        if unknown:
            failures.append(f"load unknown in {unknown} cycles: {instance} {group}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"load duty: {len(failures)} failures, no table written")
        sys.exit(1)

    # Write the table
    core_cycles = rows[("run", "core clock")][1]
    line_cycles = rows[("run", "line-in clock")][1]
    header = ("Instance", "Group", "Bits", "Cycles", "Loads", "Duty %", "rst_n high %")
    table = []
    for (instance, group), (bits, cycles, loads, reset_loads, unknown) in sorted(rows.items()):
        if instance == "run":
            continue
        table.append((instance, group, str(bits) if bits else "-", str(cycles), str(loads),
                      f"{100.0 * loads / cycles:.3f}", f"{100.0 * (loads - reset_loads) / cycles:.3f}"))
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]

    def format_row(row):
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        return "  ".join(cells)

    lines = [
        f"Register load duty in the chip testbench's workload run: {core_cycles} core cycles, "
        f"{line_cycles} line-in cycles",
        "Duty % counts every cycle of the group's clock in the run, rst_n high % only the loads while rst_n is high.",
        "",
        format_row(header),
        "  ".join("-" * width for width in widths),
    ]
    lines += [format_row(row) for row in table]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"load duty: {len(table)} groups and gates written to {args.out}")


if __name__ == "__main__":
    main()
