#!/usr/bin/env python3
"""Content stamp of a stage's inputs.

Usage: stamp.py STAMP FILE... [-- WORD...]
"""

import hashlib
import sys
from pathlib import Path


def main(arguments):
    if not arguments:
        print(__doc__, file=sys.stderr)
        return 2
    stamp = Path(arguments[0])
    rest = arguments[1:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        rest, words = rest[:cut], rest[cut + 1:]

    digest = hashlib.sha256()
    for name in sorted(set(rest)):
        path = Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for word in words:
        digest.update(word.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    # Leave an unchanged stamp untouched, so that make redoes a stage only when what it reads has changed.
    if stamp.is_file() and stamp.read_text() == line:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
