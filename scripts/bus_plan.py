#!/usr/bin/env python3
# Bus plan from the routed layout

import argparse
import re
import sys
from collections import defaultdict

LENGTH_LIMIT_UM = 1000.0
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dfrbp|dll|dlh|sdf)")
IGNORED_LOAD = re.compile(r"^sg13g2_(antenna|fill|decap|Filler)")
INPUT_PINS = ("A", "D")


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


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
            raise DefError(f"cannot read LEF {path}: {error.strerror}")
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
        raise DefError("no routing layer in the technology LEF")
    return layers, directions, sizes


def statements(lines, start, end_marker):
    text = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith(end_marker):
            if text:
                raise DefError(f"unfinished statement before line {number + 1}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise DefError(f"no {end_marker.strip()} after line {start}")


def section(lines, name, path):
    pattern = re.compile(rf"^{name} (\d+) ;")
    for number, line in enumerate(lines):
        found = pattern.match(line)
        if found:
            return number + 1, int(found.group(1))
    raise DefError(f"{path}: no {name} section")


def parse_wiring(tokens, position):
    segments = []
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
            if previous is not None:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            position = close + 1
        elif token in ("+", ";"):
            return segments, position
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        else:
            position += 1
    return segments, position


def read_def(path):
    try:
        return parse_def(path)
    except (ValueError, IndexError, KeyError) as error:
        raise DefError(f"{path}: unreadable ({type(error).__name__}: {error})")


def parse_def(path):
    print(f"bus plan: reading {path}", flush=True)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith("END DESIGN") for line in lines[-50:]):
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    units = None
    for line in lines[:100]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")

    components = {}
    start, count = section(lines, "COMPONENTS", path)
    for text in statements(lines, start, "END COMPONENTS"):
        words = text.split()
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (int(placement.group(1)), int(placement.group(2)), placement.group(3)) if placement else None
        components[unescape(words[1])] = (words[2], location)
    if len(components) != count:
        raise DefError(f"{path}: COMPONENTS declares {count}, holds {len(components)}")
    print(f"bus plan: {count} components", flush=True)

    pins = {}
    start, count = section(lines, "PINS", path)
    for text in statements(lines, start, "END PINS"):
        words = text.split()
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        pins[unescape(words[1])] = (unescape(net.group(1)) if net else None, direction.group(1) if direction else "INOUT")
    if len(pins) != count:
        raise DefError(f"{path}: PINS declares {count}, holds {len(pins)}")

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
        while position < len(tokens):
            if tokens[position] == "ROUTED":
                wires, position = parse_wiring(tokens, position)
                segments.extend(wires)
            else:
                position += 1
        nets[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "connections": connections,
            "segments": [(layer, x1 / units, y1 / units, x2 / units, y2 / units) for layer, x1, y1, x2, y2 in segments],
        }
    if seen != count:
        raise DefError(f"{path}: NETS declares {count}, holds {seen}")
    print(f"bus plan: {count} nets", flush=True)
    return {"units": units, "components": components, "pins": pins, "nets": nets}


def layer_lengths(segments):
    lengths = defaultdict(float)
    for layer, x1, y1, x2, y2 in segments:
        lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


def direction_of(design, directions, instance, pin):
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design["pins"].get(pin, (None, "INOUT"))[1], "INOUT")
    master = design["components"].get(instance, ("", None))[0]
    return directions.get((master, pin), "INPUT" if pin in INPUT_PINS else "INOUT")


def sram_strips(design, sizes):
    macros = []
    for name, (master, location) in design["components"].items():
        if not master.startswith("RM_IHPSG13") or location is None:
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0] / design["units"], location[1] / design["units"]
        macros.append((name, x, y, x + width, y + height))
    if not macros:
        raise DefError("no SRAM macro in the top")
    middle = sum(macro[1] + macro[3] for macro in macros) / (2 * len(macros))
    strips = {"west": [macro for macro in macros if macro[3] < middle], "east": [macro for macro in macros if macro[1] > middle]}
    return strips


def crossings(segments, strips):
    found = {}
    for strip, macros in strips.items():
        left = min(macro[1] for macro in macros)
        right = max(macro[3] for macro in macros)
        bottom = min(macro[2] for macro in macros)
        top = max(macro[4] for macro in macros)
        layers = set()
        for layer, x1, y1, x2, y2 in segments:
            low_x, high_x = sorted((x1, x2))
            low_y, high_y = sorted((y1, y2))
            over_macro = any(low_x < macro[3] and high_x > macro[1] and low_y < macro[4] and high_y > macro[2] for macro in macros)
            across = low_x <= left and high_x >= right and bottom <= low_y <= top
            if over_macro or across:
                layers.add(layer)
        if layers:
            found[strip] = layers
    return found


def partition_nets(partition):
    inside = {}
    for pin, (net, _direction) in partition["pins"].items():
        if net in partition["nets"] and partition["nets"][net]["use"] == "SIGNAL":
            inside[pin] = partition["nets"][net]
    return inside


def build_routes(design, directions, partition_instance, inside):
    drivers = {}
    loads = defaultdict(list)
    for name, net in design["nets"].items():
        if net["use"] != "SIGNAL":
            continue
        for instance, pin in net["connections"]:
            if direction_of(design, directions, instance, pin) == "OUTPUT":
                drivers[name] = (instance, pin)
            else:
                master = design["components"].get(instance, ("", None))[0]
                if not IGNORED_LOAD.match(master):
                    loads[name].append((instance, pin))

    output_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance != "PIN" and direction_of(design, directions, instance, pin) == "OUTPUT":
                output_net[instance] = name

    def is_repeater(instance):
        return instance != "PIN" and REPEATER.match(design["components"].get(instance, ("", None))[0])

    routes = []
    for name in design["nets"]:
        if design["nets"][name]["use"] != "SIGNAL":
            continue
        driver = drivers.get(name)
        if driver and is_repeater(driver[0]):
            continue
        route = {"net": name, "driver": driver, "loads": [], "segments": [], "repeaters": [], "lengths": defaultdict(float), "inside": 0.0}
        pending = [(name, None)]
        while pending:
            net_name, repeater = pending.pop(0)
            lengths = layer_lengths(design["nets"][net_name]["segments"])
            for layer, length in lengths.items():
                route["lengths"][layer] += length
            route["segments"].append((repeater, net_name, sum(lengths.values())))
            for instance, pin in loads.get(net_name, []):
                if is_repeater(instance) and instance in output_net:
                    route["repeaters"].append(instance)
                    pending.append((output_net[instance], instance))
                    continue
                route["loads"].append((instance, pin))
                if instance == partition_instance and pin in inside:
                    route["inside"] += sum(layer_lengths(inside[pin]["segments"]).values())
            if driver and driver[0] == partition_instance and driver[1] in inside and repeater is None:
                route["inside"] += sum(layer_lengths(inside[driver[1]]["segments"]).values())
        route["length"] = sum(route["lengths"].values())
        routes.append(route)
    return routes


def link_stations(routes, design):
    by_driver = {}
    for route in routes:
        if route["driver"]:
            by_driver[route["driver"][0]] = route
    long_routes = [route for route in routes if route["length"] + route["inside"] > LENGTH_LIMIT_UM]
    long_names = {id(route) for route in long_routes}
    for route in long_routes:
        stations = []
        for instance, pin in route["loads"]:
            master = design["components"].get(instance, ("", None))[0]
            following = by_driver.get(instance)
            if pin == "D" and REGISTER.match(master) and following and id(following) in long_names:
                stations.append(instance)
        route["stations"] = stations
    return long_routes


def pin_text(connection):
    if connection is None:
        return "(none)"
    instance, pin = connection
    return pin if instance == "PIN" else f"{instance}/{pin}"


def load_text(loads):
    shown = [pin_text(load) for load in loads[:4]]
    if len(loads) > 4:
        shown.append(f"and {len(loads) - 4} more")
    return ", ".join(shown) if shown else "(none)"


def cell(text):
    text = str(text).replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")
    return text.replace("_ ", "\\_ ") if text else "\\ "


def write_rst(path, routes, layers, remake):
    lines = [
        f".. Generated by scripts/bus_plan.py from the routed layout. Remake with: {remake}",
        "",
        "Bus plan",
        "========",
        "",
        "Every route of the chip top whose routed length exceeds 1 mm is listed below, read from the routed layout.",
        "A route runs from its driver through any repeaters (buffers, inverters and delay cells) to its loads.",
        "Segments give each net between repeaters with its routed length in um, and the length counts every segment",
        "and the part inside the decoder partition up to its first cell.",
        "A station is a register on the route whose output drives another route of this list, and 0 means none.",
        "The uplink has no stations by design, because every uplink route must fit in one core cycle.",
        "The SRAM strip column names each strip that the route crosses or passes over, with the layers used there.",
        "",
        f"The list holds {len(routes)} routes.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Route",
        "     - Driver",
        "     - Loads",
        "     - Length (um)",
        "     - Length per layer (um)",
        "     - Repeaters",
        "     - Segments",
        "     - Stations",
        "     - SRAM strip",
    ]
    for route in routes:
        per_layer = ", ".join(f"{layer} {route['lengths'][layer]:.0f}" for layer in layers if route["lengths"].get(layer, 0) >= 0.5)
        if route["inside"]:
            per_layer += f", partition {route['inside']:.0f}"
        segments = "; ".join(
            f"{net} {length:.0f}" if repeater is None else f"{repeater} to {net} {length:.0f}" for repeater, net, length in route["segments"]
        )
        strips = "; ".join(f"{strip}: {', '.join(sorted(used, key=layers.index))}" for strip, used in sorted(route["crossings"].items()))
        stations = len(route["stations"])
        row = [
            route["net"],
            pin_text(route["driver"]),
            f"{len(route['loads'])}: {load_text(route['loads'])}",
            f"{route['length'] + route['inside']:.0f}",
            per_layer,
            str(len(route["repeaters"])),
            segments,
            f"{stations}: {', '.join(route['stations'])}" if stations else "0",
            strips or "none",
        ]
        lines.append(f"   * - {cell(row[0])}")
        lines.extend(f"     - {cell(value)}" for value in row[1:])
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="List the top's routes over 1 mm from the routed layout.")
    parser.add_argument("top_def")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-instance", default="u_core.u_rsdec")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--remake", default="make bus-plan")
    arguments = parser.parse_args()

    try:
        layers, directions, sizes = read_lef(arguments.lef)
        print(f"bus plan: routing layers {', '.join(layers)}", flush=True)
        design = read_def(arguments.top_def)
        partition = read_def(arguments.partition_def)
        if arguments.partition_instance not in design["components"]:
            raise DefError(f"no partition instance {arguments.partition_instance} in {arguments.top_def}")
        unknown = {layer for net in design["nets"].values() for layer, *_ in net["segments"]} - set(layers)
        if unknown:
            raise DefError(f"wires on layers that the technology LEF does not route: {', '.join(sorted(unknown))}")
        strips = sram_strips(design, sizes)
    except DefError as error:
        print(f"bus plan: FAIL {error}", flush=True)
        return 1

    # Trace every route through its repeaters
    routes = build_routes(design, directions, arguments.partition_instance, partition_nets(partition))
    print(f"bus plan: {len(routes)} routes traced through repeaters", flush=True)
    long_routes = link_stations(routes, design)
    for route in long_routes:
        segments = [segment for repeater, net, _length in route["segments"] for segment in design["nets"][net]["segments"]]
        route["crossings"] = crossings(segments, strips)
    long_routes.sort(key=lambda route: -(route["length"] + route["inside"]))

    for route in long_routes:
        print(
            f"bus plan: {route['net']} {route['length'] + route['inside']:.0f} um, {len(route['repeaters'])} repeaters, "
            f"{len(route['stations'])} stations, strips {','.join(sorted(route['crossings'])) or 'none'}",
            flush=True,
        )
    write_rst(arguments.output, long_routes, layers, arguments.remake)
    print(f"bus plan: {len(long_routes)} routes over 1 mm written to {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
