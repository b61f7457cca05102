#!/usr/bin/env python3
# Sensor rail drop check

import argparse
import csv
import math
import os
import re
import sys

NAME = "sensor rail drop"
COLUMNS = ("Voltage", "X location", "Y location")


def report(message):
    print(f"{NAME}: {message}", flush=True)


def read_map(path):
    """Return the rows of one voltage map, each with its voltage as a number."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        for number, row in enumerate(reader, 2):
            try:
                row["volts"] = float(row["Voltage"])
                row["x"] = float(row["X location"])
                row["y"] = float(row["Y location"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read the row {row}")
            if not math.isfinite(row["volts"]):
                raise ValueError(f"{path}:{number}: voltage {row['Voltage']}")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no node")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--maps", required=True, help="folder of the sign-off run's NET.voltage.csv files")
    parser.add_argument("--power", required=True, help="the rail's power net")
    parser.add_argument("--ground", required=True, help="the rail's ground net")
    parser.add_argument("--volts", type=float, required=True, help="the rail's supply")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--sensor", default="u_sensor", help="the sensor's instance")
    arguments = parser.parse_args()

    results = []
    try:
        for net, nominal in ((arguments.power, arguments.volts), (arguments.ground, 0.0)):
            path = os.path.join(arguments.maps, re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
            rows = read_map(path)
            worst = max(rows, key=lambda row: abs(row["volts"] - nominal))
            drop = abs(worst["volts"] - nominal)
            sensor = [row for row in rows if row.get("Instance", "").replace("\\", "") == arguments.sensor]
            if not sensor:
                raise ValueError(f"the map of {net} has no node at {arguments.sensor}'s pins")
            report(f"{net}: worst of {len(rows)} load pins {1e3 * drop:.3f} mV ({100 * drop / arguments.volts:.3f}%) "
                   f"at {worst.get('Instance', '')} {worst.get('Terminal', '')} ({worst['x']:g}, {worst['y']:g}) um")
            results.append((net, 100 * drop / arguments.volts))
    except ValueError as error:
        report(f"FAIL {error}")
        return 1

    # Each net is held to the limit alone, as the sign-off command holds every net of a level.
    total = sum(share for _, share in results)
    report(f"both nets together take {total:.3f}% of the {arguments.volts} V across the sensor")
    over = [f"{net} {share:.3f}%" for net, share in results if share > arguments.limit_pct]
    if over:
        report(f"FAIL over the {arguments.limit_pct}% share of the assembler: {', '.join(over)}")
        return 1
    report(f"PASS {', '.join(f'{net} {share:.3f}%' for net, share in results)}, "
           f"within the {arguments.limit_pct}% share of the assembler")
    return 0


if __name__ == "__main__":
    sys.exit(main())
