#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = {"fill": re.compile(r"^FILLER"), "tap": re.compile(r"^TAPCELL"), "decap": re.compile(r"^DECAP")}


def count(def_path, macros):
    """Placed cells of one layout by kind."""
    found = {"cells": 0, "macros": 0, "fill": 0, "tap": 0, "decap": 0}
    inside = False
    declared = None
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if not match:
            continue
        master = match.group(2)
        kind = next((name for name, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind is None:
            kind = "macros" if any(re.fullmatch(pattern, master) for pattern in macros) else "cells"
        found[kind] += 1
    if declared is None or sum(found.values()) != declared:
        sys.exit(f"{def_path}: read {sum(found.values())} components of {declared}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Placed cells of each level without fill, taps and decaps.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "COPIES"))
    parser.add_argument("--macros", nargs="+", default=["fakeram.*", "fakeregfile.*", "cre_.*"])
    args = parser.parse_args()

    total = 0
    print("level\tcopies\tcells\tmacros\ttaps\tdecaps\tfill")
    for name, def_path, copies in args.level:
        found = count(def_path, args.macros)
        total += found["cells"] * int(copies)
        print(f"{name}\t{copies}\t{found['cells']}\t{found['macros']}\t{found['tap']}\t{found['decap']}\t{found['fill']}")
    print(f"total\t\t{total}")


if __name__ == "__main__":
    main()
