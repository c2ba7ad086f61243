#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "checks"))
from placed_check import build_connectivity, follow, read_lef, statements, trace_source  # noqa: E402

# LIMITS
# The share counts spare gates, flops and ties against every placed standard
# cell but fill, taps and decaps. The controller's reserve builds the change
# of release 1.3 twice over, by cell kind in any flavour.
REACH_UM = 30.0
SHARE_PCT = (1.0, 3.0)
RESERVE = {
    "ctrl": {
        "gates": {"OA332x1": 30, "INVx1": 10, "AND4x1": 6, "AO32x1": 6, "OR2x2": 4, "AND3x1": 4, "AND2x2": 4,
                  "OR3x1": 2, "OAI22x1": 2, "NAND2x1": 2, "AOI21x1": 2, "AND5x1": 2},
        "flops": 4,
    },
}
LEVELS = ("lane", "ctrl", "top")

SPARE = re.compile(r"spare(\d\d)_(?:(tie)(\d+)|(flop)(\d+)|([a-z][a-z0-9_]*))")
LOW_NET = re.compile(r"spare(\d\d)_low\d+")
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
KIND = re.compile(r"(.*)_ASAP7_75t_(?:R|L|SL)")


class CheckError(Exception):
    pass


# LAYOUT
def section_count(text, section, listed, path):
    declared = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
    if declared is None:
        raise CheckError(f"{path} has no {section} section")
    if int(declared.group(1)) != listed:
        raise CheckError(f"{path} declares {declared.group(1)} {section.lower()} and {listed} were read")


def read_layout(path):
    """Placed components, ports and net connections of a DEF, in microns."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise CheckError(f"{path} has no DEF units")
    units = float(units.group(1))

    components = {}
    component_statements = statements(text, "COMPONENTS")
    for statement in component_statements:
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)((?:\s+\+.*)?)", statement, re.S)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([NSEWF]{1,2})\b", statement)
        if match is None or match.group(2) == "+" or (re.search(r"\b(PLACED|FIXED|FIRM|COVER)\b", statement) and placed is None):
            raise CheckError(f"{path}: unparsed component: {' '.join(statement.split())[:100]}")
        components[match.group(1)] = {
            "master": match.group(2),
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    section_count(text, "COMPONENTS", len(component_statements), path)
    if len(components) != len(component_statements):
        raise CheckError(f"{path} names a component twice")

    pins = {}
    pin_statements = statements(text, "PINS")
    for statement in pin_statements:
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if net is None or direction is None:
            raise CheckError(f"{path}: unparsed pin: {' '.join(statement.split())[:100]}")
        pins[statement.split()[1]] = {"net": net.group(1), "direction": direction.group(1)}
    section_count(text, "PINS", len(pin_statements), path)

    nets = {}
    net_statements = statements(text, "NETS")
    for statement in net_statements:
        head = statement.partition("+")[0]
        tokens = head.split()
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(tokens) < 2 or len(tokens) != 2 + 4 * len(terms):
            raise CheckError(f"{path}: unparsed net: {' '.join(head.split())[:100]}")
        nets[tokens[1]] = terms
    section_count(text, "NETS", len(net_statements), path)
    return {"components": components, "pins": pins, "nets": nets}


def centre(component, lef):
    x, y = component["location"]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def area(component, lef):
    width, height = lef[component["master"]]["size"]
    return width * height


def kind(master):
    match = KIND.fullmatch(master)
    return match.group(1) if match else master


# SPARES
def find_spares(layout, lef, path):
    """Spare instances by role, with their group number."""
    spares = {"gate": {}, "flop": {}, "tie": {}}
    for name, component in layout["components"].items():
        if not name.startswith("spare"):
            continue
        match = SPARE.fullmatch(name)
        if match is None:
            raise CheckError(f"{path}: {name} is no spare name (spareNN_<kind><k>)")
        if component["master"] not in lef:
            raise CheckError(f"{path}: no LEF for {component['master']} of {name}")
        if component["location"] is None:
            raise CheckError(f"{path}: {name} is not placed")
        role = "tie" if match.group(2) else "flop" if match.group(4) else "gate"
        spares[role][name] = match.group(1)
    return spares


def chains(layout, lef, connectivity):
    """Chain index of every scan flop reached from a scan_in port, and the chains that reach their scan_out."""
    _, _, pin_net = connectivity
    index_of = {}
    complete = set()
    for port in layout["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        net = layout["pins"][port]["net"]
        for _ in range(len(layout["components"]) + 1):
            scan_inputs, partition_pins, ports = follow(net, layout, lef, connectivity)
            if len(scan_inputs) + len(partition_pins) != 1:
                if not scan_inputs and not partition_pins and f"scan_out[{index}]" in ports:
                    complete.add(index)
                break
            if partition_pins:
                instance, pin = partition_pins[0]
                net = pin_net.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            flop = scan_inputs[0]
            if flop in index_of:
                break
            index_of[flop] = index
            outputs = [pin for pin, spec in lef[layout["components"][flop]["master"]]["pins"].items()
                       if spec["direction"] == "OUTPUT" and (flop, pin) in pin_net]
            if len(outputs) != 1:
                break
            net = pin_net[(flop, outputs[0])]
    return index_of, complete


def judge(level, path, lef, report, used=()):
    layout = read_layout(path)
    components = layout["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if missing:
        raise CheckError(f"{path}: masters without a LEF, such as {missing[:3]}")
    spares = find_spares(layout, lef, path)
    # Spares that a metal-only change took serve the function now: the rules
    # judge the spares still free, and a tie whose every load was taken may
    # stand open.
    unknown = [name for name in used if name not in spares["gate"] and name not in spares["flop"]]
    if unknown:
        raise CheckError(f"{path}: used spares {unknown[:3]} are no spare gates or flops")
    for name in used:
        spares["gate"].pop(name, None)
        spares["flop"].pop(name, None)
    if used:
        print(f"{level}: {len(used)} spares used by the change are left out")
    spare_names = {name: group for role in spares.values() for name, group in role.items()}
    groups = sorted(set(spare_names.values()))
    connectivity = build_connectivity(layout, lef)
    drivers, loads, pin_net = connectivity

    # REGISTERS WITHIN REACH
    points = {name: centre(components[name], lef) for name in spare_names}
    registers = [name for name, c in components.items()
                 if REGISTER.match(c["master"]) and lef[c["master"]]["class"].startswith("CORE")]
    unplaced = [name for name in registers if components[name]["location"] is None]
    if unplaced:
        raise CheckError(f"{path}: {len(unplaced)} registers are not placed, such as {unplaced[:3]}")
    farthest = (0.0, None, None)
    for name in registers:
        x, y = centre(components[name], lef)
        near = min(((math.hypot(x - px, y - py), spare) for spare, (px, py) in points.items()),
                   default=(math.inf, None))
        if near[0] >= farthest[0]:
            farthest = (near[0], name, near[1])
    distance, register, spare = farthest
    report(level, "groups", bool(groups) and all(any(spare_names[t] == g for t in spares["tie"]) for g in groups),
           f"{len(groups)} groups, {len(spares['gate'])} gates, {len(spares['flop'])} flops, {len(spares['tie'])} ties")
    report(level, "reach", bool(registers) and distance <= REACH_UM,
           f"{len(registers)} registers, the farthest {register} at {distance:.1f} um from "
           f"{spare or 'no spare'}, limit {REACH_UM:.0f} um")

    # AREA
    cell_area = sum(area(c, lef) for c in components.values()
                    if lef[c["master"]]["class"].startswith("CORE") and not PHYSICAL.match(c["master"]))
    spare_area = sum(area(components[name], lef) for name in spare_names)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    report(level, "share", SHARE_PCT[0] <= share <= SHARE_PCT[1],
           f"{spare_area:.1f} um2 of {cell_area:.1f} um2 of cells without fill, taps and decaps, {share:.2f}% "
           f"(from {SHARE_PCT[0]:.0f}% to {SHARE_PCT[1]:.0f}%)")

    # RESERVE
    if level in RESERVE:
        counts = Counter(kind(components[name]["master"]) for name in spares["gate"])
        short = [f"{cell} {counts[cell]} of {need}" for cell, need in RESERVE[level]["gates"].items() if counts[cell] < need]
        flops = len(spares["flop"])
        if flops < RESERVE[level]["flops"]:
            short.append(f"flops {flops} of {RESERVE[level]['flops']}")
        needed = sum(RESERVE[level]["gates"].values())
        report(level, "reserve", not short,
               "short of " + ", ".join(short) if short else
               f"{needed} gates of {len(RESERVE[level]['gates'])} kinds and {RESERVE[level]['flops']} flops covered")

    # TIES
    faults = []
    for name, group in spares["tie"].items():
        outputs = [(pin, pin_net.get((name, pin))) for pin, spec in lef[components[name]["master"]]["pins"].items()
                   if spec["direction"] == "OUTPUT"]
        if not components[name]["master"].startswith("TIELO"):
            faults.append(f"{name} is a {components[name]['master']}")
        for pin, net in outputs:
            match = LOW_NET.fullmatch(net or "")
            if net is None and used:
                continue
            if not match or match.group(1) != group:
                faults.append(f"{name}/{pin} drives {net or 'nothing'}")
    for net, terms in layout["nets"].items():
        match = LOW_NET.fullmatch(net)
        if not match:
            continue
        strangers = [f"{inst}/{pin}" for inst, pin in terms if spare_names.get(inst) != match.group(1)]
        driver = drivers.get(net)
        if strangers:
            faults.append(f"{net} reaches {strangers[0]}")
        if driver is None or driver[0] not in spares["tie"]:
            faults.append(f"{net} is not driven by a tie of its group")

    # GATES
    for name, group in spares["gate"].items():
        for pin, spec in lef[components[name]["master"]]["pins"].items():
            if spec["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if spec["direction"] == "INPUT":
                match = LOW_NET.fullmatch(net or "")
                if not match or match.group(1) != group:
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not on a spare{group}_low net")
            elif net is not None and loads.get(net):
                faults.append(f"{name}/{pin} drives {net}")
    tied = len(faults) == 0
    report(level, "ties", tied,
           "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "") if faults else
           f"every input of {len(spares['gate'])} gates on its group's low net, {len(spares['tie'])} ties")

    # FLOPS
    faults = []
    index_of, complete = chains(layout, lef, connectivity)
    clocks = Counter()
    chain_counts = Counter()
    for name, group in sorted(spares["flop"].items()):
        if not REGISTER.match(components[name]["master"]) or "SI" not in lef[components[name]["master"]]["pins"]:
            faults.append(f"{name} is a {components[name]['master']}, no scan flop")
            continue
        d_net = pin_net.get((name, "D"))
        match = LOW_NET.fullmatch(d_net or "")
        if not match or match.group(1) != group:
            faults.append(f"{name}/D is on {d_net or 'no net'}, not on a spare{group}_low net")
        if trace_source(pin_net.get((name, "SE")), layout, lef, connectivity, False) != "scan_en":
            faults.append(f"{name}/SE is not on scan_en")
        clock = trace_source(pin_net.get((name, "CLK")), layout, lef, connectivity, False)
        if clock is None:
            faults.append(f"{name}/CLK reaches no clock port through buffers and inverters")
        clocks[clock] += 1
        chain = index_of.get(name)
        if pin_net.get((name, "SI")) is None:
            faults.append(f"{name}/SI is not connected")
        elif chain is None:
            faults.append(f"{name}/SI is on no chain from a scan_in port")
        elif chain not in complete:
            faults.append(f"{name} is on chain {chain}, which does not reach scan_out[{chain}]")
        else:
            chain_counts[chain] += 1
    report(level, "flops", not faults and bool(spares["flop"]),
           "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "") if faults else
           f"{len(spares['flop'])} flops with D tied, SE on scan_en, clocks "
           + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
           + ", chains " + ", ".join(f"{chain}: {count}" for chain, count in sorted(chain_counts.items())))

    print(f"{level}: {len(groups)} groups, {len(spares['gate'])} gates, {len(spares['flop'])} flops, "
          f"{len(spares['tie'])} ties, {spare_area:.1f} um2 or {share:.2f}% of {cell_area:.1f} um2, "
          f"farthest register {register} at {distance:.1f} um")
    return layout, spares


def check(args):
    lef = read_lef(args.lef)
    failures = []

    def report(level, rule, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {level} {rule}: {detail}")
        if not ok:
            failures.append(f"{level} {rule}")

    used = set()
    for report_file in args.used or []:
        with open(report_file) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in ("gate", "register") and len(fields) > 3:
                    used.add(fields[3])
        if not used:
            raise CheckError(f"{report_file} names no used spare")
    for level, path in parse_levels(args.level):
        try:
            judge(level, path, lef, report, used)
        except (CheckError, OSError, KeyError, ValueError) as error:
            print(f"ERROR  {level}: {error}")
            failures.append(f"{level} unreadable")
    print(f"spares: {len(args.level)} levels, {len(failures)} rules failed")
    return 1 if failures else 0


def parse_levels(entries):
    levels = []
    for entry in entries:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise CheckError(f"give LEVEL=DEF with LEVEL one of {', '.join(LEVELS)}, not {entry}")
        levels.append((level, path))
    return levels


# FAULTS
# Each writes a copy of one level's DEF that breaks one rule.
def component_pattern(name):
    return re.compile(rf"^(\s*-\s+{re.escape(name)}\s+)(\S+)(\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)", re.M)


def middle(names, components):
    return (sum(components[name]["location"][0] for name in names) / len(names),
            sum(components[name]["location"][1] for name in names) / len(names))


def fault_far_group(text, layout, spares, lef, units):
    """Moves the group that leaves a register farthest from the rest onto its nearest neighbour."""
    components = layout["components"]
    spare_names = {name: group for role in spares.values() for name, group in role.items()}
    groups = sorted(set(spare_names.values()))
    if len(groups) < 2:
        raise CheckError("fewer than two spare groups")
    points = {name: centre(components[name], lef) for name in spare_names}
    registers = [centre(c, lef) for name, c in components.items()
                 if REGISTER.match(c["master"]) and c["location"] and name not in spare_names]
    # Each register's nearest spare in every group, so that a group can be left out cheaply
    nearest = []
    for x, y in registers:
        by_group = {}
        for name, (px, py) in points.items():
            group = spare_names[name]
            distance = math.hypot(x - px, y - py)
            if distance < by_group.get(group, math.inf):
                by_group[group] = distance
        nearest.append(sorted((distance, group) for group, distance in by_group.items())[:2])
    worst = None
    for group in groups:
        far = max(pair[1][0] if pair[0][1] == group else pair[0][0] for pair in nearest)
        if worst is None or far > worst[0]:
            worst = (far, group)
    far, group = worst
    if far <= REACH_UM:
        raise CheckError(f"no group leaves a register beyond {REACH_UM:.0f} um when moved")
    members = [name for name in spare_names if spare_names[name] == group]
    home = middle(members, components)
    neighbours = {}
    for name, other in spare_names.items():
        if other != group:
            neighbours.setdefault(other, []).append(name)
    target = min((middle(names, components) for names in neighbours.values()),
                 key=lambda place: math.hypot(place[0] - home[0], place[1] - home[1]))
    shift = (round((target[0] - home[0]) * units), round((target[1] - home[1]) * units))
    for name in members:
        text, changed = component_pattern(name).subn(
            lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}{int(m.group(4)) + shift[0]} {int(m.group(5)) + shift[1]}", text, count=1)
        if not changed:
            raise CheckError(f"{name} has no placement to move")
    print(f"moved spare{group} from ({home[0]:.1f}, {home[1]:.1f}) by ({shift[0] / units:.1f}, {shift[1] / units:.1f}) um; "
          f"a register is then {far:.1f} um from the rest")
    return text


def fault_untied_input(text, layout, spares, lef, units):
    """Takes the first spare gate's first input off its low net."""
    for name in sorted(spares["gate"]):
        for net, terms in layout["nets"].items():
            if LOW_NET.fullmatch(net) and any(inst == name for inst, _ in terms):
                pin = next(pin for inst, pin in terms if inst == name)
                pattern = re.compile(rf"\(\s*{re.escape(name)}\s+{re.escape(pin)}\s*\)")
                text, changed = pattern.subn("", text, count=1)
                if changed:
                    print(f"took {name}/{pin} off {net}")
                    return text
    raise CheckError("no spare gate input on a low net")


def fault_short_reserve(text, layout, spares, lef, units):
    """Gives every spare OA332x1 the next drive strength."""
    count = 0
    for name in sorted(spares["gate"]):
        master = layout["components"][name]["master"]
        if kind(master) == "OA332x1":
            text, changed = component_pattern(name).subn(lambda m: m.group(1) + master.replace("OA332x1", "OA332x2") + m.group(3)
                                                         + m.group(4) + " " + m.group(5), text, count=1)
            count += changed
    if not count:
        raise CheckError("no spare OA332x1")
    print(f"{count} spare OA332x1 made OA332x2")
    return text


def fault_unstitched_flop(text, layout, spares, lef, units):
    """Takes the scan input of the first spare flop off its net."""
    for name in sorted(spares["flop"]):
        pattern = re.compile(rf"\(\s*{re.escape(name)}\s+SI\s*\)")
        text, changed = pattern.subn("", text, count=1)
        if changed:
            print(f"took {name}/SI off its chain")
            return text
    raise CheckError("no spare flop with a connected SI")


def fault_unparsed_line(text, layout, spares, lef, units):
    """Drops the y coordinate of the first spare tie's placement."""
    name = sorted(spares["tie"])[0]
    text, changed = component_pattern(name).subn(lambda m: m.group(1) + m.group(2) + m.group(3) + m.group(4), text, count=1)
    if not changed:
        raise CheckError(f"{name} has no placement")
    print(f"{name}: placement without its y coordinate")
    return text


FAULTS = {
    "far-group": fault_far_group,
    "untied-input": fault_untied_input,
    "short-reserve": fault_short_reserve,
    "unstitched-flop": fault_unstitched_flop,
    "unparsed-line": fault_unparsed_line,
}


def fault(args):
    lef = read_lef(args.lef)
    (level, path), = parse_levels([args.level])
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    layout = read_layout(path)
    spares = find_spares(layout, lef, path)
    changed = FAULTS[args.fault](text, layout, spares, lef, units)
    Path(args.out).write_text(changed)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks every level's spare cells: reach, share, reserve, ties and chains.")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="judge each level's DEF")
    checking.add_argument("--level", action="append", required=True, metavar="LEVEL=DEF")
    checking.add_argument("--lef", nargs="+", required=True)
    checking.add_argument("--used", nargs="*", help="a metal-only change's report, which names the spares it used")
    faulting = commands.add_parser("fault", help="write a copy of a level's DEF that breaks one rule")
    faulting.add_argument("fault", choices=sorted(FAULTS))
    faulting.add_argument("--level", required=True, metavar="LEVEL=DEF")
    faulting.add_argument("--lef", nargs="+", required=True)
    faulting.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else fault(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"ERROR  {error}")
        sys.exit(1)
