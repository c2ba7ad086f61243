#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# FAULTS
# Each fault edits one statement of a placed DEF, so that the placed-design
# check must fail on exactly the rule that the fault breaks.


def die_and_units(text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    return die, units


def cell_into_keepout(text):
    """Moves the first placed tap cell to the centre of the monitor keep-out."""
    die, _ = die_and_units(text)
    x = die[0] + (die[2] - die[0]) // 3
    y = die[1] + (die[3] - die[1]) // 4
    pattern = re.compile(r"(^\s*-\s+\S+\s+TAPCELL\S*\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\()\s*\d+\s+\d+\s*(\))", re.M)
    return pattern.sub(lambda m: f"{m.group(1)} {x} {y} {m.group(2)}", text, count=1)


def pin_to_south(text):
    """Moves the first pin on the north edge to the same place on the south edge."""
    die, _ = die_and_units(text)
    pattern = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(\d+)(\s*\))")
    pins = re.search(r"^PINS\s.*?^END PINS", text, re.S | re.M)
    for match in pattern.finditer(text, pins.start(), pins.end()):
        depth = die[3] - int(match.group(2))
        if 0 <= depth < 1000:
            moved = f"{match.group(1)}{die[1] + depth}{match.group(3)}"
            return text[:match.start()] + moved + text[match.end():]
    return text


def memory_turned_out(text):
    """Flips the first memory placed with its pins facing east so that they face west."""
    pattern = re.compile(r"(^\s*-\s+\S+\s+fake\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*\d+\s+\d+\s*\)\s+)FN\b", re.M)
    return pattern.sub(lambda m: f"{m.group(1)}N", text, count=1)


def chain_cut(text):
    """Takes the scan input of the first flop of chain 0 off its net, found from
    scan_in[0] through the port buffer and any buffers after it."""
    nets = text.index("\nNETS ")
    statements = list(re.finditer(r"^\s*-\s+\S+((?:\s+\(\s*\S+\s+\S+\s*\))+)[^;]*;", text[nets:], re.M))
    terms = [re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(1)) for statement in statements]
    current = next((i for i, found in enumerate(terms) if ("PIN", "scan_in[0]") in found), None)
    for _ in range(16):
        if current is None:
            return text
        cut = re.search(r"\(\s*\S+\s+SI\s*\)", statements[current].group(0))
        if cut:
            start = nets + statements[current].start() + cut.start()
            return text[:start] + text[start + cut.end() - cut.start():]
        loads = [instance for instance, pin in terms[current] if instance != "PIN" and pin == "A"]
        if len(loads) != 1:
            return text
        current = next((i for i, found in enumerate(terms) if (loads[0], "Y") in found), None)
    return text


def partitions_swapped(text):
    """Swaps the nets into scan_in[0] of the first two lanes, so that top chain
    2 enters the wrong lane."""
    first, second = "( u_lane0 scan_in[0] )", "( u_lane1 scan_in[0] )"
    if first not in text or second not in text:
        return text
    return text.replace(first, "\0").replace(second, first).replace("\0", second)


FAULTS = {
    "keepout-cell": cell_into_keepout,
    "pin-side": pin_to_south,
    "memory-edge": memory_turned_out,
    "chain-cut": chain_cut,
    "partition-swap": partitions_swapped,
}


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed DEF with one fault.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    changed = FAULTS[args.fault](text)
    if changed == text:
        print(f"{args.fault}: nothing in {args.source} to change", file=sys.stderr)
        return 1
    Path(args.target).write_text(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
