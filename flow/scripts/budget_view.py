#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys
import tomllib

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def read_budgeted(path):
    """Port patterns with an input or an output budget."""
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    budgeted = {"input": [], "output": []}
    for entry in entries:
        for direction in budgeted:
            if f"{direction}_ns" in entry:
                budgeted[direction].append(entry["name"])
    if not budgeted["input"] and not budgeted["output"]:
        sys.exit(f"{path}: no port budgets")
    return budgeted


def read_slack(path, budgeted):
    """{port: (direction, {setup, hold})} in ps for the budgeted ports."""
    slack = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no ports")
    for row in rows:
        if not any(fnmatch.fnmatchcase(row["port"], pattern) for pattern in budgeted.get(row["direction"], [])):
            continue
        values = {}
        for side in ("setup", "hold"):
            text = row[side]
            try:
                value = float(text)
            except ValueError:
                sys.exit(f"{path}: cannot read {side} slack '{text}' of {row['port']}")
            values[side] = max(value, 0.0) if math.isfinite(value) and abs(value) < 1e20 else None
        slack[row["port"]] = (row["direction"], values)
    return slack


def shift_tables(lines, tables, amount):
    """The group's lines with the values of the named tables moved by amount."""
    moved = []
    inside = False
    for line in lines:
        match = TABLE.match(line)
        if match:
            inside = match.group(1) in tables
        elif inside and '"' in line:
            head, _, rest = line.partition('"')
            body, _, tail = rest.rpartition('"')
            body = NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.3f}".rstrip("0").rstrip("."), body)
            line = f'{head}"{body}"{tail}'
        if inside and ");" in line:
            inside = False
        moved.append(line)
    return moved


def budget_group(group, direction, values):
    """The timing group as the top should see it: constraints of an input grow
    by its slack; an output's clock-to-output is written twice, late by the
    setup slack and early by the hold slack, so that the timer takes the late
    arc for setup and the early one for hold."""
    timing_type = next((match.group(1) for match in map(TIMING_TYPE.match, group) if match), None)
    constraints = ("rise_constraint", "fall_constraint")
    delays = ("cell_rise", "cell_fall")
    if direction == "input" and timing_type in ("setup_rising", "hold_rising"):
        side = "setup" if timing_type == "setup_rising" else "hold"
        if values[side] is None:
            return group, []
        return shift_tables(group, constraints, values[side]), [values[side]]
    if direction == "output" and timing_type == "rising_edge":
        late = group if values["setup"] is None else shift_tables(group, delays, values["setup"])
        early = group if values["hold"] is None else shift_tables(group, delays, -values["hold"])
        amounts = [amount for amount in (values["setup"], values["hold"]) if amount is not None]
        return (late + early if amounts else group), amounts
    return group, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty view of the routed partition")
    parser.add_argument("--slack", required=True, help="port slack against the budgets, same corner")
    parser.add_argument("--budgets", required=True, help="the partition's budget file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slack = read_slack(args.slack, read_budgeted(args.budgets))
    with open(args.view) as handle:
        lines = handle.readlines()

    # Timing groups of budgeted pins are gathered whole and written back as
    # the top should see them.
    result = []
    moved = {}
    arcs = set()
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if not TIMING.match(line) or pin not in slack:
            if TIMING.match(line):
                arcs.add(pin)
            result.append(line)
            index += 1
            continue
        arcs.add(pin)
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
            if index == len(lines):
                sys.exit(f"{args.view}: a timing group of {pin} is not closed")
        direction, values = slack[pin]
        group, amounts = budget_group(group, direction, values)
        if amounts:
            moved.setdefault(pin, []).extend(amounts)
        result.extend(group)

    timed = {name for name, (_, values) in slack.items() if any(value is not None for value in values.values())}
    missing = sorted(timed - arcs)
    if missing:
        sys.exit(f"{args.view}: no arcs for {len(missing)} budgeted ports, such as {missing[:5]}")
    if not moved:
        sys.exit(f"{args.view}: no port arc moved")
    with open(args.out, "w") as handle:
        handle.write(f"/* Budgeted view written by flow/scripts/budget_view.py from {args.view} */\n")
        handle.writelines(result)
    amounts = [value for values in moved.values() for value in values]
    print(f"budget view {args.out}: {len(moved)} ports moved by {min(amounts):.1f} to {max(amounts):.1f} ps")


if __name__ == "__main__":
    main()
