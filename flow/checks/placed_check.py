#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
# Utilization counts cells, taps and macros over the core, as the sign-off
# placement figure does. Sides are matched by the first pattern that fits.
# Each chain names the clock of its own flops, or '-' where it holds a
# partition's chain alone. A top chain passes the partition chain given
# (instance and chain) before its own flops, and ends on none of the first
# stages behind the reset synchronizers.
LEVELS = {
    "lane": {
        "utilization_pct": 52.0,
        "chains": ["clk", "clk", "clk"],
        "sides": [("upd_*", "south"), ("ctl_*", "south"), ("sts_*", "south"), ("clk", "south"),
                  ("res_*", "north")],
    },
    "ctrl": {
        "utilization_pct": 54.0,
        "chains": ["clk", "clk", "clk", "hclk"],
        "sides": [("hdr_*", "south"), ("ctl_*", "south"), ("sts_*", "south"), ("clk", "south"),
                  ("out_*", "north"), ("credit_*", "north"),
                  ("ahb_*", "east"), ("hclk", "east"), ("hresetn", "east"), ("irq_error", "east")],
    },
    "top": {
        "utilization_pct": None,
        "chains": ["-", "-"] + ["clk"] * 12 + ["-", "hclk"],
        "chain_partitions": {0: ("u_slot_ctrl", 0), 1: ("u_slot_ctrl", 1), 14: ("u_slot_ctrl", 2), 15: ("u_slot_ctrl", 3),
                             **{3 * lane + 2 + bit: (f"u_lane{lane}", bit) for lane in range(4) for bit in range(3)}},
        "first_stages": ["u_reset.*_first_n*"],
        "sides": [("contrib*", "south"), ("clk", "south"), ("rst_n", "south"),
                  ("result*", "north"),
                  ("ahb_*", "east"), ("hclk", "east"), ("hresetn", "east"), ("irq_error", "east"),
                  ("scan_*", "west"), ("test_mode", "west")],
        "keepout_um": 40.0,
        "lanes": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
        "controller": "u_slot_ctrl",
    },
}

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MEMORY_ORIENTATIONS = {"N", "S", "FN", "FS"}
FACING_STRIP_UM = 4.0
MAX_CHANNEL_UM = 12.0
SITES = {}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, name, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")
        return ok


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                SITES[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_body = pin.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(float(v) for v in r.groups())
                         for r in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site_width, site_height = SITES[match.group(1)]
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups()[1:])
        width = (count_x - 1) * step_x / units + site_width
        height = (count_y - 1) * step_y / units + site_height
        rows.append((x / units, y / units, x / units + width, y / units + height))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        tokens = statement.split()
        name, master = tokens[1], tokens[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        components[name] = {
            "master": master,
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        pins[name] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
        }

    blockages = {"placement": [], "layers": {}}
    for statement in statements(text, "BLOCKAGES"):
        rects = [tuple(float(v) / units for v in r.groups())
                 for r in re.finditer(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            blockages["layers"].setdefault(layer.group(1), []).extend(rects)
        elif re.search(r"-\s+PLACEMENT", statement):
            blockages["placement"].extend(rects)

    nets = {}
    wiring = []
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(text, section):
            head, _, routing = statement.partition("+")
            name = head.split()[1]
            if section == "NETS":
                nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            wiring.extend(route_shapes(routing, units))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "wiring": wiring}


def route_shapes(routing, units):
    """Wires and vias of a net as (layer, box), with '*' taken from the point before."""
    shapes = []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", routing)[1:]:
        tokens = part.split()
        layer = tokens[0]
        width = 0.0
        if len(tokens) > 1 and re.fullmatch(r"[\d.]+", tokens[1]):
            width = float(tokens[1]) / units
        points = []
        previous = (None, None)
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            px = previous[0] if x == "*" else float(x) / units
            py = previous[1] if y == "*" else float(y) / units
            previous = (px, py)
            points.append(previous)
        half = width / 2.0
        for start, end in zip(points, points[1:]):
            shapes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
        if len(points) == 1:
            x, y = points[0]
            shapes.append((layer, (x - half, y - half, x + half, y + half)))
    return shapes


# GEOMETRY
def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def placed_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def transform(point, size, orient):
    """Point of a master placed at the origin in a DEF orientation."""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def component_box(component, lef):
    x, y = component["location"]
    width, height = placed_size(lef[component["master"]]["size"], component["orient"])
    return (x, y, x + width, y + height)


def side_of(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
def check_utilization(report, layout, lef, target, tolerance):
    core = core_from_rows(layout["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in layout["components"].values():
        master = lef.get(component["master"])
        if master is None or component["location"] is None:
            continue
        if master["class"].startswith("CORE") and re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    if target is None:
        report.check(True, "utilization", f"{utilization:.1f}% (no target at this level)")
    else:
        report.check(abs(utilization - target) <= tolerance, "utilization",
                     f"{utilization:.1f}% against {target:.0f}% +/- {tolerance:.0f}")


def core_from_rows(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_placed(report, layout, lef):
    missing_master = sorted({c["master"] for c in layout["components"].values() if c["master"] not in lef})
    report.check(not missing_master, "views", f"masters without a LEF: {missing_master[:5]}" if missing_master else "every master has a LEF")
    unplaced = [name for name, c in layout["components"].items() if c["location"] is None]
    report.check(not unplaced, "placed", f"{len(unplaced)} unplaced, such as {unplaced[:3]}" if unplaced else f"all {len(layout['components'])} instances placed")


def check_sides(report, layout, rules):
    wrong = []
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        expected = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected and side_of(pin["location"], layout["die"]) != expected:
            wrong.append(f"{name} on {side_of(pin['location'], layout['die'])}, not {expected}")
    report.check(not unplaced, "pins placed", f"unplaced: {unplaced[:5]}" if unplaced else "every signal pin placed")
    report.check(not wrong, "pin sides", "; ".join(wrong[:5]) if wrong else "every pin on its side")


def memory_pin_edge(master):
    """Edge of the master that holds every signal pin, or None."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.05:
                edges.add("west")
            elif x1 >= width - 0.05:
                edges.add("east")
            elif y0 <= 0.05:
                edges.add("south")
            elif y1 >= height - 0.05:
                edges.add("north")
            else:
                edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def facing_strip(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[edge]


def placed_edge(edge, size, orient):
    width, height = size
    probe = {"west": (0.0, height / 2), "east": (width, height / 2),
             "south": (width / 2, 0.0), "north": (width / 2, height)}[edge]
    x, y = transform(probe, size, orient)
    placed_width, placed_height = placed_size(size, orient)
    return side_of((x, y), (0.0, 0.0, placed_width, placed_height))


def check_memories(report, layout, lef):
    """Each memory's pin edge faces rows of logic, not another macro or the core edge."""
    macros = {name: c for name, c in layout["components"].items()
              if c["location"] and lef.get(c["master"], {}).get("class") == "BLOCK"}
    boxes = {name: component_box(c, lef) for name, c in macros.items()}
    row_area_needed = 0.25
    faults = []
    count = 0
    for name, component in macros.items():
        master = lef[component["master"]]
        edge = memory_pin_edge(master)
        if edge is None:
            continue
        count += 1
        if component["orient"] not in MEMORY_ORIENTATIONS:
            faults.append(f"{name} turned {component['orient']}, so its M4 pins run across their tracks")
            continue
        facing = placed_edge(edge, master["size"], component["orient"])
        strip = facing_strip(boxes[name], facing, FACING_STRIP_UM)
        blocked = [other for other, box in boxes.items() if other != name and overlap(strip, box)]
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        row_area = 0.0
        for row in layout["rows"]:
            if overlap(row, strip):
                row_area += (min(row[2], strip[2]) - max(row[0], strip[0])) * (min(row[3], strip[3]) - max(row[1], strip[1]))
        if blocked:
            faults.append(f"{name} faces {blocked[0]} on its {facing} pin edge")
        elif row_area < row_area_needed * strip_area:
            faults.append(f"{name} pin edge ({facing}) faces no logic rows")
    report.check(not faults, "memory pin edges", "; ".join(faults[:4]) if faults else f"{count} memories face the logic")


def check_keepout(report, layout, lef, size):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    center = (die[0] + width / 3.0, die[1] + height / 4.0)
    keepout = (center[0] - size / 2, center[1] - size / 2, center[0] + size / 2, center[1] + size / 2)
    label = f"({keepout[0]:.1f}, {keepout[1]:.1f}) to ({keepout[2]:.1f}, {keepout[3]:.1f})"
    report.check(any(covers(b, keepout) for b in layout["blockages"]["placement"]),
                 "keep-out blockage", f"placement blockage over {label}")
    missing = [layer for layer in KEEPOUT_LAYERS if not any(covers(b, keepout) for b in layout["blockages"]["layers"].get(layer, []))]
    report.check(not missing, "keep-out obstructions", f"missing on {missing}" if missing else "M1 to M7 obstructed")
    inside = [name for name, c in layout["components"].items()
              if c["location"] and c["master"] in lef and overlap(component_box(c, lef), keepout)]
    report.check(not inside, "keep-out cells", f"{len(inside)} instances inside, such as {inside[:3]}" if inside else "no instance inside")
    rows = [row for row in layout["rows"] if overlap(row, keepout)]
    report.check(not rows, "keep-out rows", f"{len(rows)} rows cross it" if rows else "no row crosses it")
    wires = [layer for layer, box in layout["wiring"] if layer in KEEPOUT_LAYERS and overlap(box, keepout)]
    report.check(not wires, "keep-out wiring", f"{len(wires)} shapes on {sorted(set(wires))}" if wires else "no wire or via on M1 to M7")
    return keepout


def check_top_arrangement(report, layout, lef, target, keepout):
    components = layout["components"]
    lanes = [components.get(name) for name in target["lanes"]]
    controller = components.get(target["controller"])
    if None in lanes or controller is None or any(c["location"] is None for c in lanes + [controller]):
        report.check(False, "partitions", "a lane or the controller is missing or unplaced")
        return
    orients = {c["orient"] for c in lanes}
    rows = {round(c["location"][1], 3) for c in lanes}
    report.check(orients == {"N"} and len(rows) == 1, "lanes in a row",
                 f"orientations {sorted(orients)}, {len(rows)} distinct heights")
    boxes = [component_box(c, lef) for c in lanes]
    report.check(boxes[0][2] <= keepout[0] and boxes[1][0] >= keepout[2] and
                 all(boxes[i][2] <= boxes[i + 1][0] + 1e-6 for i in range(3)),
                 "column", "lane 0 west of the monitor and lanes 1 to 3 east of it, in order")
    channel = boxes[1][0] - keepout[2]
    report.check(channel <= MAX_CHANNEL_UM, "monitor channel", f"{channel:.1f} um between the monitor and lane 1")
    box = component_box(controller, lef)
    report.check(box[1] >= keepout[3] and box[0] >= boxes[0][2] and box[2] <= boxes[1][0],
                 "controller", "in the column above the monitor")

    # data pins under and over their lanes
    slice_bits = sum(1 for pin in lef[lanes[0]["master"]]["pins"] if pin.startswith("upd_a["))
    faults = []
    for name, pin in layout["pins"].items():
        match = re.fullmatch(r"(contrib[01]_data|result_data)\[(\d+)\]", name)
        if not match or pin["location"] is None or slice_bits == 0:
            continue
        lane_box = boxes[int(match.group(2)) // slice_bits]
        if not lane_box[0] <= pin["location"][0] <= lane_box[2]:
            faults.append(name)
    report.check(not faults, "data pins by lane", f"{len(faults)} outside their lane, such as {faults[:3]}" if faults else "every data bit under or over its lane")
    headers = [name for name, pin in layout["pins"].items()
               if re.fullmatch(r"result_(valid|group.*|word.*|last|poison|overflow|credit)", name)
               and pin["location"] and not boxes[0][2] <= pin["location"][0] <= boxes[1][0]]
    report.check(not headers, "header pins", f"outside the column: {headers[:3]}" if headers else "result header and credit over the column")


# SCAN
def build_connectivity(layout, lef):
    drivers = {}
    loads = {}
    pin_net = {}
    for net, terms in layout["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                port = layout["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            pin_net[(instance, pin)] = net
            master = lef.get(layout["components"].get(instance, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads, pin_net


def signal_inputs(instance, layout, lef):
    master = lef[layout["components"][instance]["master"]]
    return [name for name, pin in master["pins"].items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]


def is_clock_gate(master_name):
    return master_name.startswith("ICG")


def trace_source(net, layout, lef, connectivity, through_gates):
    drivers, _, pin_net = connectivity
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = layout["components"][instance]["master"]
        if through_gates and is_clock_gate(master):
            net = pin_net.get((instance, "CLK"))
            continue
        inputs = signal_inputs(instance, layout, lef)
        if len(inputs) != 1:
            return None
        net = pin_net.get((instance, inputs[0]))
    return None


def follow(net, layout, lef, connectivity):
    """Scan inputs, partition pins and ports reached from a net through buffers and inverters of any name."""
    drivers, loads, pin_net = connectivity
    scan_inputs, partition_pins, ports = [], [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "PIN":
                ports.append(pin)
                continue
            master = layout["components"][instance]["master"]
            if master.startswith("SDF") and pin == "SI":
                scan_inputs.append(instance)
            elif lef.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                partition_pins.append((instance, pin))
            elif len(signal_inputs(instance, layout, lef)) == 1:
                outputs = [p for p, spec in lef[master]["pins"].items() if spec["direction"] == "OUTPUT"]
                if len(outputs) == 1 and (instance, outputs[0]) in pin_net:
                    pending.append(pin_net[(instance, outputs[0])])
    return scan_inputs, partition_pins, ports


def check_scan(report, layout, lef, target, settings):
    connectivity = build_connectivity(layout, lef)
    drivers, loads, pin_net = connectivity
    components = layout["components"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = {name for name, c in components.items() if re.match(r"(DFF|ASYNC_DFF)", c["master"])}

    expected = target["chains"]
    configured = settings.get("SCAN_CHAINS", "").split()
    report.check(configured == expected, "chain settings", f"SCAN_CHAINS is {configured}, the plan asks for {expected}")

    excluded_patterns = settings.get("SCAN_EXCLUDE", "").split()
    unexpected = sorted(name for name in plain_flops if not any(fnmatch.fnmatchcase(name, p) for p in excluded_patterns))
    report.check(not unexpected, "flops on chains",
                 f"{len(unexpected)} flops left off the chains, such as {unexpected[:3]}" if unexpected
                 else f"{len(scan_flops)} scan flops, {len(plain_flops)} synchronizer flops kept off")

    partitions = target.get("chain_partitions", {})
    first_stages = target.get("first_stages", [])
    on_chain = set()
    for index, clock in enumerate(expected):
        port = f"scan_in[{index}]"
        net = layout["pins"].get(port, {}).get("net")
        chain = []
        passed = None
        ended = False
        fault = None
        while net is not None and len(chain) <= len(scan_flops):
            scan_inputs, partition_pins, ports = follow(net, layout, lef, connectivity)
            if len(scan_inputs) + len(partition_pins) > 1:
                fault = f"a net feeds {len(scan_inputs) + len(partition_pins)} scan inputs after {len(chain)} flops"
                break
            if partition_pins:
                instance, pin = partition_pins[0]
                wanted = partitions.get(index)
                if passed or chain or wanted is None or pin != f"scan_in[{wanted[1]}]" or instance != wanted[0]:
                    fault = f"enters {instance} at {pin} after {len(chain)} flops"
                    break
                passed = wanted
                net = pin_net.get((instance, f"scan_out[{wanted[1]}]"))
                continue
            if not scan_inputs:
                ended = f"scan_out[{index}]" in ports
                if not ended:
                    fault = f"ends after {len(chain)} flops without reaching scan_out[{index}]"
                break
            flop = scan_inputs[0]
            if flop in on_chain or flop in chain:
                fault = f"{flop} is on a chain twice"
                break
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        if ended and partitions.get(index) != passed:
            ended, fault = False, f"passes {passed or 'no partition'}, the plan asks for {partitions.get(index)}"
        if ended and chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in first_stages):
            ended, fault = False, f"ends on {chain[-1]}, the first stage behind a reset synchronizer"
        if not ended:
            report.check(False, f"chain {index}", fault or "no scan_in net")
            continue
        domains = {trace_source(pin_net.get((flop, "CLK")), layout, lef, connectivity, True) for flop in chain}
        own = domains == {clock} if clock != "-" else not chain
        route = f"{passed[0]} chain {passed[1]}, then " if passed else ""
        report.check(own and (bool(chain) or passed is not None), f"chain {index}",
                     f"{route}{len(chain)} flops on {sorted(str(d) for d in domains)}, expected {clock}")
        on_chain.update(chain)
    orphans = sorted(scan_flops - on_chain)
    report.check(not orphans, "scan flops stitched", f"{len(orphans)} on no chain, such as {orphans[:3]}" if orphans else "every scan flop on a chain")

    gates = [name for name, c in components.items() if is_clock_gate(c["master"])]
    wrong = [name for name in gates if trace_source(pin_net.get((name, "SE")), layout, lef, connectivity, False) != "scan_en"]
    report.check(not wrong, "clock gate test enable", f"{len(wrong)} not on scan_en, such as {wrong[:3]}" if wrong else f"{len(gates)} clock gates on scan_en")


def check_layers(report, layout, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer", top_layer)
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer, "routing setting",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    limit = layer_number(top_layer)
    pins = [name for name, pin in layout["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) and layer_number(pin["layer"]) > limit]
    report.check(not pins, "pin layers", f"above {top_layer}: {pins[:3]}" if pins else f"all pins on {top_layer} or below")
    high = sorted({layer for layer, _ in layout["wiring"] if layer_number(layer) and layer_number(layer) > layer_number(supply_layer)})
    report.check(not high, "wiring layers", f"wires above {supply_layer} on {high}" if high else f"no wire above {supply_layer}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level and its flow settings against the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and partition LEFs")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk and the files it includes)", nargs="+")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="points either side of the target")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    target = LEVELS[args.level]
    lef = read_lef(args.lef)
    layout = read_def(args.layout)
    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    limits = tomllib.loads(Path(args.limits).read_text())

    report = Report()
    check_placed(report, layout, lef)
    check_utilization(report, layout, lef, target["utilization_pct"], args.utilization_tolerance)
    check_sides(report, layout, target["sides"])
    check_memories(report, layout, lef)
    if args.level == "top":
        keepout = check_keepout(report, layout, lef, target["keepout_um"])
        check_top_arrangement(report, layout, lef, target, keepout)
    check_scan(report, layout, lef, target, settings)
    check_layers(report, layout, settings, limits)

    if args.verbose:
        for line in report.passes:
            print(f"pass  {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"{args.level}: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
