#!/usr/bin/env python3
"""Scan enable sources"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}


def fail(text):
    print(f"scan enable: FAIL {text}")
    sys.exit(1)


def read_instances(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {pin: (net or "").strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)}
        instances[name.strip().lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance in module {module} of {path}")
    return instances


def trace(instances, drivers, net, source):
    """Follow a net back through buffers and inverters; return the source reached and the inversions."""
    inversions = 0
    for _ in range(200):
        if net == source:
            return "port", inversions
        if net not in drivers:
            return f"undriven net {net}", inversions
        name, pin = drivers[net]
        cell, connections = instances[name]
        if cell.startswith("sg13g2_buf_"):
            net = connections.get("A", "")
        elif cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = connections.get("A", "")
        else:
            return f"{cell} {name}/{pin}", inversions
    return "a loop of buffers", inversions


def check(path, module, source_net, pad):
    instances = read_instances(path, module)
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if pad:
        if pad not in instances:
            fail(f"no pad {pad} in {path}")
        source_net = instances[pad][1].get("p2c", "")
    flops = [(name, connections) for name, (cell, connections) in instances.items()
             if cell.startswith("sg13g2_sdf") and not name.startswith("spare_")]
    blocks = [(name, connections) for name, (cell, connections) in instances.items() if "scan_en" in connections]
    if not flops:
        fail(f"no scan flip-flop in {path}")
    print(f"scan enable: {path}, {len(flops)} scan flip-flops and {len(blocks)} blocks from {source_net}")
    faults = []
    for name, connections in flops + [(name, {"SCE": c["scan_en"]}) for name, c in blocks]:
        reached, inversions = trace(instances, drivers, connections.get("SCE", ""), source_net)
        if reached != "port" or inversions % 2:
            faults.append(f"{name} reaches {reached} through {inversions} inversions")
    for fault in faults[:10]:
        print(f"scan enable:   {fault}")
    if faults:
        fail(f"{len(faults)} scan enable pins not driven from {source_net} through buffers alone")
    print(f"scan enable: PASS, every scan enable pin in {module} follows {source_net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="chip top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    arguments = parser.parse_args()
    check(arguments.top, "matariki_ifl", None, "u_pad_scan_en.u_pad")
    check(arguments.partition, "ifl_rsdec", "scan_en", None)


if __name__ == "__main__":
    main()
