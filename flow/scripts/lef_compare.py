import argparse
import re
import sys

# LEF COMPARISON
# Two abstracts are the same when they hold the same text outside their PIN
# blocks and the same PIN blocks, in whatever order: a database read from a
# DEF lists the supply pins first.


def blocks(path):
    text = [line for line in open(path).read().split("\n") if not line.startswith("#")]
    pins = {}
    rest = []
    current = None
    for line in text:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match and current is None:
            current = match.group(1)
            pins[current] = [line]
            continue
        if current is not None:
            pins[current].append(line)
            if re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
                current = None
            continue
        rest.append(line)
    if current is not None:
        raise SystemExit(f"lef_compare: {path}: PIN {current} has no END")
    return rest, pins


def main():
    parser = argparse.ArgumentParser(description="compare two LEF abstracts, PIN blocks in any order")
    parser.add_argument("first")
    parser.add_argument("second")
    options = parser.parse_args()
    first_rest, first_pins = blocks(options.first)
    second_rest, second_pins = blocks(options.second)
    problems = []
    if first_rest != second_rest:
        problems.append("the text outside the PIN blocks differs")
    for name in sorted(set(first_pins) | set(second_pins)):
        if first_pins.get(name) != second_pins.get(name):
            problems.append(f"PIN {name} differs")
    for problem in problems[:10]:
        print(f"lef_compare: {problem}")
    if problems:
        sys.exit(1)
    print(f"lef_compare: {len(first_pins)} pins, the same")


if __name__ == "__main__":
    main()
