"""Cell delays for the spare mapping's estimate, from the Liberty tables.

Each cell's delay and output transition are looked up in its NLDM tables
(the worse of rise and fall, for each input pin) at an input transition
and an output load; input pins give their capacitance. Only the cells
asked for are read.
"""
import bisect
import gzip
import re

from eco_patch import block_at, top_level

CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
PIN = re.compile(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
TIMING = re.compile(r"\n\s*timing\s*\(\s*\)\s*\{")
TABLE = re.compile(r"\n\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*[\w.]*\s*\)\s*\{")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, body):
        first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (first and second and values):
            raise ValueError("a delay table without its indices or values")
        self.slews = numbers(first.group(1))
        self.loads = numbers(second.group(1))
        flat = numbers(values.group(1).replace("\\", " "))
        if len(flat) != len(self.slews) * len(self.loads):
            raise ValueError("a delay table of the wrong size")
        width = len(self.loads)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    @staticmethod
    def span(index, value):
        # The two points around value (or the last two, beyond the ends)
        position = bisect.bisect_left(index, value)
        low = min(max(position - 1, 0), len(index) - 2)
        return low, (value - index[low]) / (index[low + 1] - index[low])

    def __call__(self, slew, load):
        row, u = self.span(self.slews, slew)
        column, v = self.span(self.loads, load)
        at = self.values
        return ((1 - u) * (1 - v) * at[row][column] + u * (1 - v) * at[row + 1][column]
                + (1 - u) * v * at[row][column + 1] + u * v * at[row + 1][column + 1])


class Delays:
    def __init__(self, liberty_paths):
        self.paths = [path for path in liberty_paths if "SEQ" not in path and "fakeram" not in path]
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def cell(self, master):
        # {"arcs": {(output, input): {kind: Table}}, "caps": {pin: fF}} or None
        if master in self.cells:
            return self.cells[master]
        found = None
        for path in self.paths:
            text = self.text(path)
            match = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
            if match:
                found = self.read_cell(block_at(text, match.end() - 1))
                break
        self.cells[master] = found
        return found

    @staticmethod
    def read_cell(body):
        arcs, caps = {}, {}
        for pin in PIN.finditer(body):
            pin_body = block_at(body, pin.end() - 1)
            own = top_level(pin_body)
            direction = re.search(r"direction\s*:\s*(\w+)", own)
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", own)
            if capacitance:
                caps[pin.group(1)] = float(capacitance.group(1))
            if not direction or direction.group(1) != "output":
                continue
            for timing in TIMING.finditer(pin_body):
                timing_body = block_at(pin_body, timing.end() - 1)
                related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing_body)
                kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
                if not related or (kind and kind.group(1) != "combinational"):
                    continue
                tables = arcs.setdefault((pin.group(1), related.group(1)), {})
                for table in TABLE.finditer(timing_body):
                    tables[table.group(1)] = Table(block_at(timing_body, table.end() - 1))
        return {"arcs": arcs, "caps": caps}

    def pin_cap(self, master, pin, default=0.6):
        cell = self.cell(master)
        return cell["caps"].get(pin, default) if cell else default

    def arc(self, master, output, input_pin, slew, load):
        # (delay, transition) in ps, the worse of rise and fall; None where
        # the cell or the arc is unknown
        cell = self.cell(master)
        if not cell:
            return None
        tables = cell["arcs"].get((output, input_pin))
        if not tables:
            return None
        delay = max(tables[kind](slew, load) for kind in ("cell_rise", "cell_fall") if kind in tables)
        transition = max(tables[kind](slew, load) for kind in ("rise_transition", "fall_transition")
                         if kind in tables)
        return delay, transition

    def worst_arc(self, master, output, slew, load):
        # The slowest input's arc into an output
        cell = self.cell(master)
        if not cell:
            return None
        found = [self.arc(master, out, pin, slew, load) for out, pin in cell["arcs"] if out == output]
        found = [item for item in found if item]
        if not found:
            return None
        return max(item[0] for item in found), max(item[1] for item in found)
