#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def keepout_box(def_path):
    """The placement blockage of the routed top, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    boxes = re.findall(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    if not units or len(boxes) != 1:
        sys.exit(f"{def_path}: expected one placement blockage, found {len(boxes)}")
    scale = float(units.group(1))
    return [int(value) / scale for value in boxes[0]]


def cut(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    if hx0 >= hx1 or hy0 >= hy1:
        return [rect]
    parts = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    parser = argparse.ArgumentParser(description="Opens the monitor keep-out in the obstructions of the top's LEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--open", nargs="+", required=True, help="layers left free over the keep-out")
    args = parser.parse_args()

    hole = keepout_box(args.def_path)
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    result = []
    in_obs = False
    layer = None
    opened = set()
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        match = RECT.match(line) if in_obs and layer in args.open else None
        if match:
            rect = tuple(float(value) for value in match.groups()[1:])
            for part in cut(rect, hole):
                result.append(f"{match.group(1)}RECT  {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;\n")
            opened.add(layer)
            continue
        result.append(line)
    missing = sorted(set(args.open) - opened)
    if missing:
        sys.exit(f"{args.lef}: no obstruction found on {missing}")
    Path(args.lef).write_text("".join(result))
    print(f"opened {hole} on {len(opened)} layers of {args.lef}")


if __name__ == "__main__":
    main()
