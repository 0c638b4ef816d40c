#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DEFAULT_LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
] + [KIT / "sg13g2_sram" / "lib" / f"RM_IHPSG13_{size}_c2_bm_bist_typ_1p20V_25C.lib"
     for size in ("1P_256x32", "1P_512x32", "2P_256x32")]


class TraceError(Exception):
    pass


# Liberty cells: pin directions, functions and flip-flop state

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.latch_data = None
        self.latch_enable = None
        self.asynchronous = []
        self.clocked_on = None
        self.gate_clock = None
        self.state = None

    def scan_data_pin(self):
        for pin in ("SCD", "SI", "TI"):
            if pin in self.inputs:
                return pin
        return None


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"unread text in function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        direction = None
        function = None
        for raw in Path(path).read_text(errors="replace").splitlines():
            line = raw.strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                path_kinds = "/".join(stack)
                if path_kinds == "library/cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif path_kinds == "library/cell/pin":
                    pin, direction, function = name, None, None
                elif path_kinds in ("library/cell/ff", "library/cell/latch", "library/cell/statetable"):
                    cell.sequential = True
                    cell.state = [part.strip().strip('"') for part in name.split(",")]
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
            if attribute and stack == ["library", "cell", "latch"] and attribute.group(1) == "data_in":
                cell.latch_data = attribute.group(2).strip('"')
            if attribute and stack == ["library", "cell", "latch"] and attribute.group(1) == "enable":
                cell.latch_enable = parse_expression(attribute.group(2).strip('"'))
            if attribute and stack[-1:] in (["ff"], ["latch"]) and len(stack) == 3 \
                    and attribute.group(1) in ("clear", "preset"):
                cell.asynchronous.append(parse_expression(attribute.group(2).strip('"')))
            if attribute and stack == ["library", "cell", "ff"] and attribute.group(1) == "clocked_on":
                cell.clocked_on = parse_expression(attribute.group(2).strip('"'))
            if attribute and stack == ["library", "cell", "pin"] and attribute.group(1) == "clock_gate_clock_pin":
                cell.gate_clock = pin
            if attribute and stack == ["library", "cell", "pin"]:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if key == "direction":
                    direction = value
                elif key == "function":
                    function = value
            for _ in range(line.count("}")):
                if not stack:
                    break
                if stack == ["library", "cell", "pin"] and cell is not None:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction in ("output", "inout"):
                        cell.outputs[pin] = parse_expression(function) if function else None
                stack.pop()
    return cells


# Structural Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                module = Module(tokens[index + 1])
                modules[module.name] = module
                index += 2
                if tokens[index] == "(":
                    while tokens[index] != ")":
                        if tokens[index] not in ("(", ","):
                            module.ports.append(tokens[index])
                        index += 1
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token == "endmodule":
                module = None
                index += 1
            elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = tokens[index]
                        if width:
                            module.ranges[name] = width
                        if token in ("input", "output", "inout"):
                            module.directions[name] = token
                        if token in ("supply0", "supply1"):
                            module.assigns.append(([name], [f"1'b{token[-1]}"]))
                    index += 1
                index += 1
            elif token == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                module.assigns.append((tokens[index + 1:equal], tokens[equal + 1:end]))
                index = end + 1
            elif module is not None and re.match(r"[A-Za-z_\\]", token):
                kind = token
                index += 1
                if tokens[index] == "#":
                    raise TraceError(f"parameterised instance of {kind} in {path}")
                name = tokens[index]
                index += 2
                connections = {}
                depth = 0
                while True:
                    if tokens[index] == "." and depth == 0:
                        pin = tokens[index + 1]
                        index += 3
                        start = index
                        level = 1
                        while level:
                            if tokens[index] == "(":
                                level += 1
                            elif tokens[index] == ")":
                                level -= 1
                            index += 1
                        connections[pin] = tokens[start:index - 1]
                    elif tokens[index] == ")":
                        index += 1
                        break
                    else:
                        index += 1
                while tokens[index] != ";":
                    index += 1
                index += 1
                module.instances.append((kind, name, connections))
            else:
                index += 1
    return modules


def expand(module, tokens):
    """Bits of an expression, most significant first, as net names or constants."""
    bits = []
    index = 0

    def one():
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            inner = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                inner.extend(one())
            index += 1
            return inner
        literal = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if literal:
            index += 1
            width = int(literal.group(1))
            digits = literal.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[literal.group(2).lower()]
            if re.search(r"[xXzZ]", digits):
                return ["x"] * width
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        index += 1
        if token.startswith("\\"):
            return [token]
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
            else:
                low = high
                index += 3
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        bits.extend(one())
    return bits


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# Flattened design: every net a set of names, every cell pin on a net

class Design:
    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.pins = []
        self.inputs = set()
        self.outputs = set()
        if top not in modules:
            raise TraceError(f"no module {top} in the netlists")
        self.top = modules[top]
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                direction = self.top.directions.get(port)
                (self.inputs if direction == "input" else self.outputs).add(bit)
        self.unknown = {}
        self.flatten(modules, self.top, "")
        for kind, count in sorted(self.unknown.items()):
            print(f"scan chains: {count} instances of {kind}, which no Liberty file holds, taken as driving nothing")
        self.drivers = {}
        self.loads = {}
        for instance, cell, pin, net in self.pins:
            root = self.find(net)
            if pin in cell.outputs:
                self.drivers.setdefault(root, []).append((instance, cell, pin))
            else:
                self.loads.setdefault(root, []).append((instance, cell, pin))
        self.connections = {}
        for instance, cell, pin, net in self.pins:
            self.connections.setdefault(instance, {})[pin] = self.find(net)
        self.memo = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b") or first in self.inputs or first in self.outputs:
                self.parent[second] = first
            else:
                self.parent[first] = second

    def flatten(self, modules, module, prefix):
        def scoped(bit):
            if bit.startswith("1'b") or bit == "x":
                return bit
            return prefix + bit.lstrip("\\")

        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                self.join(scoped(source), scoped(target))
        for kind, name, connections in module.instances:
            instance = prefix + name.lstrip("\\")
            if kind in modules:
                child = modules[kind]
                for pin, tokens in connections.items():
                    outer = expand(module, tokens)
                    inner = port_bits(child, pin)
                    for target, source in zip(reversed(inner), reversed(outer)):
                        self.join(scoped(source), instance + "/" + target.lstrip("\\"))
                self.flatten(modules, child, instance + "/")
                continue
            # A cell with no Liberty view (a bond pad) drives nothing that a chain could pass
            if kind not in self.cells:
                self.unknown[kind] = self.unknown.get(kind, 0) + 1
                continue
            cell = self.cells[kind]
            for pin, tokens in connections.items():
                bits = expand(module, tokens)
                if len(bits) == 1:
                    self.pins.append((instance, cell, pin, scoped(bits[0])))
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        self.pins.append((instance, cell, f"{pin}[{offset}]", scoped(bit)))

    def port_of(self, root, ports):
        for port in ports:
            if self.find(port) == root:
                return port
        return None

    # Constant value of a net under the fixed inputs, or None
    def value(self, net, fixed):
        root = self.find(net)
        if root.startswith("1'b"):
            return int(root[-1])
        if root in self.memo:
            return self.memo[root]
        self.memo[root] = None
        port = self.port_of(root, self.inputs)
        result = None
        if port is not None:
            result = fixed.get(port)
        else:
            drivers = self.drivers.get(root, [])
            if len(drivers) == 1:
                instance, cell, pin = drivers[0]
                function = cell.outputs.get(pin)
                if function is not None and not cell.sequential:
                    values = {name: self.value(self.connections[instance].get(name, "x"), fixed)
                              for name in cell.inputs + list(cell.outputs)}
                    result = evaluate(function, values)
        self.memo[root] = result
        return result


def trace_chain(design, output_port, fixed, scan_inputs):
    """Walk back from a scan output to its scan input; return the flops and latches, first one nearest the input."""
    net = design.find(output_port)
    parity = 0
    flops = []
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"{output_port}: the chain closes on itself at {net}")
        seen.add(net)
        port = design.port_of(net, scan_inputs)
        if port is not None:
            flops.reverse()
            return port, flops, parity
        if net.startswith("1'b"):
            raise TraceError(f"{output_port}: the chain is tied to {net} after {len(flops)} flip-flops")
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"{output_port}: net {net} has {len(drivers)} drivers after {len(flops)} flip-flops")
        instance, cell, pin = drivers[0]
        if cell.sequential:
            kind = "flop" if cell.scan_data_pin() is not None else "latch"
            scan_data = cell.scan_data_pin() or cell.latch_data
            state, inverse = cell.state
            function = cell.outputs.get(pin)
            if scan_data is None or function is None or (kind == "latch" and cell.latch_enable is None):
                raise TraceError(f"{output_port}: {instance} ({cell.name}) is neither a scan flip-flop nor a latch")
            if function == ("pin", state):
                inverted = 0
            elif function in (("pin", inverse), ("not", ("pin", state))):
                inverted = 1
            else:
                raise TraceError(f"{output_port}: output {pin} of {instance} is not its state")
            parity ^= inverted
            flops.append({"instance": instance, "cell": cell.name, "kind": kind, "parity_to_output": parity})
            net = design.connections[instance].get(scan_data)
            if net is None:
                raise TraceError(f"{output_port}: {instance} has no scan data connection")
            continue
        if cell.outputs.get(pin) is None:
            raise TraceError(f"{output_port}: {instance} ({cell.name}) has no function on {pin}")
        passing = sensitized_input(design, instance, cell, pin, fixed)
        if passing is None:
            raise TraceError(f"{output_port}: the chain cannot pass {instance} ({cell.name}) with the fixed inputs")
        name, low = passing
        parity ^= low
        net = design.connections[instance][name]


def sensitized_input(design, instance, cell, pin, fixed):
    """The one input that an output follows with the fixed inputs held, and whether it inverts."""
    function = cell.outputs.get(pin)
    if function is None:
        return None
    values = {name: design.value(design.connections[instance].get(name, "x"), fixed) for name in cell.inputs}
    passing = []
    for name in cell.inputs:
        if values[name] is not None:
            continue
        low = evaluate(function, {**values, name: 0})
        high = evaluate(function, {**values, name: 1})
        if low is not None and high is not None and low != high:
            passing.append((name, low))
    return passing[0] if len(passing) == 1 else None


def clock_source(design, instance, clock, fixed, cache):
    """The input port behind a flop's clock or a latch's enable while the chains shift, and 1 where it is inverted."""
    parity = 0
    while clock[0] == "not":
        clock, parity = clock[1], parity ^ 1
    if clock[0] != "pin":
        return None
    net = design.connections[instance].get(clock[1])
    path = []
    result = None
    while net is not None:
        if net in cache:
            result = cache[net]
            break
        path.append((net, parity))
        port = design.port_of(net, design.inputs)
        if port is not None:
            result = (port, 0)
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            break
        driver, driver_cell, driver_pin = drivers[0]
        if driver_cell.gate_clock is not None:
            net = design.connections[driver].get(driver_cell.gate_clock)
            continue
        passing = sensitized_input(design, driver, driver_cell, driver_pin, fixed)
        if passing is None:
            break
        parity ^= passing[1]
        net = design.connections[driver][passing[0]]
    base = parity if result is None else parity ^ result[1]
    for step, step_parity in path:
        cache[step] = None if result is None else (result[0], result[1] ^ parity ^ step_parity)
    return None if result is None else (result[0], base)


# Shift timing in half cycles of the test clock
# Rising edges fall on even times and falling edges on odd ones. A bit launched at an edge is taken as arriving just
# after it, so a flop or latch switching on that same edge still sees the bit before. The scan inputs change, and the
# outputs are sampled, half way through the low half ahead of a rising edge (time 1.5 for the first bit).
SCAN_DRIVE_TIME = 1.5


def next_edge(time, falling):
    edge = math.floor(time) + 1
    if edge % 2 != falling:
        edge += 1
    return edge


def through_latch(time, open_low):
    if math.floor(time) % 2 == open_low:
        return time
    return math.floor(time) + 1


def stage_at(time):
    """Rising edges a bit needs, counted as the tester shifts, to be seen at a given time."""
    return math.ceil((time - SCAN_DRIVE_TIME) / 2)


def latches_named(count):
    return f"{count} latch" if count == 1 else f"{count} latches"


def parse_fixed(words):
    fixed = {}
    for word in words:
        name, value = word.split("=")
        fixed[name] = int(value)
    return fixed


def bus_index(port, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", port)
    if not match:
        raise TraceError(f"chain port {port} is not a bit of {bus}")
    return int(match.group(1))


def write_include(path, chains, length_max):
    words = (length_max + 31) // 32 * 32

    def literal(bits):
        value = 0
        for position, bit in enumerate(bits):
            value |= bit << position
        return f"{words}'h{value:0{words // 4}x}"

    lines = [
        "// Scan chains found in the netlist",
        "",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int CHAIN_LENGTH_MAX = {length_max};",
        f"localparam int CHAIN_WORD = {words};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "localparam int CHAIN_LATCHES [CHAIN_COUNT] = '{" + ", ".join(str(len(c["latches"])) for c in chains) + "};",
        "localparam int CHAIN_INPUT [CHAIN_COUNT] = '{" + ", ".join(str(c["input_index"]) for c in chains) + "};",
        "localparam int CHAIN_OUTPUT [CHAIN_COUNT] = '{" + ", ".join(str(c["output_index"]) for c in chains) + "};",
        "localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};",
    ]

    # Bits to shift in, by position from the scan input, so that each held flop takes its value
    masks = []
    values = []
    for chain in chains:
        mask = [0] * words
        value = [0] * words
        for flop in chain["flops"]:
            position = flop["stage"] - 1
            if "hold" in flop:
                mask[position] = 1
                value[position] = flop["hold"] ^ flop["parity_from_input"]
        masks.append(literal(mask))
        values.append(literal(value))
    lines.append(f"localparam bit [{words - 1}:0] CHAIN_HOLD_MASK [CHAIN_COUNT] = '{{" + ", ".join(masks) + "};")
    lines.append(f"localparam bit [{words - 1}:0] CHAIN_HOLD_VALUE [CHAIN_COUNT] = '{{" + ", ".join(values) + "};")
    lines.append(f"localparam int CHAIN_HOLD_COUNT = {sum(len([f for f in c['flops'] if 'hold' in f]) for c in chains)};")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find the scan chains of a stitched netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", required=True, help="bus of the scan inputs")
    parser.add_argument("--scan-out", required=True, help="bus of the scan outputs")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--fixed", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--hold", action="append", default=[], help="INSTANCE_GLOB=VALUE loaded into matching flops")
    parser.add_argument("--off-chain", action="append", default=[], help="INSTANCE_GLOB of scan flops kept off the chains")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--json")
    parser.add_argument("--include")
    arguments = parser.parse_args()

    try:
        print(f"scan chains: reading Liberty and {len(arguments.netlists)} netlist(s)")
        cells = read_liberty(arguments.liberty or DEFAULT_LIBERTY)
        design = Design(parse_netlists(arguments.netlists), arguments.top, cells)
        fixed = parse_fixed(arguments.fixed)
        for port in fixed:
            if port not in design.inputs:
                raise TraceError(f"fixed input {port} is not an input of {arguments.top}")
        scan_inputs = sorted(port for port in design.inputs if port.startswith(arguments.scan_in + "["))
        scan_outputs = sorted(port for port in design.outputs if port.startswith(arguments.scan_out + "["))

        chains = []
        for output_port in sorted(scan_outputs, key=lambda port: bus_index(port, arguments.scan_out)):
            if len(chains) == arguments.chains:
                break
            try:
                input_port, elements, invert = trace_chain(design, output_port, fixed, scan_inputs)
            except TraceError:
                if bus_index(output_port, arguments.scan_out) < arguments.chains:
                    raise
                continue

            # Parity from the scan input to an element's state is the total less the part after that element
            for element in elements:
                element["parity_from_input"] = invert ^ element["parity_to_output"]
            chains.append({
                "input": input_port,
                "output": output_port,
                "input_index": bus_index(input_port, arguments.scan_in),
                "output_index": bus_index(output_port, arguments.scan_out),
                "invert": invert,
                "elements": elements,
                "flops": [element for element in elements if element["kind"] == "flop"],
                "latches": [element for element in elements if element["kind"] == "latch"],
            })
            latches = len(chains[-1]["latches"])
            print(f"scan chains: {input_port} -> {output_port}: {len(chains[-1]['flops'])} flip-flops"
                  f"{', ' + latches_named(latches) if latches else ''}{', inverting' if invert else ''}")
        if len(chains) != arguments.chains:
            raise TraceError(f"{len(chains)} chains found, {arguments.chains} expected")

        # Every scan flip-flop sits on exactly one chain, and so does every latch found on one
        on_chain = {}
        for chain in chains:
            for element in chain["elements"]:
                if element["instance"] in on_chain:
                    raise TraceError(f"{element['instance']} is on two chains")
                on_chain[element["instance"]] = chain["output"]
        scan_flops = {instance for instance, cell, pin, net in design.pins
                      if cell.sequential and cell.scan_data_pin() is not None}

        # Spare flip-flops stay off the chains
        for pattern in arguments.off_chain:
            spares = {instance for instance in scan_flops if fnmatch.fnmatchcase(instance, pattern)}
            if not spares:
                raise TraceError(f"no scan flip-flop matches {pattern}, which should stay off the chains")
            chained = sorted(spares & set(on_chain))
            if chained:
                raise TraceError(f"{len(chained)} flip-flops of {pattern} are on a chain, first {chained[0]}")
            print(f"scan chains: {len(spares)} flip-flops of {pattern} off the chains")
            scan_flops -= spares
        missing = sorted(scan_flops - set(on_chain))
        if missing:
            raise TraceError(f"{len(missing)} scan flip-flops on no chain, first {missing[0]}")
        plain = sorted({instance for instance, cell, pin, net in design.pins
                        if cell.sequential and cell.scan_data_pin() is None and cell.name.startswith("sg13g2_")
                        and "lgcp" not in cell.name and instance not in on_chain})
        if plain:
            print(f"scan chains: {len(plain)} sequential cells without a scan input, first {plain[0]}")

        # No flip-flop or latch on a chain may be set or cleared while the chains shift
        for chain in chains:
            for flop in chain["elements"]:
                cell = design.cells[flop["cell"]]
                values = {name: design.value(design.connections[flop["instance"]].get(name, "x"), fixed)
                          for name in cell.inputs}
                for control in cell.asynchronous:
                    state = evaluate(control, values)
                    if state != 0:
                        raise TraceError(f"{flop['instance']} on {chain['output']} has its asynchronous "
                                         f"{'set or clear active' if state else 'set or clear unsettled'} while the chains shift")

        # Time every element of a chain on its clock port and count the bits that the chain holds
        # Each flip-flop must take a bit one shift later than the flip-flop before it. A falling-edge flip-flop right
        # behind a rising-edge one takes the bit launched at the same shift, so both hold one bit and the chain is a
        # stage short. A latch open while the clock is low between them holds the bit over the high half and cures that.
        cache = {}
        clocks = set()
        for chain in chains:
            time = SCAN_DRIVE_TIME
            stage = 0
            previous = None
            between = []
            for element in chain["elements"]:
                cell = design.cells[element["cell"]]
                clock = cell.clocked_on if element["kind"] == "flop" else cell.latch_enable
                source = clock_source(design, element["instance"], clock, fixed, cache)
                if source is None:
                    raise TraceError(f"the clock of {element['instance']} reaches no input port while the chains shift")
                clocks.add(source[0])

                # Pass a latch, open while the clock is low or high
                if element["kind"] == "latch":
                    element["open_low"] = source[1]
                    time = through_latch(time, source[1])
                    element["time"] = time
                    between.append(element)
                    continue

                # Take the bit at the flip-flop's next edge
                element["falling"] = source[1]
                time = next_edge(time, source[1])
                element["time"] = time
                element["stage"] = stage_at(time)
                if element["stage"] == stage:
                    edge = "falling" if source[1] else "rising"
                    before = (f"{'falling' if previous['falling'] else 'rising'}-edge {previous['instance']}"
                              if previous else f"the scan input {chain['input']}")
                    cure = ", ".join(f"latch {latch['instance']} open while the clock is {'low' if latch['open_low'] else 'high'}"
                                     for latch in between) or "no lockup latch"
                    raise TraceError(f"{edge}-edge {element['instance']} follows {before} on {chain['output']} "
                                     f"with {cure} between, so both hold one bit")
                for latch in between:
                    latch["after"] = previous["instance"] if previous else chain["input"]
                    latch["before"] = element["instance"]
                if element["stage"] > stage + 1:
                    print(f"scan chains: {chain['output']}: {element['instance']} takes its bit "
                          f"{element['stage'] - stage - 1} shift(s) late, held over by a latch ahead of it")
                stage = element["stage"]
                previous = element
                between = []

            # Count the bits to the output, which a trailing latch can lengthen
            chain["length"] = stage_at(time)
            falling = sum(flop["falling"] for flop in chain["flops"])
            print(f"scan chains: {chain['output']} shifts {chain['length']} bits, "
                  f"{len(chain['flops'])} flip-flops ({falling} falling-edge) and {latches_named(len(chain['latches']))}")
            for latch in chain["latches"]:
                print(f"scan chains: {chain['output']}: lockup latch {latch['instance']}, open while the clock is "
                      f"{'low' if latch['open_low'] else 'high'}, between {latch.get('after')} and "
                      f"{latch.get('before', chain['output'])}")
        if len(clocks) != 1:
            raise TraceError(f"the chains shift on {len(clocks)} clock ports: {', '.join(sorted(clocks))}")
        print(f"scan chains: every flip-flop and latch on a chain is clocked from {clocks.pop()}")

        # Flops loaded with a given value
        held = 0
        for rule in arguments.hold:
            pattern, value = rule.rsplit("=", 1)
            matched = 0
            for chain in chains:
                for flop in chain["flops"]:
                    if fnmatch.fnmatchcase(flop["instance"], pattern):
                        flop["hold"] = int(value)
                        matched += 1
            if matched == 0:
                raise TraceError(f"hold pattern {pattern} matches no flip-flop on a chain")
            print(f"scan chains: {matched} flip-flops match {pattern}, loaded with {value}")
            held += matched

        length_max = max(chain["length"] for chain in chains)
        latches = sum(len(chain["latches"]) for chain in chains)
        flops = sum(len(chain["flops"]) for chain in chains)
        print(f"scan chains: {len(chains)} chains, {flops} flip-flops, {latches_named(latches)}, "
              f"longest {length_max} bits, {held} held")
        if arguments.json:
            Path(arguments.json).write_text(json.dumps({"top": arguments.top, "chains": chains}, indent=1))
        if arguments.include:
            write_include(arguments.include, chains, length_max)
    except TraceError as error:
        print(f"scan chains: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
