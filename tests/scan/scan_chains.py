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
    """Chains of one level from the stitch record: index, clock, own flops and the partition pin they follow."""
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)(?:\s+after\s+(\S+)\s+scan_out\[(\d+)\])?", line.strip())
        if header:
            after = (header.group(4), int(header.group(5))) if header.group(4) else None
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "after": after, "flops": []})
        elif line.strip():
            if not chains:
                raise ValueError(f"{path}: a flop comes before the first chain")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


def read_masters(path):
    """Module name and the master of every instance of a flat netlist, under its plain name."""
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, instance in pattern.findall(text):
        masters[instance.lstrip("\\")] = master
    return (module.group(1) if module else path), masters


def edges_of(chain, masters, record, netlist):
    """Rising (True) or falling edge of each flop of a chain, in shift order."""
    edges = []
    for flop in chain["flops"]:
        master = masters.get(flop)
        if master is None:
            raise ValueError(f"{record}: {flop} is not in {netlist}")
        if not master.startswith("SDF"):
            raise ValueError(f"{record}: {flop} is a {master}, not a scan flop")
        edges.append(not master.startswith("SDFL"))
    return edges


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
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MASTER", "CHAINS", "NETLIST"),
                        help="stitch record and placed netlist of a partition whose chains a level's chains follow")
    parser.add_argument("--balance", type=float, help="longest chain allowed, in times the mean of all chains")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        partitions = {}
        for master, record, netlist in args.partition:
            _, masters = read_masters(netlist)
            partitions[master] = {chain["index"]: (chain, edges_of(chain, masters, record, netlist))
                                  for chain in read_chains(record)}

        entries = {}
        for record, netlist, offset in args.level:
            design, masters = read_masters(netlist)
            for chain in read_chains(record):
                port = int(offset) + chain["index"]
                if port in entries:
                    raise ValueError(f"scan port {port} is given twice")
                edges, levels, clocks = [], [], {chain["clock"]}
                if chain["after"]:
                    instance, inner = chain["after"]
                    master = masters.get(instance)
                    if master not in partitions or inner not in partitions[master]:
                        raise ValueError(f"{record}: chain {chain['index']} follows {instance} ({master}) chain {inner}, "
                                         "which no partition record gives")
                    inner_chain, inner_edges = partitions[master][inner]
                    edges += inner_edges
                    levels.append(f"{instance} {len(inner_edges)}")
                    clocks.add(inner_chain["clock"])
                if chain["flops"]:
                    edges += edges_of(chain, masters, record, netlist)
                    levels.append(f"{design} {len(chain['flops'])}")
                if len(clocks) != 1 or not edges:
                    raise ValueError(f"{record}: chain {chain['index']} has {len(edges)} flops on {sorted(clocks)}")
                entries[port] = {"clock": clocks.pop(), "levels": " + ".join(levels), "length": len(edges),
                                 "latency": latency(edges)}
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1

    if sorted(entries) != list(range(len(entries))):
        print(f"scan ports {sorted(entries)} leave a gap", file=sys.stderr)
        return 1
    ports = sorted(entries)

    # CHAIN TABLE
    print(f"{'chain':>5}  {'clock':<5}  {'levels':<32}  {'flops':>5}  latency")
    for port in ports:
        entry = entries[port]
        print(f"{port:>5}  {entry['clock']:<5}  {entry['levels']:<32}  {entry['length']:>5}  {entry['latency']:>7}")
    lengths = [entries[port]["length"] for port in ports]
    longest = max(lengths)
    mean = sum(lengths) / len(lengths)
    print(f"longest {longest} flops, mean {mean:.1f}, {longest / mean:.2f} times the mean")
    if args.balance is not None and longest > args.balance * mean:
        worst = [port for port in ports if entries[port]["length"] == longest]
        print(f"chain balance: chain {worst[0]} has {longest} flops, more than {args.balance} times the mean of "
              f"{mean:.1f}", file=sys.stderr)
        return 1

    # Every stage inverts, since every scan flop has only QN.
    lines = [
        f"localparam int CHAINS = {len(ports)};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(entries[p]['length']) for p in ports)}}};",
        f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(entries[p]['length'] % 2) for p in ports)}}};",
        f"localparam int LATENCY [CHAINS] = '{{{', '.join(str(entries[p]['latency']) for p in ports)}}};",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
