import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from placed_check import placed_size, read_lef, transform  # noqa: E402

# MARKED CELLS
# Spare gates, flops and ties are drawn as boxes on layers of their own over
# the block's stream, whose cells show faintly beneath, and each group gets
# a frame large enough to be seen at the picture's scale. Memories and
# partitions are outlined. At the top the partitions' spares are drawn too,
# in a lighter shade.
parser = argparse.ArgumentParser(description="picture of a block with its spare cells marked")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                    help="a partition's final DEF, whose spares are marked in every placed copy")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=700)
options = parser.parse_args()

SPARE = re.compile(r"spare(\d\d)_(tie|flop)?")
MARKS = {"gate": (255, 0), "flop": (255, 1), "tie": (255, 2), "frame": (255, 3),
         "nested gate": (255, 4), "nested flop": (255, 5), "nested tie": (255, 6), "outline": (255, 7)}
COLOURS = {"gate": 0xe01010, "flop": 0x1040e0, "tie": 0x202020, "frame": 0xc00000,
           "nested gate": 0xf08060, "nested flop": 0x70a0f0, "nested tie": 0x808080, "outline": 0x607080}
CONTEXT_LAYERS = (100, 235)
FRAME_PX = 7

lef = read_lef(options.lef)


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(2), re.M):
        found[name] = (master, int(x) / units, int(y) / units, orient)
    if len(found) != int(section.group(1)):
        raise SystemExit(f"{path}: {len(found)} placed components of {section.group(1)}")
    return found


def box_of(master, x, y, orient):
    width, height = placed_size(lef[master]["size"], orient)
    return (x, y, x + width, y + height)


def spares_of(components):
    """Spare boxes by role and the groups' extents."""
    boxes = {"gate": [], "flop": [], "tie": []}
    groups = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        if master not in lef:
            raise SystemExit(f"no LEF for {master} of {name}")
        box = box_of(master, x, y, orient)
        boxes[match.group(2) or "gate"].append(box)
        extent = groups.get(match.group(1), box)
        groups[match.group(1)] = (min(extent[0], box[0]), min(extent[1], box[1]), max(extent[2], box[2]), max(extent[3], box[3]))
    return boxes, groups


components = read_components(options.def_file)
boxes, groups = spares_of(components)
if not groups:
    raise SystemExit(f"{options.def_file} has no spare cells")

# Memories and partitions in outline
outlines = [box_of(master, x, y, orient) for master, x, y, orient in components.values()
            if lef.get(master, {}).get("class") == "BLOCK"]

# Partition spares, moved into each placed copy
nested = {"gate": [], "flop": [], "tie": []}
for entry in options.partition:
    master_name, _, path = entry.partition("=")
    inner, _ = spares_of(read_components(path))
    size = lef[master_name]["size"]
    copies = [c for c in components.values() if c[0] == master_name]
    if not copies:
        raise SystemExit(f"{options.def_file} places no {master_name}")
    for _, x, y, orient in copies:
        for role, role_boxes in inner.items():
            for x0, y0, x1, y1 in role_boxes:
                corners = [transform(point, size, orient) for point in ((x0, y0), (x1, y1))]
                nested[role].append((x + min(p[0] for p in corners), y + min(p[1] for p in corners),
                                     x + max(p[0] for p in corners), y + max(p[1] for p in corners)))

layout = db.Layout()
layout.read(options.gds)
top = layout.top_cell()
die = top.dbbox()
frame_um = FRAME_PX * die.width() / options.width
layers = {role: layout.layer(*spec) for role, spec in MARKS.items()}
for role, role_boxes in boxes.items():
    for box in role_boxes:
        top.shapes(layers[role]).insert(db.DBox(*box))
for role, role_boxes in nested.items():
    for box in role_boxes:
        top.shapes(layers[f"nested {role}"]).insert(db.DBox(*box))
for box in outlines:
    top.shapes(layers["outline"]).insert(db.DBox(*box))
for x0, y0, x1, y1 in groups.values():
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_w, half_h = max(x1 - x0, frame_um) / 2 + 0.3, max(y1 - y0, frame_um) / 2 + 0.3
    top.shapes(layers["frame"]).insert(db.DBox(cx - half_w, cy - half_h, cx + half_w, cy + half_h))
marked_gds = options.png + ".gds"
layout.write(marked_gds)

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
    node.width = 2 if role in ("frame", "outline") else 1
    node.dither_pattern = 1 if role in ("frame", "outline") else 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
height = int(options.width * die.height() / die.width())
view.save_image(options.png, options.width, height)
Path(marked_gds).unlink()
count = sum(len(b) for b in boxes.values())
print(f"{options.png}: {len(groups)} groups, {count} spare cells marked"
      + (f", {sum(len(b) for b in nested.values())} in partitions" if options.partition else ""))
