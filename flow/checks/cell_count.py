#!/usr/bin/env python3
"""Placed cells of each routed level without fill, taps and decaps, and the
hold buffers among them by what they delay.

Spare cells (spareNN_*: gates, flops and their ties) are a class of their
own and are not among the cells. Utilization is the area of cells, spares,
taps and macros over the rows' extent, as the placed-design check takes it,
and is given with the spares and without them.

A hold buffer is an instance that hold repair added, named hold<N>. Its
class follows the chain of hold buffers that it belongs to, from the first
driver that is not a hold buffer to the pins that the chain reaches:

* SI hop: the chain ends at a scan flop's shift input SI.
* port D: the chain ends at a register's D input, and starts at an input
  port of the level (directly or behind the port's input buffer) or, at the
  top, at an output pin of a partition.
* other: every other chain, such as those into memories or output ports.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_check import SITES, core_from_rows, read_lef, statements  # noqa: E402

PHYSICAL = {"fill": re.compile(r"^FILLER"), "tap": re.compile(r"^TAPCELL"), "decap": re.compile(r"^DECAP")}
HOLD = re.compile(r"hold\d+$")
SPARE = re.compile(r"spare\d\d_")
REGISTER = re.compile(r"^(S?DFF|SDF|DFF)")
CLASSES = ("port D", "SI hop", "other")


def read_layout(def_path):
    text = Path(def_path).read_text()
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    components = {}
    for statement in statements(text, "COMPONENTS"):
        tokens = statement.split()
        components[tokens[1]] = tokens[2]
    if declared is None or len(components) != int(declared.group(1)):
        sys.exit(f"{def_path}: read {len(components)} components of {declared.group(1) if declared else 'none'}")
    ports = {}
    for statement in statements(text, "PINS"):
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        ports[statement.split()[1]] = direction.group(1) if direction else "INPUT"
    nets = {}
    for statement in statements(text, "NETS"):
        head = statement.partition("+")[0]
        nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        if match.group(1) not in SITES:
            sys.exit(f"{def_path}: no LEF for site {match.group(1)}")
        site_width, site_height = SITES[match.group(1)]
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups()[1:])
        rows.append((x / units, y / units, (x + (count_x - 1) * step_x) / units + site_width,
                     (y + (count_y - 1) * step_y) / units + site_height))
    if not rows:
        sys.exit(f"{def_path}: no rows")
    return components, ports, nets, rows


def count(components, macros, lef, rows):
    found = {"cells": 0, "spares": 0, "macros": 0, "fill": 0, "tap": 0, "decap": 0}
    area = dict.fromkeys(found, 0.0)
    for name, master in components.items():
        kind = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind is None:
            if any(re.fullmatch(pattern, master) for pattern in macros):
                kind = "macros"
            else:
                kind = "spares" if SPARE.match(name) else "cells"
        if master not in lef:
            sys.exit(f"no LEF for {master} of {name}")
        width, height = lef[master]["size"]
        found[kind] += 1
        area[kind] += width * height
    core = core_from_rows(rows)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = area["cells"] + area["macros"] + area["tap"]
    found["utilization"] = 100.0 * (used + area["spares"]) / core_area
    found["without spares"] = 100.0 * used / core_area
    return found


def classify_hold(components, ports, nets, lef, partitions):
    """Hold buffers of one layout by class."""
    def direction(inst, pin):
        if inst == "PIN":
            # A level input drives its net; an output port is a load.
            return "OUTPUT" if ports.get(pin, "INPUT") == "INPUT" else "INPUT"
        master = components.get(inst)
        if master not in lef or pin not in lef[master]["pins"]:
            sys.exit(f"no LEF pin {master}/{pin} for {inst}")
        return lef[master]["pins"][pin]["direction"]

    driver_of = {}
    loads_of = {}
    net_at = {}
    for name, connections in nets.items():
        drivers = [c for c in connections if direction(*c) == "OUTPUT"]
        loads_of[name] = [c for c in connections if direction(*c) != "OUTPUT"]
        driver_of[name] = drivers[0] if len(drivers) == 1 else None
        for connection in connections:
            net_at[connection] = name

    holds = [inst for inst in components if HOLD.fullmatch(inst)]

    def source(inst):
        seen = set()
        while HOLD.fullmatch(inst) and inst not in seen:
            seen.add(inst)
            driver = driver_of.get(net_at.get((inst, "A")))
            if driver is None:
                return None
            inst = driver[0] if driver[0] != "PIN" else driver
            if isinstance(inst, tuple):
                return inst
        return inst

    def ends(inst):
        found, stack, seen = [], [inst], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in loads_of.get(net_at.get((current, "Y")), []):
                if HOLD.fullmatch(load[0]) and load[1] == "A":
                    stack.append(load[0])
                else:
                    found.append(load)
        return found

    def from_port(start):
        if start is None:
            return False
        if isinstance(start, tuple):
            return start[0] == "PIN"
        master = components[start]
        if any(re.fullmatch(pattern, master) for pattern in partitions):
            return True
        # The flow's input buffer between a port and its loads
        if re.fullmatch(r"input\d+", start):
            driver = driver_of.get(net_at.get((start, "A")))
            return driver is not None and driver[0] == "PIN"
        return False

    classes = dict.fromkeys(CLASSES, 0)
    for inst in holds:
        terminals = ends(inst)
        if any(pin == "SI" for _, pin in terminals):
            kind = "SI hop"
        elif any(pin == "D" and inst_ != "PIN" and REGISTER.match(components[inst_]) for inst_, pin in terminals) \
                and from_port(source(inst)):
            kind = "port D"
        else:
            kind = "other"
        classes[kind] += 1
    return len(holds), classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "COPIES"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeram.*", "fakeregfile.*", "cre_.*"])
    parser.add_argument("--partitions", nargs="+", default=["cre_.*"])
    args = parser.parse_args()

    lef = read_lef(args.lef)
    total = 0
    hold_total = 0
    spare_total = 0
    rows = []
    for name, def_path, copies in args.level:
        components, ports, nets, core_rows = read_layout(def_path)
        found = count(components, args.macros, lef, core_rows)
        holds, classes = classify_hold(components, ports, nets, lef, args.partitions)
        total += found["cells"] * int(copies)
        spare_total += found["spares"] * int(copies)
        hold_total += holds * int(copies)
        rows.append((name, copies, found, holds, classes))
    print("level\tcopies\tcells\tspares\tmacros\ttaps\tdecaps\tfill\tutil%\tutil% w/o spares\thold\t"
          + "\t".join(f"hold {c}" for c in CLASSES))
    for name, copies, found, holds, classes in rows:
        print(f"{name}\t{copies}\t{found['cells']}\t{found['spares']}\t{found['macros']}\t{found['tap']}\t{found['decap']}"
              f"\t{found['fill']}\t{found['utilization']:.1f}\t{found['without spares']:.1f}"
              f"\t{holds}\t" + "\t".join(str(classes[c]) for c in CLASSES))
    print(f"total\t\t{total}\t{spare_total}\t\t\t\t\t\t\t{hold_total}")


if __name__ == "__main__":
    main()
