#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

# Every register and latch output changes one picosecond after its clock or
# enable. Clock buffers and clock gates have no delay, so the delay keeps a
# flop behind a clock gate from taking its neighbour's new value in whatever
# order the simulator runs one time step.
OUTPUT_DELAY = "#1"

# Cells with a layout and no Liberty view
PHYSICAL_ONLY = ["TAPCELL", "FILLER", "DECAP"]


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_cells(path):
    """Pins, functions, registers and latches of every cell, by a brace count."""
    cells = {}
    cell = None
    group = None
    depth = 0
    with open_text(path) as text:
        for line in text:
            stripped = line.strip()
            opened = stripped.count("{")
            closed = stripped.count("}")
            head = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if head and depth == 1 and head.group(1) == "cell":
                cell = {"name": head.group(2), "pins": {}, "registers": [], "latches": [], "gate": None}
                cells[cell["name"]] = cell
            elif head and cell is not None and depth == 2:
                kind, argument = head.group(1), head.group(2)
                if kind == "pin":
                    group = {"kind": "pin", "name": argument}
                    cell["pins"][argument] = {}
                elif kind in ("ff", "latch"):
                    names = [name.strip() for name in argument.split(",")]
                    group = {"kind": kind, "names": names, "attributes": {}}
                    (cell["registers"] if kind == "ff" else cell["latches"]).append(group)
                else:
                    group = None
            elif cell is not None and depth == 2 and not head:
                attribute = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", stripped)
                if attribute:
                    cell["gate"] = attribute.group(1)
            elif cell is not None and depth == 3 and group is not None:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    key, value = attribute.groups()
                    if group["kind"] == "pin":
                        cell["pins"][group["name"]][key] = value.strip()
                    else:
                        group["attributes"][key] = value.strip()
            depth += opened - closed
            if depth <= 1:
                cell = None if depth < 1 or closed else cell
                group = None
            elif depth == 2 and closed:
                group = None
    return cells


# EXPRESSIONS
def expression(text, names):
    """A Liberty function in Verilog, with internal names mapped by 'names'."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'&|]|[01]|\S", text)
    verilog = []
    for token in tokens:
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            verilog.append(names.get(token, token))
        elif token in ("!",):
            verilog.append("~")
        elif token in ("*", "&"):
            verilog.append(" & ")
        elif token in ("+", "|"):
            verilog.append(" | ")
        elif token == "^":
            verilog.append(" ^ ")
        elif token in ("(", ")"):
            verilog.append(token)
        elif token in ("0", "1"):
            verilog.append("1'b" + token)
        else:
            raise ValueError(f"cannot read '{token}' in the function '{text}'")
    return "".join(verilog)


def edge_of(clock, names):
    """Event control for a Liberty clock such as 'CLK' or '!CLK'."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clock)
    if not match:
        raise ValueError(f"cannot read the clock '{clock}'")
    return ("negedge " if match.group(1) else "posedge ") + names.get(match.group(2), match.group(2))


# MODELS
def model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "output")
    lines = [f"module {cell['name']} ("]
    ports = [f"  input wire {name}" for name in inputs] + [f"  output wire {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    names = {}

    # clock gate
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate kind {cell['gate']} is not modelled")
        clock = next(name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true")
        enables = [name for name, pin in pins.items()
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        gated = next(name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true")
        lines.append("  reg enable_latch;")
        lines.append(f"  always @* if (!{clock}) enable_latch <= {OUTPUT_DELAY} {' | '.join(enables)};")
        lines.append(f"  assign {gated} = {clock} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    # registers
    for register in cell["registers"]:
        state, inverse = register["names"]
        attributes = register["attributes"]
        names[state] = f"{state.lower()}_state"
        names[inverse] = f"~{state.lower()}_state"
        lines.append(f"  reg {names[state]};")
        events = [edge_of(attributes["clocked_on"], names)]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in attributes:
                wire = f"{state.lower()}_{kind}"
                lines.append(f"  wire {wire} = {expression(attributes[kind], names)};")
                events.append(f"posedge {wire}")
                branches.append((wire, value))
        both = attributes.get("clear_preset_var1")
        body = []
        if len(branches) == 2:
            value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
            body.append(f"if ({branches[0][0]} && {branches[1][0]}) {names[state]} <= {OUTPUT_DELAY} {value};")
        for wire, value in branches:
            body.append(f"if ({wire}) {names[state]} <= {OUTPUT_DELAY} {value};")
        body.append(f"{names[state]} <= {OUTPUT_DELAY} {expression(attributes['next_state'], names)};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))

    # latches
    for latch in cell["latches"]:
        state, inverse = latch["names"]
        attributes = latch["attributes"]
        names[state] = f"{state.lower()}_state"
        names[inverse] = f"~{state.lower()}_state"
        lines.append(f"  reg {names[state]};")
        enable = expression(attributes["enable"], names)
        data = expression(attributes["data_in"], names)
        lines.append(f"  always @* if ({enable}) {names[state]} <= {OUTPUT_DELAY} {data};")

    # outputs
    for name in outputs:
        function = pins[name].get("function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes simulation models of standard cells from their Liberty views.")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, plain or gzip")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, whose tap, fill and decap cells become empty modules")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        cells.update(read_cells(path))
    if not cells:
        print("no cells found in the Liberty files", file=sys.stderr)
        return 1

    written = []
    for name in sorted(cells):
        written.append(model(cells[name]))
    physical = set()
    for path in args.lef:
        for name in re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M):
            if any(name.startswith(prefix) for prefix in PHYSICAL_ONLY):
                physical.add(name)
    for name in sorted(physical - set(cells)):
        written.append(f"module {name};\nendmodule")

    Path(args.output).write_text("`timescale 1ps/1ps\n\n" + "\n\n".join(written) + "\n")
    print(f"{len(written)} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
