#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from layout_view import FLAVOUR, is_physical, read_def

LIMIT_PCT = 25.0


def count(path):
    """Logic cells of one level by flavour. Taps, fill, decap and blocks are left out."""
    flavours = Counter()
    blocks = 0
    physical = 0
    for component in read_def(path)["components"]:
        master = component["master"]
        match = FLAVOUR.search(master)
        if match is None:
            blocks += 1
        elif is_physical(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    return flavours, blocks, physical


def main():
    parser = argparse.ArgumentParser(description="Checks the SLVT share of the logic cells of each level against the limit.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF", help="a level's name and its placed or final DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share in percent")
    args = parser.parse_args()

    failed = 0
    print(f"{'level':8} {'cells':>8} {'rvt':>8} {'lvt':>8} {'slvt':>8} {'slvt%':>7}  {'blocks':>6} {'physical':>8}")
    for entry in args.levels:
        level, _, path = entry.partition("=")
        if not path:
            print(f"FAIL  {entry}: give LEVEL=DEF")
            failed += 1
            continue
        flavours, blocks, physical = count(path)
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL  {level}: no logic cells in {path}")
            failed += 1
            continue
        share = 100.0 * flavours["SL"] / cells
        print(f"{level:8} {cells:8} {flavours['R']:8} {flavours['L']:8} {flavours['SL']:8} {share:7.2f}  {blocks:6} {physical:8}")
        if share > args.limit:
            print(f"FAIL  {level}: SLVT is {share:.2f}% of {cells} cells, above {args.limit:.0f}%")
            failed += 1
    print(f"slvt: {len(args.levels) - failed} levels passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
