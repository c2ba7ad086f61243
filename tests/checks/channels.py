#!/usr/bin/env python3
import argparse
import sys

from layout_view import box, is_physical, read_def, read_lef_sizes, row_boxes

MAX_PLAIN_UM = 12.0

# A channel holds logic when its cells cover at least half the share that the
# level's logic covers of its rows on average. Taps, fill and decap do not
# count, and a channel without rows holds none.
LOGIC_SHARE_OF_MEAN = 0.5


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def free_spans(low, high, across, others, vertical):
    """Parts of the span [low, high] along a gap that no other obstacle crosses."""
    blocked = []
    for other in others:
        if vertical:
            if other[1] < across[1] and other[3] > across[0]:
                blocked.append((other[0], other[2]))
        elif other[0] < across[1] and other[2] > across[0]:
            blocked.append((other[1], other[3]))
    spans = []
    start = low
    for begin, finish in sorted(blocked):
        if begin > start:
            spans.append((start, min(begin, high)))
        start = max(start, finish)
        if start >= high:
            break
    if start < high:
        spans.append((start, high))
    return [(begin, finish) for begin, finish in spans if finish > begin]


def channels(obstacles):
    """Gaps between two obstacles that face each other with nothing between them.

    A channel's width is its narrow side. Where other obstacles cut the facing
    edges short, the stretch between them can be narrower than the gap.
    """
    found = []
    for first_name, first in obstacles.items():
        for second_name, second in obstacles.items():
            if first_name == second_name:
                continue
            others = [outline for name, outline in obstacles.items() if name not in (first_name, second_name)]

            # side by side
            low, high = max(first[1], second[1]), min(first[3], second[3])
            if second[0] > first[2] and high > low:
                for begin, finish in free_spans(low, high, (first[2], second[0]), others, False):
                    width = min(second[0] - first[2], finish - begin)
                    found.append((first_name, second_name, (first[2], begin, second[0], finish), width))

            # one above the other
            low, high = max(first[0], second[0]), min(first[2], second[2])
            if second[1] > first[3] and high > low:
                for begin, finish in free_spans(low, high, (first[3], second[1]), others, True):
                    width = min(second[1] - first[3], finish - begin)
                    found.append((first_name, second_name, (begin, first[3], finish, second[1]), width))
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks that plain channels between macros and between partitions are at most 12 um wide.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF of one level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, memory and partition LEFs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.layout)
    missing = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    if missing:
        print(f"FAIL  {args.level}: masters without a LEF, such as {missing[:3]}")
        return 1

    # OBSTACLES
    # Macros and partitions, and placement blockages such as the monitor's keep-out
    obstacles = {}
    cells = []
    for component in layout["components"]:
        if component["location"] is None:
            print(f"FAIL  {args.level}: {component['name']} is not placed")
            return 1
        outline = box(component, sizes)
        if sizes[component["master"]]["class"] == "BLOCK":
            obstacles[component["name"]] = outline
        elif not is_physical(component["master"]):
            cells.append(outline)
    for index, blockage in enumerate(layout["blockages"]):
        obstacles[f"blockage {index}"] = blockage
    if len(obstacles) < 2:
        print(f"FAIL  {args.level}: {len(obstacles)} macros or partitions, so no channel can be judged")
        return 1

    # MEAN DENSITY
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in row_boxes(layout["rows"], sizes))
    if row_area <= 0 or not cells:
        print(f"FAIL  {args.level}: no rows or no logic cells")
        return 1
    mean = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells) / row_area
    print(f"{args.level}: logic covers {100 * mean:.1f}% of the rows, a channel holds logic from {100 * LOGIC_SHARE_OF_MEAN * mean:.1f}%")

    # CHANNELS
    faults = 0
    found = channels(obstacles)
    for first, second, gap, width in found:
        area = (gap[2] - gap[0]) * (gap[3] - gap[1])
        share = sum(overlap_area(gap, cell) for cell in cells) / area
        plain = share < LOGIC_SHARE_OF_MEAN * mean
        verdict = "plain" if plain else "logic"
        line = f"{first} | {second}: {width:.2f} um, {100 * share:.1f}% cells, {verdict}"
        if plain and width > MAX_PLAIN_UM:
            print(f"FAIL  {args.level}: {line}, above {MAX_PLAIN_UM:.0f} um")
            faults += 1
        elif args.verbose:
            print(f"pass  {args.level}: {line}")
    print(f"{args.level}: {len(found)} channels, {faults} plain channels above {MAX_PLAIN_UM:.0f} um")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
