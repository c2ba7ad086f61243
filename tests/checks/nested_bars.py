#!/usr/bin/env python3
import argparse
import sys

from layout_view import box, read_def, read_lef_sizes

# Markers may sit on a memory's outline
TOLERANCE_UM = 0.05


def read_markers(path, rules):
    """Markers of the given rules from the sign-off DRC list, a rule and a box a line."""
    markers = {rule: [] for rule in rules}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] in markers:
                markers[fields[0]].append(tuple(float(value) for value in fields[1:]))
    return markers


def nested_memories(top, partitions, sizes):
    """Outlines, in the top's frame, of the memories placed inside each partition."""
    outlines = []
    for component in read_def(top)["components"]:
        if component["master"] not in partitions:
            continue
        if component["orient"] != "N":
            raise ValueError(f"{component['name']} is placed {component['orient']}; only N is handled")
        x, y = component["location"]
        for inner in read_def(partitions[component["master"]])["components"]:
            if sizes.get(inner["master"], {}).get("class") != "BLOCK":
                continue
            left, bottom, right, top_edge = box(inner, sizes)
            outlines.append((component["name"], inner["name"], (x + left, y + bottom, x + right, y + top_edge)))
    return outlines


def inside(marker, outline):
    left, bottom, right, top = outline
    return (marker[0] >= left - TOLERANCE_UM and marker[1] >= bottom - TOLERANCE_UM
            and marker[2] <= right + TOLERANCE_UM and marker[3] <= top + TOLERANCE_UM)


def main():
    parser = argparse.ArgumentParser(
        description="Checks that every marker of the given rules lies inside a memory nested in a partition.")
    parser.add_argument("--markers", required=True, help="the sign-off DRC list of the top")
    parser.add_argument("--rule", action="append", required=True, help="a rule whose markers are judged")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER=DEF",
                        help="a partition's name and its final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the memories and the partitions")
    args = parser.parse_args()

    partitions = dict(entry.split("=", 1) for entry in args.partition)
    sizes = read_lef_sizes(args.lef)
    outlines = nested_memories(args.top, partitions, sizes)
    if not outlines:
        print(f"FAIL  no memory is nested in {', '.join(partitions)}")
        return 1

    markers = read_markers(args.markers, args.rule)
    total = 0
    outside = 0
    for rule, boxes in markers.items():
        stray = [marker for marker in boxes if not any(inside(marker, outline) for _, _, outline in outlines)]
        print(f"{rule}: {len(boxes)} markers, {len(outlines)} nested memories")
        for marker in stray[:10]:
            print(f"FAIL  {rule} at ({marker[0]:.3f}, {marker[1]:.3f}) lies outside every nested memory")
        total += len(boxes)
        outside += len(stray)
    if outside:
        print(f"nested bars: {outside} of {total} markers outside the nested memories")
        return 1
    print(f"nested bars: all {total} markers inside the nested memories")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
