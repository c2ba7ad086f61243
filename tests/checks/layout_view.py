import re
from pathlib import Path

# Cells with a layout and no function
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Flavour of a kit cell from its name
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def read_lef_sizes(paths):
    """Size and class of every macro and site in the LEFs."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "class": "SITE"}
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = {
                    "size": (float(size.group(1)), float(size.group(2))),
                    "class": kind.group(1) if kind else "CORE",
                }
    return sizes


def read_def(path):
    """Die, rows, placed components and placement blockages of a DEF, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = tuple(float(v) / units for v in
                re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "origin": (float(x) / units, float(y) / units), "count": (int(count_x), int(count_y)),
                     "step": (float(step_x) / units, float(step_y) / units)})

    components = []
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        components.append({
            "name": tokens[1],
            "master": tokens[2],
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(components)}")

    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        if re.search(r"-\s+PLACEMENT\b", statement) and not re.search(r"\+\s+(SOFT|PARTIAL)\b", statement):
            for rect in re.finditer(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
                blockages.append(tuple(float(v) / units for v in rect.groups()))
    return {"die": die, "rows": rows, "components": components, "blockages": blockages}


def row_boxes(rows, sizes):
    """Outline of every row."""
    boxes = []
    for row in rows:
        width, height = sizes[row["site"]]["size"]
        (x, y), (count_x, count_y), (step_x, step_y) = row["origin"], row["count"], row["step"]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def box(component, sizes):
    """Placed outline of a component, turned by its orientation."""
    x, y = component["location"]
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)
