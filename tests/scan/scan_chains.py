#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# The bench drives scan_in a quarter period after each rising edge and samples
# scan_out three quarters after it, in units of the shift period.
DRIVE = 0.25
SAMPLE = 0.75


def read_chains(path):
    """Chains of one level as (index, clock, flop names) from the stitch record."""
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)", line.strip())
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.strip():
            if not chains:
                raise ValueError(f"{path}: a flop comes before the first chain")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


def read_masters(path):
    """Master of every instance in a flat netlist, under its plain name."""
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, instance in pattern.findall(Path(path).read_text()):
        masters[instance.lstrip("\\")] = master
    return masters


def latency(edges):
    """Samples from a bit driven on scan_in until it shows on scan_out."""
    capture = DRIVE
    for rising in edges:
        if rising:
            capture = math.floor(capture) + 1.0
        else:
            capture = math.floor(capture - 0.5) + 1.5
    return math.floor(capture - SAMPLE) + 1


def main():
    parser = argparse.ArgumentParser(description="Writes the length, polarity and latency of every scan chain for the shift bench.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("CHAINS", "NETLIST", "OFFSET"),
                        help="stitch record, placed netlist and the first scan port of a level's chains")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    entries = {}
    for record, netlist, offset in args.level:
        masters = read_masters(netlist)
        for chain in read_chains(record):
            edges = []
            for flop in chain["flops"]:
                master = masters.get(flop)
                if master is None:
                    print(f"{record}: {flop} is not in {netlist}", file=sys.stderr)
                    return 1
                if not master.startswith("SDF"):
                    print(f"{record}: {flop} is a {master}, not a scan flop", file=sys.stderr)
                    return 1
                edges.append(not master.startswith("SDFL"))
            port = int(offset) + chain["index"]
            if port in entries:
                print(f"scan port {port} is given twice", file=sys.stderr)
                return 1
            # Every scan flop has only QN, so each stage inverts.
            entries[port] = (chain["length"], chain["length"] % 2, latency(edges))

    if sorted(entries) != list(range(len(entries))):
        print(f"scan ports {sorted(entries)} leave a gap", file=sys.stderr)
        return 1
    ports = sorted(entries)
    lines = [
        f"localparam int CHAINS = {len(ports)};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(entries[p][0]) for p in ports)}}};",
        f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(entries[p][1]) for p in ports)}}};",
        f"localparam int LATENCY [CHAINS] = '{{{', '.join(str(entries[p][2]) for p in ports)}}};",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    for port in ports:
        length, inverts, delay = entries[port]
        print(f"chain {port}: {length} flops, {'inverting' if inverts else 'not inverting'}, latency {delay}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
