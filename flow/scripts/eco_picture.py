import argparse
import re

import klayout.db as db
import klayout.lay as lay

# MARKED CELLS
# The patch's cells are drawn as boxes on a layer of their own over the
# block's stream, whose cells and upper metal show faintly beneath.
parser = argparse.ArgumentParser(description="picture of a block with its patched cells marked")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True, help="the patch's report, whose added cells and registers are marked")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
options = parser.parse_args()

marked = set()
with open(options.report) as report:
    for line in report:
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("added", "register"):
            marked.add(fields[1].replace("[", "\\[").replace("]", "\\]") if fields[0] == "register" else fields[1])

# Active areas and the outline give the context.
CONTEXT_LAYERS = (11, 100)
places = {}
text = open(options.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name, x, y in re.findall(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    if name in marked:
        places[name] = (int(x), int(y))
missing = marked - set(places)
if missing:
    raise SystemExit(f"{len(missing)} marked cells are not in the DEF: {sorted(missing)[:3]}")

layout = db.Layout()
layout.read(options.gds)
top = layout.top_cell()
marks = layout.layer(255, 0)
scale = layout.dbu * units
for x, y in places.values():
    box = db.DBox(x / units - 0.6, y / units - 0.6, x / units + 1.2, y / units + 0.9)
    top.shapes(marks).insert(box)
layout.write(options.png + ".gds")

view = lay.LayoutView()
view.load_layout(options.png + ".gds", True)
view.max_hier()
view.zoom_fit()
for node in view.each_layer():
    marker = (node.source_layer, node.source_datatype) == (255, 0)
    node.fill_color = 0xff1010 if marker else 0xb8c4d0
    node.frame_color = 0xc00000 if marker else 0xb8c4d0
    node.dither_pattern = 0 if marker else 1
    node.visible = marker or node.source_layer in CONTEXT_LAYERS
view.set_config("background-color", "#ffffff")
height = int(options.width * top.dbbox().height() / top.dbbox().width())
view.save_image(options.png, options.width, height)
print(f"{options.png}: {len(places)} cells marked")
