#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path

SCOPES = ("flat", "lane", "ctrl")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CONTROLLER = "u_slot_ctrl"
DESIGNS = {"flat": "afton_cre, flat", "lane": "cre_lane alone", "ctrl": "cre_slot_ctrl alone"}
PORTS = {"lane": "Lane", "ctrl": "Controller"}
SIDES = {"setup": ("SS", "setup", "max"), "hold": ("FF", "hold", "min")}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
PARASITICS = {
    "signoff": "the parasitics that its sign-off run extracted, one file for each corner",
    "layout": "the parasitics that the router extracted at the end of its layout, for both corners",
}


class MissingResult(Exception):
    pass


# SESSION FILES
def read_table(path):
    if not path.is_file():
        raise MissingResult(f"{path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    if not path.is_file():
        raise MissingResult(f"{path} is missing")
    summary = {"clock_arrival": [], "input": [], "failing_path": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in summary:
            summary[fields[0]].append(fields[1:])
        elif len(fields) >= 2:
            summary[fields[0]] = fields[1]
    if summary.get("complete") != "1":
        raise MissingResult(f"{path} is from a session that did not finish")
    return summary


def read_sessions(root):
    sessions = {}
    for scope in SCOPES:
        for mode in MODES:
            for corner in CORNERS:
                folder = root / scope / mode / corner
                session = {
                    "summary": read_summary(folder / "summary.tsv"),
                    "ports": read_table(folder / "ports.tsv"),
                }
                if scope == "flat":
                    session["crossings"] = read_table(folder / "crossings.tsv")
                    session["derates"] = read_table(folder / "crossing_derates.tsv")
                sessions[scope, mode, corner] = session
    return sessions


def slack(text):
    """Slack in ps, or None where the pin is untimed or constant."""
    if text in ("", "INF", "-INF", "inf", "-inf"):
        return None
    value = float(text)
    return None if abs(value) > 1e20 else value


# PORT SLACK
def port_slacks(sessions, mode, corner, side):
    """{partition: {instance: {port: (direction, clock, slack)}}}, the budgeted
    slack under the partition's own name."""
    column = SIDES[side][1]
    found = {"lane": {}, "ctrl": {}}
    for partition in found:
        rows = sessions[partition, mode, corner]["ports"]
        found[partition]["budget"] = {
            row["port"]: (row["direction"], row["clock"] == "1", slack(row[column])) for row in rows
        }
    for row in sessions["flat", mode, corner]["ports"]:
        partition = "ctrl" if row["instance"] == CONTROLLER else "lane"
        found[partition].setdefault(row["instance"], {})[row["port"]] = (
            row["direction"], row["clock"] == "1", slack(row[column]))
    return found


def bus_of(port):
    match = BIT.match(port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def group_ports(budget):
    """Ports in the partition's order, bits gathered into their bus."""
    buses = {}
    for port, (direction, clock, _) in budget.items():
        name, bit = bus_of(port)
        entry = buses.setdefault(name, {"direction": direction, "clock": clock, "bits": []})
        entry["bits"].append(port)
        entry["clock"] = entry["clock"] or clock
    return buses


def bus_label(name, bits):
    indices = [bus_of(port)[1] for port in bits]
    if indices[0] is None:
        return name
    return f"{name}[{max(indices)}:{min(indices)}]"


def worst(values):
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


# BUDGETS
def read_budgets(path):
    with path.open("rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    if not any("input_ns" in entry or "output_ns" in entry for entry in entries):
        raise MissingResult(f"{path} holds no port budgets")
    return entries


def budget_of(entries, port, direction, side):
    """The time outside the partition in ps: the most for setup, the least for hold."""
    key = f"{direction}_ns"
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]):
            return entry[key][1 if side == "setup" else 0] * 1000.0
    return None


def port_rows(slacks, instances, keep):
    """One row per bus: label, direction, budgeted slack, flat slack per
    instance, least margin, and the bits over budget."""
    budget = slacks["budget"]
    rows = []
    for name, bus in group_ports(budget).items():
        if bus["clock"] or not keep(name):
            continue
        budgeted = worst(budget[port][2] for port in bus["bits"])
        flat = []
        margins = []
        over = []
        unused = True
        for instance in instances:
            values = []
            for port in bus["bits"]:
                flat_value = slacks[instance].get(port, (None, False, None))[2]
                values.append(flat_value)
                budget_value = budget[port][2]
                if flat_value is not None:
                    unused = False
                if flat_value is not None and budget_value is not None:
                    margin = flat_value - budget_value
                    margins.append(margin)
                    if margin < 0:
                        over.append((instance, port, margin))
            flat.append(worst(values))
        status = "timed"
        if budgeted is None and unused:
            status = "untimed"
        elif budgeted is None:
            status = "no budget"
        elif unused:
            status = "unused"
        rows.append({
            "name": bus["bits"][0],
            "label": bus_label(name, bus["bits"]),
            "direction": bus["direction"],
            "budgeted": budgeted,
            "flat": flat,
            "margin": worst(margins),
            "over": over,
            "status": status,
        })
    return rows


# RESTRUCTUREDTEXT
def ps(value):
    return "" if value is None else f"{value:.1f}"


def signed(value):
    return "" if value is None else f"{value:+.1f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) if str(cell) else " " for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    lines.append("")
    return lines


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def relative(path):
    try:
        return str(Path(path).relative_to(Path.cwd()))
    except ValueError:
        return path


def literal(name):
    return f"``{name}``"


def summary_table(sessions):
    rows = []
    for scope in SCOPES:
        for mode in MODES:
            for corner in CORNERS:
                summary = sessions[scope, mode, corner]["summary"]
                rows.append([
                    DESIGNS[scope], mode, corner,
                    ps(float(summary["setup_wns"])), ps(float(summary["setup_tns"])), summary["setup_failing"],
                    ps(float(summary["hold_wns"])), ps(float(summary["hold_tns"])), summary["hold_failing"],
                    f"{float(summary['seconds']):.1f}",
                ])
    header = ["Design", "Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Failing",
              "Hold WNS (ps)", "Hold TNS (ps)", "Failing", "Run (s)"]
    return list_table(header, rows)


def arrival_table(sessions):
    parts = {}
    for corner in CORNERS:
        for clock, part, mean, count in sessions["flat", "func", corner]["summary"]["clock_arrival"]:
            parts.setdefault((clock, part), {"count": count})[corner] = float(mean)
    rows = []
    for (clock, part), values in parts.items():
        top = parts.get((clock, "top"), {})
        offsets = [values[corner] - top[corner] if part != "top" and corner in values and corner in top else None
                   for corner in CORNERS]
        rows.append([literal(clock), "top" if part == "top" else literal(part), values["count"],
                     ps(values.get("SS")), ps(values.get("FF"))] + [signed(offset) for offset in offsets])
    return list_table(["Clock", "Registers of", "Registers", "SS (ps)", "FF (ps)", "SS against the top (ps)",
                       "FF against the top (ps)"], rows)


def crossing_table(sessions, mode):
    rows = []
    for instance in LANES + (CONTROLLER,):
        for entry, label in (("input", "into"), ("output", "out of")):
            for side in ("setup", "hold"):
                corner, _, delay = SIDES[side]
                paths = [path for path in sessions["flat", mode, corner]["crossings"]
                         if path["instance"] == instance and path["entry"] == entry and path["side"] == delay]
                if not paths:
                    rows.append([f"{label} {literal(instance)}", f"{side} {corner}", "none", "", ""])
                    continue
                path = min(paths, key=lambda item: float(item["slack"]))
                rows.append([f"{label} {literal(instance)}", f"{side} {corner}", ps(float(path["slack"])),
                             literal(path["startpoint"]), literal(path["endpoint"])])
    return list_table(["Crossing", "Check", "Slack (ps)", "Startpoint", "Endpoint"], rows, [14, 8, 8, 35, 35])


def derate_table(sessions, mode):
    """The derates' cost on the worst path of each crossing class: the
    partition (lanes as one class), the way (into or out of it) and where
    the path's other end lies, with setup read at SS and hold at FF."""
    rows = []
    for parts, name in ((LANES, "lanes"), ((CONTROLLER,), literal(CONTROLLER))):
        others = ("top", "lanes", "ports") if name != "lanes" else ("top", CONTROLLER, "ports")
        for entry in ("input", "output"):
            for other in others:
                where = {"top": "the top's registers", "lanes": "the lanes' registers",
                         CONTROLLER: f"{literal(CONTROLLER)}'s registers", "ports": "the top's ports"}[other]
                label = f"{where} into {name}" if entry == "input" else f"{name} to {where}"
                for side in ("setup", "hold"):
                    corner, _, delay = SIDES[side]
                    paths = [path for path in sessions["flat", mode, corner]["derates"]
                             if path["instance"] in parts and path["entry"] == entry and path["other"] == other
                             and path["side"] == delay]
                    if not paths:
                        rows.append([label, f"{side} {corner}", "no path", ""])
                        continue
                    costs = [float(path["cost"]) for path in paths]
                    clocks = [float(path["clock_cost"]) for path in paths]
                    rows.append([label, f"{side} {corner}", f"{ps(min(costs))} to {ps(max(costs))}",
                                 f"{ps(min(clocks))} to {ps(max(clocks))}"])
    return list_table(["Crossing", "Check", "All derates (ps)", "Clock paths' share (ps)"], rows)


def flat_cell(value, row):
    if value is not None:
        return ps(value)
    return "unused" if row["status"] in ("timed", "unused") else "untimed"


def budget_table(rows, instances):
    header = ["Port", "Dir", "Budget (ps)", "Budgeted slack (ps)"] + [literal(instance) for instance in instances] + ["Least margin (ps)"]
    body = []
    for row in rows:
        budgeted = ps(row["budgeted"]) if row["budgeted"] is not None else (
            "no budget" if row["status"] == "no budget" else "untimed")
        body.append([literal(row["label"]), row["direction"], ps(row["budget"]), budgeted]
                    + [flat_cell(value, row) for value in row["flat"]] + [ps(row["margin"])])
    return list_table(header, body)


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Tables of flat timing and port budgets from the timing sessions.")
    parser.add_argument("sessions", type=Path, help="folder of the timing sessions")
    parser.add_argument("--parasitics", required=True, help="source of the parasitics, for the report")
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--lane-budgets", type=Path, required=True)
    parser.add_argument("--ctrl-budgets", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        sessions = read_sessions(arguments.sessions)
        budgets = {"lane": read_budgets(arguments.lane_budgets), "ctrl": read_budgets(arguments.ctrl_budgets)}
    except MissingResult as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    failures = []
    for mode in MODES:
        for corner in CORNERS:
            summary = sessions["flat", mode, corner]["summary"]
            for side in ("setup", "hold"):
                value = float(summary[f"{side}_wns"])
                if value < 0:
                    failures.append(f"flat {side} in mode {mode} at {corner}: WNS {value:.1f} ps, "
                                    f"{plural(int(summary[f'{side}_failing']), 'failing endpoint')}")
                    delay = SIDES[side][2]
                    for _, slack_text, startpoint, endpoint in (
                            path for path in summary["failing_path"] if path[0] == delay):
                        failures.append(f"flat {side} in mode {mode} at {corner}: {float(slack_text):.1f} ps "
                                        f"from ``{startpoint}`` to ``{endpoint}``")

            unconstrained = summary.get("unconstrained_report", "").strip()
            if unconstrained:
                failures.append(f"flat constraints in mode {mode} at {corner}: {unconstrained[:300]}")

    # Functional mode holds every budget, and shift mode adds the scan ports.
    # Both checks are judged at both corners.
    tables = []
    bits = []
    scan = lambda name: name.startswith("scan_")
    for mode, keep, kind in (("func", lambda name: True, "ports"), ("shift", scan, "scan ports")):
        for side in ("setup", "hold"):
            for corner in CORNERS:
                slacks = port_slacks(sessions, mode, corner, side)
                for partition, instances in (("lane", LANES), ("ctrl", (CONTROLLER,))):
                    rows = port_rows(slacks[partition], instances, keep)
                    for row in rows:
                        row["budget"] = budget_of(budgets[partition], row["name"], row["direction"], side)
                    tables.append((f"{PORTS[partition]} {kind}, {side} at {corner} in mode {mode}", rows, instances))
                    for row in rows:
                        for instance in instances:
                            over = [margin for name, _, margin in row["over"] if name == instance]
                            if over:
                                failures.append(f"{instance}/{row['label']} over budget by up to {-min(over):.1f} ps "
                                                f"on {plural(len(over), 'bit')} ({side} at {corner}, mode {mode})")
                    if mode == "func":
                        for instance in instances:
                            for port, (direction, clock, budget_value) in slacks[partition]["budget"].items():
                                if clock:
                                    continue
                                flat_value = slacks[partition][instance].get(port, (None, False, None))[2]
                                margin = None if None in (flat_value, budget_value) else flat_value - budget_value
                                bits.append([partition, instance, port, direction, f"{side} {corner}", budget_value,
                                             flat_value, margin])

    source = PARASITICS.get(arguments.parasitics, arguments.parasitics)
    introduction = (
        "The whole design is timed flat from the routed netlists of both levels, with the committed constraints "
        f"of the top, one session for each mode and corner. Every level takes {source}, and each partition copy "
        "takes its level's file under its own instance name. Each partition is also timed alone against its "
        "port budgets, the time outside the partition that its budget file gives, from the same netlist and "
        "parasitics. The budgeted slack of a port is the partition's own slack there, and the margin is the "
        "flat slack less the budgeted slack, so a negative margin means that the logic outside took more than "
        "its budget. Setup and hold margins are judged at both corners in both modes."
    )
    lines = [
        "Flat timing",
        "===========",
        "",
        ".. Generated by flow/flat/flat_report.py from the sessions of flow/flat/flat_timing.tcl (make flat-timing).",
        "",
    ]
    lines += textwrap.wrap(introduction, 100)
    lines += [
        "",
        "Summary",
        "-------",
        "",
    ]
    lines += summary_table(sessions)
    lines += ["The flat sessions read these files.", ""]
    inputs = {}
    for corner in CORNERS:
        for name, path in sessions["flat", "func", corner]["summary"]["input"]:
            inputs.setdefault(name, []).append(relative(path))
    lines += list_table(["Input", "File"], [[literal(name), ", ".join(literal(path) for path in dict.fromkeys(paths))]
                                            for name, paths in inputs.items()])
    lines += ["Clock arrival", "-------------", "",
              "Mean late arrival of the clock at the registers of each part, in mode func, and each partition's",
              "mean less the top's (``make check-clock-arrival`` judges them).", ""]
    lines += arrival_table(sessions)
    lines += ["Partition crossings", "-------------------", ""]
    for mode in MODES:
        lines += [f"Worst paths through partition pins in mode {mode}.", ""]
        lines += crossing_table(sessions, mode)
    lines += ["Derate cost on the crossings", "----------------------------", "",
              "What the 5% early and late derates take from the worst path of each crossing class, per partition copy",
              "(the path timed again with them at 1), and the clock paths' share of it (timed with the data paths'",
              "derates alone), the least to the most over the copies of a class.", ""]
    for mode in MODES:
        lines += [f"Mode {mode}.", ""]
        lines += derate_table(sessions, mode)
    lines += ["Port budgets", "------------", "",
              "Each row gives the worst bit of a port. Unused means that no timed path passes the pin in that",
              "placement.", ""]
    for title, rows, instances in tables:
        lines += [title + ".", ""]
        lines += budget_table(rows, instances)
    lines += ["Verdict", "-------", ""]
    if failures:
        lines += [f"Flat timing fails on {len(failures)} counts:", ""]
        lines += [f"* {failure}" for failure in failures[:40]]
        if len(failures) > 40:
            lines.append(f"* and {len(failures) - 40} more, listed by the reporter")
    else:
        lines.append("Flat timing is met at both corners in both modes, and every partition port is within budget.")
    lines.append("")

    arguments.rst.parent.mkdir(parents=True, exist_ok=True)
    arguments.rst.write_text("\n".join(lines))
    with arguments.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["partition", "instance", "port", "direction", "check", "budgeted_ps", "flat_ps", "margin_ps"])
        for row in bits:
            writer.writerow(row[:5] + ["" if value is None else f"{value:.2f}" for value in row[5:]])

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"wrote {arguments.rst} and {arguments.csv}")
    print("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
