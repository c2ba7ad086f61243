import sys

import klayout.db as db

# VIA CELLS
# Every level's stream names its via cells alike (VIA_VIA45 and so on). The
# top's merge adds a partition's via shapes to the top's cell of that name,
# so each cut is drawn two or three times over. The partition's copy takes
# its design name as a prefix.
source, target, design = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
        renamed += 1
if renamed == 0:
    sys.exit(f"{source}: no via cells found")
layout.write(target)
print(f"{target}: {renamed} via cells renamed")
