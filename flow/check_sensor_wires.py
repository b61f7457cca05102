#!/usr/bin/env python3
# Sensor keep-out check

import argparse
import re
import sys
import time

LOWEST_FREE_LAYER = "M8"


class LayoutError(Exception):
    pass


def report(name, message):
    print(f"{name}: {message}", flush=True)


def read_tech_lef(path):
    """Return the metal order, each routing layer's width and direction, and the vias' shapes, in microns."""
    layers = []
    widths = {}
    directions = {}
    vias = {}
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        layers.append(name)
        if re.search(r"^\s*TYPE ROUTING", body, re.MULTILINE):
            widths[name] = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.MULTILINE).group(1))
            directions[name] = re.search(r"^\s*DIRECTION (\w+)", body, re.MULTILINE).group(1)
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        vias[name] = shapes
    if not widths:
        raise LayoutError(f"{path} has no routing layer")
    return layers, widths, directions, vias


def read_macro_size(path, macro):
    with open(path) as lef:
        match = re.search(rf"^MACRO {macro}\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.MULTILINE | re.DOTALL)
    if match is None:
        raise LayoutError(f"{path} has no size for macro {macro}")
    return float(match.group(1)), float(match.group(2))


def def_statements(path, sections):
    """Yield (section, line, tokens) for each statement of the named DEF sections, and the header lines."""
    section = None
    tokens = []
    start = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None:
                if words[0] == "END" and len(words) == 2 and words[1] in sections:
                    raise LayoutError(f"{path}:{number}: END {words[1]} without its start")
                if words[0] in sections:
                    section = words[0]
                    continue
                yield None, number, words
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise LayoutError(f"{path}:{start}: statement without its ';' in {section}")
                section = None
                continue
            if not tokens:
                start = number
            for word in words:
                if word == ";":
                    yield section, start, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no END")


def read_def(path, name):
    """Return the DEF's units, die, components, vias and signal nets with their connections and wire shapes."""
    report(name, f"reading {path}")
    started = time.time()
    layout = {"units": None, "die": None, "tracks": [], "components": {}, "vias": {}, "rules": {}, "pins": [],
              "nets": {}}
    for section, line, tokens in def_statements(path, ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS", "PINS",
                                                         "BLOCKAGES", "NONDEFAULTRULES", "GROUPS", "REGIONS",
                                                         "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS")):
        try:
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                    if len(numbers) != 4:
                        raise ValueError("die area is not a rectangle")
                    layout["die"] = numbers
                elif tokens[0] == "TRACKS":
                    if tokens[2:7:2] != ["DO", "STEP", "LAYER"] and tokens[3:8:2] != ["DO", "STEP", "LAYER"]:
                        raise ValueError("tracks")
                    layout["tracks"].append((tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6]), tokens[8:]))
            elif section == "COMPONENTS":
                if tokens[0] != "-":
                    continue
                placed = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
                if placed:
                    index = placed[0]
                    layout["components"][tokens[1]] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]),
                                                       tokens[index + 5])
            elif section == "VIAS":
                layout["vias"][tokens[1]] = read_via(tokens)
            elif section == "NONDEFAULTRULES":
                widths = {}
                for index, token in enumerate(tokens):
                    if token == "LAYER" and tokens[index + 2] == "WIDTH":
                        widths[tokens[index + 1]] = int(tokens[index + 3])
                layout["rules"][tokens[1]] = widths
            elif section == "PINS":
                read_pin(tokens, layout["pins"])
            elif section == "NETS":
                read_net(tokens, layout["nets"])
        except (ValueError, IndexError, KeyError) as error:
            raise LayoutError(f"{path}:{line}: cannot parse {section or 'header'} statement "
                              f"'{' '.join(tokens[:10])}' ({error})")
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path} has no units or die area")
    report(name, f"read {len(layout['components'])} components and {len(layout['nets'])} signal nets "
                 f"in {time.time() - started:.1f} s")
    return layout


def read_via(tokens):
    """Return the shapes of one DEF via, drawn rectangles or a cut array of a via rule, as (layer, x0, y0, x1, y1)."""
    shapes = []
    values = {}
    for index, token in enumerate(tokens):
        if token == "RECT":
            shapes.append((tokens[index + 1], int(tokens[index + 3]), int(tokens[index + 4]),
                           int(tokens[index + 7]), int(tokens[index + 8])))
        elif token in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            values[token] = [int(value) for value in tokens[index + 1:index + 3]]
        elif token == "ENCLOSURE":
            values[token] = [int(value) for value in tokens[index + 1:index + 5]]
        elif token == "LAYERS":
            values[token] = tokens[index + 1:index + 4]
        elif token in ("OFFSET", "PATTERN"):
            raise ValueError(f"via {token.lower()} is not handled")
    if "LAYERS" in values:
        rows, columns = values.get("ROWCOL", [1, 1])
        spacing = values.get("CUTSPACING", [0, 0])
        width = columns * values["CUTSIZE"][0] + (columns - 1) * spacing[0]
        height = rows * values["CUTSIZE"][1] + (rows - 1) * spacing[1]
        x, y = values.get("ORIGIN", [0, 0])
        bottom, cut, top = values["LAYERS"]
        enclosure = values.get("ENCLOSURE", [0, 0, 0, 0])
        for layer, (extra_x, extra_y) in ((bottom, enclosure[0:2]), (cut, (0, 0)), (top, enclosure[2:4])):
            shapes.append((layer, x - width // 2 - extra_x, y - height // 2 - extra_y,
                           x + width // 2 + extra_x, y + height // 2 + extra_y))
    return shapes


def turn_box(box, orientation):
    """Turn a port shape about its port's origin."""
    x0, y0, x1, y1 = box
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
              "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0)}
    if orientation not in turned:
        raise ValueError(f"port orientation {orientation}")
    return turned[orientation]


def read_pin(tokens, pins):
    """Add the shapes of one signal port as (port, net, layer, x0, y0, x1, y1)."""
    if tokens[0] != "-":
        raise ValueError("pin without '-'")
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return
    boxes = []
    for index, token in enumerate(tokens):
        if token == "LAYER":
            boxes.append((tokens[index + 1], *(int(tokens[index + offset]) for offset in (3, 4, 7, 8))))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, *box in boxes:
                x0, y0, x1, y1 = turn_box(box, orientation)
                pins.append((tokens[1], net, layer, x + x0, y + y0, x + x1, y + y1))
            boxes = []
    if boxes:
        raise ValueError("port shape without a place")


def read_net(tokens, nets):
    """Add one NETS statement: its pins, and its wires as (layer, x, y, x, y) centre lines or (via, x, y)."""
    if tokens[0] != "-":
        raise ValueError("net without '-'")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        if tokens[index + 3] != ")":
            raise ValueError("connection")
        index += 4
    use = "SIGNAL"
    rule = None
    wires = []
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise ValueError(f"unexpected '{token}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[index]
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wires(tokens, index, wires)
        elif keyword in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
            index += 1
        else:
            raise ValueError(f"net attribute '{keyword}'")
    if use in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
        nets[name] = {"pins": pins, "wires": wires, "rule": rule}


def read_wires(tokens, index, wires):
    layer = tokens[index]
    index += 1
    last = None
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError("point")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                wires.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("patch")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            wires.append(("RECT", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif re.fullmatch(r"[A-Za-z_][\w\-.\[\]]*", token) and last is not None:
            wires.append(("VIA", token, last[0], last[1]))
            index += 1
        else:
            raise ValueError(f"route token '{token}'")
    return index


def shapes(net, layout, tech, keep):
    """Yield (layer, x0, y0, x1, y1) of each metal or cut shape of a net on the layers in keep, in DEF units."""
    layers, widths, directions, lef_vias = tech
    units = layout["units"]
    for wire in net["wires"]:
        if wire[0] == "VIA":
            _, via, x, y = wire
            if via in layout["vias"]:
                for layer, x0, y0, x1, y1 in layout["vias"][via]:
                    if layer in keep:
                        yield layer, x + x0, y + y0, x + x1, y + y1
            elif via in lef_vias:
                for layer, x0, y0, x1, y1 in lef_vias[via]:
                    if layer in keep:
                        yield (layer, x + round(x0 * units), y + round(y0 * units),
                               x + round(x1 * units), y + round(y1 * units))
            else:
                raise LayoutError(f"net uses via {via}, which neither the DEF nor the LEF defines")
        elif wire[0] == "RECT":
            _, layer, x0, y0, x1, y1 = wire
            if layer in keep:
                yield layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
        else:
            layer, x0, y0, x1, y1 = wire
            if layer in keep:
                width = max(round(widths[layer] * units), layout["rules"].get(net["rule"], {}).get(layer, 0))
                half = width // 2 + width % 2
                yield layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half


def place_box(box, origin, orientation, size):
    """Map a box in a master's coordinates onto its instance's."""
    x0, y0, x1, y1 = box
    x, y = origin
    width, height = size
    if orientation == "N":
        return x + x0, y + y0, x + x1, y + y1
    if orientation == "FS":
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orientation == "S":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orientation == "FN":
        return x + width - x1, y + y0, x + width - x0, y + y1
    raise LayoutError(f"orientation {orientation} is not handled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--sensor", default="thermal_sensor", help="the sensor's master")
    parser.add_argument("--halo", type=float, required=True, help="halo around the sensor in um")
    parser.add_argument("--partition-def", help="routed DEF of the partition that holds the sensor, for the top")
    parser.add_argument("--partition", help="instance of that partition in the top")
    arguments = parser.parse_args()
    name = "sensor wires"
    started = time.time()

    try:
        tech = read_tech_lef(arguments.tech_lef)
        layers = tech[0]
        if LOWEST_FREE_LAYER not in layers:
            raise LayoutError(f"{arguments.tech_lef} has no layer {LOWEST_FREE_LAYER}")
        keep = set(layers[layers.index("M1"):layers.index(LOWEST_FREE_LAYER)])
        sensor_size = read_macro_size(arguments.sensor_lef, arguments.sensor)
        layout = read_def(arguments.layout, name)
        units = layout["units"]

        # Find the sensor, in the level itself or inside its partition.
        holder = read_def(arguments.partition_def, name) if arguments.partition_def else layout
        sensors = [(instance, place) for instance, place in holder["components"].items() if place[0] == arguments.sensor]
        if len(sensors) != 1:
            raise LayoutError(f"found {len(sensors)} instances of {arguments.sensor}, expected one")
        instance, (_, x, y, orientation) = sensors[0]
        box = place_box((0, 0, round(sensor_size[0] * holder["units"]), round(sensor_size[1] * holder["units"])),
                        (x, y), orientation, (0, 0))
        own_pins = {(instance, None)}
        if arguments.partition_def:
            if arguments.partition not in layout["components"]:
                raise LayoutError(f"{arguments.layout} has no instance {arguments.partition}")
            if holder["units"] != units:
                raise LayoutError("the two DEFs have different units")
            master, px, py, porientation = layout["components"][arguments.partition]
            die = holder["die"]
            box = place_box((box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]), (px, py),
                            porientation, (die[2] - die[0], die[3] - die[1]))
            # A partition port whose net inside runs straight to a sensor pin carries the sensor's own net.
            for net in holder["nets"].values():
                if any(pin_instance == instance for pin_instance, _ in net["pins"]):
                    for pin_instance, pin in net["pins"]:
                        if pin_instance == "PIN":
                            own_pins.add((arguments.partition, pin))
            instance = f"{arguments.partition}/{instance}"
        halo = round(arguments.halo * units)
        region = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        report(name, f"{instance} at ({box[0] / units:.3f}, {box[1] / units:.3f}) to "
                     f"({box[2] / units:.3f}, {box[3] / units:.3f}) um, keep-out with its {arguments.halo} um halo "
                     f"({region[0] / units:.3f}, {region[1] / units:.3f}) to ({region[2] / units:.3f}, "
                     f"{region[3] / units:.3f}) um, metal and cut layers M1 to {max(keep, key=layers.index)}")

        # signal shapes over the keep-out
        routed = 0
        exempt = 0
        inside = []
        for net_name, net in layout["nets"].items():
            if net["wires"]:
                routed += 1
            is_own = any((pin_instance, None) in own_pins or (pin_instance, pin) in own_pins
                         for pin_instance, pin in net["pins"])
            for layer, x0, y0, x1, y1 in shapes(net, layout, tech, keep):
                if x0 < region[2] and x1 > region[0] and y0 < region[3] and y1 > region[1]:
                    if is_own:
                        exempt += 1
                    else:
                        inside.append((net_name, layer, x0, y0, x1, y1))
        if routed == 0:
            raise LayoutError(f"{arguments.layout} has no routed signal net")
    except (LayoutError, OSError) as error:
        report(name, f"FAIL {error}")
        return 1

    report(name, f"{routed} routed signal nets, {exempt} shapes of the sensor's own nets in the keep-out")
    for net_name, layer, x0, y0, x1, y1 in inside[:20]:
        report(name, f"net {net_name} on {layer} at ({x0 / units:.3f}, {y0 / units:.3f}) to "
                     f"({x1 / units:.3f}, {y1 / units:.3f}) um")
    seconds = time.time() - started
    if inside:
        nets = len({entry[0] for entry in inside})
        report(name, f"FAIL {len(inside)} shapes of {nets} other signal nets below {LOWEST_FREE_LAYER} "
                     f"over the sensor or its halo ({seconds:.0f} s)")
        return 1
    report(name, f"PASS no other signal net below {LOWEST_FREE_LAYER} over the sensor or its halo ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
