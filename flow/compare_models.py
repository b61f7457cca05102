#!/usr/bin/env python3
"""Timing model against flat timing, port by port.

Usage: compare_models.py --lib CORNER=FILE... --flat FILE... --load FF --out CSV
"""

import argparse
import csv
import re
import sys
from bisect import bisect_right
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    """Liberty groups as (kind, arguments, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                value = stream[position + 1].strip('"')
                position += 2
                if stream[position] == ";":
                    position += 1
                attributes[name] = value
                continue
            if stream[position] != "(":
                raise ValueError(f"unexpected {stream[position]!r} after {name}")
            position += 1
            values = []
            while stream[position] != ")":
                if stream[position] != ",":
                    values.append(stream[position].strip('"'))
                position += 1
            position += 1
            if stream[position] == "{":
                position += 1
                children.append(group(name, values))
            else:
                attributes.setdefault(name, values)
            if stream[position] == ";":
                position += 1
        position += 1
        return kind, arguments, attributes, children

    while stream[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, point):
    """Index and weight of the pair of breakpoints around point, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, templates, conditions):
    kind, arguments, attributes, children = table
    name = arguments[0] if arguments else "scalar"
    values = numbers(attributes["values"])
    if name == "scalar":
        return values[0]
    template = templates[name]
    axes, points = [], []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        axes.append(numbers(attributes.get(f"index_{number}", template[f"index_{number}"])))
        points.append(conditions[variable])
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], points[0])
        return values[low] + weight * (values[high] - values[low])
    columns = len(axes[1])
    row_low, row_high, row_weight = interpolate(axes[0], points[0])
    column_low, column_high, column_weight = interpolate(axes[1], points[1])

    def along_row(row):
        first, second = values[row * columns + column_low], values[row * columns + column_high]
        return first + column_weight * (second - first)

    return along_row(row_low) + row_weight * (along_row(row_high) - along_row(row_low))


def walk(node):
    yield node
    for child in node[3]:
        yield from walk(child)


class Model:
    def __init__(self, path):
        library = parse(Path(path).read_text())
        self.templates = {}
        self.pins = {}
        for node in walk(library):
            kind, arguments, attributes, children = node
            if kind == "lu_table_template":
                template = {key: value for key, value in attributes.items() if key.startswith("variable_")}
                for key in ("index_1", "index_2"):
                    if key in attributes:
                        template[key] = attributes[key]
                self.templates[arguments[0]] = template
            elif kind == "pin":
                self.pins[arguments[0]] = node

    def figure(self, port, clock, figure, load):
        if port not in self.pins:
            raise KeyError(f"no pin {port}")
        conditions = {
            "input_net_transition": 0.0,
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "total_output_net_capacitance": load,
        }
        wanted = {
            "setup": ("setup_rising", None, ("rise_constraint", "fall_constraint"), max),
            "hold": ("hold_rising", None, ("rise_constraint", "fall_constraint"), max),
            "clock_to_output_max": ("rising_edge", False, ("cell_rise", "cell_fall"), max),
            "clock_to_output_min": ("rising_edge", True, ("cell_rise", "cell_fall"), min),
        }[figure]
        timing_type, early, tables, pick = wanted
        found = []
        for kind, arguments, attributes, children in self.pins[port][3]:
            if kind != "timing" or attributes.get("related_pin") != clock:
                continue
            if attributes.get("timing_type") != timing_type:
                continue
            if early is not None and ("sdf_cond" in attributes) != early:
                continue
            for table in children:
                if table[0] in tables:
                    found.append(lookup(table, self.templates, conditions))
        if not found:
            raise KeyError(f"no {timing_type} arc of {port} from {clock}")
        return pick(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE of the timing model")
    parser.add_argument("--flat", action="append", required=True, help="flat port timing table of one corner")
    parser.add_argument("--load", type=float, required=True, help="output load of both, in fF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    models = {}
    for item in arguments.lib:
        corner, _, path = item.partition("=")
        print(f"compare models: reading {path}")
        models[corner] = Model(path)

    rows = []
    for path in arguments.flat:
        with open(path, newline="") as table:
            for flat in csv.DictReader(table):
                corner = flat["corner"]
                if corner not in models:
                    print(f"compare models: FAIL, no model of the {corner} corner")
                    return 1
                try:
                    model = models[corner].figure(flat["port"], flat["clock"], flat["figure"], arguments.load)
                except KeyError as error:
                    print(f"compare models: FAIL, {corner} model: {error.args[0]}")
                    return 1
                flat_value = float(flat["flat_ps"])
                nominal = float(flat["flat_nominal_ps"])
                rows.append([corner, flat["port"], flat["clock"], flat["figure"], f"{model:.1f}",
                             f"{flat_value:.1f}", f"{model - flat_value:.1f}", f"{nominal:.1f}", f"{model - nominal:.1f}"])
    if not rows:
        print("compare models: FAIL, no flat figures")
        return 1

    with open(arguments.out, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["corner", "port", "clock", "figure", "model_ps", "flat_ps", "model_minus_flat_ps",
                         "flat_nominal_ps", "model_minus_nominal_ps"])
        writer.writerows(rows)
    for corner in models:
        differences = [float(row[6]) for row in rows if row[0] == corner]
        nominal = [float(row[8]) for row in rows if row[0] == corner]
        if differences:
            print(f"compare models: {corner}: {len(differences)} figures, largest difference "
                  f"{max(differences, key=abs):+.1f} ps to flat timing as constrained, "
                  f"{max(nominal, key=abs):+.1f} ps to flat timing without derates and uncertainty")
    print(f"compare models: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
