"""Spare mapping: a change built from the routed block's spare cells alone.

Every cell, filler and tap stays where it is. The version's tie pairs swap
their nets, the new registers take free spare scan flops on their clock, and
each changed register pin is mended where its old cone allows a small term
(rectification at an inner net) or else fed a copy of its new cone. The new
logic is then mapped onto the kinds that free spares hold, the kit's first,
and each mapped gate takes the nearest free spare of its kind.
"""
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

from eco_delay import Delays
from eco_patch import SCAN_HOLD, block_at, braced, is_register, parse_function, plain, read_verilog

SPARE = re.compile(r"^spare(\d+)_")
SPARE_TIE = re.compile(r"^spare\d+_low\d+$")
UM = 1000.0
RECTIFY_LITERALS = 4
RECTIFY_TRIES = 6
RECTIFY_SEARCHES = 80
RECTIFY_STEPS = 3
PROOF_ROUNDS = 12
# A gate whose place lies between groups may take a spare this much farther
# than the reach; it is listed.
REACH_STRETCH = 1.25
# The estimate that chooses spares by slack. Wire load in fF a um of half
# perimeter, from the release 1.5 controller's extraction (the new nets that
# ran 26 to 29 um between groups 01 and 04 carried 0.18 to 0.20 fF a um); a
# driver's own input transition where none is known, in ps; the cost of a
# mended net's slower transition at its old loads, in ps a ps; and a gate
# whose tables are unknown, in ps at a load in fF.
ESTIMATE_WIRE_FF = 0.19
ESTIMATE_INPUT_SLEW = 30.0
ESTIMATE_SLEW_COST = 0.3
ESTIMATE_GATE_PS = 25.0
ESTIMATE_GATE_LOAD = 2.0
REFINE_ROUNDS = 6
# A second placing of the new registers beside their inputs' leaves that
# arrive within this of the latest
LATE_WINDOW_PS = 60.0
# The outputs' lateness allowed in the mappings tried, in ps (None: no bound;
# a pair: the new registers' inputs', then the other outputs'). The mapping's
# synthesis sees no wires, so the last ones ask for outputs early by the
# delay that a wire across a group and a branch on a leaf add.
MAPPING_SLACKS = (0.0, 50.0, 150.0, 400.0, None, (0.0, 150.0), (0.0, None), (50.0, None),
                  (0.0, -40.0), (-40.0, -40.0), (None, -40.0))
RECTIFY_PROOF_TRIES = 5


def kinds_of(entries, suffix):
    kinds = []
    for entry in entries:
        cell = entry.split(":")[0]
        if cell != "flop":
            kinds.append(f"{cell}_{suffix}")
    return kinds


def expression_of(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({expression_of(tree[1], inputs)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_of(tree[1], inputs)} {operator} {expression_of(tree[2], inputs)})"


class SpareMapping:
    def __init__(self, job):
        self.job = job
        self.options = job.options
        self.base = job.base
        self.cells = job.cells
        self.edits = []            # odb edits, in order, as Tcl lines
        self.flop_of = {}          # new register -> spare flop
        self.version_moves = []
        self.net_count = 0
        self.touched = {}           # net -> "full" (routed again whole) or "gain" (a branch to new pins)
        self.new_pins = defaultdict(list)
        self.made_nets = set()
        self.mapping = []          # rows of the report's mapping table
        self.notes = []
        self.kit = kinds_of(self.options.kit, self.options.suffix)
        self.reserve = kinds_of(self.options.reserve, self.options.suffix)
        self.slack = {}
        self.arrival = {}
        self.required = {}
        self.sibling_of = {}
        self.output_required = {}
        self.net_slew = {}
        self.net_load = {}
        self.delays = Delays(self.options.liberty)
        self.period = None
        if self.options.slack:
            # Worst setup slack and latest arrival at each driving pin, as
            # INSTANCE/PIN, and the clock's arrival at spare flops, in ps
            with open(self.options.slack) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "period" and len(fields) == 2:
                        self.period = float(fields[1])
                        continue
                    if len(fields) not in (3, 5):
                        continue
                    inst, _, pin = fields[0].rpartition("/")
                    name = self.find_inst(inst)
                    if name is None:
                        continue
                    try:
                        arrival = float(fields[2])
                    except ValueError:
                        arrival = None
                    if pin == "D":
                        # A register input's required time: arrival plus slack
                        try:
                            if arrival is not None and abs(float(fields[1])) < 1e6:
                                self.required[name] = arrival + float(fields[1])
                        except ValueError:
                            pass
                        continue
                    net = self.base.pins[name].get(pin)
                    try:
                        value = float(fields[1])
                    except ValueError:
                        continue
                    if net and abs(value) < 1e6:
                        self.slack[net] = value
                        if arrival is not None and abs(arrival) < 1e6:
                            self.arrival[net] = arrival
                    if net and len(fields) == 5 and fields[3] and fields[4]:
                        self.net_slew[net] = float(fields[3])
                        self.net_load[net] = float(fields[4])

        self.net_layer = {}
        if self.options.def_file:
            from eco_splice import nets_section, wiring
            lines = open(self.options.def_file).read().split("\n")
            for net, (first, last) in nets_section(lines).items():
                layers = [int(layer[1:]) for layer, _ in wiring("\n".join(lines[first:last + 1]))
                          if layer and layer[1:].isdigit()]
                self.net_layer[net] = max(layers) if layers else 0
        self.top_layer = int(self.options.top_layer.lstrip("M"))
        self.force_copy = set()
        self.refuted_tries = {}
        self.refuted_signals = defaultdict(set)
        self.find_spares()

    def find_inst(self, name):
        if name in self.base.insts:
            return name
        if not hasattr(self, "_plain_insts"):
            self._plain_insts = {plain(other): other for other in self.base.insts}
        return self._plain_insts.get(plain(name))

    def full(self, net):
        if net:
            self.touched[net] = "full"

    def gain(self, net, inst, pin):
        self.touched.setdefault(net, "gain")
        self.new_pins[net].append(f"{inst}/{pin}")

    def high(self, net):
        # A net whose wiring reaches above the layers that the change may use
        return self.net_layer.get(net, 0) > self.top_layer

    # SPARES OF THE BLOCK
    def find_spares(self):
        base = self.base
        self.free_gates = defaultdict(list)   # master -> [instance]
        self.free_flops = []
        self.tie_nets = set()
        for name, master in base.insts.items():
            if not SPARE.match(name):
                continue
            pins = base.pins[name]
            inputs = [net for pin, net in pins.items() if pin not in base.outputs_of[name]]
            if master.startswith("TIELO"):
                for pin in base.outputs_of[name]:
                    self.tie_nets.add(pins[pin])
                continue
            if "_flop" in name:
                if SPARE_TIE.match(pins.get("D", "")):
                    self.free_flops.append(name)
                continue
            if inputs and all(SPARE_TIE.match(net) for net in inputs) and not base.outputs_of[name]:
                self.free_gates[master].append(name)
        self.spares_before = {master: len(names) for master, names in self.free_gates.items()}
        self.flops_before = len(self.free_flops)

    def um(self, place):
        return place[0] / UM, place[1] / UM

    def distance(self, first, second):
        return math.hypot((first[0] - second[0]) / UM, (first[1] - second[1]) / UM)

    def new_net(self):
        self.net_count += 1
        name = f"{self.options.prefix}_net_{self.net_count}"
        self.made_nets.add(name)
        self.edits.append(f"odb::dbNet_create $eco_block {braced(name)}")
        return name

    # STEP: version
    # Each tie pair whose bit changed swaps its nets: the bit's net goes to
    # the other tie, and that tie's open net to the first.
    def version_ties(self):
        if not self.options.version_ties:
            return
        base, new = self.base, self.job.new
        pattern = self.options.version_ties.replace("*", ".*")
        pairs = defaultdict(dict)
        new_loads = None
        for name in new.insts:
            match = re.fullmatch(f"({pattern})_(lo|hi)", name)
            if match:
                pairs[match.group(1)][match.group(2)] = name
        for bit, pair in sorted(pairs.items()):
            if set(pair) != {"lo", "hi"}:
                raise ValueError(f"version tie pair {bit} is incomplete in the new netlist")
            pins = {"lo": "L", "hi": "H"}
            new_loads = new.driver_map(self.cells)[1]
            new_driver = [side for side in ("lo", "hi") if new_loads.get(new.pins[pair[side]].get(pins[side], ""))]
            base_names = {side: self.job.base_by_name.get(pair[side]) or pair[side] for side in pair}
            for side in pair:
                if base_names[side] not in base.insts:
                    raise ValueError(f"version tie {pair[side]} is missing in the routed block")
            base_loads = {}
            drivers, loads = base.driver_map(self.cells)
            for side in pair:
                net = base.pins[base_names[side]].get(pins[side])
                base_loads[side] = len(loads.get(net, [])) if net else 0
            base_driver = [side for side in ("lo", "hi") if base_loads[side]]
            if len(new_driver) != 1 or len(base_driver) != 1:
                raise ValueError(f"version tie pair {bit}: no single driving tie")
            if new_driver == base_driver:
                continue
            old, now = base_driver[0], new_driver[0]
            old_inst, new_inst = base_names[old], base_names[now]
            bit_net = base.pins[old_inst][pins[old]]
            open_net = base.pins[new_inst].get(pins[now])
            self.edits.append(f"set iterm [[$eco_block findInst {braced(old_inst)}] findITerm {pins[old]}]")
            self.edits.append("$iterm disconnect")
            if open_net:
                self.edits.append(f"set other [[$eco_block findInst {braced(new_inst)}] findITerm {pins[now]}]")
                self.edits.append("$other disconnect")
                self.edits.append(f"$iterm connect [$eco_block findNet {braced(open_net)}]")
                self.edits.append(f"$other connect [$eco_block findNet {braced(bit_net)}]")
                base.pins[old_inst][pins[old]] = open_net
                self.full(open_net)
            else:
                self.edits.append(f"[[$eco_block findInst {braced(new_inst)}] findITerm {pins[now]}] connect "
                                  f"[$eco_block findNet {braced(bit_net)}]")
                del base.pins[old_inst][pins[old]]
                base.outputs_of[old_inst].discard(pins[old])
            base.pins[new_inst][pins[now]] = bit_net
            base.outputs_of[new_inst].add(pins[now])
            self.full(bit_net)
            self.version_moves.append((bit, old_inst, new_inst, bit_net))

    # STEP: new registers on spare flops
    # A new register takes the free spare flop on its clock nearest to the
    # register of the routed block whose name it shares most of. In the
    # analysis the flop carries the register's name.
    def assign_flops(self):
        job, base, new, cells = self.job, self.base, self.job.new, self.cells
        base_plain = {plain(name): name for name in base.insts}
        added = [name for name in new.insts if is_register(new, cells, name) and name not in base_plain]
        clock = re.compile(rf"_{re.escape(self.options.clock)}$")
        for name in sorted(added):
            base_plain = {plain(other): other for other in base.insts}
            siblings = [other for other in base_plain if other != name and is_register(base, cells, base_plain[other])
                        and not SPARE.match(other)]
            sibling = max(siblings, key=lambda other: (common(other, name), other))
            near = base.places[base_plain[sibling]]
            # A spare flop sits on the ungated clock, so the new register must
            # too in the new netlist; one behind a clock gate would load on
            # every cycle from a copy of its input.
            if new.pins[name].get("CLK") != new.inputs.get(self.options.clock):
                raise ValueError(f"new register {name} is not on the port {self.options.clock} in the new netlist")
            candidates = [flop for flop in self.free_flops if clock.search(base.pins[flop].get("CLK", ""))]
            if not candidates:
                raise ValueError(f"no free spare flop on {self.options.clock} for {name}")
            hint = (self.options.flop_near or {}).get(plain(name))
            if hint is not None:
                near = hint
            flop = min(candidates, key=lambda flop: (self.distance(base.places[flop], near), flop))
            self.free_flops.remove(flop)
            new_pins = set(new.pins[name])
            if not new_pins <= set(base.pins[flop]):
                raise ValueError(f"{new.insts[name]} of {name} has pins that {base.insts[flop]} lacks")
            self.flop_of[name] = flop
            self.sibling_of[name] = base_plain[sibling]
            for table in (base.insts, base.pins, base.places, base.status, base.kind, base.outputs_of):
                table[name] = table.pop(flop)
            self.mapping.append(("register", name, base.insts[name], flop, f"{self.distance(base.places[name], near):.1f}",
                                 f"beside {plain(base_plain[sibling])}"))

    def instance(self, name):
        return self.flop_of.get(name, name)

    # STEP: the change of each register pin
    # An inner net n of the pin's old cone, read by that cone alone, is
    # replaced by n | t or n & !t, t the AND of up to four signals that the
    # block has. Where no such net serves, the pin gets a copy of its new cone.
    def plan_changes(self):
        job = self.job
        self.patch_outputs = []     # (output name, expression root, kind, details)
        self.assigns = []           # (wire, expression)
        self.leaves = {}            # base net -> identifier
        self.leaf_pairs = {}        # base net -> (new net, inverted)
        self.last_steps = {}
        self._new_of_base = None
        self.targets_done = []      # (name, pin, old net, new net)
        self.wire_of_new = {}
        self.cone_report = []
        drivers, loads = self.base.driver_map(self.cells)
        self.base_loads = loads
        self.base_drivers = drivers
        for target in job.targets:
            if target[0] == "port":
                raise ValueError(f"output port {target[1]} changed; the patch keeps ports")
            name, pin = target
            new_net = job.new.pins[name][pin]
            base_name = job.base_by_name[name]
            old_net = self.base.pins[base_name][pin]
            self.near = self.base.places[base_name]
            self.targets_done.append((name, pin, old_net, new_net))
            if job.new_sig.key(new_net) == job.base_sig.key(old_net):
                # Equal on every pattern: kept as it is, for the proof to judge
                self.cone_report.append((f"{name}/{pin}", "kept, equal on the patterns"))
                continue
            self.target = (name, pin)
            found = None if name in self.flop_of or (name, pin) in self.force_copy \
                else self.rectify_inner(new_net, old_net, base_name, pin)
            if found:
                self.last_steps[(name, pin)] = {(net, form, frozenset(self.job.nearest(item, self.near)
                                                                       for (source, item), inverted in literals))
                                                for net, form, literals in found}
                parts = []
                expressions = {}
                for net, form, literals in found:
                    term = " & ".join(self.literal(literal) for literal in literals)
                    current = expressions.get(net, self.leaf(net))
                    expressions[net] = f"({current} | ({term}))" if form == "set" else f"({current} & ~({term}))"
                    parts.append(f"{form} {net} by a term of {len(literals)}")
                for net, expression in expressions.items():
                    output = f"o{len(self.patch_outputs)}"
                    self.patch_outputs.append((output, expression, "rectified", (net, "", 0, base_name, pin)))
                self.cone_report.append((f"{name}/{pin}", "rectified: " + ", ".join(parts)))
            else:
                copied = set()
                expression = self.copy_cone(new_net, copied)
                output = f"o{len(self.patch_outputs)}"
                self.patch_outputs.append((output, expression, "copied", (old_net, base_name, pin)))
                self.cone_report.append((f"{name}/{pin}", f"copied, {len(copied)} cells of the new netlist"))

    def leaf(self, net):
        net = self.behind_port(net)
        if net not in self.leaves:
            self.leaves[net] = f"i{len(self.leaves)}"
        return self.leaves[net]

    def behind_port(self, net):
        # A port's net feeds only its buffer: a leaf on it takes the buffer's
        # output instead, the one nearest to the target.
        driver = self.base_drivers.get(net)
        if driver is None or driver[0] != "port":
            return net
        buffers = []
        for inst, pin in self.base_loads.get(net, []):
            if inst == "port":
                continue
            info = self.cells.get(self.base.insts[inst])
            outputs = list(self.base.outputs_of[inst])
            if info and len(outputs) == 1 and (info["pins"][outputs[0]]["function"] or "").strip() in ("A", "(A)"):
                buffers.append(self.base.pins[inst][outputs[0]])
        if not buffers:
            raise ValueError(f"port net {net} has no buffer to take a new load")
        near = getattr(self, "near", None) or (0, 0)
        return min(buffers, key=lambda other: self.distance(self.base.places[self.base_drivers[other][0]], near))

    def literal(self, literal):
        (source, item), inverted = literal
        if source != "base":
            raise ValueError("a literal of the new netlist alone cannot be built from spares")
        net = self.behind_port(self.job.nearest(item, self.near))
        source = self.new_of_base().get(net)
        if source is not None:
            self.leaf_pairs.setdefault(net, (source, False))
        return ("~" if inverted else "") + self.leaf(net)

    def new_of_base(self):
        if getattr(self, "_new_of_base", None) is None:
            self._new_of_base = {}
            for new_net, base_net in getattr(self.job, "exact", {}).items():
                self._new_of_base.setdefault(base_net, new_net)
        return self._new_of_base

    def copy_cone(self, net, copied):
        job, new = self.job, self.job.new
        if net in self.wire_of_new:
            return self.wire_of_new[net]
        if net in ("1'b0", "1'b1"):
            return net
        matches = job.matching_nets(net)
        driver = job.new_sig.drivers.get(net)
        if matches:
            chosen = self.behind_port(sorted(matches, key=lambda other: self.driver_rank(other))[0])
            self.wire_of_new[net] = self.leaf(chosen)
            self.leaf_pairs.setdefault(chosen, (net, False))
            return self.wire_of_new[net]
        inverted = getattr(job, "exact_inverted", {}).get(net)
        if inverted is not None:
            inverted = self.behind_port(inverted)
            self.wire_of_new[net] = f"~{self.leaf(inverted)}"
            self.leaf_pairs.setdefault(inverted, (net, True))
            return self.wire_of_new[net]
        if driver is None or driver[0] == "port" or is_register(new, self.cells, driver[0]):
            raise ValueError(f"net {net} of the new netlist has no match in the routed block")
        name, pin = driver
        copied.add(name)
        tree = job.new_sig.trees[(name, pin)]
        inputs = {input_pin: self.copy_cone(input_net, copied) for input_pin, input_net in new.pins[name].items()
                  if input_pin not in new.outputs_of[name]}
        wire = f"w{len(self.assigns)}"
        self.assigns.append((wire, expression_of(tree, inputs)))
        self.wire_of_new[net] = wire
        return wire

    def driver_rank(self, net):
        # Registers' and gates' nets before a port's, which keeps its buffer
        driver = self.base_drivers.get(net)
        return (1 if driver is None or driver[0] == "port" else 0, net)

    def exclusive_cone(self, old_net, base_name, pin):
        # Cells whose outputs reach only the target pin, nearest first
        job, base = self.job, self.base
        order = []
        region = set()
        frontier = [old_net]
        seen = set()
        while frontier:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            driver = self.base_drivers.get(net)
            if driver is None or driver[0] == "port" or is_register(base, self.cells, driver[0]):
                continue
            inst = driver[0]
            outputs = [base.pins[inst][output] for output in base.outputs_of[inst]]
            if any(load != (base_name, pin) and load[0] not in region
                   for output in outputs for load in self.base_loads.get(output, [])):
                continue
            region.add(inst)
            order.append(net)
            for input_pin, input_net in base.pins[inst].items():
                if input_pin not in base.outputs_of[inst]:
                    frontier.append(input_net)
        return order, region

    def evaluated(self, signatures, region, forced, mods=None):
        # Every net of the region evaluated again, some nets forced to a
        # value and some set or cleared by terms: mods, net -> [(form, term)]
        from eco_patch import evaluate
        mods = mods or {}
        mask = signatures.mask
        values = dict(forced)
        base = self.base
        for inst in self.region_order(region):
            inputs = {}
            for pin, input_net in base.pins[inst].items():
                if pin not in base.outputs_of[inst]:
                    inputs[pin] = values.get(input_net, signatures.values.get(input_net, 0))
            for pin in base.outputs_of[inst]:
                output = base.pins[inst][pin]
                if output in forced:
                    continue
                value = evaluate(signatures.trees[(inst, pin)], inputs, mask)
                for form, term in mods.get(output, ()):
                    value = value | term if form == "set" else value & ~term & mask
                values[output] = value
        return values

    def region_order(self, region):
        key = frozenset(region)
        if getattr(self, "_order_key", None) == key:
            return self._order
        base = self.base
        inside = {}
        for inst in region:
            for pin in base.outputs_of[inst]:
                inside[base.pins[inst][pin]] = inst
        order = []
        state = {}

        def visit(inst):
            if state.get(inst) == 2:
                return
            if state.get(inst) == 1:
                raise ValueError(f"loop through {inst}")
            state[inst] = 1
            for pin, net in base.pins[inst].items():
                if pin not in base.outputs_of[inst] and net in inside:
                    visit(inside[net])
            state[inst] = 2
            order.append(inst)
        for inst in sorted(region):
            visit(inst)
        self._order_key, self._order = key, order
        return order

    def rectify_inner(self, new_net, old_net, base_name, pin):
        # Up to RECTIFY_STEPS inner nets, each set or cleared by one term;
        # each step takes the net and term that mend the most patterns
        # without spoiling any.
        job = self.job
        mask = job.mask
        nets, region = self.exclusive_cone(old_net, base_name, pin)
        # A net whose loads move is routed again whole, so it must lie on the
        # layers that the change may use.
        nets = [net for net in nets if not self.high(net)]
        target = job.new_sig.value(new_net)
        # The terms take their signals first from the gates of the new cone
        # that read a new register, then from the whole new cone.
        for only in (self.reader_matches(new_net), self.cone_matches(new_net)):
            excluded = set()
            for _ in range(RECTIFY_TRIES):
                steps = self.find_inner(nets, region, old_net, new_net, target, excluded, only)
                if steps is None:
                    break
                wrong = self.check_inner(steps, region, old_net, new_net)
                if not wrong:
                    return steps
                excluded |= wrong
        return None

    def reader_matches(self, new_net):
        # The new registers' outputs and the other inputs of the cone's gates
        # that read them, as the routed block's nets
        job, new = self.job, self.job.new
        registers = set(self.flop_of)
        found = set()
        for inst in self.new_cone(new_net):
            inputs = [net for pin, net in new.pins[inst].items() if pin not in new.outputs_of[inst]]
            reads = [net for net in inputs if job.new_sig.drivers.get(net, ("",))[0] in registers]
            if reads:
                for net in inputs:
                    found.update(job.matching_nets(net))
        return found

    def new_cone(self, new_net):
        job, new = self.job, self.job.new
        cells = []
        seen = set()
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = job.new_sig.drivers.get(net)
            if driver is None or driver[0] == "port" or is_register(new, self.cells, driver[0]):
                continue
            cells.append(driver[0])
            for pin, input_net in new.pins[driver[0]].items():
                if pin not in new.outputs_of[driver[0]]:
                    stack.append(input_net)
        return cells

    def cone_matches(self, new_net):
        # The routed block's nets that equal a net of the new cone: a term
        # takes its signals only from these, as the new logic does.
        job, new = self.job, self.job.new
        found = set()
        seen = set()
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found.update(job.matching_nets(net))
            driver = job.new_sig.drivers.get(net)
            if driver is None or driver[0] == "port" or is_register(new, self.cells, driver[0]):
                continue
            for pin, input_net in new.pins[driver[0]].items():
                if pin not in new.outputs_of[driver[0]]:
                    stack.append(input_net)
        return found

    def term_value(self, signatures, literals, near):
        job = self.job
        term = job.mask
        used = set()
        for (source, item), inverted in literals:
            chosen = job.nearest(item, near)
            used.add(chosen)
            value = signatures.value(chosen)
            term &= value ^ job.mask if inverted else value
        return term, used

    def find_inner(self, nets, region, old_net, new_net, target, excluded, only):
        job = self.job
        mask = job.mask
        mods = {}
        steps = []
        pool = job.literal_pool(job.new_sig.support[new_net], old_net, excluded, only)
        for _ in range(RECTIFY_STEPS):
            values = self.evaluated(job.base_sig, region, {}, mods)
            current = values.get(old_net, job.base_sig.values[old_net])
            if current == target:
                return steps
            wrong = current ^ target
            best = None
            tried = 0
            for index, net in enumerate(nets):
                if tried >= RECTIFY_SEARCHES:
                    continue
                value = values.get(net, job.base_sig.values.get(net, 0))
                for form in ("set", "clear"):
                    flipped = self.evaluated(job.base_sig, region, {net: mask if form == "set" else 0}, mods)
                    flipped = flipped.get(old_net, job.base_sig.values[old_net])
                    movable = ~value & mask if form == "set" else value
                    gain = wrong & ~(flipped ^ target) & movable
                    bad = ~wrong & (flipped ^ target) & movable & mask
                    if not gain:
                        continue
                    tried += 1
                    found = job.build_term(pool, gain, bad)
                    if found is None or found[0] & bad or len(found[1]) > RECTIFY_LITERALS:
                        continue
                    signals = frozenset(job.nearest(item, self.near) for (source, item), inverted in found[1])
                    if (net, form, signals) in self.refuted_signals[self.target]:
                        continue
                    covered = (found[0] & gain).bit_count()
                    # Of nets that a term mends alike (the inputs of an AND
                    # that a clear reaches, say), the one with the most
                    # slack in the routed block takes it, off the latest path.
                    rank = (-covered, len(found[1]), -round(self.slack.get(net, 0.0)), index)
                    if best is None or rank < best[0]:
                        best = (rank, net, form, found)
            if best is None:
                return None
            _, net, form, (term, literals) = best
            mods.setdefault(net, []).append((form, term))
            steps.append((net, form, literals))
        values = self.evaluated(job.base_sig, region, {}, mods)
        return steps if values.get(old_net, job.base_sig.values[old_net]) == target else None

    def check_inner(self, steps, region, old_net, new_net):
        # The rectification on the second draw of patterns
        job = self.job
        mods = {}
        used = set()
        for net, form, literals in steps:
            term, nets = self.term_value(job.base_check, literals, self.near)
            used |= nets
            mods.setdefault(net, []).append((form, term))
        values = self.evaluated(job.base_check, region, {}, mods)
        result = values.get(old_net, job.base_check.value(old_net))
        return set() if result == job.new_check.value(new_net) else used or {"-"}

    # STEP: flops by their inputs' latest leaves
    def flop_hints(self):
        # For each new register, the mean place of the leaves of its input
        # that arrive within LATE_WINDOW_PS of its latest
        depends = {wire: set(re.findall(r"\b[iw]\d+\b", expression)) for wire, expression in self.assigns}
        leaf_net = {identifier: net for net, identifier in self.leaves.items()}
        hints = {}
        for output, expression, kind, details in self.patch_outputs:
            if kind != "copied" or details[1] not in self.flop_of:
                continue
            stack, seen, leaves = list(re.findall(r"\b[iw]\d+\b", expression)), set(), set()
            while stack:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                if item.startswith("i"):
                    leaves.add(leaf_net[item])
                else:
                    stack += depends.get(item, ())
            timed = [(self.arrival[net], net) for net in leaves if net in self.arrival]
            if not timed:
                continue
            latest = max(arrival for arrival, _ in timed)
            places = [self.base.places[self.base_drivers[net][0]] for arrival, net in timed
                      if arrival >= latest - LATE_WINDOW_PS and self.base_drivers.get(net, ("port",))[0] != "port"]
            if places:
                hints[plain(details[1])] = (sum(x for x, _ in places) / len(places),
                                            sum(y for _, y in places) / len(places))
        return hints

    # STEP: proof
    # Each leaf against the new net that it stands for, and each changed
    # register input with the patch against the new netlist's, as functions
    # of registers and ports, proved by the equivalence checker. The
    # signatures and the rectifications' second draw only choose; this
    # decides.
    def cone_module(self, netlist, outputs, overrides=None):
        cells = self.cells
        drivers = netlist.driver_map(cells)[0]
        wires = {}
        lines = []
        inputs = set()
        overrides = overrides or {}

        def source_name(kind, name):
            return f"{kind}__" + re.sub(r"\W", "_", plain(name))

        def wire(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net in wires:
                return wires[net]
            driver = drivers.get(net)
            if driver is None:
                wires[net] = "1'b0"
                return wires[net]
            if driver[0] == "port":
                if driver[1] in SCAN_HOLD:
                    name = "1'b1" if SCAN_HOLD[driver[1]] else "1'b0"
                else:
                    name = source_name("port", driver[1])
                    inputs.add(name)
                wires[net] = name
                return name
            inst, pin = driver
            if is_register(netlist, cells, inst):
                name = source_name("reg", inst) + "__" + pin
                inputs.add(name)
                wires[net] = name
                return name
            name = f"n{len(wires)}"
            wires[net] = name
            tree = parse_function(cells[netlist.insts[inst]]["pins"][pin]["function"])
            pins = {input_pin: wire(input_net) for input_pin, input_net in netlist.pins[inst].items()
                    if input_pin not in netlist.outputs_of[inst]}
            driven = expression_of(tree, pins)
            if net in overrides:
                lines.append(f"  wire {name}_old;")
                lines.append(f"  assign {name}_old = {driven};")
                driven = overrides[net]
            lines.append(f"  wire {name};")
            lines.append(f"  assign {name} = {driven};")
            return name
        body = [f"  assign {output} = {value(wire)};" for output, value in outputs]
        return lines, body, inputs, wires

    def prove(self, attempt):
        job = self.job
        folder = os.path.join(self.options.work, f"proof_{attempt}")
        os.makedirs(folder, exist_ok=True)
        golden_out, candidate_out = [], []
        pairs = sorted(self.leaf_pairs.items())
        for index, (base_net, (new_net, inverted)) in enumerate(pairs):
            golden_out.append((f"leaf{index}", lambda wire, net=new_net: wire(net)))
            candidate_out.append((f"leaf{index}", lambda wire, net=base_net, inv=inverted:
                                  ("~" if inv else "") + wire(net)))
        patch_lines = []
        for wire_name, expression in self.assigns:
            patch_lines += [f"  wire {wire_name};", f"  assign {wire_name} = {expression};"]
        outputs = {}
        for output, expression, kind, details in self.patch_outputs:
            patch_lines += [f"  wire {output};", f"  assign {output} = {expression};"]
            outputs[output] = (kind, details)
        overrides = {details[0]: output for output, (kind, details) in outputs.items() if kind == "rectified"}
        targets = []
        for index, (name, pin, old_net, new_net) in enumerate(self.targets_done):
            golden_out.append((f"target{index}", lambda wire, net=new_net: wire(net)))
            copied = [output for output, (kind, details) in outputs.items()
                      if kind == "copied" and details[1] == self.job.base_by_name[name] and details[2] == pin]
            if copied:
                candidate_out.append((f"target{index}", lambda wire, output=copied[0]: output))
            else:
                candidate_out.append((f"target{index}", lambda wire, net=old_net: wire(net)))
            targets.append((name, pin))
        g_lines, g_body, g_inputs, _ = self.cone_module(job.new, golden_out)
        # The patch's leaves read the block's nets as they were; the
        # rectified nets carry the patch's outputs.
        leaf_ids = dict(self.leaves)
        binds = [(f"bind_{identifier}", lambda wire, net=net: wire(net)) for net, identifier in leaf_ids.items()]
        c_lines, c_body, c_inputs, c_wires = self.cone_module(self.base, candidate_out + binds, overrides)
        bind_lines = []
        for net, identifier in leaf_ids.items():
            value = c_wires[net]
            if net in overrides and not value.startswith(("reg__", "port__", "1'b")):
                value += "_old"
            bind_lines += [f"  wire {identifier};", f"  assign {identifier} = {value};"]
        c_body = [line for line in c_body if not line.startswith("  assign bind_")]
        inputs = sorted(g_inputs | c_inputs)
        names = [output for output, _ in golden_out]

        def module(name, lines, body):
            text = [f"module {name} ({', '.join(inputs + names)});"]
            text += [f"  input {item};" for item in inputs]
            text += [f"  output {item};" for item in names]
            # Every wire is declared ahead of the assignments.
            declared = [line for line in lines + body if line.startswith("  wire ")]
            assigned = [line for line in lines + body if not line.startswith("  wire ")]
            return "\n".join(text + declared + assigned + ["endmodule", ""])
        golden_path = os.path.join(folder, "golden.v")
        candidate_path = os.path.join(folder, "candidate.v")
        with open(golden_path, "w") as handle:
            handle.write(module("golden", g_lines, g_body))
        with open(candidate_path, "w") as handle:
            handle.write(module("candidate", c_lines, bind_lines + patch_lines + c_body))
        report = os.path.join(folder, "proof.json")
        result = subprocess.run(["bash", self.options.proof_script, golden_path, candidate_path, report,
                                 os.path.join(folder, "proof.log")], capture_output=True, text=True)
        if result.returncode not in (0, 1):
            raise ValueError(f"the cone proof gave no answer (exit {result.returncode}, {folder})")
        if result.returncode == 0:
            return [], [], []
        import json
        with open(report) as handle:
            data = json.load(handle)
        failing = {item["golden"] for item in data.get("diagnosis", {}).get("failing", [])}
        failing |= {item["golden"] for item in data.get("comparison", {}).get("differences", [])}
        if not failing:
            raise ValueError(f"the cone proof failed without naming an output ({folder})")
        bad_leaves = [pairs[int(item[4:])] for item in failing if item.startswith("leaf")]
        bad_targets = [targets[int(item[6:])] for item in failing if item.startswith("target")]
        witnesses = [{name: int(value) for name, value in item.get("witness", {}).items() if value in (0, 1)}
                     for item in data.get("comparison", {}).get("differences", []) if item.get("witness")]
        return bad_leaves, bad_targets, witnesses

    # STEP: mapping onto the spares' kinds
    def spare_libraries(self, kinds):
        folder = self.options.work
        paths = []
        for path in self.options.liberty:
            if "RVT" not in os.path.basename(path) or "SEQ" in os.path.basename(path):
                continue
            import gzip
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            found = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text))
            if not found:
                continue
            blocks = [text[match.start():match.end()] + block_at(text, match.end() - 1) + "}\n"
                      for match in found if match.group(1) in kinds]
            if not blocks:
                continue
            out = os.path.join(folder, "spare_" + os.path.basename(path).replace(".gz", ""))
            with open(out, "w") as handle:
                handle.write(text[:found[0].start()] + "\n" + "\n".join(blocks) + "\n}\n")
            paths.append(out)
        return paths

    def write_patch_module(self, path):
        inputs = sorted(self.leaves.values(), key=lambda name: int(name[1:]))
        outputs = [output for output, _, _, _ in self.patch_outputs]
        lines = [f"module eco_patch ({', '.join(inputs + outputs)});"]
        lines += [f"  input {name};" for name in inputs]
        lines += [f"  output {name};" for name in outputs]
        lines += [f"  wire {wire};" for wire, _ in self.assigns]
        lines += [f"  assign {wire} = {expression};" for wire, expression in self.assigns]
        lines += [f"  assign {output} = {expression};" for output, expression, _, _ in self.patch_outputs]
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_patch_constraints(self, path, slack=0.0):
        # A virtual clock of the block's period: each leaf arrives when its
        # net does in the routed block, and each output is due when the net
        # it replaces is (its arrival plus its slack), or a new register's
        # input when the register beside it is. The choice of spares uses the
        # same times.
        period = self.period or 888.8
        lines = [f"create_clock -name eco_virtual -period {period:.1f}"]
        for net, identifier in sorted(self.leaves.items(), key=lambda item: int(item[1][1:])):
            lines.append(f"set_input_delay -clock eco_virtual {self.arrival.get(net, 0.0):.1f} [get_ports {identifier}]")
        for output, expression, kind, details in self.patch_outputs:
            if kind == "rectified":
                net = details[0]
                required = self.arrival.get(net, 0.0) + self.slack.get(net, period)
            else:
                # A new register is due when the register beside it is.
                register = self.sibling_of.get(details[1], details[1])
                required = self.required.get(register, period)
            self.output_required[output] = required
            # slack: one lateness for every output, or a pair of the new
            # registers' inputs' and the other outputs'
            late = slack
            if isinstance(slack, tuple):
                late = slack[0] if kind == "copied" else slack[1]
            if late is not None:
                lines.append(f"set_output_delay -clock eco_virtual {period - required - late:.1f} [get_ports {output}]")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def map_cells(self, kinds, attempt, slack=0.0):
        folder = self.options.work
        source = os.path.join(folder, "eco_patch.v")
        self.write_patch_module(source)
        mapped = os.path.join(folder, f"eco_patch_mapped_{attempt}.v")
        libraries = self.spare_libraries(set(kinds))
        constraints = os.path.join(folder, f"eco_patch_{attempt}.sdc")
        self.write_patch_constraints(constraints, slack)
        result = subprocess.run(["bash", self.options.map_script, source, mapped, "eco_patch", constraints] + libraries,
                                capture_output=True, text=True)
        with open(os.path.join(folder, f"eco_patch_map_{attempt}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(mapped):
            raise ValueError(f"the spare mapping's synthesis failed (attempt {attempt})")
        return self.read_mapped(mapped)

    def read_mapped(self, path):
        text = open(path).read()
        aliases = {}
        for wire, value in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
            aliases[plain(wire).strip()] = plain(value).strip()
        text = re.sub(r"\n\s*assign[^;]*;", "", text)
        with open(path + ".cells", "w") as handle:
            handle.write(text)
        netlist = read_verilog(path + ".cells", self.cells)
        return netlist, aliases

    # STEP: spares for the mapped gates
    def place_of_net(self, net, mapped_places):
        # Places of a net's fixed ends in the routed block
        places = []
        driver = self.base_drivers.get(net)
        if driver and driver[0] != "port":
            places.append(self.base.places[driver[0]])
        return places

    def assign_spares(self, netlist, aliases):
        base = self.base
        leaf_net = {identifier: net for net, identifier in self.leaves.items()}
        # Where each patch output goes
        ends = defaultdict(list)
        for output, _, kind, details in self.patch_outputs:
            if kind == "rectified":
                net = details[0]
                for inst, _ in self.base_loads.get(net, []):
                    if inst != "port":
                        ends[output].append(base.places[inst])
            else:
                ends[output].append(base.places[details[1]])
        cells = sorted(netlist.insts)
        fixed = {}
        for identifier, net in leaf_net.items():
            fixed[identifier] = self.place_of_net(net, None)
        places = {}
        for cell in cells:
            places[cell] = None
        drivers = {}
        for cell in cells:
            for pin in netlist.outputs_of[cell]:
                drivers[netlist.pins[cell][pin]] = cell
        for _ in range(4):
            for cell in cells:
                points = []
                for pin, net in netlist.pins[cell].items():
                    net = aliases.get(net, net)
                    if pin in netlist.outputs_of[cell]:
                        points += ends.get(net, [])
                        for other in cells:
                            if other != cell and places[other] and any(
                                    aliases.get(n, n) == net for p, n in netlist.pins[other].items()
                                    if p not in netlist.outputs_of[other]):
                                points.append(places[other])
                    elif net in fixed:
                        points += fixed[net]
                    elif net in drivers and places[drivers[net]]:
                        points.append(places[drivers[net]])
                if points:
                    places[cell] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))
        # The least slack goes first.
        def path_slack(cell):
            slacks = [self.slack[leaf_net[net]] for pin, net in netlist.pins[cell].items()
                      if net in leaf_net and leaf_net[net] in self.slack]
            return min(slacks) if slacks else float("inf")
        free = {master: list(names) for master, names in self.free_gates.items()}
        chosen = {}
        beyond = []
        for cell in sorted(cells, key=lambda cell: (path_slack(cell), cell)):
            master = netlist.insts[cell]
            place = places[cell]
            if place is None:
                raise ValueError(f"mapped gate {cell} connects to nothing placed")
            candidates = free.get(master, [])
            if not candidates:
                beyond.append((cell, master, None))
                continue
            spare = min(candidates, key=lambda name: (self.distance(base.places[name], place), name))
            gap = self.distance(base.places[spare], place)
            if gap > self.options.reach * REACH_STRETCH:
                beyond.append((cell, master, gap))
                continue
            if gap > self.options.reach:
                self.notes.append(f"{cell} ({master}) takes {spare} {gap:.1f} um from its place, beyond the reach of "
                                  f"{self.options.reach:.0f} um")
            candidates.remove(spare)
            chosen[cell] = (spare, gap, path_slack(cell), place)
        return chosen, beyond

    # STEP: spares by the slack of the paths through them
    # An estimate on the mapped gates at their spares' places. Each gate's
    # delay and output transition come from its Liberty tables at its input
    # transition and its load: the input pins it drives and ESTIMATE_WIRE_FF
    # a um of the half perimeter round its pins. A leaf arrives when its net
    # does in the routed block, later by what the new branches' load costs its
    # driver, which also slows the leaf's old paths: each leaf's old slack,
    # less that cost, counts as a path of its own. An output that mends a net
    # is due when the net was, and a transition slower than the net's costs
    # ESTIMATE_SLEW_COST of it at the old loads. Gates on the worst path try
    # every free spare of their kind within reach, and trade spares with the
    # other gates of their kind, keeping what gives the best worst slack.
    def estimate(self, netlist, aliases, chosen):
        base, delays = self.base, self.delays
        leaf_net = {identifier: net for net, identifier in self.leaves.items()}
        drivers, driver_pin = {}, {}
        loads = defaultdict(list)
        for cell in netlist.insts:
            for pin, net in netlist.pins[cell].items():
                net = aliases.get(net, net)
                if pin in netlist.outputs_of[cell]:
                    drivers[net] = cell
                    driver_pin[cell] = pin
                else:
                    loads[net].append((cell, pin))
        place = {cell: base.places[chosen[cell][0]] for cell in chosen}
        ends = defaultdict(list)
        for output, expression, kind, details in self.patch_outputs:
            net = aliases.get(output, output)
            if kind == "rectified":
                ends[net] += [(base.places[inst], delays.pin_cap(base.insts[inst], pin))
                              for inst, pin in self.base_loads.get(details[0], []) if inst != "port"]
            else:
                ends[net].append((base.places[details[1]], delays.pin_cap(base.insts[details[1]], "D")))

        def manhattan(first, second):
            return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / UM

        def load_of(net, source):
            points = [source] + [place[cell] for cell, _ in loads.get(net, [])] + [at for at, _ in ends.get(net, [])]
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            wire = ESTIMATE_WIRE_FF * ((max(xs) - min(xs)) + (max(ys) - min(ys))) / UM
            pins = sum(delays.pin_cap(netlist.insts[cell], pin) for cell, pin in loads.get(net, []))
            return wire + pins + sum(cap for _, cap in ends.get(net, []))

        leaf_timing = {}

        def leaf(net):
            # (arrival, transition, cost to the driver) of a leaf
            if net in leaf_timing:
                return leaf_timing[net]
            source = leaf_net[net]
            arrival = self.arrival.get(source, 0.0)
            driver = self.base_drivers.get(source)
            cost, slew = 0.0, self.net_slew.get(source, ESTIMATE_INPUT_SLEW)
            if driver and driver[0] != "port":
                old = [base.places[driver[0]]] + [base.places[inst] for inst, _ in self.base_loads.get(source, [])
                                                  if inst != "port"]
                added = sum(delays.pin_cap(netlist.insts[cell], pin) + ESTIMATE_WIRE_FF
                            * min(manhattan(place[cell], point) for point in old) for cell, pin in loads.get(net, []))
                before = self.net_load.get(source, 1.0)
                master = base.insts[driver[0]]
                first = delays.worst_arc(master, driver[1], ESTIMATE_INPUT_SLEW, before)
                second = delays.worst_arc(master, driver[1], ESTIMATE_INPUT_SLEW, before + added)
                if first and second:
                    cost = second[0] - first[0]
                    slew += second[1] - first[1]
                else:
                    cost = ESTIMATE_GATE_PS * added / ESTIMATE_GATE_LOAD
            leaf_timing[net] = (arrival + cost, slew, cost)
            return leaf_timing[net]

        timing = {}

        def net_timing(net):
            if net in leaf_net:
                return leaf(net)[:2]
            cell = drivers.get(net)
            if cell is None:
                return 0.0, ESTIMATE_INPUT_SLEW
            if cell not in timing:
                timing[cell] = (0.0, ESTIMATE_INPUT_SLEW)
                master = netlist.insts[cell]
                output = driver_pin[cell]
                load = load_of(net, place[cell])
                arrival, slew = 0.0, 0.0
                for pin, input_net in netlist.pins[cell].items():
                    if pin in netlist.outputs_of[cell]:
                        continue
                    at, transition = net_timing(aliases.get(input_net, input_net))
                    arc = delays.arc(master, output, pin, transition, load)
                    if arc is None:
                        arc = (ESTIMATE_GATE_PS * (1 + load / ESTIMATE_GATE_LOAD), ESTIMATE_INPUT_SLEW)
                    arrival = max(arrival, at + arc[0])
                    slew = max(slew, arc[1])
                timing[cell] = (arrival, slew)
            return timing[cell]

        worst = (float("inf"), None)
        for output, expression, kind, details in self.patch_outputs:
            net = aliases.get(output, output)
            arrival, slew = net_timing(net)
            slack = self.output_required.get(output, float("inf")) - arrival
            if kind == "rectified":
                slack -= ESTIMATE_SLEW_COST * max(0.0, slew - self.net_slew.get(details[0], slew))
            if slack < worst[0]:
                worst = (slack, output)
        for net in leaf_net:
            source = leaf_net[net]
            if source in self.slack and loads.get(net):
                slack = self.slack[source] - leaf(net)[2]
                if slack < worst[0]:
                    worst = (slack, net)
        arrival = {cell: value[0] for cell, value in timing.items()}
        return worst, arrival, drivers

    def critical_cells(self, netlist, aliases, chosen, output, drivers, arrival):
        # The gates on the latest path into an output, or the gates that load
        # a leaf whose old paths came out worst
        if output in {identifier for identifier in self.leaves.values()}:
            return sorted(cell for cell in netlist.insts for pin, net in netlist.pins[cell].items()
                          if pin not in netlist.outputs_of[cell] and aliases.get(net, net) == output)
        path = []
        net = aliases.get(output, output)
        while net in drivers:
            cell = drivers[net]
            path.append(cell)
            inputs = [aliases.get(value, value) for pin, value in netlist.pins[cell].items()
                      if pin not in netlist.outputs_of[cell]]
            inner = [value for value in inputs if value in drivers]
            if not inner:
                break
            net = max(inner, key=lambda value: arrival.get(drivers[value], 0.0))
        return path

    def refine_spares(self, netlist, aliases, chosen, quiet=False):
        base = self.base
        reach = self.options.reach
        (worst, output), arrival, drivers = self.estimate(netlist, aliases, chosen)
        start = worst
        for _ in range(REFINE_ROUNDS):
            improved = False
            for cell in self.critical_cells(netlist, aliases, chosen, output, drivers, arrival):
                spare, gap, slack, spot = chosen[cell]
                master = netlist.insts[cell]
                used = {item[0]: other for other, item in chosen.items()}
                # A free spare of the kind, or one that another gate of the
                # kind holds, which then takes this gate's spare if that lies
                # within its own reach
                options = [(name, None) for name in self.free_gates.get(master, [])
                           if name not in used and self.distance(base.places[name], spot) <= reach]
                options += [(item[0], other) for other, item in chosen.items()
                            if other != cell and netlist.insts[other] == master
                            and self.distance(base.places[item[0]], spot) <= reach
                            and self.distance(base.places[spare], item[3]) <= reach * REACH_STRETCH]
                best = (worst, spare, None)
                for option, other in options:
                    kept = chosen.get(other)
                    chosen[cell] = (option, self.distance(base.places[option], spot), slack, spot)
                    if other is not None:
                        chosen[other] = (spare, self.distance(base.places[spare], kept[3]), kept[2], kept[3])
                    (value, _), _, _ = self.estimate(netlist, aliases, chosen)
                    if value > best[0] + 0.5:
                        best = (value, option, other)
                    if other is not None:
                        chosen[other] = kept
                _, option, other = best
                chosen[cell] = (option, self.distance(base.places[option], spot), slack, spot)
                if other is not None:
                    kept = chosen[other]
                    chosen[other] = (spare, self.distance(base.places[spare], kept[3]), kept[2], kept[3])
                if option != spare:
                    improved = True
                (worst, output), arrival, drivers = self.estimate(netlist, aliases, chosen)
            if not improved:
                break
        if not quiet:
            self.notes.append(f"estimated worst slack of the new paths {start:.1f} ps by distance alone, "
                              f"{worst:.1f} ps after the spares' choice by slack (at {output})")
        return worst

    # STEP: flops by the slack of the paths through them
    # A new register may take another free flop on its clock within reach
    # of the register beside it, where the estimate gives a better worst
    # slack: the flop's place ends its input's paths and starts its
    # output's. Only names change: the register is the same.
    def swap_flop(self, register, flop):
        base = self.base
        tables = (base.insts, base.pins, base.places, base.status, base.kind, base.outputs_of)
        old = self.flop_of[register]
        old_q = base.pins[register].get("QN")
        old_d = base.pins[register].get("D")
        for table in tables:
            table[old] = table.pop(register)
            table[register] = table.pop(flop)
        self.free_flops.remove(flop)
        self.free_flops.append(old)
        self.flop_of[register] = flop
        new_q = base.pins[register].get("QN")
        new_d = base.pins[register].get("D")
        if old_q in self.leaves:
            self.leaves[new_q] = self.leaves.pop(old_q)
        for index, (output, expression, kind, details) in enumerate(self.patch_outputs):
            if kind == "copied" and details[1] == register:
                self.patch_outputs[index] = (output, expression, kind, (new_d,) + tuple(details[1:]))
        self.base_drivers, self.base_loads = base.driver_map(self.cells)

    def refine_flops(self, netlist, aliases, chosen):
        clock = re.compile(rf"_{re.escape(self.options.clock)}$")
        for register in sorted(self.flop_of):
            sibling = self.sibling_of.get(register)
            if sibling is None:
                continue
            home = self.base.places[sibling]
            (best, _), _, _ = self.estimate(netlist, aliases, chosen)
            start, current = best, self.flop_of[register]
            candidates = [flop for flop in self.free_flops if clock.search(self.base.pins[flop].get("CLK", ""))
                          and self.distance(self.base.places[flop], home) <= self.options.reach]
            # Each candidate with the gates' spares chosen again for it
            kept = dict(chosen)
            best_chosen = dict(chosen)
            for flop in sorted(candidates):
                previous = self.flop_of[register]
                self.swap_flop(register, flop)
                trial = dict(kept)
                value = self.refine_spares(netlist, aliases, trial, quiet=True)
                if value > best + 1.0:
                    best, current, best_chosen = value, flop, trial
                self.swap_flop(register, previous)
            if current != self.flop_of[register]:
                self.swap_flop(register, current)
            chosen.clear()
            chosen.update(best_chosen)
            for index, row in enumerate(self.mapping):
                if row[0] == "register" and row[1] == register:
                    self.mapping[index] = (row[0], row[1], row[2], current,
                                           f"{self.distance(self.base.places[register], home):.1f}", row[5])
            if current != self.flop_of.get(register) or best > start:
                self.notes.append(f"{register} takes {current}: estimated worst slack {start:.1f} ps, "
                                  f"then {best:.1f} ps")

    # STEP: the edits
    def connect(self, inst, pin, net):
        self.edits.append(f"set iterm [[$eco_block findInst {braced(inst)}] findITerm {pin}]")
        self.edits.append("if {[$iterm getNet] ne \"NULL\"} {[$iterm getNet] setDoNotTouch 0; $iterm disconnect}")
        self.edits.append(f"$iterm connect [$eco_block findNet {braced(net)}]")

    def build_edits(self, netlist, aliases, chosen):
        base = self.base
        leaf_net = {identifier: net for net, identifier in self.leaves.items()}
        net_of = {}

        def resolve(name):
            name = aliases.get(name, name)
            if name in leaf_net:
                return leaf_net[name]
            if name in ("1'b0", "1'b1"):
                raise ValueError("the mapped patch needs a constant; no spare tie serves it here")
            if name not in net_of:
                net_of[name] = self.new_net()
            return net_of[name]
        # Used spares and their tie nets lose their protection first.
        for output, expression, kind, details in self.patch_outputs:
            net_of[output] = self.new_net()
        for cell in sorted(chosen):
            spare = chosen[cell][0]
            for pin, net in sorted(netlist.pins[cell].items()):
                target = resolve(net)
                old = base.pins[spare].get(pin)
                if old:
                    self.full(old)
                self.connect(spare, pin, target)
                if target in self.made_nets:
                    self.full(target)
                else:
                    self.gain(target, spare, pin)
        # Patch outputs to their pins
        for output, expression, kind, details in self.patch_outputs:
            net = net_of[aliases.get(output, output)] if aliases.get(output, output) in net_of else resolve(output)
            if kind == "rectified":
                inner, form, size, base_name, pin = details
                for inst, load_pin in list(self.base_loads.get(inner, [])):
                    if inst == "port":
                        raise ValueError(f"rectified net {inner} drives a port")
                    if any(inst == spare for spare, _, _, _ in chosen.values()):
                        continue
                    self.connect(self.instance(inst), load_pin, net)
                self.full(inner)
            else:
                old_net, base_name, pin = details
                self.connect(self.instance(base_name), pin, net)
                self.full(old_net)
            self.full(net)
        self.used_spares = chosen

    def ties_left(self):
        # A tie net whose every load moved keeps its tie, with no wire, as
        # the version's open ties do: sign-off counts a tie that drives no
        # net as a removed cell.
        base = self.base
        moved = {(spare, pin) for spare, _, _, _ in self.used_spares.values()
                 for pin, net in base.pins[spare].items() if net in self.tie_nets}
        moved |= {(register, "D") for register in self.flop_of}
        self.emptied_ties = []
        for net in sorted(self.tie_nets):
            loads = {tuple(load) for load in self.base_loads.get(net, [])}
            if loads and loads <= moved:
                driver = self.base_drivers.get(net)
                self.notes.append(f"tie net {net} lost every load and stays on its tie "
                                  f"{driver[0] if driver else '-'} with no wire")
                self.emptied_ties.append(net)
                self.full(net)
            elif loads & moved:
                self.full(net)

    def write(self, netlist, chosen, attempts):
        options = self.options
        # Spares, ties and their nets are dont_touch; the cells and nets that
        # the change edits lose it first.
        insts, nets = set(), set()
        for line in self.edits:
            insts.update(re.findall(r"findInst \{([^}]*)\}", line))
            nets.update(re.findall(r"findNet \{([^}]*)\}", line))
        nets -= self.made_nets
        with open(options.tcl, "w") as handle:
            handle.write("set eco_block [ord::get_db_block]\nset eco_new_insts {}\n")
            for inst in sorted(insts):
                handle.write(f"[$eco_block findInst {braced(inst)}] setDoNotTouch 0\n")
            for net in sorted(nets):
                handle.write(f"[$eco_block findNet {braced(net)}] setDoNotTouch 0\n")
            handle.write("\n".join(self.edits) + "\n")
        kinds_used = defaultdict(int)
        for spare, _, _, _ in chosen.values():
            kinds_used[self.base.insts[spare]] += 1
        touched = sorted(net for net in self.touched if net)
        with open(options.report, "w") as report:
            report.write("# figure\tvalue\n")
            report.write("mode\tspares\n")
            report.write(f"mapping_attempts\t{attempts}\n")
            report.write(f"cells_added\t0\ncells_removed\t0\n")
            report.write(f"spare_gates_used\t{len(chosen)}\n")
            report.write(f"spare_flops_used\t{len(self.flop_of)}\n")
            report.write(f"nets_made\t{len(self.made_nets)}\n")
            report.write(f"nets_touched\t{len(touched)}\n")
            for key, text in self.cone_report:
                report.write(f"cone\t{key}\t{text}\n")
            for bit, old, new, net in self.version_moves:
                report.write(f"version\t{bit}\t{net}\tfrom {old}\tto {new}\n")
            for row in self.mapping:
                report.write("\t".join(str(item) for item in row) + "\n")
            for cell in sorted(chosen, key=lambda cell: chosen[cell][0]):
                spare, gap, slack, place = chosen[cell]
                x, y = self.um(self.base.places[spare])
                inputs = ",".join(f"{pin}={net}" for pin, net in sorted(netlist.pins[cell].items()))
                report.write(f"gate\t{cell}\t{netlist.insts[cell]}\t{spare}\t{gap:.1f}\t"
                             f"{'-' if slack == float('inf') else f'{slack:.1f}'}\t{x:.3f}\t{y:.3f}\t{inputs}\n")
            for master in sorted(set(self.spares_before) | set(kinds_used)):
                report.write(f"kind\t{master}\t{self.spares_before.get(master, 0)}\t{kinds_used.get(master, 0)}\n")
            report.write(f"kind\tflops\t{self.flops_before}\t{len(self.flop_of)}\n")
            for note in self.notes:
                report.write(f"note\t{note}\n")
            for net in touched:
                pins = ",".join(self.new_pins[net]) if self.touched[net] == "gain" else "-"
                report.write(f"touched\t{net}\t{self.touched[net]}\t{pins}\n")
        print(f"eco_spares: {len(chosen)} spare gates and {len(self.flop_of)} spare flops used, "
              f"{len(self.made_nets)} nets made, {len(touched)} nets touched, {len(self.version_moves)} version bits moved")


def common(first, second):
    count = 0
    for a, b in zip(first, second):
        if a != b:
            break
        count += 1
    return count


def run(job):
    if not job.options.map_script or not job.options.work:
        raise ValueError("the spare mapping needs --map-script and --work")
    os.makedirs(job.options.work, exist_ok=True)
    mapping = SpareMapping(job)
    mapping.version_ties()
    mapping.assign_flops()
    job.new_registers = set(mapping.flop_of)
    job.signatures()
    matched, inverted = job.structural_map()
    print(f"eco_spares: {matched} nets of the new netlist match the routed block's by structure, "
          f"{inverted} more as their complements")
    job.find_targets()
    for attempt in range(1, PROOF_ROUNDS + 1):
        mapping.plan_changes()
        bad_leaves, bad_targets, witnesses = mapping.prove(attempt)
        print(f"eco_spares: proof {attempt}: {len(mapping.leaf_pairs)} leaves and {len(mapping.targets_done)} pins, "
              f"{len(bad_leaves)} leaves and {len(bad_targets)} pins refuted")
        for key, text in mapping.cone_report:
            mapping.notes.append(f"proof {attempt}: {key}: {text}")
        with open(os.path.join(job.options.work, "proof_notes.txt"), "w") as handle:
            handle.write("\n".join(mapping.notes) + "\n")
        if not bad_leaves and not bad_targets:
            break
        for base_net, (new_net, inverted) in bad_leaves:
            job.exact.pop(new_net, None)
            job.exact_inverted.pop(new_net, None)
            # A refuted signature match sends the copy one cell deeper there.
            job.refuted[new_net].update({base_net, "*"})
            mapping.notes.append(f"proof {attempt} refuted {base_net} for {new_net}")
        if not bad_leaves:
            for target in bad_targets:
                if target in mapping.force_copy:
                    raise ValueError(f"the copy of {target[0]}/{target[1]} is refuted")
                # Another rectification without the refuted one's steps, on
                # patterns that hold the proof's counterexamples, twice; then a copy
                tries = mapping.refuted_tries.get(target, 0) + 1
                mapping.refuted_tries[target] = tries
                if not witnesses:
                    mapping.refuted_signals[target] |= mapping.last_steps.get(target, set())
                if tries > RECTIFY_PROOF_TRIES:
                    mapping.force_copy.add(target)
                mapping.notes.append(f"proof {attempt} refuted {target[0]}/{target[1]} as mended or kept")
            if witnesses:
                job.extra_patterns.extend(witnesses)
                job.signatures()
                job.find_targets()
                mapping.notes.append(f"proof {attempt} gave {len(witnesses)} counterexamples as patterns")
    else:
        raise ValueError(f"no patch proved in {PROOF_ROUNDS} rounds")

    for key, text in mapping.cone_report:
        print(f"eco_spares: {key}: {text}")
    if os.environ.get("ECO_SPARES_DEBUG"):
        print("\n".join(mapping.notes))
    # The kit's kinds first; the reserve's are added where a kind runs short
    # within reach, and a kind that has none within reach is dropped.
    # The kit's kinds first. A kind that runs short within reach is dropped,
    # so that others stand in for it (an OR of a NOR and an inverter, say);
    # the reserve's kinds join only when the kit's alone do not serve.
    short = set()
    attempts = []
    best = None
    count = 0
    for attempt in range(1, 7):
        pool = mapping.kit if attempt <= 3 else mapping.kit + [kind for kind in mapping.reserve if kind not in mapping.kit]
        kinds = [kind for kind in pool if kind not in short]
        # Each mapping is made with the outputs due as they are, later by
        # some slack, or unbounded; the one whose gates on their spares give
        # the best estimated worst slack stands.
        fitting = []
        short_now = set()
        for slack in MAPPING_SLACKS:
            count += 1
            netlist, aliases = mapping.map_cells(kinds, count, slack)
            chosen, beyond = mapping.assign_spares(netlist, aliases)
            def lateness(value):
                return "unbounded" if value is None else f"{value:.0f} ps late"
            label = (lateness(slack) if not isinstance(slack, tuple)
                     else f"{lateness(slack[0])} into new registers, others {lateness(slack[1])}")
            attempts.append(f"{count}: outputs {label}, {len(netlist.insts)} gates of {len(kinds)} kinds, "
                            f"{len(beyond)} beyond reach"
                            + "".join(f" ({cell} {master} {'none' if gap is None else f'{gap:.1f} um'})"
                                      for cell, master, gap in beyond[:3]))
            if beyond:
                short_now |= {master for _, master, _ in beyond}
                continue
            worst = mapping.refine_spares(netlist, aliases, chosen)
            attempts[-1] += f", estimated worst slack {worst:.1f} ps"
            fitting.append((worst, netlist, aliases, chosen))
        if fitting:
            best = max(fitting, key=lambda item: item[0])
            break
        short |= short_now
        if attempt == 3:
            short = set()
    if best is None:
        raise ValueError("no mapping fits the spares within reach: " + "; ".join(attempts))
    estimate, netlist, aliases, chosen = best
    mapping.refine_flops(netlist, aliases, chosen)
    estimate = mapping.refine_spares(netlist, aliases, chosen)
    mapping.build_edits(netlist, aliases, chosen)
    mapping.ties_left()
    mapping.write(netlist, chosen, "; ".join(attempts) + f"; estimated worst slack {estimate:.1f} ps")
    return estimate, mapping.flop_hints()
