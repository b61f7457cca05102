#!/usr/bin/env python3
"""Floorplan and scan check of a placed level.

Usage: check_floorplan.py LEVEL DEF LEF...
"""

import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 0.62
PLACED_UTILIZATION = (0.60, 0.72)
TOP_LAYER = {"merge_slice": "M6", "assembler": "M6", "harderwijk": "M7"}
SENSOR_HALO = 5.0
# The floorplan moves the sensor along x until no pin faces an M5 strap pair, by less than half the 5.4 um pitch.
SENSOR_CENTRE_TOLERANCE = 2.7
MAX_CHANNEL = 12.0
SCAN_CHAINS = 16
SLVT_SHARE = 0.28
REPEATERS = ("BUF", "INV", "HB")
QUARTER_TURNS = {"W", "E", "FW", "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.count += 1


def read_settings(path):
    """Plain 'set name value' lines of a flow settings file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                sizes.setdefault("__blocks__", set()).add(name)
    return sizes


def read_def(path):
    """Die, components, pins, blockages and net connections of a DEF."""
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "layer_blockages": [], "placement_blockages": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            box = tuple(int(value) / units for value in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                design["layer_blockages"].append((layer.group(1), box))
            elif "PLACEMENT" in entry:
                design["placement_blockages"].append(box)

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def overlaps(a, b, margin=1e-4):
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


def component_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in QUARTER_TURNS:
        width, height = height, width
    return (x, y, x + width, y + height)


def side_of(at, die, tolerance=0.5):
    x, y = at
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def expected_side(level, name, design, sizes):
    base = re.sub(r"\[\d+\]$", "", name)
    bit = re.search(r"\[(\d+)\]$", name)
    bit = int(bit.group(1)) if bit else 0
    if base.startswith("pa_"):
        return "west"
    if base.startswith("pb_"):
        return "east"
    if level == "merge_slice":
        return "south"
    if level == "assembler":
        if base.startswith("eg_"):
            return "north"
        widths = {"rel_data": 256, "rel_seq": 16, "rel_flow": 8, "loss_flow": 8}
        if base.startswith("rel_") or base.startswith("loss_"):
            stream = bit // widths.get(base, 1)
            return "north" if stream < 2 else "south"
        return "south"
    return "north" if base.startswith("eg_") else "south"


def main(arguments):
    if len(arguments) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    level, def_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    failures = Failures()
    print(f"checking {level} in {def_path}", flush=True)

    outline = read_settings("flow/lib/outline.tcl")
    settings = read_settings(f"flow/{level}/setup.tcl")
    sizes = read_lef_sizes(lef_paths)
    blocks = sizes.pop("__blocks__", set())
    design = read_def(def_path)
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    # flow settings
    top_layer = TOP_LAYER[level]
    layers = settings.get("signal_layers", "")
    failures.check("routing layers", layers.endswith("-" + top_layer), f"signal layers {layers}, top layer {top_layer}")
    if level != "harderwijk":
        utilization = float(settings.get("utilization", "0"))
        failures.check("utilization setting", abs(utilization - TARGET_UTILIZATION) < 1e-6, f"{utilization}")
        band = float(outline["die_width"]) - float(outline["strip_west"]) - float(outline["strip_east"])
        failures.check("band width", abs((die[2] - die[0]) - band) < 0.01, f"die {die[2] - die[0]:.3f} um, band {band:.3f} um")
    channel = float(outline["channel"])
    failures.check("channel width", channel <= MAX_CHANNEL, f"{channel} um")

    # placement and utilization
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in sizes})
    failures.check("cell sizes", not unknown, f"masters without a LEF size: {unknown[:5]}" if unknown else "all known")
    unplaced = [name for name, c in design["components"].items() if c[1] is None]
    failures.check("placement", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    if unknown or unplaced:
        return 1
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values())
    macros = {name: c for name, c in design["components"].items() if c[0] in blocks}
    if level != "harderwijk":
        low, high = PLACED_UTILIZATION
        share = used / die_area
        failures.check("utilization", low <= share <= high, f"{100 * share:.1f}% of the core, cells, taps and macros")

    # threshold voltage mix
    flavours = [c[0].rsplit("_", 1)[-1] for c in design["components"].values()
                if c[0].endswith(("_R", "_L", "_SL")) and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = flavours.count("SL") / max(1, len(flavours))
    failures.check("SLVT share", share <= SLVT_SHARE, f"{100 * share:.1f}% of {len(flavours)} cells")

    # macro orientation and overlaps
    turned = [f"{name} {c[3]}" for name, c in macros.items() if c[3] in QUARTER_TURNS]
    failures.check("macro orientation", not turned, f"{len(macros)} macros" + (f", turned: {turned[:3]}" if turned else ", none turned"))
    boxes = {name: component_box(c, sizes) for name, c in macros.items()}
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] - 1e-3 or box[1] < die[1] - 1e-3 or box[2] > die[2] + 1e-3 or box[3] > die[3] + 1e-3]
    failures.check("macro overlaps", not clashes and not outside, f"{len(clashes)} overlaps, {len(outside)} outside the die")

    # keep-outs
    if level == "assembler":
        sensors = [name for name, c in macros.items() if c[0] == "thermal_sensor"]
        failures.check("sensor", len(sensors) == 1, f"{len(sensors)} sensor instances")
        if len(sensors) == 1:
            box = boxes[sensors[0]]
            halo = (box[0] - SENSOR_HALO, box[1] - SENSOR_HALO, box[2] + SENSOR_HALO, box[3] + SENSOR_HALO)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
            off = max(abs(centre[0] - middle[0]), abs(centre[1] - middle[1]))
            failures.check("sensor at centre", off < SENSOR_CENTRE_TOLERANCE, f"{off:.2f} um from the partition's centre")
            intruders = [name for name, c in design["components"].items()
                         if name not in macros and overlaps(component_box(c, sizes), halo)]
            failures.check("sensor halo", not intruders, f"{len(intruders)} cells in the halo" + (f", such as {intruders[0]}" if intruders else ""))
            covered = set()
            for layer, block in design["layer_blockages"]:
                if overlaps(block, halo) and not overlaps(block, box):
                    covered.add(layer)
            missing = [layer for layer in ("M1", "M2", "M3", "M4", "M5", "M6") if layer not in covered]
            failures.check("halo routing blockages", not missing, f"missing on {missing}" if missing else "M1 to M6")
    if level == "harderwijk":
        bands = sorted(boxes[name] for name in macros)
        gaps = [round(b[1] - a[3], 3) for a, b in zip(bands, bands[1:])]
        failures.check("top channels", all(0 < gap <= MAX_CHANNEL for gap in gaps), f"gaps between bands {gaps} um")
        orients = {name: c[3] for name, c in macros.items()}
        wanted = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FS", "u_slice3": "FS", "u_assembler": "N"}
        wrong = [f"{name} {orients.get(name)}" for name, orient in wanted.items() if orients.get(name) != orient]
        failures.check("band orientation", not wrong, "slices 2 and 3 mirrored, the rest upright" if not wrong else f"{wrong}")
        width = die[2] - die[0]
        height = die[3] - die[1]
        failures.check("outline", 1.0 <= height / width <= 1.2, f"{width:.1f} x {height:.1f} um, aspect {height / width:.3f}")

    # pins
    wrong_side = []
    too_high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        side = side_of(pin["at"], die)
        want = expected_side(level, name, design, sizes)
        if side != want:
            wrong_side.append(f"{name} {side}, not {want}")
        if pin["layer"] and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            too_high.append(f"{name} {pin['layer']}")
    failures.check("pin sides", not wrong_side, f"{len(design['pins'])} pins" + (f", {len(wrong_side)} wrong: {wrong_side[:3]}" if wrong_side else ""))
    failures.check("pin layers", not too_high, f"all at {top_layer} or below" if not too_high else f"{too_high[:3]}")

    # scan chains
    flops = {name for name, c in design["components"].items() if c[0].startswith("SDF")}
    drives = {}
    loads = {}
    buffer_in = {}
    buffer_out = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = design["components"].get(component, ("",))[0]
            if pin == "QN":
                drives[component] = net
            if pin == "SI":
                loads.setdefault(net, []).append(component)
            if master.startswith(REPEATERS) and pin == "A":
                buffer_in.setdefault(net, []).append(component)
            if master.startswith(REPEATERS) and pin == "Y":
                buffer_out[component] = net
            # a partition's own chain passes the top's chain on from its scan_in to its scan_out
            bit = re.match(r"scan_(in|out)\[(\d+)\]$", pin)
            if master in blocks and bit:
                through = f"{component}/{bit.group(2)}"
                if bit.group(1) == "in":
                    buffer_in.setdefault(net, []).append(through)
                else:
                    buffer_out[through] = net

    def reach(net):
        """Scan inputs and nets that a net reaches through buffers, inverters and partitions' own chains."""
        found = []
        nets = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current is None or current in nets:
                continue
            nets.add(current)
            found.extend(flop for flop in loads.get(current, []) if flop not in seen)
            queue.extend(buffer_out.get(buffer) for buffer in buffer_in.get(current, []))
        return found, nets

    port_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_net[pin] = net
    seen = set()
    lengths = []
    broken = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        complete = False
        while net is not None:
            found, nets = reach(net)
            if len(found) == 1:
                seen.add(found[0])
                length += 1
                net = drives.get(found[0])
            else:
                complete = not found and end in nets and length > 0
                break
        if not complete:
            broken.append(chain)
        lengths.append(length)
    off_chain = len(flops - seen)
    detail = f"{len(flops)} scan flops, chains of {min(lengths)} to {max(lengths)}"
    if broken:
        detail += f", chains {broken} do not run from scan_in to scan_out"
    if off_chain:
        detail += f", {off_chain} flops on no chain"
    failures.check("scan chains", bool(flops) and not broken and not off_chain, detail)

    print(f"{failures.count} checks failed" if failures.count else "all checks passed", flush=True)
    return 1 if failures.count else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL  could not read the inputs: {error}", file=sys.stderr)
        sys.exit(1)
