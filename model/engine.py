import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def package_value(name):
    text = (ROOT / "rtl" / "cre_pkg.sv").read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"{name} is not a number in rtl/cre_pkg.sv")
    return int(found.group(1))


# SIZES
GROUPS = package_value("GROUPS")
SLOTS = package_value("SLOTS")
WORDS = SLOTS // GROUPS
RW_DISTANCE = package_value("RW_DISTANCE")
LANES = 4
FLIT_BITS = 512
LANE_BITS = 128

# ELEMENT TYPES AND GROUP STATES
INT32 = 0
INT64 = 1
Q16 = 2
CLOSED = 0
OPEN = 1
DRAINING = 2
CLOSING = 3

# REGISTER MAP
ID = 0x000
CONFIG = 0x004
STATUS = 0x008
ERR_STATUS = 0x010
IRQ_ENABLE = 0x014
INJECT = 0x018
COUNTERS = {
    0x020: "corrected",
    0x024: "uncorrectable",
    0x028: "poison",
    0x02C: "duplicate",
    0x030: "mask",
    0x034: "length",
    0x038: "closed",
    0x03C: "malformed",
    0x040: "results",
    0x044: "updates",
}
GROUP_BASE = 0x100
MASK_LO = 0x0
MASK_HI = 0x4
CTRL = 0x8
GSTATUS = 0xC
ID_VALUE = 0x43524505
IRQ_ENABLE_RESET = 0x006

# ERROR STATUS BITS
ERR_BITS = {
    "corrected": 0,
    "uncorrectable": 1,
    "poison": 2,
    "duplicate": 3,
    "mask": 4,
    "length": 5,
    "closed": 6,
    "malformed": 7,
    "refused": 8,
    "credit_overflow": 9,
    "result_overflow": 10,
    "counter_saturated": 11,
}
ERR_ALL = (1 << len(ERR_BITS)) - 1                 # the implemented bits of ERR_STATUS and IRQ_ENABLE

# Injected updates closer together than this may share one replay.
REPLAY_SPACING = 24
FULL = 0xFFFFFFFF


class Ambiguous(Exception):
    pass


# STORED WORDS
# Each 32-bit chunk of a lane word has a byte in the residue word: mod 3 in
# bits 1:0, mod 15 in bits 5:2, the even parity of the data in bit 6 and the
# even parity of the six residue bits in bit 7.
def parity(value):
    return bin(value).count("1") & 1


def chunk_code(chunk):
    residues = (chunk % 3) | ((chunk % 15) << 2)
    return residues | (parity(chunk) << 6) | (parity(residues) << 7)


def lane_code(data):
    return sum(chunk_code(data >> (32 * chunk) & FULL) << (8 * chunk) for chunk in range(LANE_BITS // 32))


def lane_word_fails(data, code):
    # The check recomputes the residues and the data parity of each chunk and
    # compares them, with the parity of the stored residues, against the byte.
    for chunk in range(LANE_BITS // 32):
        value = data >> (32 * chunk) & FULL
        stored = code >> (8 * chunk) & 0xFF
        residues = stored & 0x3F
        if (residues != (chunk_code(value) & 0x3F) or stored >> 6 & 1 != parity(value)
                or stored >> 7 != parity(residues)):
            return True
    return False


def group_address(group, offset):
    return GROUP_BASE + 16 * group + offset


def config_value():
    return GROUPS | (WORDS << 8) | (RW_DISTANCE << 16)


def element_width(element_type):
    return 64 if element_type == INT64 else 32


def split(data, element_type):
    width = element_width(element_type)
    values = []
    for index in range(FLIT_BITS // width):
        raw = (data >> (width * index)) & ((1 << width) - 1)
        if raw >> (width - 1):
            raw -= 1 << width
        values.append(raw)
    return values


def join(values, element_type):
    width = element_width(element_type)
    data = 0
    for index, value in enumerate(values):
        data |= (value & ((1 << width) - 1)) << (width * index)
    return data


def in_range(value, element_type):
    width = element_width(element_type)
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def pairable(first, second):
    # Two flits pair on one slot word, never when they come from one child.
    return first[0] == second[0] and first[1] != second[1]


def common_length(first, second):
    # The longest common subsequence of pairable flits bounds the pairs that two in-order streams can form.
    previous = [0] * (len(second) + 1)
    for item in first:
        row = [0]
        for index, other in enumerate(second):
            row.append(previous[index] + 1 if pairable(item, other) else max(previous[index + 1], row[index]))
        previous = row
    return previous[-1]


class Expect:
    def __init__(self, value=0, mask=FULL, kind="eq", alternative=0, response="okay"):
        self.value = value & FULL
        self.mask = mask & FULL
        self.kind = kind
        self.alternative = alternative & FULL
        self.response = response

    def __repr__(self):
        return (f"Expect({self.value:#x}, mask={self.mask:#x}, kind={self.kind}, "
                f"alternative={self.alternative:#x}, response={self.response})")


class Flit:
    def __init__(self, group, child, word, data):
        self.group = group
        self.child = child
        self.word = word
        self.data = data
        self.epoch = None                              # group epoch taken at the pins
        self.stale = False                             # accepted before its group's last flit left

    def accepted(self, epoch, stale):
        copy = Flit(self.group, self.child, self.word, self.data)
        copy.epoch = epoch
        copy.stale = stale
        return copy

    def malformed(self):
        return self.group >= GROUPS or self.word >= WORDS

    def slot(self):
        return self.group * WORDS + self.word

    def pairs_with(self, other):
        return pairable((self.slot(), self.child), (other.slot(), other.child))


class Group:
    def __init__(self):
        self.mask_low = 0
        self.mask_high = 0
        self.ctrl = 0
        self.state = CLOSED
        self.mask = 0
        self.length = 0
        self.element_type = INT32
        self.complete = 0
        self.poison = False
        self.overflow = False
        self.drain_poison = False
        self.next_word = 0
        self.settling = False
        self.epoch = 0
        self.reopened_at = None                        # result flits sent when the last drain ended

    def copy(self):
        other = Group()
        other.__dict__.update(self.__dict__)
        return other

    def snapshot(self):
        # Where a drain ended among the result flits depends on the order of the groups' drains.
        return tuple(sorted((name, value) for name, value in self.__dict__.items() if name != "reopened_at"))


class Engine:
    def __init__(self, depth=8):
        self.slots = [None] * SLOTS
        self.corrupt = [0] * SLOTS
        self.written_phase = [-1] * SLOTS
        self.bound = [None] * SLOTS
        self.outputs = []
        self.phase = 0
        self.clock = 0
        self.core_reset(depth)

    # RESETS

    def core_reset(self, depth):
        if any(entry["phase"] == self.phase for entry in self.outputs):
            raise Ambiguous("a result flit is in flight at the core reset")
        for slot in range(SLOTS):
            if self.written_phase[slot] == self.phase:
                self.slots[slot] = None
                self.bound[slot] = None
        self.groups = [Group() for _ in range(GROUPS)]
        self.bitmaps = [0] * SLOTS
        self.counters = {name: [0, 0] for name in COUNTERS.values()}
        self.err = 0
        self.err_unknown = 0
        self.unsettled = 0
        self.floating = 0
        self.irq_enable = IRQ_ENABLE_RESET
        self.irq_enable_alternative = None
        self.inject_lane = 0
        self.inject_target = 0
        self.inject_persist = 0
        self.inject_count = 0
        self.inject_low = 0
        self.retain_fault = None
        self.depth = depth
        self.credit_start = min(depth, 255)
        if depth > 255:
            self.set_error("credit_overflow")
        self.mode = "consume"
        self.held = 0
        self.eligible = []
        self.draining = None
        self.new_phase()

    def new_phase(self):
        self.phase += 1
        self.unsettled = self.floating
        self.forced = True
        self.beats = 0
        self.stream_slots = [[], []]
        self.certain_pairs = 0
        self.last_injection = None

    # COUNTERS AND ERRORS

    def count(self, name, low=1, high=None):
        if high is None:
            high = low
        entry = self.counters[name]
        # An event that would carry the count past 0xFFFF is lost.
        if entry[0] + low > 0xFFFF:
            self.set_error("counter_saturated")
        elif entry[1] + high > 0xFFFF:
            self.maybe_error("counter_saturated")
        entry[0] = min(entry[0] + low, 0xFFFF)
        entry[1] = min(entry[1] + high, 0xFFFF)

    def set_error(self, name):
        bit = 1 << ERR_BITS[name]
        if not self.err & bit:
            self.unsettled |= bit
        if self.floating & bit:
            # A clear still on its way may land before or after this event.
            self.err &= ~bit
            self.err_unknown |= bit
            return
        self.err |= bit
        self.err_unknown &= ~bit

    def maybe_error(self, name):
        bit = 1 << ERR_BITS[name]
        if not self.err & bit:
            self.err_unknown |= bit
            self.unsettled |= bit

    # ERRORS IN TRAFFIC
    # The bench queues beats without waiting for them, so an access made
    # between two beats meets the events of the beats before it at any time.
    # Events of beats queued after a blocking access come after it. A bit
    # that an event of this phase sets from clear is unsettled for reads in
    # traffic until the next sync, and a clear in traffic leaves it unknown.
    # A clear that is still on its way (floating) leaves its bits unknown,
    # whatever follows, until an access is known to have ended.

    def clear_in_traffic(self, value, ordered):
        bits = value & ERR_ALL
        pending = bits & (self.unsettled | self.err_unknown)
        self.err &= ~bits
        self.err_unknown = (self.err_unknown & ~bits) | pending
        if not ordered:
            self.err_unknown |= bits
            self.floating |= bits

    def accesses_ended(self):
        self.floating = 0

    def read_in_traffic(self, address):
        if address != ERR_STATUS:
            raise ValueError("only ERR_STATUS is modelled for a read in traffic")
        return Expect(self.err, mask=~(self.err_unknown | self.unsettled))

    # CREDITS

    def credit_available(self):
        return self.mode != "hold" or self.held < self.credit_start

    def hold(self):
        self.require_settled("holding credits")
        self.mode = "hold"
        self.held = 0

    def release(self):
        self.require_settled("releasing credits")
        self.mode = "consume"
        self.held = 0
        self.drain_waiting(ordered=True)

    # ISSUE

    def beat(self, flit0=None, flit1=None, gap=0, after=None, before=None, together=False):
        # The bench presents a beat once `after` result flits have been seen, and
        # checks that it was taken before result flit number `before` was on the pins.
        # A beat taken together had both its flits accepted in one cycle.
        self.clock += gap + 1
        self.beats += 1
        for flit in (flit0, flit1):
            if flit is not None and flit.malformed():
                self.count("malformed")
                self.set_error("malformed")
        valid = [(stream, self.accept(flit, after, before)) for stream, flit in ((0, flit0), (1, flit1))
                 if flit is not None and not flit.malformed()]
        # A flit left waiting by the other stream can pair with a later flit of its slot, even
        # from a forced beat, so every flit of the phase is recorded. A flit of an earlier beat
        # is always older, and one child's flits never pair, so two copies from one child are
        # admitted in beat order.
        for stream, flit in valid:
            self.stream_slots[stream].append((flit.slot(), flit.child))
        if not valid:
            self.forced = False
            return
        if self.forced:
            self.forced = False
            if len(valid) == 2 and valid[0][1].pairs_with(valid[1][1]):
                self.certain_pairs += 1
                self.issue([valid[0][1], valid[1][1]], forced=True)
            else:
                for index, (stream, flit) in enumerate(valid):
                    if index and self.inject_count and (self.inject_target or self.inject_persist):
                        raise Ambiguous("the second flit of a forced beat may pair with a later flit")
                    self.issue([flit], forced=True)
            return

        if self.inject_count and (self.inject_target or self.inject_persist):
            raise Ambiguous("stored or persistent injection needs a forced beat")
        if len(valid) == 1:
            self.issue([valid[0][1]], forced=False)
            return
        first = valid[0][1]
        second = valid[1][1]
        orders = [[[first], [second]], [[second], [first]]]
        if first.pairs_with(second):
            orders.insert(0, [[first, second]])
        elif together and first.slot() == second.slot():
            # One child's two flits accepted in one cycle: stream 0's is the older.
            orders = orders[:1]
        outcomes = []
        for order in orders:
            trial = self.clone()
            for operands in order:
                trial.issue(operands, forced=False)
            outcomes.append(trial)
        reference = outcomes[0].snapshot()
        for trial in outcomes[1:]:
            if trial.snapshot() != reference:
                raise Ambiguous("the outcome of a beat depends on the order of its two flits")
        chosen = outcomes[0]
        chosen.counters["corrected"] = [min(t.counters["corrected"][0] for t in outcomes),
                                        max(t.counters["corrected"][1] for t in outcomes)]
        chosen.inject_count = max(t.inject_count for t in outcomes)
        chosen.inject_low = min(t.inject_low for t in outcomes)
        for index, group in enumerate(chosen.groups):
            if len({trial.groups[index].reopened_at for trial in outcomes}) > 1:
                group.reopened_at = None
        self.__dict__.update(chosen.__dict__)

    def accept(self, flit, after, before):
        # A group drained in this phase reopens when its last flit is on the pins.
        # Only a beat timed against that flit knows on which side of it it was taken.
        group = self.groups[flit.group]
        stale = False
        if group.settling and group.reopened_at is not None:
            if after is not None and after >= group.reopened_at:
                group.settling = False
            elif before is not None and before <= group.reopened_at:
                stale = True
        epoch = group.epoch ^ 1 if stale else group.epoch
        return flit.accepted(epoch, stale)

    def clone(self):
        other = Engine.__new__(Engine)
        other.__dict__.update(self.__dict__)
        other.slots = list(self.slots)
        other.corrupt = list(self.corrupt)
        other.written_phase = list(self.written_phase)
        other.bound = list(self.bound)
        other.bitmaps = list(self.bitmaps)
        other.outputs = list(self.outputs)
        other.groups = [group.copy() for group in self.groups]
        other.counters = {name: list(entry) for name, entry in self.counters.items()}
        other.eligible = list(self.eligible)
        return other

    def snapshot(self):
        counters = {name: tuple(entry) for name, entry in self.counters.items()
                    if name not in ("corrected", "updates")}
        # The bench matches each group's flits in order, so groups may interleave here.
        outputs = sorted((entry["group"], index, tuple(sorted(entry.items())))
                         for index, entry in enumerate(self.outputs))
        outputs = [(group, entry) for group, index, entry in outputs]
        # A mismatch that is only replayed leaves no trace but the counters.
        predict_only = not self.inject_target and not self.inject_persist
        inject = None if predict_only else self.inject_count
        return (self.slots, self.corrupt, self.bitmaps, self.bound,
                [group.snapshot() for group in self.groups], sorted(counters.items()),
                self.err, self.err_unknown, inject, outputs,
                self.eligible, self.draining, self.held)

    def dropped_in_every_round(self, group, flit):
        return group.state == OPEN and (flit.word >= group.length or not group.mask >> flit.child & 1)

    def drop_across_drain(self, operands):
        # An operand outside the mask or the length that meets a drain is
        # dropped as closed or for its own reason, as the drain's timing falls.
        if self.inject_count:
            raise Ambiguous("an injection falls on traffic that meets a drain")
        for flit in operands:
            reason = "length" if flit.word >= self.groups[flit.group].length else "mask"
            for name in (reason, "closed"):
                self.count(name, 0, 1)
                self.maybe_error(name)

    def admission(self, group, flit, bitmap):
        if group.state != OPEN or flit.epoch != group.epoch:
            return "closed"
        if flit.word >= group.length:
            return "length"
        if not group.mask >> flit.child & 1:
            return "mask"
        if bitmap >> flit.child & 1:
            return "duplicate"
        return None

    def issue(self, operands, forced):
        group_index = operands[0].group
        group = self.groups[group_index]
        slot = operands[0].slot()
        if group.settling and not all(flit.stale for flit in operands):
            if not all(self.dropped_in_every_round(group, flit) for flit in operands):
                raise Ambiguous(f"traffic for group {group_index} meets its drain")
            self.drop_across_drain(operands)
            return
        if len(operands) == 2 and not operands[0].pairs_with(operands[1]):
            raise ValueError("two flits of one child are never paired")

        # ADMISSION
        old_bitmap = self.bitmaps[slot]
        bitmap = old_bitmap
        admitted = []
        in_round = False                               # an operand not dropped as closed
        for flit in operands:
            reason = self.admission(group, flit, bitmap)
            in_round = in_round or reason != "closed"
            if reason is None:
                admitted.append(flit)
                bitmap |= 1 << flit.child
            else:
                self.count(reason)
                self.set_error(reason)
        first = old_bitmap == 0
        self.bitmaps[slot] = bitmap

        # INJECTION
        injected = self.inject_count > 0
        certain = self.inject_low > 0
        store_lanes = 0
        bad_retain = self.retain_fault is not None
        self.retain_fault = None
        if injected:
            self.inject_count -= 1
            self.inject_low = max(self.inject_low - 1, 0)
            if (self.inject_target or self.inject_persist) and not certain:
                raise Ambiguous("a stored or persistent injection may fall on another update")
            if self.inject_target:
                store_lanes = 1 << self.inject_lane
            elif self.inject_persist:
                self.count("corrected")
                self.set_error("corrected")
                self.count("uncorrectable")
                self.set_error("uncorrectable")
                self.count("poison", 0, 1)
                self.maybe_error("poison")
                group.poison = group.poison or in_round
            else:
                spaced = self.last_injection is None or self.clock - self.last_injection >= REPLAY_SPACING
                if spaced and certain:
                    self.count("corrected")
                    self.set_error("corrected")
                else:
                    self.count("corrected", 0, 1)
                    self.maybe_error("corrected")
                self.last_injection = self.clock
                if bad_retain:
                    if not (spaced and certain):
                        raise Ambiguous("a bad retain entry needs a replay of its own")
                    self.count("uncorrectable")
                    self.set_error("uncorrectable")
        if bad_retain and not (injected and not self.inject_target and not self.inject_persist):
            raise ValueError("a bad retain entry is read only when its update is replayed once")

        # PARTIAL AND STORED-WORD CHECK
        # A bad lane, found or injected, writes its sum back with bad residues,
        # and an update that takes that sum in flight finds it bad too, so the
        # word stays bad until a first update.
        found = 0
        if first:
            partial = 0
            bound = 0
        else:
            partial = self.slots[slot]
            bound = self.bound[slot]
            if partial is None:
                raise Ambiguous(f"slot {slot} holds a value lost at a reset")
            found = self.corrupt[slot]
            if found:
                lanes = bin(found).count("1")
                self.count("poison", lanes)
                self.set_error("poison")
                group.poison = group.poison or in_round

        # ADD
        element_type = group.element_type
        sums = split(partial, element_type)
        largest = 0
        for flit in admitted:
            values = split(flit.data, element_type)
            largest += max(abs(value) for value in values)
            sums = [total + value for total, value in zip(sums, values)]
        if not all(in_range(total, element_type) for total in sums):
            group.overflow = True
        self.slots[slot] = join(sums, element_type)
        self.bound[slot] = bound + largest
        self.corrupt[slot] = found | store_lanes
        self.written_phase[slot] = self.phase
        if not forced and admitted:
            limit = (1 << (element_width(element_type) - 1)) - 1
            if self.bound[slot] > limit:
                raise Ambiguous(f"slot {slot} may overflow depending on pairing")

        # COMPLETION
        if admitted and (old_bitmap & group.mask) != group.mask and (bitmap & group.mask) == group.mask:
            group.complete += 1
            if group.complete == group.length:
                self.complete_group(group_index)

    # DRAIN

    def complete_group(self, group_index):
        group = self.groups[group_index]
        if self.credit_available():
            for other in self.groups:
                if other.settling and self.mode == "hold":
                    raise Ambiguous("two groups compete for held credits")
            group.settling = True
            self.drain(group_index, after=None)
        else:
            self.eligible.append(group_index)

    def drain(self, group_index, after):
        group = self.groups[group_index]
        if group.next_word == 0:
            group.state = DRAINING
            group.reopened_at = None
        self.draining = group_index
        while group.next_word < group.length and self.credit_available():
            word = group.next_word
            slot = group_index * WORDS + word
            if self.slots[slot] is None:
                raise Ambiguous(f"slot {slot} drains a value lost at a reset")
            if self.corrupt[slot]:
                lanes = bin(self.corrupt[slot]).count("1")
                self.count("poison", lanes)
                self.set_error("poison")
                group.drain_poison = True
            self.outputs.append({
                "group": group_index,
                "word": word,
                "last": int(word == group.length - 1),
                "poison": int(group.poison or group.drain_poison),
                "overflow": int(group.overflow),
                "data": self.slots[slot],
                "after": after,
                "phase": self.phase,
            })
            after = None
            self.count("results")
            if group.overflow:
                self.set_error("result_overflow")
            self.bitmaps[slot] = 0
            if self.mode == "hold":
                self.held += 1
            group.next_word += 1
        if group.next_word == group.length:
            group.state = OPEN
            group.epoch ^= 1
            group.reopened_at = len(self.outputs)
            group.complete = 0
            group.poison = False
            group.overflow = False
            group.drain_poison = False
            group.next_word = 0
            self.draining = None
            return True
        return False

    def drain_waiting(self, ordered):
        previous = len(self.outputs) - 1 if ordered and self.outputs else None
        while self.credit_available():
            if self.draining is not None:
                group_index = self.draining
            elif self.eligible:
                group_index = min(self.eligible)
                self.eligible.remove(group_index)
            else:
                break
            self.groups[group_index].settling = True
            after = previous if ordered else None
            finished = self.drain(group_index, after)
            previous = len(self.outputs) - 1 if ordered else None
            if not finished:
                break

    # SYNC

    def sync(self):
        flits = len(self.stream_slots[0]) + len(self.stream_slots[1])
        pairs = common_length(*self.stream_slots)
        self.count("updates", flits - pairs, flits - self.certain_pairs)
        for group in self.groups:
            group.settling = False
        self.new_phase()
        return len(self.outputs)

    # STORED-BIT FAULTS

    def flip_stored(self, slot, lane, data_bits=(), code_bits=()):
        # Bits of one lane's stored data or residue word are flipped while the
        # slot is at rest, written before the last sync and not since. The word
        # then fails its next check, unless the flips cancel in it, which a
        # test must not ask for.
        if self.slots[slot] is None or self.written_phase[slot] == self.phase:
            raise Ambiguous(f"slot {slot} is not at rest")
        if self.corrupt[slot] >> lane & 1:
            raise ValueError(f"slot {slot} already holds a bad word in lane {lane}")
        shift = LANE_BITS * lane
        data = self.slots[slot] >> shift & ((1 << LANE_BITS) - 1)
        flipped = data
        for bit in data_bits:
            flipped ^= 1 << bit
        code = lane_code(data)
        for bit in code_bits:
            code ^= 1 << bit
        if not lane_word_fails(flipped, code):
            raise ValueError(f"the flips of slot {slot} lane {lane} pass the stored-word check")
        element_type = self.groups[slot // WORDS].element_type
        before = split(self.slots[slot], element_type)
        self.slots[slot] ^= (flipped ^ data) << shift
        after = split(self.slots[slot], element_type)
        self.bound[slot] += max(abs(new - old) for new, old in zip(after, before))
        self.corrupt[slot] |= 1 << lane

    def flip_retain(self):
        # A parity bit of the retain entry that the next update writes is
        # flipped, and the fields stay intact. Only a replay reads the entry.
        if self.retain_fault is not None:
            raise ValueError("one retain fault at a time")
        self.retain_fault = True

    def require_settled(self, what):
        if self.beats:
            raise Ambiguous(f"{what} needs a sync after the last beat")

    # REGISTER READS

    def read(self, address, size=2):
        if size != 2 or address % 4:
            return Expect(response="error")
        if address == ID:
            return Expect(ID_VALUE)
        if address == CONFIG:
            return Expect(config_value())
        if address == STATUS:
            self.require_settled("reading STATUS")
            credits = self.credit_start - self.held
            return Expect(1 | (credits << 8))
        if address == ERR_STATUS:
            self.require_settled("reading ERR_STATUS")
            return Expect(self.err, mask=~self.err_unknown)
        if address == IRQ_ENABLE:
            if self.irq_enable_alternative is not None:
                return Expect(self.irq_enable, kind="oneof", alternative=self.irq_enable_alternative)
            return Expect(self.irq_enable)
        if address == INJECT:
            self.require_settled("reading INJECT")
            if self.inject_low != self.inject_count:
                low = self.inject_value() - ((self.inject_count - self.inject_low) << 4)
                return Expect(low, kind="range", alternative=self.inject_value())
            return Expect(self.inject_value())
        if address in COUNTERS:
            self.require_settled("reading a counter")
            low, high = self.counters[COUNTERS[address]]
            if low == high:
                return Expect(low)
            return Expect(low, kind="range", alternative=high)
        group_index, offset = self.group_decode(address)
        if group_index is None:
            return Expect(response="error")
        group = self.groups[group_index]
        if offset == MASK_LO:
            return Expect(group.mask_low)
        if offset == MASK_HI:
            return Expect(group.mask_high)
        if offset == CTRL:
            return Expect(group.ctrl)
        self.require_settled("reading GSTATUS")
        value = group.state | (group.complete << 8) | (int(group.poison) << 16) | (int(group.overflow) << 17)
        mask = FULL
        if group.drain_poison and not group.poison:
            # Whether a word found bad at its drain also sets the group's flag
            # before the last flit leaves is not fixed, so the bit is not compared.
            mask &= ~(1 << 16)
        return Expect(value, mask=mask)

    def group_decode(self, address):
        if address < GROUP_BASE:
            return None, None
        group_index = (address - GROUP_BASE) // 16
        if group_index >= GROUPS:
            return None, None
        return group_index, (address - GROUP_BASE) % 16

    def inject_value(self):
        return (self.inject_lane | (self.inject_target << 2) | (self.inject_persist << 3)
                | (self.inject_count << 4))

    def irq_level(self):
        enables = {self.irq_enable}
        if self.irq_enable_alternative is not None:
            enables.add(self.irq_enable_alternative)
        levels = set()
        for enable in enables:
            if self.err & enable:
                levels.add(1)
            elif self.err_unknown & enable:
                raise Ambiguous("the interrupt rests on an error bit that is not known")
            else:
                levels.add(0)
        if len(levels) != 1:
            raise Ambiguous("the interrupt rests on a write that a reset may have abandoned")
        return levels.pop()

    # REGISTER WRITES

    def write(self, address, value, size=2, settled=True):
        # An unsettled write follows beats that were all taken before the
        # access began, without a sync between.
        value &= FULL
        if size != 2 or address % 4:
            return "error"
        if address in (ID, CONFIG, STATUS):
            return "error"
        if address == ERR_STATUS:
            self.require_settled("clearing ERR_STATUS")
            self.err &= ~value
            self.err_unknown &= ~value
            return "okay"
        if address == IRQ_ENABLE:
            self.irq_enable = value & ERR_ALL
            self.irq_enable_alternative = None
            return "okay"
        if address == INJECT:
            if settled:
                self.require_settled("writing INJECT")
            self.inject_lane = value & 0x3
            self.inject_target = value >> 2 & 1
            self.inject_persist = value >> 3 & 1
            self.inject_count = value >> 4 & 0xF
            self.inject_low = self.inject_count
            self.last_injection = None
            return "okay"
        if address in COUNTERS:
            self.require_settled("clearing a counter")
            self.counters[COUNTERS[address]] = [0, 0]
            return "okay"
        group_index, offset = self.group_decode(address)
        if group_index is None:
            return "error"
        if offset == GSTATUS:
            self.maybe_error("refused")
            return "error"
        if settled:
            self.require_settled("writing a group register")
        group = self.groups[group_index]
        if group.state == CLOSED:
            if offset == MASK_LO:
                group.mask_low = value
                return "okay"
            if offset == MASK_HI:
                group.mask_high = value
                return "okay"
            ctrl = value & 0x137F
            if not ctrl >> 12 & 1:
                group.ctrl = ctrl
                return "okay"
            mask = group.mask_low | (group.mask_high << 32)
            length = ctrl & 0x7F
            element_type = ctrl >> 8 & 0x3
            if mask == 0 or length == 0 or length > WORDS or element_type == 3:
                return self.refuse()
            group.ctrl = ctrl
            group.state = OPEN
            group.epoch ^= 1
            group.mask = mask
            group.length = length
            group.element_type = element_type
            group.complete = 0
            group.poison = False
            group.overflow = False
            return "okay"
        if group.state == OPEN and offset == CTRL and not value >> 12 & 1:
            self.close(group_index)
            return "okay"
        return self.refuse()

    def refuse(self):
        self.set_error("refused")
        return "error"

    def close(self, group_index):
        group = self.groups[group_index]
        group.ctrl &= ~(1 << 12)
        if group_index in self.eligible:
            self.eligible.remove(group_index)
        for word in range(group.length):
            self.bitmaps[group_index * WORDS + word] = 0
        group.state = CLOSED
        group.complete = 0
        group.poison = False
        group.overflow = False

    def abandoned_write(self, address, value):
        if address != IRQ_ENABLE:
            raise ValueError("only IRQ_ENABLE is modelled for an abandoned write")
        self.irq_enable_alternative = value & ERR_ALL
