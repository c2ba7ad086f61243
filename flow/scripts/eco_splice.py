import argparse
import re
import sys

# SPLICE
# The changed nets' entries of the held-net session's DEF take the place of
# their unrouted entries in the patched DEF; every other line stays as it
# was. A changed net must keep its connections, and its wiring must stay on
# the allowed layers: a metal layer, or a via between two of them.

NET_START = re.compile(r"^\s*-\s+(\S+)")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    current = None
    for index in range(start + 1, end):
        match = NET_START.match(lines[index])
        if match:
            current = match.group(1)
            entries[current] = [index, index]
        if current is not None:
            entries[current][1] = index
            if lines[index].rstrip().endswith(";"):
                current = None
    return entries


def connections(text):
    body = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))


def via_layers(lines):
    # Layers of each via that the DEF defines
    layers = {}
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^VIAS\s+\d+\s*;", line))
    except StopIteration:
        return layers
    current = None
    for line in lines[start + 1:]:
        if line.startswith("END VIAS"):
            break
        match = NET_START.match(line)
        if match:
            current = match.group(1)
            layers[current] = set()
        if current:
            layers[current] |= set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)[0]) \
                if "LAYERS" in line else set()
            layers[current] |= set(re.findall(r"\+\s*RECT\s+(\S+)", line))
    return layers


def wiring(text):
    # (layer, None) for each routed layer and (None, via) for each via
    tokens = re.findall(r"\(|\)|[^\s()]+", text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else "")
    found = [("M0" if not tokens else tokens[0], None)] if tokens else []
    depth = 0
    skip = 0
    for index, token in enumerate(tokens[1:], 1):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth or skip:
            skip = max(0, skip - 1)
        elif token == "NEW":
            found.append((tokens[index + 1], None))
            skip = 1
        elif token in ("RECT", "VIRTUAL"):
            continue
        elif token == "MASK":
            skip = 1
        elif token in (";", "+", "USE", "SIGNAL", "ROUTED"):
            continue
        else:
            found.append((None, token))
    return found


def main():
    parser = argparse.ArgumentParser(description="splice the changed nets' routes into the patched DEF")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--layers", nargs=2, required=True, help="lowest and highest routing layer allowed")
    parser.add_argument("--tech-vias", nargs="*", default=[], help="via names of the technology and their layers")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    patched = open(options.patched).read().split("\n")
    routed = open(options.routed).read().split("\n")
    kinds = {}
    for line in open(options.nets):
        fields = line.rstrip("\n").split("\t")
        if fields[0]:
            kinds[fields[0]] = fields[1] if len(fields) > 1 else "full"
    names = list(kinds)
    low, high = (int(layer.lstrip("M")) for layer in options.layers)
    metals = {f"M{index}" for index in range(1, high + 1)}
    cuts = {f"V{index}" for index in range(1, high)}

    patched_nets = nets_section(patched)
    routed_nets = nets_section(routed)
    vias = via_layers(routed)
    problems = []
    replace = {}
    for name in names:
        if name not in patched_nets:
            problems.append(f"{name} is not in the patched DEF")
            continue
        if name not in routed_nets:
            problems.append(f"{name} was not routed")
            continue
        first, last = routed_nets[name]
        text = "\n".join(routed[first:last + 1])
        old_first, old_last = patched_nets[name]
        old_text = "\n".join(patched[old_first:old_last + 1])
        if connections(text) != connections(old_text):
            problems.append(f"{name} changed its connections in routing")
        for layer, via in wiring(text):
            if layer is not None and layer not in metals:
                problems.append(f"{name} has wiring on {layer}")
            if via is not None:
                layers = vias.get(via)
                if layers is None:
                    number = re.findall(r"\d", via)
                    layers = {f"M{digit}" for digit in number[:2]} if number else {via}
                if not layers <= metals | cuts:
                    problems.append(f"{name} has via {via} on {sorted(layers)}")
        new_lines = routed[first:last + 1]
        if not new_lines[-1].rstrip().endswith(";"):
            problems.append(f"{name}: unread end of its entry")
        replace[old_first] = (old_last, new_lines)
    if problems:
        for problem in problems[:30]:
            print(f"eco_splice: {problem}")
        sys.exit(f"eco_splice: {len(problems)} problems")
    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, lines = replace[index]
            out.extend(lines)
            index = last + 1
            continue
        out.append(patched[index])
        index += 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_splice: {len(replace)} nets spliced")


if __name__ == "__main__":
    main()
