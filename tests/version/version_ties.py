#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BITS = 8
KINDS = {"hi": ("TIEHI", "H", "1'b1"), "lo": ("TIELO", "L", "1'b0")}
OTHER = {"hi": "lo", "lo": "hi"}


class NetlistError(Exception):
    pass


def escaped(name):
    return "\\" + name + " "


# TIE PAIRS
def find_ties(lines, instance):
    """Line, cell, pin and net of every tie of the version, by bit and polarity."""
    pattern = re.compile(r"^\s*(\w+)\s+\\" + re.escape(instance) + r"\.u_bit(\d+)_(hi|lo)\s+"
                         r"\(\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*\)\s*;\s*$")
    ties = {}
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            continue
        cell, bit, polarity, pin, net = match.groups()
        kind, expected_pin, _ = KINDS[polarity]
        if not cell.startswith(kind) or pin != expected_pin:
            raise NetlistError(f"u_bit{bit}_{polarity} is {cell} with pin {pin}")
        ties[(int(bit), polarity)] = {"line": number, "cell": cell, "pin": pin, "net": net}
    missing = [f"u_bit{bit}_{polarity}" for bit in range(BITS) for polarity in KINDS if (bit, polarity) not in ties]
    if missing:
        raise NetlistError("ties not found: " + ", ".join(missing))
    return ties


def uses(text, net):
    """Places the net appears at, its declaration left out."""
    if not net:
        return 0
    token = re.escape(net.strip())
    if net.startswith("\\"):
        token += r"(?=\s)"
    else:
        token = r"(?<![\w$\\])" + token + r"(?![\w$])"
    declarations = len(re.findall(r"^\s*wire\s+" + token + r"\s*;", text, re.M))
    return len(re.findall(token, text)) - declarations


def driver(ties, text, bit, version):
    """Polarity of the tie that drives the bit's net, the other tie's output being open."""
    net = escaped(f"{version}[{bit}]").strip()
    driving = [polarity for polarity in KINDS if ties[(bit, polarity)]["net"] == net]
    if len(driving) != 1:
        raise NetlistError(f"{net} is driven by {len(driving)} of its ties")
    polarity = driving[0]
    spare = ties[(bit, OTHER[polarity])]["net"]
    if uses(text, spare) > 1:
        raise NetlistError(f"u_bit{bit}_{OTHER[polarity]} output {spare} is not open")
    if re.search(r"^\s*assign\s+" + re.escape(net) + r"\s*=", text, re.M):
        raise NetlistError(f"{net} has an assign besides its tie")
    return polarity


def connect(line, pin, net):
    return re.sub(r"\.\s*" + pin + r"\s*\([^()]*\)", lambda match: f".{pin}({net})", line)


# CHANGES
def move(lines, ties, text, bit, version):
    """The metal change: the bit's net moves to the other tie, the driving tie's output is left open."""
    polarity = driver(ties, text, bit, version)
    old, new = ties[(bit, polarity)], ties[(bit, OTHER[polarity])]
    net = old["net"]
    moved = list(lines)
    moved[old["line"]] = connect(lines[old["line"]], old["pin"], "")
    moved[new["line"]] = connect(lines[new["line"]], new["pin"], net + " ")
    return moved, polarity


def fold(lines, ties, text, version):
    """Every load of a version net reads the tie's value as a constant, the ties staying in place."""
    tie_lines = {tie["line"] for tie in ties.values()}
    folded = list(lines)
    for bit in range(BITS):
        polarity = driver(ties, text, bit, version)
        value = KINDS[polarity][2]
        pin = re.compile(r"(\.\w+\s*\()\s*" + re.escape(escaped(f"{version}[{bit}]").strip()) + r"\s+\)")
        loads = 0
        for number, line in enumerate(folded):
            if number in tie_lines:
                continue
            line, count = pin.subn(lambda match: match.group(1) + value + ")", line)
            folded[number] = line
            loads += count
        if loads == 0:
            raise NetlistError(f"{version}[{bit}] has no load to fold")
    return folded


def main():
    parser = argparse.ArgumentParser(description="Writes copies of a routed netlist with one version bit moved to its other tie.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="folder of the copies")
    parser.add_argument("--instance", default="u_regs.u_version")
    parser.add_argument("--version", default="u_regs.version")
    parser.add_argument("--fold", action="store_true", help="first cut the version nets from their loads and drive the loads by constants")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        lines = text.splitlines(keepends=True)
        ties = find_ties(lines, args.instance)
        value = sum(1 << bit for bit in range(BITS) if driver(ties, text, bit, args.version) == "hi")
        output = Path(args.output)
        output.mkdir(parents=True, exist_ok=True)
        if args.fold:
            lines = fold(lines, ties, text, args.version)
            text = "".join(lines)
        (output / "base.v").write_text(text)
        print(f"version 0x{value:02x}")

        for bit in range(BITS):
            moved, polarity = move(lines, ties, text, bit, args.version)
            changed = [number for number, (before, after) in enumerate(zip(lines, moved)) if before != after]
            if len(changed) != 2:
                raise NetlistError(f"bit {bit}: {len(changed)} lines changed")
            (output / f"bit{bit}.v").write_text("".join(moved))
            print(f"bit {bit}: u_bit{bit}_{polarity} to u_bit{bit}_{OTHER[polarity]}, "
                  f"expected 0x{value ^ (1 << bit):02x}")
    except (NetlistError, OSError) as error:
        print(f"version ties: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
