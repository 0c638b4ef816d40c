#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""

import re
import sys


def drop_ports(text, names):
    header_end = text.index(";")
    header = text[:header_end]
    for name in names:
        header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(name), " ", header)
        header = re.sub(r",\s*\)", ")", header)
    body = text[header_end:]
    for name in names:
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(name), r"wire\1 %s;" % name, body)
        if count != 1:
            raise SystemExit("drop_ports: no output declaration of %s" % name)
    return header + body


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drop_ports.py NETLIST PORT... > COPY")
    with open(sys.argv[1]) as source:
        text = source.read()
    sys.stdout.write(drop_ports(text, sys.argv[2:]))
    print("drop_ports: %s without %s" % (sys.argv[1], " ".join(sys.argv[2:])), file=sys.stderr)


if __name__ == "__main__":
    main()
