# M9 GRID
# Upright straps 4 um wide at a 10 um pitch per net, from the top's grid.
VDD_FIRST_STRAP = 6.04
VSS_FIRST_STRAP = 11.04
STRAP_PITCH = 10.0
STRAP_SPAN = {"VDD": (4.54, 206.54), "VSS": (1.54, 203.54)}

# BUMPS
# Pads 16 um wide on a 40 um grid per net. The VSS grid is shifted by half a
# pitch both ways, so that no two pads touch. Each pad is centred on a strap
# of the other net and lies over two straps of its own.
BUMP_PITCH = 40.0
PAD = 16.0
POINTS_ALONG = 5


def pads(first_x, first_y, columns, rows):
    for row in range(rows):
        for column in range(columns):
            yield first_x + column * BUMP_PITCH, first_y + row * BUMP_PITCH


def points(name, pad_x, pad_y, first_strap):
    low, high = STRAP_SPAN[name]
    found = []
    strap = first_strap
    while strap <= pad_x + PAD / 2:
        if strap - 2.0 >= pad_x - PAD / 2 and strap + 2.0 <= pad_x + PAD / 2:
            for step in range(POINTS_ALONG):
                y = pad_y - PAD / 2 + step * PAD / (POINTS_ALONG - 1)
                point = (round(strap, 2), round(min(max(y, low), high), 2))
                if point not in found:
                    found.append(point)
        strap += STRAP_PITCH
    return found


def net_lines(name, first_strap, pad_list):
    lines = [f"sources.{name} = ["]
    rows = []
    for pad_x, pad_y in pad_list:
        pad_points = points(name, pad_x, pad_y, first_strap)
        straps = {x for x, _ in pad_points}
        if len(straps) != 2:
            raise SystemExit(f"{name} pad at ({pad_x}, {pad_y}) covers {len(straps)} straps")
        rows.append("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in pad_points))
    lines.append(",\n".join(rows))
    lines.append("]")
    return lines


def main():
    vdd = list(pads(VDD_FIRST_STRAP + 5.0, 20.0, 11, 5))
    vss = list(pads(VSS_FIRST_STRAP + 25.0, 40.0, 10, 5))
    print("\n".join(net_lines("VDD", VDD_FIRST_STRAP, vdd)))
    print("\n".join(net_lines("VSS", VSS_FIRST_STRAP, vss)))


if __name__ == "__main__":
    main()
