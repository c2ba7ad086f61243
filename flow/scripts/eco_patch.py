import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# Random patterns for the net signatures. Nets of equal signature are taken
# as equal; the equivalence proof of the patched netlist settles it. Each
# block of patterns draws its ones at another rate, so that wide decodes
# (an address of all zeros, say) are reached too.
PATTERN_BLOCK = 1024
ONE_RATES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.04, 0.96, 0.015, 0.985, 0.005, 0.995)
SMALL_VALUES = 64
FEW_VALUES = 8
# A pool of this many literals or fewer is searched from every first literal.
SMALL_POOL = 64

# Gates of a rectification, by their count of inputs
AND_CELLS = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}
NAND_CELLS = {2: "NAND2x1_ASAP7_75t_R", 3: "NAND3x1_ASAP7_75t_R"}
PATTERN_BITS = PATTERN_BLOCK * (len(ONE_RATES) + 4)
SCAN_HOLD = {"scan_en": 0}


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"pins": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = top_level(block_at(body, pin.end() - 1))
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", pin_body)),
                }
            # A cell with no output function, a memory say, is a black box.
            if not any(pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"):
                cell["sequential"] = True
            cells.setdefault(name, cell)
    return cells


BRACES = re.compile(r"[{}]")


def block_at(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


def top_level(body):
    # The pin's own attributes, without its timing and power groups.
    out = []
    depth = 0
    last = 0
    for match in BRACES.finditer(body):
        if depth == 0:
            out.append(body[last:match.start()])
        depth += 1 if match.group() == "{" else -1
        last = match.end()
    if depth == 0:
        out.append(body[last:])
    return "".join(out)


# BOOLEAN FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("&", "*", "^") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
                node = ("and", node, factor())
            elif peek() == "^":
                take()
                node = ("xor", node, factor())
            else:
                node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLISTS
class Netlist:
    def __init__(self):
        self.insts = {}          # name -> cell
        self.pins = {}           # name -> {pin: net}
        self.places = {}         # name -> (x, y)
        self.status = {}
        self.kind = {}
        self.keep = set()
        self.inputs = {}         # port -> net
        self.outputs = {}
        self.clock_nets = set()

    def driver_map(self, cells):
        drivers = {}
        loads = defaultdict(list)
        for port, net in self.inputs.items():
            drivers[net] = ("port", port)
        for port, net in self.outputs.items():
            loads[net].append(("port", port))
        for name in self.insts:
            for pin, net in self.pins[name].items():
                if pin in self.outputs_of[name]:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return drivers, loads


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    netlist = Netlist()
    netlist.outputs_of = defaultdict(set)
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                if net == "-":
                    continue
                (netlist.inputs if direction == "INPUT" else netlist.outputs)[name] = net
            elif fields[0] == "inst":
                _, name, master, x, y, status, kind, keep = fields
                current = name
                netlist.insts[name] = master
                netlist.pins[name] = {}
                netlist.places[name] = (int(x), int(y))
                netlist.status[name] = status
                netlist.kind[name] = kind
                if keep == "1":
                    netlist.keep.add(name)
            elif fields[0] == "pin":
                _, pin, direction, net, sig_type = fields
                netlist.pins[current][pin] = net
                if direction == "OUTPUT":
                    netlist.outputs_of[current].add(pin)
                if sig_type == "CLOCK":
                    netlist.clock_nets.add(net)
    return netlist


def read_verilog(path, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    netlist.outputs_of = defaultdict(set)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    widths = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            names = [plain(item).strip() for item in match.group(5).split(",") if item.strip()]
            for name in names:
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
                    widths[name] = (high, low)
                if head == "input":
                    for bit in bits:
                        netlist.inputs[bit] = bit
                elif head == "output":
                    for bit in bits:
                        netlist.outputs[bit] = bit
            continue
        if head == "assign":
            raise ValueError(f"{path}: assign is not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unread statement {statement[:80]}")
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        netlist.insts[name] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            items = split_expression(expression, widths)
            if len(items) == 1:
                pins[pin] = items[0]
            else:
                for index, item in enumerate(reversed(items)):
                    pins[f"{pin}[{index}]"] = item
        netlist.pins[name] = pins
        info = cells.get(cell)
        if info is None:
            raise ValueError(f"{path}: {cell} has no Liberty view")
        for pin in pins:
            base_pin = pin.split("[")[0]
            if info["pins"].get(base_pin, info["pins"].get(pin, {})).get("direction") == "output":
                netlist.outputs_of[name].add(pin)
    return netlist


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return [statement for statement in statements if statement]


def split_expression(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    items = []
    for part in parts:
        part = plain(part).strip()
        constant = re.match(r"(\d+)'b([01]+)$", part)
        if constant:
            items.extend(f"1'b{bit}" for bit in constant.group(2))
        elif part in widths:
            high, low = widths[part]
            step = -1 if high >= low else 1
            items.extend(f"{part}[{index}]" for index in range(high, low + step, step))
        else:
            items.append(part)
    return items


# SIGNATURES
class Signatures:
    def __init__(self, netlist, cells, seed_values, mask, hold):
        self.netlist = netlist
        self.cells = cells
        self.mask = mask
        self.drivers, self.loads = netlist.driver_map(cells)
        self.only_mask = 0
        self.values = {"1'b0": 0, "1'b1": mask}
        self.support = {"1'b0": 0, "1'b1": 0}
        for port, net in netlist.inputs.items():
            if port in hold:
                self.values[net] = mask if hold[port] else 0
                self.support[net] = 0
            else:
                self.values[net], self.support[net] = seed_values(("port", port))
        for name, cell in netlist.insts.items():
            info = cells.get(cell)
            if info is None or info["sequential"]:
                for pin in netlist.outputs_of.get(name, ()):
                    net = netlist.pins[name][pin]
                    self.values[net], self.support[net] = seed_values(("reg", plain(name), pin))
        self.trees = {}
        for name, cell in netlist.insts.items():
            info = cells.get(cell)
            if info and not info["sequential"]:
                for pin, pin_info in info["pins"].items():
                    if pin_info["direction"] == "output" and pin_info["function"]:
                        self.trees[(name, pin)] = parse_function(pin_info["function"])
        self.evaluate_all()

    def evaluate_all(self):
        # Kahn's order over the combinational cells.
        waiting = {}
        users = defaultdict(list)
        ready = []
        for (name, pin) in self.trees:
            if name in waiting:
                continue
            inputs = [net for input_pin, net in self.netlist.pins[name].items()
                      if input_pin not in self.netlist.outputs_of[name]]
            missing = [net for net in inputs if net not in self.values and net in self.drivers]
            for net in inputs:
                if net not in self.values and net not in self.drivers:
                    self.values[net] = 0
                    self.support[net] = 0
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            inputs = {pin: self.values[net] for pin, net in self.netlist.pins[name].items()
                      if pin not in self.netlist.outputs_of[name]}
            support = 0
            for pin, net in self.netlist.pins[name].items():
                if pin not in self.netlist.outputs_of[name]:
                    support |= self.support[net]
            for pin in self.netlist.outputs_of[name]:
                tree = self.trees.get((name, pin))
                if tree is None:
                    raise ValueError(f"{name}/{pin} has no function")
                net = self.netlist.pins[name][pin]
                self.values[net] = evaluate(tree, inputs, self.mask)
                self.support[net] = support
                for user in users.pop(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(waiting):
            raise ValueError(f"{len(waiting) - done} cells on combinational loops")

    def value(self, net):
        if net not in self.values:
            if net in self.drivers:
                raise ValueError(f"net {net} was not evaluated")
            self.values[net] = 0
            self.support[net] = 0
        return self.values[net]

    def key(self, net):
        # A net that reads a register of the new netlist alone cannot be one
        # of the routed block's.
        return self.value(net), self.support[net] & self.only_mask


def is_register(netlist, cells, name):
    info = cells.get(netlist.insts[name])
    return info is None or info["sequential"]


# PATCH
# The patch runs as named steps on one job: read the block and the new
# netlist, draw patterns, find the changed register pins, then either copy
# or rectify each one (the functional mode of release 1.3), or hand the
# changes to the spare mapping (eco_spares.py), which builds them from the
# block's spare cells alone.
def options_parser():
    parser = argparse.ArgumentParser(description="functional patch of a routed block from a new netlist")
    parser.add_argument("--base", required=True, help="connectivity dump of the routed block")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="odb commands of the patch")
    parser.add_argument("--report")
    parser.add_argument("--verify", action="store_true", help="compare the patched block (--base) with the new netlist")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rectify", action="store_true", help="keep old cones where a few terms mend them")
    parser.add_argument("--registers", nargs="*", default=[], help="registers whose logic the change reaches")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewired (scan)")
    parser.add_argument("--spares", action="store_true", help="build the change from spare cells only (metal-only)")
    parser.add_argument("--version-ties", default="", help="instances of the version's tie pairs")
    parser.add_argument("--kit", nargs="*", default=[], help="the spare kit's cells, as CELL:COUNT")
    parser.add_argument("--reserve", nargs="*", default=[], help="the reserve's cells, as CELL:COUNT")
    parser.add_argument("--suffix", default="ASAP7_75t_R", help="the spares' cell suffix")
    parser.add_argument("--reach", type=float, default=30.0, help="um from a gate's place to its spare")
    parser.add_argument("--proof-script", help="proves two cone modules equal (tools/)")
    parser.add_argument("--map-script", help="maps a Verilog patch onto given cells (tools/)")
    parser.add_argument("--work", help="folder for the spare mapping's files")
    parser.add_argument("--slack", help="worst setup slack of each net of the routed block, in ps")
    parser.add_argument("--clock", default="clk", help="the clock of the new registers")
    parser.add_argument("--base-synth", help="the routed block's synthesized netlist, for the structural match")
    parser.add_argument("--def", dest="def_file", help="the routed block's DEF, for the layers of each net's wiring")
    parser.add_argument("--top-layer", default="M3", help="the highest routing layer that the change may use")
    parser.set_defaults(flop_near=None)
    parser.add_argument("--renamed", help="a spare mapping's report: spare flops that carry new registers")
    return parser


class Patch:
    def __init__(self, options):
        self.options = options
        self.cells = liberty_cells(options.liberty)
        self.base = read_dump(options.base)
        self.new = read_verilog(options.new, self.cells)
        self.mask = (1 << PATTERN_BITS) - 1
        # Counterexamples of the cone proof, as patterns of their own:
        # dicts of source name -> 0 or 1, each one bit after the drawn ones
        self.extra_patterns = []
        self.base_by_name = {}
        self.added_cells = {}
        self.added_nets = {}
        self.net_of_new = {}
        self.gained = defaultdict(list)
        self.counter = 0
        self.reconnect = []
        self.cone_sizes = {}
        self.register_cells = {}
        self.removed = []
        self.removed_outputs = set()
        self.touched = []
        self.targets = []
        self.added_registers = []

    # STEP: patterns
    def patterns(self, seed):
        seeds = {}
        generator = random.Random(seed)
        bus_words = {}

        def bus_block(bus, index, inverted, values=SMALL_VALUES):
            # Words of a bus at small values, so that its decodes are reached
            # Each word is small, or small and complemented, or drawn whole,
            # each bus on its own, so that the buses' high bits do not move
            # together.
            if (bus, inverted, values) not in bus_words:
                words = []
                for _ in range(PATTERN_BLOCK):
                    draw = generator.random()
                    if draw < 0.45:
                        words.append(generator.randrange(values))
                    elif draw < 0.9:
                        words.append(~generator.randrange(values))
                    else:
                        words.append(generator.getrandbits(64))
                bus_words[(bus, inverted, values)] = words
            block = 0
            for bit, word in enumerate(bus_words[(bus, inverted, values)]):
                if (word >> index) & 1:
                    block |= 1 << bit
            return block ^ (((1 << PATTERN_BLOCK) - 1) if inverted else 0)

        def seed_values(key):
            if key not in seeds:
                value = 0
                for rate in ONE_RATES:
                    block = 0
                    for bit in range(PATTERN_BLOCK):
                        if generator.random() < rate:
                            block |= 1 << bit
                    value = (value << PATTERN_BLOCK) | block
                # A bus bit, a register's too (its name goes on after the
                # index), takes words of small values and their complements,
                # so that a counter also reaches its top.
                match = re.match(r"(.*)\[(\d+)\](.*)", key[1])
                for inverted, values in ((False, SMALL_VALUES), (True, SMALL_VALUES), (False, FEW_VALUES),
                                         (True, FEW_VALUES)):
                    if match:
                        block = bus_block(match.group(1) + match.group(3), int(match.group(2)), inverted, values)
                    else:
                        block = generator.getrandbits(PATTERN_BLOCK)
                    value = (value << PATTERN_BLOCK) | block
                name = source_name(key)
                for pattern in self.extra_patterns:
                    bit = pattern.get(name)
                    value = (value << 1) | (generator.getrandbits(1) if bit is None else bit)
                seeds[key] = value, 1 << len(seeds)
            return seeds[key]

        return seeds, seed_values

    # STEP: signatures of both netlists, and the base nets that a new cone may use
    def signatures(self):
        options = self.options
        self.mask = (1 << (PATTERN_BITS + len(self.extra_patterns))) - 1
        self.seeds, seed_values = self.patterns(options.seed)
        self.base_sig = Signatures(self.base, self.cells, seed_values, self.mask, SCAN_HOLD)
        base_sources = set(self.seeds)
        self.new_sig = Signatures(self.new, self.cells, seed_values, self.mask, SCAN_HOLD)
        # A second draw of patterns checks each rectification found on the first.
        _, check_values = self.patterns(options.seed + 1000)
        self.base_check = Signatures(self.base, self.cells, check_values, self.mask, SCAN_HOLD)
        self.new_check = Signatures(self.new, self.cells, check_values, self.mask, SCAN_HOLD)
        self.base_by_name = {plain(name): name for name in self.base.insts}
        for key in set(self.seeds) - base_sources:
            self.new_sig.only_mask |= self.seeds[key][1]
        self.reusable = defaultdict(list)
        for net in self.base_sig.drivers:
            if net in self.base.clock_nets:
                continue
            self.reusable[self.base_sig.key(net)].append(net)

    # STEP: structural matching
    # A new net matches a base net where both are the same function of nets
    # that match, from registers and ports of the same names; buffers pass
    # their input through. The function is a truth table over the distinct
    # inputs in a fixed order, so that pin order, size and flavour drop out.
    def structure_key(self, netlist, name, pin, resolve):
        # resolve(net) gives (root net, inverted) or None. The key is the
        # function over the distinct roots, complemented where its first row
        # is 1, and the flag of that complement.
        tree = self.struct_trees.get((netlist.insts[name], pin))
        if tree is None:
            info = self.cells.get(netlist.insts[name])
            function = info["pins"][pin]["function"] if info else None
            tree = parse_function(function) if function else False
            self.struct_trees[(netlist.insts[name], pin)] = tree
        if tree is False:
            return None
        inputs = {}
        for input_pin, net in netlist.pins[name].items():
            if input_pin in netlist.outputs_of[name]:
                continue
            resolved = resolve(net)
            if resolved is None:
                return None
            inputs[input_pin] = resolved
        order = sorted({root for root, _ in inputs.values()})
        if not order or len(order) > 10:
            return None
        rows = 1 << len(order)
        mask = (1 << rows) - 1
        columns = {}
        for index, net in enumerate(order):
            column = 0
            for row in range(rows):
                if (row >> index) & 1:
                    column |= 1 << row
            columns[net] = column
        values = {input_pin: columns[root] ^ (mask if inverted else 0) for input_pin, (root, inverted) in inputs.items()}
        try:
            table = evaluate(tree, values, mask)
        except KeyError:
            return None
        flip = bool(table & 1)
        return (tuple(order), table ^ mask if flip else table), flip

    def structural_map(self):
        # The routed block's own netlist has repair's buffers, sizes and
        # restructured gates; its synthesized netlist, from the same tool
        # and nearly the same RTL as the new one, matches it gate for gate,
        # and its nets keep their names on the driving side in the routed
        # block. So the match runs against the synthesized netlist, and a
        # matched net is taken by name in the routed block where its
        # signature there agrees.
        new, cells = self.new, self.cells
        routed = self.base
        base = read_verilog(self.options.base_synth, cells) if self.options.base_synth else routed
        self.struct_trees = {}
        alias = {}

        def single_input(netlist, name, pin):
            info = cells.get(netlist.insts[name])
            function = (info["pins"][pin]["function"] or "") if info else ""
            inputs = [net for input_pin, net in netlist.pins[name].items() if input_pin not in netlist.outputs_of[name]]
            if len(inputs) != 1:
                return None
            text = function.replace(" ", "")
            if text in ("A", "(A)"):
                return inputs[0], False
            if text in ("!A", "(!A)", "A'", "!(A)"):
                return inputs[0], True
            return None

        def base_resolve(net):
            inverted = False
            for _ in range(64):
                if net not in alias:
                    break
                net, flip = alias[net]
                inverted ^= flip
            return net, inverted
        combinational = [name for name in base.insts if not is_register(base, cells, name)]
        for name in combinational:
            for pin in base.outputs_of[name]:
                single = single_input(base, name, pin)
                if single:
                    alias[base.pins[name][pin]] = single
        index = {}
        for name in combinational:
            for pin in base.outputs_of[name]:
                output = base.pins[name][pin]
                if output in alias:
                    continue
                found = self.structure_key(base, name, pin, base_resolve)
                if found is not None:
                    key, flip = found
                    index.setdefault(key, (output, flip))
        exact = {}
        base_plain = {plain(name): name for name in base.insts}
        for port, net in new.inputs.items():
            if port in base.inputs:
                exact[net] = base_resolve(base.inputs[port])
        for name in new.insts:
            if not is_register(new, cells, name):
                continue
            base_name = base_plain.get(name)
            if base_name is None:
                continue
            for pin in new.outputs_of[name]:
                if pin in base.pins[base_name]:
                    exact[new.pins[name][pin]] = (base.pins[base_name][pin], False)
        new_drivers = {}
        for name in new.insts:
            if is_register(new, cells, name):
                continue
            for pin in new.outputs_of[name]:
                new_drivers[new.pins[name][pin]] = (name, pin)
        done = set()

        def visit(net, depth=0):
            if net in exact or net in done or net not in new_drivers or depth > 2000:
                return
            done.add(net)
            name, pin = new_drivers[net]
            for input_pin, input_net in new.pins[name].items():
                if input_pin not in new.outputs_of[name]:
                    visit(input_net, depth + 1)
            single = single_input(new, name, pin)
            if single and single[0] in exact:
                root, inverted = exact[single[0]]
                exact[net] = (root, inverted ^ single[1])
                return
            found = self.structure_key(new, name, pin, lambda other: exact.get(other))
            if found is not None and found[0] in index:
                base_net, base_flip = index[found[0]]
                exact[net] = (base_net, base_flip ^ found[1])
        import sys as _sys
        _sys.setrecursionlimit(20000)
        for net in list(new_drivers):
            visit(net)
        if base is not routed:
            # To the routed block's nets by name, where the signatures agree
            routed_nets = {}
            for name, pins in routed.pins.items():
                for net in pins.values():
                    routed_nets.setdefault(plain(net), net)
            # Register outputs and ports go by the register's or port's name.
            by_source = {}
            routed_plain = {plain(name): name for name in routed.insts}
            for name in base.insts:
                if is_register(base, cells, name) and plain(name) in routed_plain:
                    for pin in base.outputs_of[name]:
                        net = routed.pins[routed_plain[plain(name)]].get(pin)
                        if net:
                            by_source[base.pins[name][pin]] = net
            for port, net in base.inputs.items():
                if port in routed.inputs:
                    by_source[net] = routed.inputs[port]
            routed_exact = {}
            for net, (root, inverted) in exact.items():
                target = by_source.get(root) or routed_nets.get(plain(root))
                if target is None or target not in self.base_sig.values:
                    continue
                value = self.base_sig.values[target] ^ (self.mask if inverted else 0)
                if value == self.new_sig.value(net):
                    routed_exact[net] = (target, inverted)
            # Every register of the routed block, the spare flops that carry
            # new registers too, by its name
            for name in new.insts:
                if is_register(new, cells, name) and plain(name) in routed_plain:
                    for pin in new.outputs_of[name]:
                        net = routed.pins[routed_plain[plain(name)]].get(pin)
                        if net:
                            routed_exact[new.pins[name][pin]] = (net, False)
            exact = routed_exact
        # Only nets of the same polarity serve as matches; an inverted one
        # is kept for the copy, which may read it through an inversion.
        self.exact_inverted = {net: root for net, (root, inverted) in exact.items() if inverted}
        self.exact = {net: root for net, (root, inverted) in exact.items() if not inverted}
        self.refuted = defaultdict(set)
        return len(self.exact), len(self.exact_inverted)

    # STEP: the register pins whose function changed, and the new registers
    def find_targets(self):
        new, base, cells = self.new, self.base, self.cells
        self.targets = []
        self.added_registers = []
        exact = getattr(self, "exact", None)
        for name, cell in new.insts.items():
            if not is_register(new, cells, name):
                continue
            base_name = self.base_by_name.get(name)
            if base_name is None:
                self.added_registers.append(name)
                continue
            for pin, net in new.pins[name].items():
                if pin in new.outputs_of[name]:
                    continue
                info = cells.get(cell)
                if info and info["pins"].get(pin, {}).get("clock"):
                    continue
                base_net = base.pins[base_name].get(pin)
                if base_net is None:
                    raise ValueError(f"{name}/{pin} is not connected in the routed block")
                if self.new_sig.key(net) != self.base_sig.key(base_net):
                    self.targets.append((name, pin))
                elif exact is not None and exact.get(net) != base_net and self.reads_changed(net):
                    # equal on the patterns, but neither the same structure
                    # nor free of the change: the proof judges it
                    self.targets.append((name, pin))
        for name in new.insts:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.options.registers) and name in self.base_by_name:
                for pin in new.pins[name]:
                    if pin not in new.outputs_of[name] and not cells[new.insts[name]]["pins"].get(pin, {}).get("clock") \
                            and (name, pin) not in self.targets:
                        self.targets.append((name, pin))
        for port, net in new.outputs.items():
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.options.inserted):
                continue
            base_net = base.outputs.get(port)
            if base_net is None or self.new_sig.key(net) != self.base_sig.key(base_net):
                self.targets.append(("port", port))
        self.new_outputs = {}
        for name in self.added_registers:
            for pin in new.outputs_of[name]:
                self.new_outputs[new.pins[name][pin]] = name

    def reads_changed(self, net):
        # Whether the new cone of a net reads a register that the routed
        # block lacks or a net that matched nothing
        if not hasattr(self, "_changed_cache"):
            self._changed_cache = {}
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.new_sig.drivers.get(current)
            if driver is None or driver[0] == "port":
                continue
            if is_register(self.new, self.cells, driver[0]):
                if plain(driver[0]) not in self.base_by_name or driver[0] in getattr(self, "new_registers", ()):
                    return True
                continue
            if current in self.exact and current != net:
                continue
            for pin, input_net in self.new.pins[driver[0]].items():
                if pin not in self.new.outputs_of[driver[0]]:
                    stack.append(input_net)
        return False

    # CONES
    # A cone is copied back from the changed pin until it meets a net that
    # the routed block already has.
    def new_name(self, kind):
        self.counter += 1
        return f"{self.options.prefix}_{kind}_{self.counter}"

    def full_cone(self, net, seen):
        driver = self.new_sig.drivers.get(net)
        if driver is None or driver[0] == "port" or is_register(self.new, self.cells, driver[0]) or driver[0] in seen:
            return
        seen.add(driver[0])
        for pin, input_net in self.new.pins[driver[0]].items():
            if pin != driver[1]:
                self.full_cone(input_net, seen)

    def place_of(self, target):
        name = self.base_by_name.get(target, target)
        return self.base.places.get(name)

    def nearest(self, nets, near):
        if near is None or len(nets) == 1:
            return nets[0]

        # A port's own net is the last choice, since ports keep their buffers.
        def distance(net):
            driver = self.base_sig.drivers.get(net)
            if driver is None or driver[0] == "port":
                return 1 << 40
            x, y = self.base.places[driver[0]]
            return abs(x - near[0]) + abs(y - near[1])
        return min(nets, key=distance)

    def matching_nets(self, net):
        if getattr(self, "exact", None) is not None:
            # A net of the same structure first: the same function of nets
            # that match in turn, back to registers and ports by name; else
            # nets of equal signature that no proof has refuted for it
            if net in self.exact:
                return [self.exact[net]]
            refuted = self.refuted.get(net, ())
            if "*" in refuted:
                return []
            return [other for other in self.reusable.get(self.new_sig.key(net), ())
                    if self.base_sig.support[other] & ~self.new_sig.support[net] == 0 and other not in refuted]
        # A net of equal signature is taken only if it reads nothing that the
        # new net does not read: patterns can miss a rare condition, such as a
        # register's clear by one address, but not a source.
        return [other for other in self.reusable.get(self.new_sig.key(net), ())
                if self.base_sig.support[other] & ~self.new_sig.support[net] == 0]

    def need(self, net, near):
        if net in self.net_of_new:
            return self.net_of_new[net]
        new, cells = self.new, self.cells
        driver = self.new_sig.drivers.get(net)
        register_output = driver is not None and driver[0] != "port" and is_register(new, cells, driver[0])
        matches = self.matching_nets(net)
        if matches and not (register_output and driver[0] in self.added_registers):
            chosen = self.nearest(matches, near)
            self.net_of_new[net] = chosen
            return chosen
        if driver is None or driver[0] == "port":
            raise ValueError(f"net {net} of the new netlist has no match in the routed block")
        name, pin = driver
        if register_output:
            created = register_net(self.options.prefix, name, pin)
            self.added_nets[created] = True
            self.net_of_new[net] = created
            return created
        cell_name = self.new_name("cell")
        output = self.new_name("net")
        self.added_nets[output] = True
        self.net_of_new[net] = output
        connections = {pin: output}
        for input_pin, input_net in new.pins[name].items():
            if input_pin != pin:
                connections[input_pin] = self.need(input_net, near)
        for other_pin in new.outputs_of[name]:
            if other_pin != pin:
                connections.setdefault(other_pin, None)
        self.added_cells[cell_name] = (new.insts[name], connections, name)
        for input_pin, input_net in connections.items():
            if input_pin != pin and input_net is not None and input_net not in self.added_nets:
                self.gained[input_net].append((cell_name, input_pin))
        return output

    # RECTIFICATION
    # The old cone stays where the new function is the old one with a few
    # terms set or cleared: F = (G | t1 | ...) & !u1 ..., each term the AND of
    # up to four signals that the routed block or the new registers already
    # have. Only a term's gate and the one in front of the register are new.
    def literal_pool(self, new_support, old_net, excluded, only=None):
        allowed = new_support | self.base_sig.support[old_net]
        pool = {}
        mask = self.mask
        for (value, _), nets in self.reusable.items():
            usable = [net for net in nets if self.base_sig.support[net] & ~allowed == 0 and (only is None or net in only)
                      and self.base_sig.drivers.get(net, ("port",))[0] != "port" and net not in excluded]
            if usable and value not in (0, mask):
                pool.setdefault(value, (("base", usable), False))
        for net in self.new_outputs:
            pool.setdefault(self.new_sig.value(net), (("new", net), False))
        for value, (source, _) in list(pool.items()):
            pool.setdefault(value ^ mask, (source, True))
        return pool

    def build_term(self, pool, need, forbidden):
        # Greedy, from the best first signal and from each new register's
        found = [self.greedy_term(pool, need, forbidden, None)]
        for value, literal in pool.items():
            if (literal[0][0] == "new" or len(pool) <= SMALL_POOL) and value & need:
                found.append(self.greedy_term(pool, need, forbidden, (value, literal)))
        found = [item for item in found if item is not None]
        return max(found, key=lambda item: ((item[0] & need).bit_count(), -len(item[1]))) if found else None

    def greedy_term(self, pool, need, forbidden, first):
        chosen = []
        term = self.mask
        if first is not None:
            term = first[0]
            chosen.append(first[1])
            if term & forbidden == 0:
                return term, chosen
        while len(chosen) < 4:
            covered = (term & need).bit_count()
            best = None
            for value, literal in pool.items():
                keep = (term & value & need).bit_count()
                if keep == 0 or (not chosen and keep < covered // 4):
                    continue
                wrong = (term & value & forbidden).bit_count()
                score = (wrong == 0, keep, -wrong)
                if best is None or score > best[0]:
                    best = (score, value, literal)
            if best is None:
                return None
            term &= best[1]
            chosen.append(best[2])
            if term & forbidden == 0:
                return term, chosen
        return None

    def rectify(self, new_net, old_net, near):
        excluded = set()
        for _ in range(12):
            steps = self.find_rectification(new_net, old_net, excluded)
            if steps is None:
                return None
            wrong = self.check_rectification(steps, new_net, old_net, near)
            if not wrong:
                return steps
            excluded |= wrong
        return None

    def literal_value(self, literal, near, check):
        (source, item), inverted = literal
        if source == "base":
            net = self.nearest(item, near)
            value = (self.base_check if check else self.base_sig).value(net)
        else:
            net = None
            value = (self.new_check if check else self.new_sig).value(item)
        return (value ^ self.mask if inverted else value), net

    def check_rectification(self, steps, new_net, old_net, near):
        # The base signals of a rectification that the second draw refutes
        mask = self.mask
        current = self.base_check.value(old_net)
        used = set()
        for kind, literals in steps:
            term = mask
            for literal in literals:
                value, net = self.literal_value(literal, near, True)
                if net is not None:
                    used.add(net)
                term &= value
            current = current | term if kind == "set" else current & ~term & mask
        return set() if current == self.new_check.value(new_net) else used or {"-"}

    def find_rectification(self, new_net, old_net, excluded):
        mask = self.mask
        f = self.new_sig.value(new_net)
        current = self.base_sig.value(old_net)
        pool = self.literal_pool(self.new_sig.support[new_net], old_net, excluded)
        steps = []
        while current != f and len(steps) < 4:
            if f & ~current & mask:
                care = ~current & mask
                found = self.build_term(pool, f & care, ~f & care)
                if found is None:
                    return None
                current |= found[0]
                steps.append(("set", found[1]))
            else:
                found = self.build_term(pool, current & ~f, current & f)
                if found is None:
                    return None
                current &= ~found[0] & mask
                steps.append(("clear", found[1]))
        return steps if current == f else None

    def literal_net(self, literal, near):
        (kind, item), inverted = literal
        net = self.nearest(item, near) if kind == "base" else self.need(item, near)
        if kind == "base":
            self.gained[net].append(("rectify", "A"))
        if not inverted:
            return net
        inverter = self.new_name("cell")
        output = self.new_name("net")
        self.added_nets[output] = True
        self.added_cells[inverter] = ("INVx1_ASAP7_75t_R", {"A": net, "Y": output}, "rectification")
        return output

    def gate(self, cell, inputs, source):
        name = self.new_name("cell")
        output = self.new_name("net")
        self.added_nets[output] = True
        connections = dict(zip("ABCD", inputs))
        connections["Y"] = output
        self.added_cells[name] = (cell, connections, source)
        return output

    def apply_rectification(self, steps, old_net, near, source):
        current = old_net
        self.gained[old_net].append(("rectify", "A"))
        for kind, literals in steps:
            if kind == "clear" and len(literals) == 1:
                inverted = self.literal_net((literals[0][0], not literals[0][1]), near)
                current = self.gate("AND2x2_ASAP7_75t_R", [current, inverted], source)
                continue
            nets = [self.literal_net(literal, near) for literal in literals]
            if kind == "set":
                term = nets[0] if len(nets) == 1 else self.gate(AND_CELLS[len(nets)], nets, source)
                current = self.gate("OR2x2_ASAP7_75t_R", [current, term], source)
                continue
            if len(nets) in NAND_CELLS:
                inverted = self.gate(NAND_CELLS[len(nets)], nets, source)
            else:
                inverted = self.gate("INVx1_ASAP7_75t_R", [self.gate(AND_CELLS[len(nets)], nets, source)], source)
            current = self.gate("AND2x2_ASAP7_75t_R", [current, inverted], source)
        return current

    # STEP: copy or rectify each changed pin (functional mode)
    def patch_targets(self):
        base, new = self.base, self.new
        for target in self.targets:
            if target[0] == "port":
                raise ValueError(f"output port {target[1]} changed; the patch keeps ports")
            name, pin = target
            new_net = new.pins[name][pin]
            old_net = base.pins[self.base_by_name[name]][pin]
            near = self.place_of(name)
            seen = set()
            self.full_cone(new_net, seen)
            if self.new_sig.key(new_net) in self.reusable and old_net in self.reusable[self.new_sig.key(new_net)]:
                self.cone_sizes[f"{name}/{pin}"] = (len(seen), 0, "unchanged")
                continue
            before = len(self.added_cells)
            steps = self.rectify(new_net, old_net, near) if self.options.rectify else None
            if steps:
                chosen = self.apply_rectification(steps, old_net, near, f"rectification of {name}")
                kind = "rectified, " + ", ".join(f"{step} {len(literals)}" for step, literals in steps)
            else:
                chosen = self.need(new_net, near)
                kind = "copied"
            self.reconnect.append((self.base_by_name[name], pin, old_net, chosen))
            if chosen not in self.added_nets:
                self.gained[chosen].append((self.base_by_name[name], pin))
            self.cone_sizes[f"{name}/{pin}"] = (len(seen), len(self.added_cells) - before, kind)

    # STEP: new registers beside a clock sibling (functional mode)
    def add_registers(self):
        new, base, cells = self.new, self.base, self.cells
        for name in self.added_registers:
            siblings = [other for other in new.insts if other != name and is_register(new, cells, other)
                        and new.pins[other].get("CLK") == new.pins[name].get("CLK") and other in self.base_by_name]
            siblings.sort(key=lambda other: -common_prefix(other, name))
            if not siblings:
                raise ValueError(f"new register {name} has no clock sibling in the routed block")
            sibling = self.base_by_name[siblings[0]]
            near = base.places[sibling]
            connections = {}
            for pin, net in new.pins[name].items():
                if pin in new.outputs_of[name]:
                    connections[pin] = self.net_of_new.get(net, register_net(self.options.prefix, name, pin))
                    self.added_nets.setdefault(connections[pin], True)
                    self.net_of_new.setdefault(net, connections[pin])
                elif cells[new.insts[name]]["pins"].get(pin, {}).get("clock"):
                    connections[pin] = base.pins[sibling]["CLK"]
                    self.gained[connections[pin]].append((name, pin))
                else:
                    seen = set()
                    self.full_cone(net, seen)
                    before = len(self.added_cells)
                    connections[pin] = self.need(net, near)
                    self.cone_sizes[f"{name}/{pin}"] = (len(seen), len(self.added_cells) - before, "new register")
                    if connections[pin] not in self.added_nets:
                        self.gained[connections[pin]].append((name, pin))
            self.register_cells[name] = (new.insts[name], connections, sibling)

    # STEP: cells that the changed pins leave with no load
    def dead_cells(self, keep_nets=()):
        base, cells = self.base, self.cells
        drivers, loads = base.driver_map(cells)
        load_count = {net: len(items) for net, items in loads.items()}
        self.lost = defaultdict(list)
        for inst, pin, old_net, chosen in self.reconnect:
            load_count[old_net] -= 1
            self.lost[old_net].append((inst, pin))
        queue = [old_net for _, _, old_net, _ in self.reconnect]
        while queue:
            net = queue.pop()
            if load_count.get(net, 0) > 0 or net in base.outputs.values() or net in self.gained or net in keep_nets:
                continue
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = driver[0]
            if inst in self.removed or is_register(base, cells, inst) or inst in base.keep:
                continue
            if any(load_count.get(other, 0) > 0 or other in self.gained
                   for other in (base.pins[inst][pin] for pin in base.outputs_of[inst])):
                continue
            self.removed.append(inst)
            for pin, input_net in base.pins[inst].items():
                if pin in base.outputs_of[inst]:
                    continue
                load_count[input_net] -= 1
                self.lost[input_net].append((inst, pin))
                queue.append(input_net)
        self.removed_outputs = {base.pins[inst][pin] for inst in self.removed for pin in base.outputs_of[inst]}
        self.touched = sorted((set(self.gained) | set(self.lost)) - self.removed_outputs - set(self.added_nets))

    # STEP: the odb commands and the report (functional mode)
    def write_outputs(self):
        options = self.options
        write_tcl(options.tcl, self.added_cells, self.register_cells, self.reconnect, self.removed,
                  self.removed_outputs, self.added_nets, self.base)
        with open(options.report, "w") as report:
            report.write("# figure\tvalue\n")
            report.write(f"changed_pins\t{len(self.reconnect)}\n")
            report.write(f"registers_added\t{len(self.added_registers)}\n")
            report.write(f"cells_added\t{len(self.added_cells) + len(self.added_registers)}\n")
            report.write(f"cells_removed\t{len(self.removed)}\n")
            report.write(f"nets_touched\t{len(self.touched)}\n")
            report.write(f"nets_added\t{len(self.added_nets)}\n")
            report.write(f"nets_removed\t{len(self.removed_outputs)}\n")
            for key, figures in sorted(self.cone_sizes.items()):
                report.write("cone\t" + "\t".join(str(item) for item in (key,) + tuple(figures)) + "\n")
            for name in self.added_registers:
                report.write(f"register\t{name}\t{self.new.insts[name]}\tclock of {self.register_cells[name][2]}\n")
            for name, (cell, _, source) in sorted(self.added_cells.items()):
                report.write(f"added\t{name}\t{cell}\t{source}\n")
            for name in self.removed:
                report.write(f"removed\t{name}\t{self.base.insts[name]}\n")
            for net in self.touched:
                report.write(f"touched\t{net}\n")
        print(f"eco_patch: {len(self.reconnect)} changed pins, {len(self.added_cells)} cells and "
              f"{len(self.added_registers)} registers added, {len(self.removed)} cells removed, "
              f"{len(self.touched)} nets touched")


def main():
    options = options_parser().parse_args()
    job = Patch(options)
    if options.verify:
        if options.renamed:
            rename_spare_registers(job.base, options.renamed)
        job.signatures()
        verify(job.base, job.new, job.base_sig, job.new_sig, job.cells, options)
        return
    if options.spares:
        # The new registers' flops beside the registers they are named like,
        # then beside their inputs' latest leaves; the placing with the better
        # estimated worst slack stands (it runs again if it came first).
        import eco_spares
        first, hints = eco_spares.run(job)
        print(f"eco_patch: flops beside their named neighbours, estimated worst slack {first:.1f} ps")
        options.flop_near = hints
        second, _ = eco_spares.run(Patch(options))
        print(f"eco_patch: flops beside their latest leaves, estimated worst slack {second:.1f} ps")
        if first > second:
            options.flop_near = None
            eco_spares.run(Patch(options))
        return
    job.signatures()
    job.find_targets()
    job.patch_targets()
    job.add_registers()
    job.dead_cells()
    job.write_outputs()


def verify(patched, new, patched_sig, new_sig, cells, options):
    # Every register input and output port of the patched block against the
    # new netlist, on patterns of another seed
    by_name = {plain(name): name for name in patched.insts}
    differences = []
    compared = 0
    for name in new.insts:
        if not is_register(new, cells, name):
            continue
        if name not in by_name:
            differences.append(f"{name} is missing")
            continue
        for pin, net in new.pins[name].items():
            if pin in new.outputs_of[name] or cells.get(new.insts[name], {"pins": {}})["pins"].get(pin, {}).get("clock"):
                continue
            compared += 1
            other = patched.pins[by_name[name]].get(pin)
            if other is None or new_sig.value(net) != patched_sig.value(other):
                differences.append(f"{name}/{pin}")
                continue
    for port, net in new.outputs.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in options.inserted):
            continue
        compared += 1
        if new_sig.value(net) != patched_sig.value(patched.outputs.get(port, "")):
            differences.append(port)
    for item in differences[:20]:
        print(f"eco_verify: differs {item}")
    print(f"eco_verify: {compared} register inputs and outputs compared, {len(differences)} differ")
    if differences:
        sys.exit(1)


def rename_spare_registers(netlist, report):
    # The new registers go by their names in the new netlist.
    with open(report) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register" and len(fields) > 3:
                name, spare = fields[1], fields[3]
                for table in (netlist.insts, netlist.pins, netlist.places, netlist.status, netlist.kind,
                              netlist.outputs_of):
                    if spare in table:
                        table[name] = table.pop(spare)


def source_name(key):
    # A pattern source as the cone proof names its inputs
    if key[0] == "port":
        return "port__" + re.sub(r"\W", "_", plain(key[1]))
    return "reg__" + re.sub(r"\W", "_", plain(key[1])) + "__" + key[2]


def register_net(prefix, name, pin):
    return f"{prefix}_net_" + re.sub(r"\W", "_", plain(name)) + f"_{pin}"


def common_prefix(first, second):
    count = 0
    for a, b in zip(first, second):
        if a != b:
            break
        count += 1
    return count


def braced(name):
    if any(char in name for char in "{}"):
        raise ValueError(f"name {name} cannot be braced")
    return "{" + name + "}"


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, added_cells, register_cells, reconnect, removed, removed_outputs, added_nets, base):
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_new_insts {}", ""]
    lines.append("# NETS")
    for net in sorted(added_nets):
        lines.append(f"odb::dbNet_create $eco_block {braced(net)}")
    lines.append("")
    lines.append("# CELLS")
    for name, (cell, connections, _) in list(added_cells.items()) + [
            (odb_name(name), item) for name, item in register_cells.items()]:
        lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell}] {braced(name)}]")
        lines.append("lappend eco_new_insts $inst")
        for pin, net in connections.items():
            if net is None:
                continue
            lines.append(f"[$inst findITerm {pin}] connect [$eco_block findNet {braced(net)}]")
    lines.append("")
    lines.append("# CHANGED PINS")
    for inst, pin, old_net, chosen in reconnect:
        lines.append(f"set iterm [[$eco_block findInst {braced(inst)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$eco_block findNet {braced(chosen)}]")
    lines.append("")
    lines.append("# DEAD CELLS")
    for inst in removed:
        lines.append(f"odb::dbInst_destroy [$eco_block findInst {braced(inst)}]")
    for net in sorted(removed_outputs):
        lines.append(f"odb::dbNet_destroy [$eco_block findNet {braced(net)}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"eco_patch: {error}")
