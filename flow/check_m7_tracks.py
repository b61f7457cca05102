#!/usr/bin/env python3
# Free M7 track check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_sensor_wires import LayoutError, read_def, read_tech_lef, report, shapes  # noqa: E402

LAYER = "M7"
NAME = "free M7 tracks"


def read_setting(path, name):
    with open(path) as settings:
        match = re.search(rf"^\s*set {name}\s+([-\d.]+)\s*$", settings.read(), re.MULTILINE)
    if match is None:
        raise LayoutError(f"{path} does not set {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, help="the top's flow settings, which set m7_pitch and m7_offset")
    arguments = parser.parse_args()
    started = time.time()

    try:
        tech = read_tech_lef(arguments.tech_lef)
        widths, directions = tech[1], tech[2]
        if directions.get(LAYER) != "VERTICAL":
            raise LayoutError(f"{LAYER} is not a vertical layer in {arguments.tech_lef}")
        pitch_um = read_setting(arguments.settings, "m7_pitch")
        offset_um = read_setting(arguments.settings, "m7_offset")
        layout = read_def(arguments.layout, NAME)
        units = layout["units"]
        pitch = round(pitch_um * units)
        offset = round(offset_um * units)
        period = 3 * pitch
        width = round(widths[LAYER] * units)

        # The free set is the one of the three track sets on the setting's grid that the DEF gives the router no
        # track on.
        used = set()
        for axis, start, count, step, layers in layout["tracks"]:
            if LAYER in layers and axis == "X":
                if step != period:
                    raise LayoutError(f"{LAYER} tracks from {start} step {step}, not three times the pitch {pitch}")
                used.add(start % period)
        grid = {(offset + index * pitch) % period for index in range(3)}
        if not used or not used <= grid:
            raise LayoutError(f"{LAYER} track starts {sorted(used)} are not on the setting's grid {sorted(grid)}")
        free = sorted(grid - used)
        if len(free) != 1:
            raise LayoutError(f"{len(free)} of three {LAYER} track sets are free, expected one")
        free = free[0]
        die = layout["die"]
        tracks = (die[2] - free) // period - (die[0] - free + period - 1) // period + 1
        report(NAME, f"pitch {pitch_um} um, free tracks at {free / units:.3f} um + k x {period / units:.3f} um, "
                     f"{tracks} in the die; used track sets at {', '.join(f'{start / units:.3f}' for start in sorted(used))} um")

        # shapes on a free track: a wire or port of width w on the track would overlap the shape
        def on_free_track(x0, x1):
            first = x0 - width // 2
            last = x1 + width // 2
            nearest = free + period * -(-(first + 1 - free) // period)
            return nearest < last

        blocked = []
        routed = 0
        total = 0
        for net_name, net in layout["nets"].items():
            if net["wires"]:
                routed += 1
            for layer, x0, y0, x1, y1 in shapes(net, layout, tech, {LAYER}):
                total += 1
                if on_free_track(x0, x1):
                    blocked.append((f"net {net_name}", x0, y0, x1, y1))
        for port, net_name, layer, x0, y0, x1, y1 in layout["pins"]:
            if layer == LAYER:
                total += 1
                if on_free_track(x0, x1):
                    blocked.append((f"port {port}", x0, y0, x1, y1))
        if routed == 0:
            raise LayoutError(f"{arguments.layout} has no routed signal net")
    except (LayoutError, OSError) as error:
        report(NAME, f"FAIL {error}")
        return 1

    report(NAME, f"{routed} routed signal nets, {total} signal shapes on {LAYER}")
    for what, x0, y0, x1, y1 in blocked[:20]:
        report(NAME, f"{what} at ({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f}) um")
    seconds = time.time() - started
    if blocked:
        report(NAME, f"FAIL {len(blocked)} of {total} signal shapes on {LAYER} lie on a free track ({seconds:.0f} s)")
        return 1
    report(NAME, f"PASS none of {total} signal shapes on {LAYER} lies on a free track ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
