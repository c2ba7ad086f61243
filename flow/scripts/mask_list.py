import argparse
import os
import re
import sys
import textwrap
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description="layer by layer comparison of a block's stream before and after a metal-only change")
parser.add_argument("--base", required=True, help="the released block's GDS")
parser.add_argument("--patched", required=True, help="the patched block's GDS")
parser.add_argument("--layer-map", nargs="+", required=True, help="the platform's KLayout layer properties (.lyp) or technology (.lyt)")
parser.add_argument("--base-name", default="release")
parser.add_argument("--rst", required=True)
parser.add_argument("--title", default="Masks of the metal-only change")
parser.add_argument("--root", default=".", help="the paths in the table are given from here")
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()

FAILURE = "differs: a failure of the metal-only change"
ROUTING = re.compile(r"^[MV][1-9]$")
LABELS = {"pin", "label", "text"}

# LAYER NAMES
# The .lyp names a layer "19 / 251 M1 pin"; the .lyt map fills in the
# numbers that the .lyp leaves out (the die area on 235/0).
names = {}
for path in options.layer_map:
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>\s*<source>(\d+)/(\d+)", text, re.S):
        words = name.split()
        if len(words) > 1 and words[-1] == "drawing":
            words.pop()
        names.setdefault((int(layer), int(datatype)), " ".join(words))
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name.replace(".", " ").replace("LABEL", "label").replace("PIN", "pin"))


def layer_name(spec):
    return names.get(spec, f"{spec[0]}/{spec[1]}")


# Routing metals and vias from M1 up may change, and so may pins, labels and
# text on any layer, which make no mask. Everything else is a base layer,
# V0 and the cells' local interconnect included, since they sit below M1.
def is_base(spec):
    words = layer_name(spec).split()
    if words[0] == "TEXT" or (len(words) > 1 and words[-1].lower() in LABELS):
        return False
    return not ROUTING.match(words[0])


# SHAPES
def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


base_layout, base_top = read(options.base)
patched_layout, patched_top = read(options.patched)
# The store splits long or sparse polygons by default, which would change
# the counts.
store = db.DeepShapeStore()
store.threads = options.threads
store.max_vertex_count = 0
store.max_area_ratio = 0


def shapes(layout, top, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region(), Counter()
    polygons = db.Region(top.begin_shapes_rec(index), store)
    polygons.merged_semantics = False
    texts = Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return polygons, texts


def only_in(polygons, other):
    """Shapes of one side that cover area the other side does not."""
    area = polygons.dup()
    area.merged_semantics = True
    other_area = other.dup()
    other_area.merged_semantics = True
    left = area - other_area
    return 0 if left.is_empty() else polygons.overlapping(left).count()


specs = sorted({(info.layer, info.datatype) for layout in (base_layout, patched_layout)
                for info in (layout.get_info(index) for index in layout.layer_indexes())})
rows = []
for spec in specs:
    base_polygons, base_texts = shapes(base_layout, base_top, spec)
    patched_polygons, patched_texts = shapes(patched_layout, patched_top, spec)
    removed = only_in(base_polygons, patched_polygons) + sum((base_texts - patched_texts).values())
    added = only_in(patched_polygons, base_polygons) + sum((patched_texts - base_texts).values())
    if removed == 0 and added == 0:
        verdict = "same"
    else:
        verdict = FAILURE if is_base(spec) else "differs"
    rows.append((layer_name(spec), f"{spec[0]}/{spec[1]}", base_polygons.count() + sum(base_texts.values()),
                 patched_polygons.count() + sum(patched_texts.values()), removed, added, verdict))

# TABLE
header = ("Layer", "GDS", options.base_name.capitalize(), "Patched", "Removed", "Added", "")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).ljust(width) if column in (0, 1, 6) else str(cell).rjust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(options.root))
    return path if relative.startswith("..") else relative


failed = [row for row in rows if row[6] == FAILURE]
changed = [row for row in rows if row[6] != "same"]
with open(options.rst, "w") as out:
    out.write(f"{options.title}\n{'=' * len(options.title)}\n\n")
    out.write(f".. Generated by flow/scripts/mask_list.py from {shown(options.base)} ({options.base_name}) "
              f"and {shown(options.patched)} (patched).\n\n")
    summary = (f"Every GDS layer of ``{shown(options.patched)}`` (patched) against ``{shown(options.base)}`` "
               f"({options.base_name}), with the shapes flattened from the top cell ``{base_top.name}``. A shape is "
               "counted as removed or added where it covers area that the other stream does not. Pins, labels and "
               "text make no mask, and only the routing metals and vias from M1 up may change. "
               f"{len(changed)} of {len(rows)} layers differ, "
               + (f"{len(failed)} of them base layers." if failed else "no base layer among them."))
    out.write(textwrap.fill(summary, 79, break_on_hyphens=False, break_long_words=False) + "\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [("Layer", "GDS layer", options.base_name.capitalize(), "Patched", "Removed", "Added", "Verdict")] + rows:
        out.write("\n".join(f"   {'*' if column == 0 else ' '} - {cell}" for column, cell in enumerate(row)) + "\n")

print(f"{len(changed)} of {len(rows)} layers differ; table in {options.rst}")
if failed:
    for row in failed:
        print(f"{row[0]} ({row[1]}) {FAILURE}: {row[4]} removed, {row[5]} added", file=sys.stderr)
    sys.exit(1)
