#!/usr/bin/env python3
"""Compare the top's port slack between sessions that load different corners.

Port delays count from the register nearest the mean clock arrival, which each
session picks anew: the flow loads the slow and the fast corner together,
sign-off one corner at a time. Each input is a table of port_slack.tcl. The
report gives, for setup (read at the slow corner) and hold (at the fast one),
the ports whose slack the one-corner session reads lowest against the flow's
two-corner session, and the largest such difference, which the flow's guard
(constraints/afton_cre.sdc, FLOW GUARD) must cover.
"""
import argparse
import csv
import sys


def read(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["port"]] = row
    if not rows:
        sys.exit(f"port-sessions: {path} holds no port")
    return rows


def value(text):
    try:
        number = float(text)
    except ValueError:
        return None
    return None if abs(number) > 1e20 else number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--both", required=True, help="session with the slow and fast corners loaded")
    parser.add_argument("--slow", required=True, help="session with the slow corner alone")
    parser.add_argument("--fast", required=True, help="session with the fast corner alone")
    parser.add_argument("--top", type=int, default=5, help="ports to list per side")
    parser.add_argument("--near", type=float, default=60.0,
                        help="slack in ps under which a port counts as near its limit in the two-corner session")
    args = parser.parse_args()
    both, alone = read(args.both), {"setup": read(args.slow), "hold": read(args.fast)}
    status = 0
    for side, corner in (("setup", "slow"), ("hold", "fast")):
        gaps = []
        for port, row in both.items():
            if port not in alone[side]:
                print(f"port-sessions: {port} is missing from the {corner} session")
                status = 1
                continue
            flow, single = value(row[side]), value(alone[side][port][side])
            if flow is None or single is None:
                continue
            gaps.append((single - flow, port, flow, single))
        if not gaps:
            print(f"port-sessions: no timed port for {side}")
            status = 1
            continue
        gaps.sort()
        print(f"{side}: the {corner} session alone reads ports down to {gaps[0][0]:+.1f} ps and up to "
              f"{gaps[-1][0]:+.1f} ps against the two-corner session, over {len(gaps)} timed ports")
        near = [gap for gap in gaps if gap[2] < args.near]
        if near:
            print(f"{side}: of the {len(near)} ports under {args.near:.0f} ps with both corners, the {corner} session "
                  f"alone reads them {near[0][0]:+.1f} to {near[-1][0]:+.1f} ps")
        else:
            print(f"{side}: no port under {args.near:.0f} ps with both corners")
        for gap, port, flow, single in gaps[:args.top]:
            print(f"  {port}: {flow:.1f} ps with both corners, {single:.1f} ps at {corner} alone ({gap:+.1f})")
    return status


if __name__ == "__main__":
    sys.exit(main())
