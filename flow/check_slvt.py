#!/usr/bin/env python3
"""SLVT share of a level.

Usage: check_slvt.py LEVEL NETLIST.v|LAYOUT.def [--limit PERCENT]

The share is taken over the kit's standard cells, with tap, fill and decap cells left out. The check
fails (exit 1) when the share is over the limit, and also when the file is missing, holds no cells or
has a statement that it can't read. Run it with --limit 0 on any level to see it fail.
"""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 28.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """Masters of every instance, with submodules of the file expanded."""
    text = strip_comments(Path(path).read_text())
    modules = {}
    module = None
    for number, statement in enumerate(text.split(";"), 1):
        words = statement.split()
        while words and words[0] == "endmodule":
            module = None
            words = words[1:]
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = words[1].split("(")[0]
            modules[module] = []
        elif module is None:
            raise Unreadable(f"statement {number} lies outside a module: {' '.join(words)[:80]}")
        elif head in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        else:
            match = re.match(rf"\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\(", statement, re.S)
            if not match:
                raise Unreadable(f"statement {number} in module {module}: {' '.join(words)[:80]}")
            modules[module].append(match.group(1))
    if not modules:
        raise Unreadable("no module")

    # count from the top, the module that no other module instantiates
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {tops}")

    def expand(name, depth=0):
        if depth > 64:
            raise Unreadable(f"module {name} instantiates itself")
        masters = []
        for master in modules[name]:
            masters += expand(master, depth + 1) if master in modules else [master]
        return masters

    return expand(tops[0])


def read_def(path):
    """Masters of the COMPONENTS section."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    masters = []
    for number, entry in enumerate(section.group(2).split(";")[:-1], 1):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"component {number}: {' '.join(words)[:80]}")
        masters.append(words[2])
    declared = int(section.group(1))
    if declared != len(masters):
        raise Unreadable(f"COMPONENTS declares {declared} entries, the section holds {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level")
    parser.add_argument("level")
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    path = Path(arguments.layout)
    print(f"check_slvt: {arguments.level}: reading {path}", flush=True)
    try:
        if not path.is_file():
            raise Unreadable("no such file")
        masters = read_def(path) if path.suffix == ".def" else read_netlist(path)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"check_slvt: {arguments.level}: FAIL, can't read {path}: {error}")
        return 1

    cells = [master for master in masters if KIT_CELL.search(master) and not master.startswith(PHYSICAL_ONLY)]
    if not cells:
        print(f"check_slvt: {arguments.level}: FAIL, no standard cells in {path}")
        return 1
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"check_slvt: {arguments.level}: {verdict}, {slvt} of {len(cells)} cells are SLVT "
          f"({share:.1f}%, limit {arguments.limit:g}%)")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
