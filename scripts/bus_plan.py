#!/usr/bin/env python3
# Bus plan from the routed layout

import argparse
import csv
import hashlib
import heapq
import os
import re
import sys
from collections import defaultdict

LENGTH_LIMIT_UM = 1000.0
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfbbp|dll|dlh)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
IGNORED_LOAD = re.compile(r"^sg13g2_(antenna|fill|decap|Filler)")
REGISTER_DATA_PINS = ("D",)
REGISTER_OUTPUTS = ("Q", "Q_N")
SCAN_PINS = ("SCD", "SCE")
RESET_PINS = ("RESET_B", "SET_B")
SEARCH_LIMIT = 40000

# Scan data inputs of the output test multiplexers, which carry the chains in test mode only
SCAN_ONLY_PINS = ["u_core.g_scan_out*.u_test_mux.u_mux/A1"]


class PlanError(Exception):
    pass


# Planned buses, in the order of the data flow
PLANNED_BUSES = [
    {
        "name": "ADC pads to ingress FIFO",
        "from": "ADC pads, west edge",
        "to": "ingress FIFO port A",
        "sources": ["u_pad_adc_data_*.u_pad/p2c", "u_pad_adc_frame.u_pad/p2c"],
        "destinations": ["u_core.u_ingress_fifo.u_ram.u_macro/A_DIN*"],
        "planned": ["u_core.u_adc_rx.*"],
        "cycles": "not counted (adc_clk side of the FIFO)",
    },
    {
        "name": "Ingress FIFO to framer",
        "from": "ingress FIFO port B",
        "to": "framer byte and sample registers",
        "sources": ["u_core.u_ingress_fifo.u_ram.u_macro/B_DOUT*"],
        "destinations": ["u_core.u_framer.fr_byte*/D", "u_core.u_framer.sample_upper*/D"],
        "planned": ["u_core.u_ingress_fifo.u_ram.rd_data*"],
        "cycles": "2 (read data capture, framer byte) and up to 2 waiting",
    },
    {
        "name": "Encoder to interleaver banks",
        "from": "framer byte and encoder parity registers",
        "to": "interleaver banks 0 and 1",
        "sources": ["u_core.u_framer.fr_byte*/Q", "u_core.u_encoder.parity*/Q"],
        "destinations": ["u_core.u_interleaver.u_bank*.u_macro/A_DIN*"],
        "planned": ["u_core.u_interleaver.pack*"],
        "key": r"A_DIN\[(\d+)\]",
        "cycles": "1 (packing register), then the residency",
    },
    {
        "name": "Interleaver banks to line-out pads",
        "from": "interleaver banks 0 and 1",
        "to": "line-out pads, east edge",
        "sources": ["u_core.u_interleaver.u_bank*.u_macro/A_DOUT*"],
        "destinations": ["u_pad_lo_data_*.u_pad/c2p"],
        "planned": ["u_core.u_interleaver.u_bank*.rdata*", "u_core.u_interleaver.g_hold.hold*", "u_core.u_interleaver.out_byte*",
                    "u_core.u_lo_tx.*"],
        "cycles": "4.5 after the residency (gearbox word, DDR register)",
    },
    {
        "name": "Line-in pads to line FIFO",
        "from": "line-in pads, east edge",
        "to": "line FIFO entries",
        "sources": ["u_pad_li_data_*.u_pad/p2c"],
        "destinations": ["u_core.u_li_rx.entry*/D"],
        "planned": ["u_core.u_li_rx.rise_half*", "u_core.u_li_rx.fall_half*"],
        "key": r"entry\[\d+\]\[(\d+)\]",
        "cycles": "not counted (li_clk side of the FIFO)",
    },
    {
        "name": "Line FIFO to deinterleaver banks",
        "from": "line FIFO entries",
        "to": "deinterleaver banks 0 and 1",
        "sources": ["u_core.u_li_rx.entry*/Q"],
        "destinations": ["u_core.u_deinterleaver.u_bank*.u_macro/A_DIN*"],
        "key": r"A_DIN\[(\d+)\]",
        "planned": ["u_core.u_li_rx.current_word*", "u_core.u_li_rx.previous_word*", "u_core.u_li_rx.rx_byte*",
                    "u_core.u_deinterleaver.g_gather.gather*", "u_core.u_deinterleaver.pack*"],
        "cycles": "4 (byte unpack, 2 waiting, packing register), then the residency",
    },
    {
        "name": "Deinterleaver to decoder",
        "from": "deinterleaver banks 0 and 1",
        "to": "partition inputs (in_byte)",
        "sources": ["u_core.u_deinterleaver.u_bank*.u_macro/A_DOUT*"],
        "destinations": ["u_core.u_rsdec/in_byte*"],
        "planned": ["u_core.u_deinterleaver.u_bank*.rdata*", "u_core.u_deinterleaver.out_byte*"],
        "cycles": "1 after the residency (partition input register)",
    },
    {
        "name": "Decoder to destuffer",
        "from": "partition outputs (out_byte)",
        "to": "destuffer byte register",
        "sources": ["u_core.u_rsdec/out_byte*"],
        "destinations": ["u_core.u_destuffer.byte_value*/D"],
        "planned": [],
        "cycles": "1 of the 7 after the decoder buffer (destuffer byte)",
    },
    {
        "name": "Destuffer to egress FIFO",
        "from": "destuffer byte and assembly registers",
        "to": "egress FIFO port A",
        "sources": ["u_core.u_destuffer.byte_value*/Q", "u_core.u_destuffer.assembly*/Q"],
        "destinations": ["u_core.u_egress_fifo.u_ram.u_macro/A_DIN*"],
        "planned": ["u_core.u_destuffer.assembly*"],
        "cycles": "1 (write sampled by the memory)",
    },
    {
        "name": "Egress FIFO to DAC pads",
        "from": "egress FIFO port B",
        "to": "DAC pads, west edge",
        "sources": ["u_core.u_egress_fifo.u_ram.u_macro/B_DOUT*"],
        "destinations": ["u_pad_dac_data_*.u_pad/c2p"],
        "planned": ["u_core.u_egress_fifo.u_ram.rd_data*", "u_core.u_dac_tx.*"],
        "cycles": "not counted (vcxo_clk side of the FIFO)",
    },
]

# Distribution trees, by their named sources
DISTRIBUTION_SOURCES = [
    ("scan enable", "u_pad_scan_en.u_pad/p2c"),
    ("test mode", "u_pad_test_mode.u_pad/p2c"),
    ("chip reset", "u_pad_rst_n.u_pad/p2c"),
    ("domain reset", "u_core.u_clocks.u_*_reset.u_bypass/X"),
]
CONFIGURATION = "u_core.u_regs.*"
CONFIGURATION_FIELDS = ("control", "ki_gain", "kp_gain", "reset_bits", "irq_enable")


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def unescape(name):
    return name.replace("\\", "")


# LEF and DEF readers

def read_lef(paths):
    layers = []
    directions = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        try:
            handle = open(path)
        except OSError as error:
            raise PlanError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and pin is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    layer = None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == layer:
                        layer = None
    if not layers:
        raise PlanError("no routing layer in the technology LEF")
    return layers, directions, sizes


def statements(lines, start, end_marker):
    text = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith(end_marker):
            if text:
                raise PlanError(f"unfinished statement before line {number + 1}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise PlanError(f"no {end_marker.strip()} after line {start}")


def section(lines, name, path):
    found_pattern = re.compile(rf"^{name} (\d+) ;")
    for number, line in enumerate(lines):
        found = found_pattern.match(line)
        if found:
            return number + 1, int(found.group(1))
    raise PlanError(f"{path}: no {name} section")


def parse_wiring(tokens, position):
    segments = []
    points = []
    layer = None
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[position + 1]
            previous = None
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            points.append((layer, x, y))
            previous = (x, y)
            position = close + 1
        elif token in ("+", ";"):
            return segments, points, position
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        else:
            position += 1
    return segments, points, position


def read_def(path):
    try:
        return parse_def(path)
    except (ValueError, IndexError, KeyError) as error:
        raise PlanError(f"{path}: unreadable ({type(error).__name__}: {error})")


def parse_def(path):
    print(f"bus plan: reading {path}", flush=True)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith("END DESIGN") for line in lines[-50:]):
        raise PlanError(f"{path}: no END DESIGN, the file is cut short")
    units = None
    for line in lines[:100]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    if not units:
        raise PlanError(f"{path}: no UNITS DISTANCE MICRONS")

    components = {}
    start, count = section(lines, "COMPONENTS", path)
    for text in statements(lines, start, "END COMPONENTS"):
        words = text.split()
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (int(placement.group(1)) / units, int(placement.group(2)) / units, placement.group(3)) if placement else None
        components[unescape(words[1])] = (words[2], location)
    if len(components) != count:
        raise PlanError(f"{path}: COMPONENTS declares {count}, holds {len(components)}")
    print(f"bus plan: {count} components", flush=True)

    pins = {}
    start, count = section(lines, "PINS", path)
    for text in statements(lines, start, "END PINS"):
        words = text.split()
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        pins[unescape(words[1])] = (unescape(net.group(1)) if net else None, direction.group(1) if direction else "INOUT")
    if len(pins) != count:
        raise PlanError(f"{path}: PINS declares {count}, holds {len(pins)}")

    nets = {}
    start, count = section(lines, "NETS", path)
    seen = 0
    for text in statements(lines, start, "END NETS"):
        seen += 1
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        name = unescape(tokens[1])
        use = re.search(r"\+ USE (\S+)", text)
        connections = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            connections.append((unescape(tokens[position + 1]), tokens[position + 2]))
            position += 4
        segments = []
        points = []
        while position < len(tokens):
            if tokens[position] == "ROUTED":
                wires, nodes, position = parse_wiring(tokens, position)
                segments.extend(wires)
                points.extend(nodes)
            else:
                position += 1
        nets[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "connections": connections,
            "segments": [(layer, x1 / units, y1 / units, x2 / units, y2 / units) for layer, x1, y1, x2, y2 in segments],
            "points": [(layer, x / units, y / units) for layer, x, y in points],
        }
    if seen != count:
        raise PlanError(f"{path}: NETS declares {count}, holds {seen}")
    print(f"bus plan: {count} nets", flush=True)
    return {"units": units, "components": components, "pins": pins, "nets": nets}


def read_timing(path):
    print(f"bus plan: reading {path}", flush=True)
    slacks = {}
    instances = set()
    try:
        handle = open(path)
    except OSError as error:
        raise PlanError(f"cannot read the sign-off timing {path}: {error.strerror}")
    ended = False
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                if len(fields) < 7:
                    raise PlanError(f"{path}: unparsed slack line: {line.strip()}")
                slacks[fields[5]] = (float(fields[4]), fields[5], fields[6], fields[2])
            elif fields[0] == "cell":
                instances.update(fields[3:])
            elif fields[0] == "end":
                ended = True
    if not ended or not slacks:
        raise PlanError(f"{path}: no slack lines or no end line, the timing run did not finish")
    return slacks, instances


# Connectivity

class Design:
    def __init__(self, design, directions, sizes, blocks):
        self.components = design["components"]
        self.nets = design["nets"]
        self.pins = design["pins"]
        self.directions = directions
        self.sizes = sizes
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.instance_pins = defaultdict(list)
        for name, net in self.nets.items():
            if net["use"] in ("POWER", "GROUND"):
                continue
            for instance, pin in net["connections"]:
                self.pin_net[(instance, pin)] = name
                self.instance_pins[instance].append(pin)
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[name] = (instance, pin)
                elif not IGNORED_LOAD.match(self.master(instance)):
                    self.loads[name].append((instance, pin))

    def master(self, instance):
        return self.components.get(instance, ("PIN", None))[0]

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.pins.get(pin, (None, "INOUT"))[1], "INOUT")
        return self.directions.get((self.master(instance), pin), "INPUT" if pin in ("A", "D") else "INOUT")

    def kind(self, instance):
        master = self.master(instance)
        if instance == "PIN":
            return "port"
        if REPEATER.match(master):
            return "repeater"
        if TIE.match(master):
            return "tie"
        if REGISTER.match(master):
            return "register"
        if master.startswith("sg13g2_"):
            return "pad" if re.search(r"Pad|Corner|Filler\d", master) else "logic"
        if master.startswith("RM_IHPSG13") or master in self.blocks:
            return "macro"
        return "cover"

    def inputs(self, instance):
        return [pin for pin in self.instance_pins[instance] if self.direction(instance, pin) == "INPUT"]

    def box(self, instance):
        master, location = self.components[instance]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)


def pad_ports(design):
    ports = {}
    for instance in design.components:
        found = re.match(r"^u_pad_(\w+?)(?:_(\d+))?\.u_pad$", instance)
        if not found:
            continue
        port = found.group(1) + (f"[{found.group(2)}]" if found.group(2) else "")
        if port in design.pins:
            ports[instance] = port
    return ports


def text_of(connection):
    instance, pin = connection
    return pin if instance == "PIN" else f"{instance}/{pin}"


# Wire paths from a net's driver to each load

class NetGeometry:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def paths(self, name):
        if name in self.cache:
            return self.cache[name]
        net = self.design.nets[name]
        nodes = {}
        layers_at = defaultdict(set)
        for layer, x, y in net["points"]:
            nodes.setdefault((x, y), len(nodes))
            layers_at[(x, y)].add(layer)
        for layer, x1, y1, x2, y2 in net["segments"]:
            for point in ((x1, y1), (x2, y2)):
                nodes.setdefault(point, len(nodes))
                layers_at[point].add(layer)
        by_row = defaultdict(list)
        by_column = defaultdict(list)
        for x, y in nodes:
            by_row[y].append(x)
            by_column[x].append(y)
        edges = defaultdict(list)
        for layer, x1, y1, x2, y2 in net["segments"]:
            if y1 == y2:
                low, high = sorted((x1, x2))
                stops = sorted(x for x in by_row[y1] if low <= x <= high)
                chain = [(x, y1) for x in stops]
            else:
                low, high = sorted((y1, y2))
                stops = sorted(y for y in by_column[x1] if low <= y <= high)
                chain = [(x1, y) for y in stops]
            for first, second in zip(chain, chain[1:]):
                length = abs(second[0] - first[0]) + abs(second[1] - first[1])
                edges[first].append((second, length, layer))
                edges[second].append((first, length, layer))

        driver = self.design.driver.get(name)
        sources = self.terminal(driver, nodes, layers_at) if driver else []
        distance = {}
        previous = {}
        queue = [(0.0, point) for point in sources]
        for point in sources:
            distance[point] = 0.0
        heapq.heapify(queue)
        while queue:
            length, point = heapq.heappop(queue)
            if length > distance.get(point, float("inf")):
                continue
            for other, step, layer in edges[point]:
                if length + step < distance.get(other, float("inf")):
                    distance[other] = length + step
                    previous[other] = (point, layer, step)
                    heapq.heappush(queue, (length + step, other))

        result = {}
        for load in self.design.loads.get(name, []) + [connection for connection in net["connections"] if IGNORED_LOAD.match(self.design.master(connection[0]))]:
            candidates = [point for point in self.terminal(load, nodes, layers_at) if point in distance]
            if not candidates:
                result[load] = None
                continue
            end = min(candidates, key=lambda point: distance[point])
            per_layer = defaultdict(float)
            walk = []
            point = end
            while point in previous:
                before, layer, step = previous[point]
                per_layer[layer] += step
                walk.append((layer, before[0], before[1], point[0], point[1]))
                point = before
            result[load] = (distance[end], dict(per_layer), walk)
        self.cache[name] = result
        return result

    def terminal(self, connection, nodes, layers_at):
        instance, _pin = connection
        if instance == "PIN" or instance not in self.design.components:
            return []
        left, bottom, right, top = self.design.box(instance)
        inside = [point for point in nodes if left - 0.01 <= point[0] <= right + 0.01 and bottom - 0.01 <= point[1] <= top + 0.01]
        if self.design.kind(instance) in ("macro", "pad"):
            return inside
        lowest = [point for point in inside if "Metal1" in layers_at[point]]
        return lowest or inside


def layer_lengths(segments):
    lengths = defaultdict(float)
    for layer, x1, y1, x2, y2 in segments:
        lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


# Routes: a driver through its repeaters to its loads

def build_routes(design, geometry, partition_instance, inside):
    output_net = {}
    for name, (instance, pin) in design.driver.items():
        if instance != "PIN":
            output_net[instance] = name

    routes = []
    for name, net in design.nets.items():
        if net["use"] != "SIGNAL":
            continue
        driver = design.driver.get(name)
        if driver and design.kind(driver[0]) == "repeater":
            continue
        route = {"net": name, "driver": driver, "nets": [], "loads": [], "repeaters": [], "lengths": defaultdict(float), "inside": 0.0}
        pending = [(name, 0.0)]
        while pending:
            net_name, reached = pending.pop(0)
            route["nets"].append(net_name)
            for layer, length in layer_lengths(design.nets[net_name]["segments"]).items():
                route["lengths"][layer] += length
            paths = geometry.paths(net_name)
            for instance, pin in design.loads.get(net_name, []):
                found = paths.get((instance, pin))
                if found is None and design.nets[net_name]["segments"]:
                    route.setdefault("unreached", []).append(text_of((instance, pin)))
                distance = reached + (found[0] if found else 0.0)
                if design.kind(instance) == "repeater" and instance in output_net:
                    route["repeaters"].append(instance)
                    pending.append((output_net[instance], distance))
                    continue
                if instance == partition_instance and pin in inside:
                    route["inside"] += inside[pin]
                route["loads"].append((instance, pin, distance))
        if driver and driver[0] == partition_instance and driver[1] in inside:
            route["inside"] += inside[driver[1]]
        route["length"] = sum(route["lengths"].values()) + route["inside"]
        functional = [distance for instance, pin, distance in route["loads"] if pin not in SCAN_PINS]
        scan = [distance for instance, pin, distance in route["loads"] if pin in SCAN_PINS]
        route["reach"] = max(functional, default=0.0)
        route["scan_reach"] = max(scan, default=0.0)
        routes.append(route)
    return routes


def is_tie_fault(design, route):
    driver = route["driver"]
    return bool(driver and design.kind(driver[0]) == "tie" and (route["repeaters"] or route["length"] > LENGTH_LIMIT_UM))


def tie_routes(design):
    routes = build_routes(design, NetGeometry(design), None, {})
    return [route for route in routes if is_tie_fault(design, route)]


def tie_text(route):
    return f"tie net {route['net']} from {text_of(route['driver'])}: {route['length']:.0f} um, {len(route['repeaters'])} repeater(s), {len(route['loads'])} load(s)"


def partition_inside(partition):
    inside = {}
    for pin, (net, _direction) in partition["pins"].items():
        if net in partition["nets"] and partition["nets"][net]["use"] == "SIGNAL":
            inside[pin] = sum(layer_lengths(partition["nets"][net]["segments"]).values())
    return inside


# Bits of a planned bus, traced back from each destination pin

def trace_bit(design, destination, sources, planned):
    start = design.pin_net.get(destination)
    if start is None:
        return None
    best = {start: (0, 0, 0)}
    parent = {start: None}
    queue = [((0, 0, 0), start)]
    popped = 0
    while queue and popped < SEARCH_LIMIT:
        cost, net = heapq.heappop(queue)
        if cost > best[net]:
            continue
        popped += 1
        driver = design.driver.get(net)
        if driver is None or design.nets[net]["use"] != "SIGNAL":
            continue
        if any(source.match(text_of(driver)) for source in sources):
            chain = []
            while net is not None:
                chain.append(net)
                net = parent[net][0] if parent[net] else None
            return {"nets": chain, "parent": parent, "source": driver}
        instance, pin = driver
        kind = design.kind(instance)
        unplanned, stages, gates = cost
        if kind == "repeater":
            steps = [(pin_in, cost) for pin_in in design.inputs(instance)]
        elif kind == "register" and pin in REGISTER_OUTPUTS:
            is_planned = any(stage.match(instance) for stage in planned)
            step = (unplanned, stages + 1, gates) if is_planned else (unplanned + 1, stages, gates)
            steps = [(pin_in, step) for pin_in in design.inputs(instance) if pin_in in REGISTER_DATA_PINS]
        elif kind == "logic":
            steps = [(pin_in, (unplanned, stages, gates + 1)) for pin_in in design.inputs(instance)]
        else:
            steps = []
        for pin_in, step in steps:
            if step[0] > 2 or step[1] > 6 or step[2] > 16:
                continue
            if any(pattern(text).match(f"{instance}/{pin_in}") for text in SCAN_ONLY_PINS):
                continue
            other = design.pin_net.get((instance, pin_in))
            if other is None or design.nets[other]["use"] != "SIGNAL":
                continue
            if step < best.get(other, (99, 99, 99)):
                best[other] = step
                parent[other] = (net, (instance, pin_in))
                heapq.heappush(queue, (step, other))
    return None


def constant_driven(design, destination):
    net = design.pin_net.get(destination)
    while net is not None:
        driver = design.driver.get(net)
        if driver is None:
            return False
        kind = design.kind(driver[0])
        if kind == "tie":
            return True
        if kind != "repeater":
            return False
        net = design.pin_net.get((driver[0], design.inputs(driver[0])[0]))
    return False


def bit_figures(design, geometry, traced, destination, partition_instance, inside, macros, slacks, port_of):
    chain = traced["nets"]
    length = 0.0
    per_layer = defaultdict(float)
    walk = []
    repeaters = 0
    delays = 0
    registers = []
    endpoints = []
    for position, net in enumerate(chain):
        load = traced["parent"][net][1] if traced["parent"][net] else destination
        found = geometry.paths(net).get(load)
        if found is None:
            raise PlanError(f"no wire path on net {net} to {text_of(load)}")
        length += found[0]
        for layer, value in found[1].items():
            per_layer[layer] += value
        walk.extend(found[2])
        instance = load[0]
        kind = design.kind(instance)
        if kind == "repeater" and "dlygate" in design.master(instance):
            delays += 1
        elif kind == "repeater":
            repeaters += 1
        elif load == destination:
            endpoints.append(text_of(load))
        elif kind == "register":
            registers.append(instance)
            endpoints.append(text_of(load))
    if destination[0] == partition_instance and destination[1] in inside:
        length += inside[destination[1]]
        per_layer["partition"] += inside[destination[1]]
    if destination[0] in port_of:
        endpoints.append(port_of[destination[0]])
    worst = min((slacks[endpoint] for endpoint in endpoints if endpoint in slacks), default=None)
    return {
        "nets": list(chain),
        "destination": text_of(destination),
        "source": text_of(traced["source"]),
        "length": length,
        "layers": dict(per_layer),
        "repeaters": repeaters,
        "delays": delays,
        "registers": registers,
        "over": over_macros(walk, macros),
        "slack": worst,
        "endpoints": endpoints,
    }


def over_macros(walk, macros):
    over = defaultdict(float)
    for layer, x1, y1, x2, y2 in walk:
        for name, (left, bottom, right, top) in macros.items():
            low_x, high_x = sorted((x1, x2))
            low_y, high_y = sorted((y1, y2))
            if low_y == high_y and bottom < low_y < top:
                over[(name, layer)] += max(0.0, min(high_x, right) - max(low_x, left))
            elif low_x == high_x and left < low_x < right:
                over[(name, layer)] += max(0.0, min(high_y, top) - max(low_y, bottom))
    return {key: value for key, value in over.items() if value >= 0.5}


def register_group(name):
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"u_bank\d", "u_bank0/1", base)
    return base.replace("u_core.", "", 1)


def trace_bus(bus, design, geometry, partition_instance, inside, macros, slacks, port_of):
    sources = [pattern(text) for text in bus["sources"]]
    planned = [pattern(text) for text in bus["planned"]]
    destinations = [pattern(text) for text in bus["destinations"]]
    candidates = sorted(connection for connection in design.pin_net if any(item.match(text_of(connection)) for item in destinations))
    bits = []
    constants = []
    missing = []
    for destination in candidates:
        if constant_driven(design, destination):
            constants.append(text_of(destination))
            continue
        traced = trace_bit(design, destination, sources, planned)
        if traced is None:
            missing.append(text_of(destination))
            continue
        bits.append(bit_figures(design, geometry, traced, destination, partition_instance, inside, macros, slacks, port_of))
    key = re.compile(bus.get("key", r"(.*)"))
    width = {key.search(bit["destination"]).group(1) for bit in bits}
    print(f"bus plan: {bus['name']}: {len(bits)} bits traced, {len(constants)} constant, {len(missing)} not traced", flush=True)
    return {"bus": bus, "bits": bits, "constants": constants, "missing": missing, "width": len(width)}


# Distribution trees and configuration bits

def forward_endpoints(design, route, limit=8):
    reached = set()
    frontier = [(instance, pin, 0) for instance, pin, _distance in route["loads"]]
    seen = set()
    while frontier:
        instance, pin, depth = frontier.pop()
        if (instance, pin) in seen:
            continue
        seen.add((instance, pin))
        kind = design.kind(instance)
        if kind in ("register", "macro", "pad", "port"):
            reached.add(text_of((instance, pin)))
            continue
        if kind not in ("logic", "repeater") or depth >= limit:
            continue
        for output in design.instance_pins[instance]:
            if design.direction(instance, output) != "OUTPUT":
                continue
            net = design.pin_net.get((instance, output))
            for load in design.loads.get(net, []):
                frontier.append((load[0], load[1], depth + 1))
    return reached


def distribution_class(design, route):
    driver = route["driver"]
    if driver is None:
        return None
    text = text_of(driver)
    for label, source in DISTRIBUTION_SOURCES:
        if pattern(source).match(text):
            return label
    if pattern(CONFIGURATION).match(driver[0]) and any(f"u_regs.{field}[" in driver[0] for field in CONFIGURATION_FIELDS):
        return "configuration"
    resets = sum(1 for _instance, pin, _distance in route["loads"] if pin in RESET_PINS)
    if route["loads"] and resets * 2 >= len(route["loads"]):
        return "gated reset"
    return None


def tree_timing(design, route, label, slacks):
    if label in ("scan enable", "test mode"):
        return None, "constant by case analysis in every mode, so slew and load limits only"
    if label in ("chip reset", "domain reset", "gated reset"):
        found = [slacks[text_of((instance, pin))] for instance, pin, _distance in route["loads"] if pin in RESET_PINS and text_of((instance, pin)) in slacks]
        return min(found, default=None), "recovery at the reset pins"
    endpoints = forward_endpoints(design, route)
    found = [slacks[endpoint] for endpoint in endpoints if endpoint in slacks and not endpoint.endswith(("/SCD", "/SCE"))]
    return min(found, default=None), "setup at the registers it reaches"


# Document and list

def cell(text):
    text = str(text).replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")
    return text.replace("_ ", "\\_ ") if text else "\\ "


def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {cell(row[0])}")
        lines.extend(f"     - {cell(value)}" for value in row[1:])
    lines.append("")


def layer_text(per_layer, layers):
    order = layers + ["partition"]
    return ", ".join(f"{layer} {per_layer[layer]:.0f}" for layer in order if per_layer.get(layer, 0.0) >= 0.5)


def slack_text(slack):
    return "not timed" if slack is None else f"{slack[0]:+.3f}"


def span(values, digits=0):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if round(low, digits) == round(high, digits) else f"{low:.{digits}f} to {high:.{digits}f}"


def register_text(bits, planned):
    groups = defaultdict(int)
    added = set()
    for bit in bits:
        for register in bit["registers"]:
            groups[register_group(register)] += 1
            if not any(pattern(stage).match(register) for stage in planned):
                added.add(register_group(register))
    counts = [len(bit["registers"]) for bit in bits]
    if not groups:
        return "none", added
    names = ", ".join(sorted(groups))
    return f"{span(counts)} a bit ({names})", added


def bus_row(traced, layers):
    bits = traced["bits"]
    bus = traced["bus"]
    if not bits:
        return [bus["name"], "not traced", bus["from"], bus["to"], "", "", "", "", bus["cycles"], ""]
    longest = max(bits, key=lambda bit: (bit["length"], bit["destination"]))
    registers, added = register_text(bits, bus["planned"])
    if added:
        registers += "; stations " + ", ".join(sorted(added))
    worst = min((bit["slack"] for bit in bits if bit["slack"]), default=None)
    width = f"{traced['width']}"
    if len(bits) != traced["width"]:
        width += f" ({len(bits)} pins)"
    return [
        bus["name"],
        width,
        bus["from"],
        bus["to"],
        span([bit["length"] for bit in bits]),
        layer_text(longest["layers"], layers),
        span([bit["repeaters"] for bit in bits]) + (f", and {span([bit['delays'] for bit in bits])} delay cells" if any(bit["delays"] for bit in bits) else ""),
        registers,
        bus["cycles"],
        slack_text(worst),
    ]


def write_rst(path, context):
    arguments = context["arguments"]
    layers = context["layers"]
    buses = context["buses"]
    lines = [
        f".. Generated by scripts/bus_plan.py from the routed layout of run {arguments.run} and its sign-off timing.",
        f"   Do not edit. Remake with: {arguments.remake}",
        "",
        "Bus plan",
        "========",
        "",
        "The chip top carries every sample and code byte between the pads on its long west and east edges, the SRAM",
        "strips along those edges and the decoder partition in the middle of the core. This plan follows each bus of",
        f"the data flow through the routed layout of run ``{arguments.run}`` and gives its length, layers, repeaters,",
        "registers and timing. It then lists the distribution nets, the other routes over 1 mm and the checks made on",
        "them. Every figure is read from the layout and its sign-off timing by ``scripts/bus_plan.py``, and",
        "``make bus-plan-check`` fails when this page or its list differs from what the layout gives.",
        "",
        "Planned buses",
        "-------------",
        "",
        "Each bit is found by tracing back from a destination pin (an SRAM macro pin, a pad instance ``u_pad_<port>``,",
        f"a pin of the partition instance ``{arguments.partition_instance}`` or a named register) through repeaters,",
        "gates and registers to the named source, so the names of the nets play no part. A bit's length is the routed",
        "length of the wire from each driver pin to the next pin on the bit's way, summed over the way, and leaves out",
        "the branches to other loads. Inside the partition the wire from its pin to its first cell is added. The",
        "layers are those of the longest bit. Delay cells are counted apart from the buffers and inverters, since",
        "they stand for hold repair or for the ADC inputs' planned delay, not for distance. The registers on the",
        "way are the stages that the latency budgets of the implementation plan count, and a register beyond them",
        "would be named as a station. The cycles are those budgets. The slack is the worst setup slack at the slow",
        "corner (1.08 V, 125 C) of the functional mode at the endpoints on the bits' way, from the sign-off timing.",
        "An endpoint's slack covers every path into it, so it can be lower than that of the bus alone.",
        "",
    ]
    table(lines, ["Bus", "Width", "From", "To", "Length (um)", "Layers, longest bit (um)", "Buffers and inverters a bit",
                  "Registers on the way", "Cycles", "Setup slack (ns)"], [bus_row(traced, layers) for traced in buses])

    stations = [traced["bus"]["name"] for traced in buses if register_text(traced["bits"], traced["bus"]["planned"])[1]]
    if stations:
        lines += [f"A register beyond the planned stages stands on {', '.join(stations)}.", ""]
    else:
        lines += ["No bus has a register beyond the planned stages, so no station was added for distance, on the",
                  "uplink or elsewhere.", ""]
    constants = [(traced["bus"]["name"], len(traced["constants"])) for traced in buses if traced["constants"]]
    if constants:
        lines += ["Destination pins tied to a constant are not counted as bits: " + ", ".join(f"{count} on the {name}" for name, count in constants) + ".", ""]

    lines += ["Crossing the SRAM strips", "------------------------", "",
              "The table gives every bus that routes over a macro of a strip, the layers it uses there and the length",
              "of the longest bit over the macros. The floorplan keeps Metal1 to Metal4 of the strips to the macros,",
              "so crossings are expected on Metal5 and TopMetal1.", ""]
    rows = []
    for traced in buses:
        for side in ("west", "east"):
            crossing = [bit for bit in traced["bits"] if side in bit["strips"]]
            if not crossing:
                continue
            per_layer = defaultdict(float)
            for bit in crossing:
                for layer, length in bit["strips"][side].items():
                    per_layer[layer] = max(per_layer[layer], length)
            over = sorted({macro.replace("u_core.", "") for bit in crossing for (macro, _layer) in bit["over"] if macro in context["strips"][side][2]})
            rows.append([traced["bus"]["name"], f"{side} ({', '.join(over)})", str(len(crossing)), layer_text(per_layer, layers)])
    if rows:
        table(lines, ["Bus", "Strip, macros passed over", "Bits", "Over the macros, longest bit (um)"], rows)
    else:
        lines += ["No bus routes over a macro of either strip.", ""]
    partition_box = context["macros"].get(arguments.partition_instance)
    over_partition = sorted({traced["bus"]["name"] for traced in buses for bit in traced["bits"] for (macro, _layer) in bit["over"] if macro == arguments.partition_instance})
    if over_partition:
        lines += [f"These buses route over the decoder partition: {', '.join(over_partition)}.", ""]
    else:
        lines += ["No bus routes over the decoder partition.", ""]
    if context["overlaps"]:
        lines += [f"{len(context['overlaps'])} repeaters overlap a macro, which the plan does not allow:", ""]
        for repeater, macro in context["overlaps"]:
            lines.append(f"* ``{repeater}`` on ``{macro}``")
        lines.append("")
    else:
        lines += [f"No repeater stands on a macro. All {context['checked']} buffers, inverters and delay cells of the top",
                  f"were checked, and no cell's box overlaps the box of any of the {len(context['macros'])} macros (six SRAMs and",
                  "the partition).", ""]

    write_trees(lines, context)
    write_register_block(lines, context)
    write_others(lines, context)

    lines += ["Tie nets", "--------", ""]
    if context["ties"]:
        lines += ["A tie cell must drive its constant loads through no repeater and over no long wire. The routes below",
                  "break that rule and fail the plan.", ""]
        rows = [[text_of(route["driver"]), f"{route['length']:.0f}", str(len(route["repeaters"])), str(len(route["loads"]))] for route in context["ties"]]
        table(lines, ["Tie cell", "Length (um)", "Repeaters", "Loads"], rows)
    else:
        lines += ["No route from a tie cell passes a repeater or runs over 1 mm.", ""]

    lines += ["Routes over 1 mm", "----------------", "",
              f"The list ``doc/bus_plan.csv`` beside this page gives each of the {len(context['long_routes'])} routes of the top",
              "whose routed length, with all its branches and repeaters, exceeds 1 mm. A route starts at the pin that",
              "drives it and ends at its loads past every repeater. It gives the class (the bus, the tree or the units",
              "that it joins), the driver, the total length, the longest wire to a load and to a scan input, the length",
              "per layer, the repeaters, the loads, the macros that the route passes over with the length on each, and",
              "the worst setup slack at the endpoints it reaches.", ""]

    lines += ["Inputs", "------", "", f"The figures on this page come from run ``{arguments.run}``:", ""]
    table(lines, ["Input", "File", "SHA-256, first 12 digits"], [[label, path, digest] for label, path, digest in context["inputs"]])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def tree_rows(trees, layers):
    rows = []
    groups = defaultdict(list)
    for route in trees:
        driver = route["driver"]
        if route["class"] == "configuration":
            field = re.sub(r"\[\d+\].*", "", driver[0]).replace("u_core.", "")
            groups[("configuration", field)].append(route)
        else:
            groups[(route["class"], driver[0].replace("u_core.", ""))].append(route)
    for (label, name), members in sorted(groups.items()):
        worst = [route["timing"][0] for route in members if route["timing"][0]]
        rows.append([
            label,
            name + (f" ({len(members)} bits)" if len(members) > 1 else ""),
            span([len(route["loads"]) for route in members]),
            span([route["length"] for route in members]),
            span([route["reach"] for route in members]),
            span([len(route["repeaters"]) for route in members]),
            members[0]["timing"][1],
            slack_text(min(worst, key=lambda item: item[0]) if worst else None),
        ])
    return rows


def write_trees(lines, context):
    lines += ["Distribution nets", "-----------------", "",
              "The scan enable, the test mode, the resets and the configuration bits of the register block fan out to",
              "many loads across the core and are built as buffer trees. Each row gives the fanout (loads past the",
              "buffers), the total routed length of the tree, the longest wire from its source to a load and the",
              "number of buffers. The bound is the timing check that limits the tree, with its worst slack at the slow",
              "corner. Configuration bits are grouped by register field, and gated resets are trees over 1 mm that",
              "logic derives from a domain reset.", ""]
    table(lines, ["Tree", "Source", "Fanout", "Length (um)", "Farthest load (um)", "Buffers", "Bound", "Slack (ns)"],
          tree_rows(context["trees"], context["layers"]))


def write_register_block(lines, context):
    lines += ["Register block", "--------------", "",
              "The SPI slave and the register block sit in the north band, beside the SPI pads on the north edge, where",
              "the floorplan of the implementation plan puts the clocks, resets, SPI and registers. The slave shifts on",
              "``spi_sclk`` at up to 20 MHz and passes each request into the core through a toggle synchronizer, and a read",
              "must return its data within the dummy byte, so the register file is kept next to the slave and the",
              "request, write and read-back paths stay short. Its fields are read across the core, the VCXO loop gains",
              "(``ki_gain``, ``kp_gain``) by ``ifl_vcxo_loop`` in the south band and the control and reset bits by the",
              "clocks and resets and by both directions. No latency budget counts them, because they change only on an",
              "SPI write, but the constraints have no exception for them, so each is timed as a one-cycle path of",
              "``clk_core``.", ""]
    example = [route for route in context["trees"] if route["driver"] and route["driver"][0].startswith("u_core.u_regs.ki_gain[0]")]
    if example:
        route = example[0]
        slack = route["timing"][0]
        lines += [f"The bit ``ki_gain[0]`` has {len(route['loads'])} loads. Its tree is {route['length']:.0f} um long in all, reaches its",
                  f"farthest load over {route['reach']:.0f} um and has {len(route['repeaters'])} buffers. The worst setup slack at the",
                  f"registers it reaches is {slack_text(slack)} ns" + (f" (``{slack[1]}``)." if slack else "."),
                  "The distribution table above gives the other fields.", ""]
    else:
        lines += ["The bit ``ki_gain[0]`` was not found in the layout.", ""]


def write_others(lines, context):
    lines += ["Other routes over 1 mm", "----------------------", "",
              "The routes over 1 mm that belong to no planned bus and no tree are grouped below by the unit that drives",
              "them and the unit that most of their loads belong to. A gate without a name counts to the unit of the",
              "nearest named register ahead of it. A route marked as a scan link is long only because of its branch",
              "to the next scan flip-flop of a chain, which is timed in the shift mode.", ""]
    rows = []
    for (source, target, scan_only), members in sorted(context["others"].items(), key=lambda item: (item[0][2], -max(route["length"] for route in item[1]), item[0])):
        worst = [route["timing"][0] for route in members if route["timing"][0]]
        rows.append([
            source, target + (", scan link" if scan_only and target != "scan links only" else ""), str(len(members)),
            span([route["length"] for route in members]),
            span([route["reach"] for route in members]),
            span([len(route["repeaters"]) for route in members]),
            slack_text(min(worst, key=lambda item: item[0]) if worst else None),
        ])
    table(lines, ["From", "To", "Routes", "Length (um)", "Farthest load (um)", "Repeaters", "Setup slack (ns)"], rows)


def write_csv(path, context):
    layers = context["layers"]
    design = context["design"]
    header = ["route", "class", "driver_cell", "length_um", "farthest_load_um", "farthest_scan_load_um"]
    header += [f"{layer}_um" for layer in layers] + ["partition_um", "repeaters", "loads", "over_macros_um", "setup_slack_ns", "slack_endpoint", "slack_startpoint"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow([f"# Generated by scripts/bus_plan.py from run {context['arguments'].run}; remake with {context['arguments'].remake}"])
        writer.writerow(header)
        for route in context["long_routes"]:
            over = defaultdict(float)
            driver = route["driver"]
            slack = route["timing"][0]
            walk = [segment for net in route["nets"] for segment in design.nets[net]["segments"]]
            for (macro, _layer), length in over_macros(walk, context["macros"]).items():
                over[macro.replace("u_core.", "")] += length
            writer.writerow(
                [text_of(driver) if driver else route["net"], route.get("class", ""),
                 design.master(driver[0]) if driver else "", f"{route['length']:.1f}", f"{route['reach']:.1f}", f"{route['scan_reach']:.1f}"]
                + [f"{route['lengths'].get(layer, 0.0):.1f}" for layer in layers]
                + [f"{route['inside']:.1f}", len(route["repeaters"]), len(route["loads"]),
                   " ".join(f"{macro}:{length:.0f}" for macro, length in sorted(over.items())),
                   f"{slack[0]:.3f}" if slack else "", slack[1] if slack else "", slack[2] if slack else ""]
            )


def unit_of(instance):
    if instance.startswith("u_pad_"):
        return "pad " + instance[len("u_pad_"):].split(".")[0]
    found = re.match(r"^u_core\.(u_\w+)", instance)
    if found:
        return found.group(1)
    if instance.startswith("u_core."):
        return "u_core"
    return None


def named_unit(design, net, partition_instance, limit=6):
    pending = [(net, 0)]
    seen = set()
    while pending:
        name, depth = pending.pop(0)
        if name in seen or name is None:
            continue
        seen.add(name)
        driver = design.driver.get(name)
        if driver is None:
            continue
        instance = driver[0]
        if instance == partition_instance:
            return "u_rsdec"
        unit = unit_of(instance)
        if unit:
            return unit
        if depth < limit and design.kind(instance) in ("logic", "repeater"):
            for pin in design.inputs(instance):
                pending.append((design.pin_net.get((instance, pin)), depth + 1))
    return "unnamed logic"


def load_unit(design, route, partition_instance):
    counts = defaultdict(int)
    for instance, pin, _distance in route["loads"]:
        if pin in SCAN_PINS:
            continue
        unit = "u_rsdec" if instance == partition_instance else unit_of(instance)
        if unit is None:
            for endpoint in sorted(forward_endpoints(design, {"loads": [(instance, pin, 0.0)]})):
                other = endpoint.split("/")[0]
                unit = "u_rsdec" if other == partition_instance else unit_of(other)
                if unit:
                    break
        counts[unit or "unnamed logic"] += 1
    if not counts:
        return "scan links only"
    return max(sorted(counts), key=lambda unit: counts[unit])


def file_digest(path):
    # The timing file names the constraints by their full path, so the checkout's folder is taken out first, and a
    # clean checkout elsewhere gives the same digest
    with open(path, "rb") as handle:
        content = handle.read()
    root = (os.path.realpath(os.getcwd()) + os.sep).encode()
    return hashlib.sha256(content.replace(root, b"")).hexdigest()[:12]


def macro_overlaps(design):
    macros = {name: design.box(name) for name in design.components if design.kind(name) == "macro"}
    found = []
    checked = 0
    for name, (master, location) in design.components.items():
        if not REPEATER.match(master) or location is None:
            continue
        checked += 1
        left, bottom, right, top = design.box(name)
        for macro, (macro_left, macro_bottom, macro_right, macro_top) in macros.items():
            if left < macro_right and right > macro_left and bottom < macro_top and top > macro_bottom:
                found.append((name, macro))
    return checked, found


def strips_of(design):
    srams = {name: design.box(name) for name in design.components if design.master(name).startswith("RM_IHPSG13")}
    if not srams:
        raise PlanError("no SRAM macro in the top")
    middle = sum(box[0] + box[2] for box in srams.values()) / (2 * len(srams))
    strips = {}
    for side in ("west", "east"):
        members = {name: box for name, box in srams.items() if (box[2] < middle) == (side == "west")}
        if members:
            strips[side] = (min(box[0] for box in members.values()), max(box[2] for box in members.values()), members)
    return strips


def strip_crossings(bit, walk_over, strips):
    crossed = {}
    for side, (left, right, members) in strips.items():
        layers = defaultdict(float)
        for (macro, layer), length in walk_over.items():
            if macro in members:
                layers[layer] += length
        if layers:
            crossed[side] = dict(layers)
    return crossed


def plan(arguments, layers, design, partition, slacks):
    partition_instance = arguments.partition_instance
    failures = []
    geometry = NetGeometry(design)
    inside = partition_inside(partition)
    macros = {name: design.box(name) for name in design.components if design.kind(name) == "macro"}
    ports = pad_ports(design)
    strips = strips_of(design)

    # Trace the planned buses
    buses = []
    for bus in PLANNED_BUSES:
        traced = trace_bus(bus, design, geometry, partition_instance, inside, macros, slacks, ports)
        if not traced["bits"]:
            failures.append(f"{bus['name']}: no bit traced from {', '.join(bus['sources'])} to {', '.join(bus['destinations'])}")
        if traced["missing"]:
            failures.append(f"{bus['name']}: {len(traced['missing'])} destination pins not traced to a source, first {traced['missing'][0]}")
        for bit in traced["bits"]:
            bit["strips"] = strip_crossings(bit, bit["over"], strips)
        buses.append(traced)

    # Follow every route through its repeaters
    routes = build_routes(design, geometry, partition_instance, inside)
    print(f"bus plan: {len(routes)} routes traced through repeaters", flush=True)
    route_of_net = {}
    for route in routes:
        for net in route["nets"]:
            route_of_net[net] = route
    for traced in buses:
        names = set()
        for bit in traced["bits"]:
            for net in bit["nets"]:
                route = route_of_net.get(net)
                if route is not None:
                    route.setdefault("buses", set()).add(traced["bus"]["name"])
                    names.add(route["net"])
        traced["routes"] = [route for route in routes if route["net"] in names]

    for route in routes:
        for load in route.get("unreached", []):
            failures.append(f"route {route['net']}: no wire from its driver reaches {load}")

    # Classify the long routes
    long_routes = sorted((route for route in routes if route["length"] > LENGTH_LIMIT_UM), key=lambda route: (-route["length"], route["net"]))
    ties = []
    trees = []
    others = defaultdict(list)
    for route in routes:
        if is_tie_fault(design, route):
            ties.append(route)
            route["class"] = "tie net (fault)"
            continue
        label = distribution_class(design, route)
        if label and (label not in ("gated reset",) or route["length"] > LENGTH_LIMIT_UM):
            route["class"] = label
            trees.append(route)
            continue
        if route.get("buses"):
            route["class"] = "; ".join(sorted(route["buses"]))
            continue
        if route["length"] > LENGTH_LIMIT_UM:
            source = named_unit(design, route["net"], partition_instance)
            target = load_unit(design, route, partition_instance)
            scan_only = route["reach"] < LENGTH_LIMIT_UM <= route["scan_reach"]
            route["class"] = f"{source} to {target}" + (" (scan link)" if scan_only else "")
            others[(source, target, scan_only)].append(route)
    for route in ties:
        failures.append(tie_text(route))

    # Time the trees and the long routes
    for route in trees:
        route["timing"] = tree_timing(design, route, route["class"], slacks)
    for route in long_routes:
        if "timing" not in route:
            endpoints = forward_endpoints(design, route)
            found = [slacks[endpoint] for endpoint in sorted(endpoints) if endpoint in slacks and not endpoint.endswith(("/SCD", "/SCE"))]
            route["timing"] = (min(found, default=None), "setup at the registers it reaches")

    # Check that no repeater stands on a macro
    checked, overlaps = macro_overlaps(design)
    for repeater, macro in overlaps:
        failures.append(f"repeater {repeater} overlaps macro {macro}")
    print(f"bus plan: {checked} repeaters checked against {len(macros)} macros, {len(overlaps)} overlap", flush=True)

    inputs = [
        ("routed top", arguments.top_def),
        ("routed partition", arguments.partition_def),
        ("sign-off timing, functional mode, slow corner", arguments.timing),
    ]
    context = {
        "arguments": arguments,
        "layers": layers,
        "buses": buses,
        "trees": trees,
        "others": others,
        "ties": ties,
        "long_routes": long_routes,
        "checked": checked,
        "overlaps": overlaps,
        "macros": macros,
        "strips": strips,
        "inputs": [(label, path, file_digest(path)) for label, path in inputs],
        "failures": failures,
        "design": design,
    }
    write_csv(arguments.csv, context)
    write_rst(arguments.output, context)
    print(f"bus plan: {len(long_routes)} routes over 1 mm written to {arguments.csv}, plan written to {arguments.output}", flush=True)
    return context


def main():
    parser = argparse.ArgumentParser(description="Plan the chip top's buses and list its routes over 1 mm from the routed layout.")
    parser.add_argument("top_def")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-instance", default="u_core.u_rsdec")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--timing", required=True, help="sign-off timing facts, functional mode, slow corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--remake", default="make bus-plan")
    arguments = parser.parse_args()

    try:
        layers, directions, sizes = read_lef(arguments.lef)
        print(f"bus plan: routing layers {', '.join(layers)}", flush=True)
        top = read_def(arguments.top_def)
        unknown = {layer for net in top["nets"].values() for layer, *_ in net["segments"]} - set(layers)
        if unknown:
            raise PlanError(f"wires on layers that the technology LEF does not route: {', '.join(sorted(unknown))}")
        blocks = {top["components"][arguments.partition_instance][0]} if arguments.partition_instance in top["components"] else set()
        design = Design(top, directions, sizes, blocks)

        # Report tie nets first, since they need neither the partition nor the timing
        for route in tie_routes(design):
            print(f"bus plan: FAIL {tie_text(route)}", flush=True)
        partition = read_def(arguments.partition_def)
        if arguments.partition_instance not in top["components"]:
            raise PlanError(f"no partition instance {arguments.partition_instance} in {arguments.top_def}")
        slacks, timed_instances = read_timing(arguments.timing)
        stale = {name for name, (master, _location) in top["components"].items() if design.kind(name) in ("register", "logic", "repeater") and not IGNORED_LOAD.match(master)} - timed_instances
        if stale:
            raise PlanError(f"{len(stale)} cells of the layout are missing from the sign-off timing (first {sorted(stale)[0]}), so the timing is of another layout")
        report = plan(arguments, layers, design, partition, slacks)
    except PlanError as error:
        print(f"bus plan: FAIL {error}", flush=True)
        return 1
    failures = report["failures"]
    for failure in failures:
        if not failure.startswith("tie net"):
            print(f"bus plan: FAIL {failure}", flush=True)
    print(f"bus plan: {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
