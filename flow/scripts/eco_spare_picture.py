import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from placed_check import placed_size, read_lef  # noqa: E402

# MARKED SPARES AND NETS
# The spares that a metal-only change took are drawn over the patched
# block's stream, the free spares in a lighter shade. Nets routed again whole
# are drawn whole; of a net that only gained pins, only the wiring that the
# release's DEF does not hold is drawn. Marks are widened to a few pixels so
# that they show at the picture's scale, and the view paints later layers
# over earlier ones, so the taken spares come last.
parser = argparse.ArgumentParser(description="picture of a block patched on its spare cells")
parser.add_argument("--gds", required=True, help="the patched block's GDS")
parser.add_argument("--def", dest="def_file", required=True, help="the patched block's DEF")
parser.add_argument("--base-def", required=True, help="the released block's DEF")
parser.add_argument("--report", required=True, help="the change's report, with its gate, register and touched rows")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=700)
options = parser.parse_args()

MARKS = {"free": (255, 0), "gain": (255, 1), "full": (255, 2), "gate": (255, 3), "flop": (255, 4)}
COLOURS = {"free": 0xf2c4c4, "gain": 0x20a020, "full": 0xe07000, "gate": 0xe01010, "flop": 0x1040e0}
CONTEXT_LAYERS = (100, 235)
WIRE_PX = 2.5
CELL_PX = 6

# REPORT
used = {}
touched = {}
for line in open(options.report):
    fields = line.rstrip("\n").split("\t")
    if fields[0] in ("gate", "register"):
        used[fields[3]] = "flop" if fields[0] == "register" else "gate"
    elif fields[0] == "touched":
        touched[fields[1]] = fields[2]
if not used:
    raise SystemExit(f"{options.report} names no spare that the change took")


# DEF
def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise SystemExit(f"no {name} section")
    return found.group(1)


def wiring(statement):
    """Segments and vias of one net, as (layer, x0, y0, x1, y1) and (via, x, y)."""
    items = Counter()
    for keyword, body in re.findall(r"\+\s*(\w+)((?:(?!\+\s*[A-Z]).)*)", statement, re.S):
        if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        for element in re.split(r"\bNEW\b", body):
            tokens = element.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer, points, index = tokens[0], [], 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    if index > 0 and tokens[index - 1] == "RECT":
                        index = end + 1
                        continue
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = end + 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token in ("TAPER", "RECT", "VIRTUAL"):
                    index += 1
                else:
                    items[(token, *points[-1])] += 1
                    index += 1
            for start, end in zip(points, points[1:]):
                items[(layer, *min(start, end), *max(start, end))] += 1
    return items


def read_def(path, nets):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS"), re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    routes = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
        if name in nets:
            routes[name] = wiring(body)
    return units, components, routes


units, components, routes = read_def(options.def_file, touched)
_, _, base_routes = read_def(options.base_def, {net for net, kind in touched.items() if kind == "gain"})
missing = [name for name in list(used) + list(touched) if name not in components and name not in routes]
if missing:
    raise SystemExit(f"{len(missing)} names of the report are not in {options.def_file}: {missing[:3]}")


# A wire of the release that a new branch joins is split in two at the
# joint, so a segment counts as held where a released one on its layer
# covers it.
def held(item, released):
    if len(item) == 3:
        return item in released
    layer, x0, y0, x1, y1 = item
    return any(len(old) == 5 and old[0] == layer and (x0 == x1 == old[1] == old[3] or y0 == y1 == old[2] == old[4])
               and old[1] <= x0 and x1 <= old[3] and old[2] <= y0 and y1 <= old[4] for old in released)


# MARKS
lef = read_lef(options.lef)
layout = db.Layout()
layout.read(options.gds)
top = layout.top_cell()
die = top.dbbox()
um_per_px = die.width() / options.width
layers = {role: layout.layer(*spec) for role, spec in MARKS.items()}


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = placed_size(lef[master]["size"], orient)
    box = db.DBox(x, y, x + width, y + height)
    grow_x = max(0, CELL_PX * um_per_px - box.width()) / 2
    grow_y = max(0, CELL_PX * um_per_px - box.height()) / 2
    return box.enlarged(grow_x, grow_y)


for name in components:
    if name.startswith("spare") and name not in used and not re.match(r"spare\d\d_tie", name):
        top.shapes(layers["free"]).insert(cell_box(name))
for name, role in used.items():
    top.shapes(layers[role]).insert(cell_box(name))

drawn = Counter()
wire = WIRE_PX * um_per_px
for net, kind in touched.items():
    items = [item for item in routes[net] if kind == "full" or not held(item, base_routes.get(net, ()))]
    for item in items:
        if len(item) == 5:
            _, x0, y0, x1, y1 = item
            shape = db.DPath([db.DPoint(x0 / units, y0 / units), db.DPoint(x1 / units, y1 / units)], wire, wire / 2, wire / 2)
        else:
            _, x, y = item
            shape = db.DBox(x / units, y / units, x / units, y / units).enlarged(wire / 2, wire / 2)
        top.shapes(layers[kind]).insert(shape)
    drawn[kind] += 1 if items else 0
marked_gds = options.png + ".gds"
layout.write(marked_gds)

# PICTURE
view = lay.LayoutView()
view.load_layout(marked_gds, True)
view.max_hier()
view.zoom_fit()
marked = {spec: role for role, spec in MARKS.items()}
for node in view.each_layer():
    role = marked.get((node.source_layer, node.source_datatype))
    if role is None:
        node.visible = node.source_layer in CONTEXT_LAYERS
        node.fill_color = 0xc8d2dc
        node.frame_color = 0xc8d2dc
        node.dither_pattern = 1
        continue
    node.visible = True
    node.fill_color = COLOURS[role]
    node.frame_color = COLOURS[role]
    node.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
height = int(options.width * die.height() / die.width())
view.save_image(options.png, options.width, height)
Path(marked_gds).unlink()
print(f"{options.png}: {sum(1 for role in used.values() if role == 'gate')} spare gates and "
      f"{sum(1 for role in used.values() if role == 'flop')} spare flops marked, "
      f"{drawn['full']} nets routed again whole, {drawn['gain']} nets with new branches")
