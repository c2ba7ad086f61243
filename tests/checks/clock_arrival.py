#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
CLOCK = "clk"
PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_slot_ctrl")
TOP_LIMIT_PS = 420.0
OFFSET_LIMIT_PS = 40.0


class BadInput(Exception):
    pass


# FLAT TIMING SUMMARY
def read_arrivals(path, corner):
    """{part: (mean ps, registers)} of the clock in one flat session."""
    if not path.is_file():
        raise BadInput(f"{path} is missing")
    fields = {}
    arrivals = {}
    spef = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        row = line.split("\t")
        if row[0] == "clock_arrival":
            if len(row) != 5:
                raise BadInput(f"{path}:{number}: clock_arrival needs clock, part, mean and count")
            clock, part, mean, count = row[1:]
            try:
                mean = float(mean)
                count = int(count)
            except ValueError:
                raise BadInput(f"{path}:{number}: unreadable clock_arrival line {line!r}") from None
            if mean != mean or abs(mean) > 1e6 or count <= 0:
                raise BadInput(f"{path}:{number}: no usable arrival in {line!r}")
            if clock != CLOCK:
                continue
            if part in arrivals:
                raise BadInput(f"{path}:{number}: {part} given twice")
            arrivals[part] = (mean, count)
        elif row[0] == "input" and len(row) == 3 and row[1] == "FLAT_TOP_SPEF":
            spef = row[2]
        elif row[0] not in ("failing_path", "input") and len(row) >= 2:
            fields[row[0]] = row[1]
    if fields.get("complete") != "1":
        raise BadInput(f"{path} is from a session that did not finish")
    for name, wanted in (("scope", "flat"), ("mode", "func"), ("corner", corner)):
        if fields.get(name) != wanted:
            raise BadInput(f"{path}: {name} is {fields.get(name)!r}, not {wanted!r}")
    missing = [part for part in ("top",) + PARTITIONS if part not in arrivals]
    if missing:
        raise BadInput(f"{path}: no {CLOCK} arrival for {', '.join(missing)}")
    return arrivals, spef


# PORT REGISTERS
def signoff_port_skew(report):
    """Sign-off's own figure for the port registers, quoted as it stands."""
    if report is None or not report.is_file():
        return "none, no sign-off run of the top"
    try:
        figures = json.loads(report.read_text()).get("figures", {})
    except (json.JSONDecodeError, AttributeError):
        return f"none, {report} is unreadable"
    if "port_skew_ns" not in figures:
        return f"none in {report}"
    return f"{figures['port_skew_ns'] * 1000:.1f} ps in {report}"


def main():
    parser = argparse.ArgumentParser(
        description="Judges the mean clk arrival of the top's registers and of each partition's from flat timing.")
    parser.add_argument("sessions", type=Path, help="flat timing's folder (the one with flat/func/SS/summary.tsv)")
    parser.add_argument("--top-limit", type=float, default=TOP_LIMIT_PS, help="latest mean for the top at SS, ps")
    parser.add_argument("--offset-limit", type=float, default=OFFSET_LIMIT_PS,
                        help="largest distance of a partition's mean from the top's, ps, at every corner")
    parser.add_argument("--signoff-report", type=Path, help="the top's sign-off report, for its port skew")
    args = parser.parse_args()

    try:
        corners = {corner: read_arrivals(args.sessions / "flat" / "func" / corner / "summary.tsv", corner)
                   for corner in CORNERS}
    except BadInput as error:
        print(f"ERROR  {error}")
        print("CLOCK ARRIVAL FAIL")
        return 2

    for corner, (_, spef) in corners.items():
        print(f"{corner}: top parasitics {spef or 'not named'}")
    print(f"{'part':12} {'registers':>9} " + " ".join(f"{corner + ' (ps)':>9} {'to top':>7}" for corner in CORNERS))
    for part in ("top",) + PARTITIONS:
        cells = []
        for corner in CORNERS:
            arrivals = corners[corner][0]
            mean = arrivals[part][0]
            offset = "" if part == "top" else f"{mean - arrivals['top'][0]:+.1f}"
            cells.append(f"{mean:9.1f} {offset:>7}")
        print(f"{part:12} {corners['SS'][0][part][1]:9d} " + " ".join(cells))

    results = []
    top = corners["SS"][0]["top"][0]
    results.append((top <= args.top_limit, f"top at SS: {top:.1f} ps, at most {args.top_limit:.1f} ps"))
    for corner in CORNERS:
        arrivals = corners[corner][0]
        for part in PARTITIONS:
            offset = arrivals[part][0] - arrivals["top"][0]
            spare = args.offset_limit - abs(offset)
            margin = f"{spare:.1f} ps to spare" if spare >= 0 else f"{-spare:.1f} ps over"
            results.append((spare >= 0, f"{part} at {corner}: {offset:+.1f} ps against the top, "
                                        f"at most {args.offset_limit:.1f} ps either way ({margin})"))
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    print("port registers: judged by sign-off's clock check, not here")
    print(f"port registers: sign-off's port skew {signoff_port_skew(args.signoff_report)}")

    failed = sum(not passed for passed, _ in results)
    print(f"clock arrival: {len(results) - failed} targets met, {failed} missed")
    print("CLOCK ARRIVAL FAIL" if failed else "CLOCK ARRIVAL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
