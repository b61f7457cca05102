#!/usr/bin/env python3
"""Check a hand-off abstract against the final layout.

Usage: check_handoff_lef.py --def DEF --lef LEF --supplies NET... --free-track LAYER OFFSET PITCH CLEARANCE
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

EPSILON = 0.0005


def read_def(path):
    """Die area, units and pins (name -> list of (layer, box)) of a DEF."""
    units, die, pins = 1000.0, None, defaultdict(list)
    name, layer_boxes, in_pins = None, [], False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    name, layer_boxes = words[1], []
                if "LAYER" in words:
                    index = words.index("LAYER")
                    numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[index + 2:]))]
                    layer_boxes.append((words[index + 1], numbers[:4]))
                for keyword in ("FIXED", "PLACED", "COVER"):
                    if keyword in words:
                        index = words.index(keyword)
                        x, y = int(words[index + 2]), int(words[index + 3])
                        orientation = words[index + 5]
                        if orientation != "N":
                            raise ValueError(f"pin {name}: orientation {orientation} is not handled")
                        for layer, (x0, y0, x1, y1) in layer_boxes:
                            pins[name].append((layer, tuple(value / units for value in (x + x0, y + y0, x + x1, y + y1))))
                        layer_boxes = []
    if die is None:
        raise ValueError(f"no DIEAREA in {path}")
    return die, pins


def read_lef(path):
    """Size, pins (name -> list of (layer, box)) and obstructions (layer -> boxes) of a one-macro LEF."""
    size, pins, obstructions = None, defaultdict(list), defaultdict(list)
    section, layer = None, None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, layer = ("pin", words[1]), None
            elif words[0] == "OBS":
                section, layer = ("obs", None), None
            elif words[0] == "END" and section and len(words) == 2 and words[1] == section[1]:
                section = None
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                box = tuple(float(value) for value in words[1:5])
                if section[0] == "pin":
                    pins[section[1]].append((layer, box))
                else:
                    obstructions[layer].append(box)
            elif words[0] == "END" and section and section[0] == "obs" and len(words) == 1:
                section = None
    if size is None:
        raise ValueError(f"no SIZE in {path}")
    return size, pins, obstructions


def same(first, second):
    return all(abs(a - b) < EPSILON for a, b in zip(first, second))


def overlaps(first, second):
    return first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and \
        first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON


def side(box, die):
    x0, y0, x1, y1 = box
    if abs(x0 - die[0]) < EPSILON:
        return "west"
    if abs(x1 - die[2]) < EPSILON:
        return "east"
    if abs(y0 - die[1]) < EPSILON:
        return "south"
    if abs(y1 - die[3]) < EPSILON:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--free-track", nargs=4, required=True, metavar=("LAYER", "OFFSET", "PITCH", "CLEARANCE"))
    arguments = parser.parse_args()

    print(f"abstract check: reading {arguments.def_file}")
    die, layout_pins = read_def(arguments.def_file)
    print(f"abstract check: reading {arguments.lef}")
    size, lef_pins, obstructions = read_lef(arguments.lef)
    faults = []

    # outline
    if not same(size, (die[2] - die[0], die[3] - die[1])):
        faults.append(f"size {size} differs from the die {die}")

    # signal pins as placed
    sides = Counter()
    for name, shapes in sorted(layout_pins.items()):
        if name in arguments.supplies:
            continue
        for layer, box in shapes:
            if not any(layer == other_layer and same(box, other_box) for other_layer, other_box in lef_pins.get(name, [])):
                faults.append(f"pin {name}: {layer} {box} of the layout is not in the abstract")
            sides[(side(box, die), layer)] += 1
    extra = set(lef_pins) - set(layout_pins)
    if extra:
        faults.append(f"pins of the abstract that the layout lacks: {', '.join(sorted(extra)[:10])}")

    # supply pins: every pad on M9, and M8 under each
    for net in arguments.supplies:
        pads = layout_pins.get(net, [])
        if not pads:
            faults.append(f"the layout has no pads of {net}")
        shapes = lef_pins.get(net, [])
        missing = [box for layer, box in pads if not any(layer == other_layer and same(box, other) for other_layer, other in shapes)]
        bare = [box for layer, box in pads if not any(
            other_layer == "M8" and same((box[0], box[2]), (other[0], other[2])) for other_layer, other in shapes)]
        if missing:
            faults.append(f"{net}: {len(missing)} of {len(pads)} pads missing from the abstract, first at {missing[0]}")
        if bare:
            faults.append(f"{net}: {len(bare)} of {len(pads)} pads without an M8 pin on their strap, first at {bare[0]}")
        layers = Counter(layer for layer, box in shapes)
        print(f"abstract check: {net}: {len(pads)} pads in the layout, abstract pins {dict(sorted(layers.items()))}")

    # free tracks open
    layer, offset, pitch, clearance = arguments.free_track[0], *map(float, arguments.free_track[1:])
    if not obstructions.get(layer):
        faults.append(f"no {layer} obstruction in the abstract")
    blocked, tracks = 0, 0
    track = offset
    while track < size[0]:
        tracks += 1
        lane = (track - clearance, 0.0, track + clearance, size[1])
        if any(overlaps(lane, box) for box in obstructions.get(layer, [])):
            blocked += 1
        track += pitch
    if blocked:
        faults.append(f"{blocked} of {tracks} free {layer} tracks are obstructed")

    print("abstract check: signal pins by side and layer: " +
          ", ".join(f"{where} {layer} {count}" for (where, layer), count in sorted(sides.items())))
    print(f"abstract check: {tracks} free {layer} tracks, {blocked} obstructed")
    for fault in faults[:20]:
        print(f"abstract check: {fault}")
    if faults:
        print(f"abstract check: FAIL, {len(faults)} faults")
        return 1
    print("abstract check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
