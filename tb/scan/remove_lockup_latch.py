#!/usr/bin/env python3
"""Netlist copy without one lockup latch"""

import argparse
import re
import sys
from pathlib import Path

LATCH = re.compile(r"\bsg13g2_dllrq_1\s+(\S+)\s*\((.*?)\);", re.S)


def pin(connections, name):
    match = re.search(r"\." + name + r"\(\s*(.*?)\s*\)\s*(,|$)", connections, re.S)
    if not match:
        raise SystemExit(f"remove latch: no pin {name} in {connections!r}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Replace one lockup latch of a netlist by a buffer from D to Q")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--index", type=int, default=0, help="which latch, in netlist order")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    latches = list(LATCH.finditer(text))
    if arguments.index >= len(latches):
        print(f"remove latch: {len(latches)} lockup latches in {arguments.netlist}, none with index {arguments.index}")
        return 1

    # Join the latch's data to its output, so that the flip-flops on both sides meet directly
    latch = latches[arguments.index]
    name, connections = latch.group(1), latch.group(2)
    data, output = pin(connections, "D"), pin(connections, "Q")
    buffer = f"sg13g2_buf_1 {name} (.A({data} ), .X({output} ));"
    Path(arguments.copy).write_text(text[:latch.start()] + buffer + text[latch.end():])
    print(f"remove latch: {name} replaced by a buffer from {data} to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
