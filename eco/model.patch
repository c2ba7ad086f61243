--- a/model/engine.py
+++ b/model/engine.py
@@ -54,7 +54,7 @@
 MASK_HI = 0x4
 CTRL = 0x8
 GSTATUS = 0xC
-ID_VALUE = 0x43524501
+ID_VALUE = 0x43524502
 IRQ_ENABLE_RESET = 0x006
 
 # ERROR STATUS BITS
@@ -69,7 +69,9 @@
     "malformed": 7,
     "refused": 8,
     "credit_overflow": 9,
+    "result_overflow": 10,
 }
+ERR_ALL = (1 << len(ERR_BITS)) - 1                 # the implemented bits of ERR_STATUS and IRQ_ENABLE
 
 # Injected updates closer together than this may share one replay.
 REPLAY_SPACING = 24
@@ -253,6 +255,8 @@
         self.counters = {name: [0, 0] for name in COUNTERS.values()}
         self.err = 0
         self.err_unknown = 0
+        self.unsettled = 0
+        self.floating = 0
         self.irq_enable = IRQ_ENABLE_RESET
         self.irq_enable_alternative = None
         self.inject_lane = 0
@@ -273,6 +277,7 @@
 
     def new_phase(self):
         self.phase += 1
+        self.unsettled = self.floating
         self.forced = True
         self.beats = 0
         self.stream_slots = [[], []]
@@ -290,6 +295,13 @@
 
     def set_error(self, name):
         bit = 1 << ERR_BITS[name]
+        if not self.err & bit:
+            self.unsettled |= bit
+        if self.floating & bit:
+            # A clear still on its way may land before or after this event.
+            self.err &= ~bit
+            self.err_unknown |= bit
+            return
         self.err |= bit
         self.err_unknown &= ~bit
 
@@ -297,6 +309,33 @@
         bit = 1 << ERR_BITS[name]
         if not self.err & bit:
             self.err_unknown |= bit
+            self.unsettled |= bit
+
+    # ERRORS IN TRAFFIC
+    # The bench queues beats without waiting for them, so an access made
+    # between two beats meets the events of the beats before it at any time.
+    # Events of beats queued after a blocking access come after it. A bit
+    # that an event of this phase sets from clear is unsettled for reads in
+    # traffic until the next sync, and a clear in traffic leaves it unknown.
+    # A clear that is still on its way (floating) leaves its bits unknown,
+    # whatever follows, until an access is known to have ended.
+
+    def clear_in_traffic(self, value, ordered):
+        bits = value & ERR_ALL
+        pending = bits & (self.unsettled | self.err_unknown)
+        self.err &= ~bits
+        self.err_unknown = (self.err_unknown & ~bits) | pending
+        if not ordered:
+            self.err_unknown |= bits
+            self.floating |= bits
+
+    def accesses_ended(self):
+        self.floating = 0
+
+    def read_in_traffic(self, address):
+        if address != ERR_STATUS:
+            raise ValueError("only ERR_STATUS is modelled for a read in traffic")
+        return Expect(self.err, mask=~(self.err_unknown | self.unsettled))
 
     # CREDITS
 
@@ -578,6 +617,8 @@
             })
             after = None
             self.count("results")
+            if group.overflow:
+                self.set_error("result_overflow")
             self.bitmaps[slot] = 0
             if self.mode == "hold":
                 self.held += 1
@@ -755,7 +796,7 @@
             self.err_unknown &= ~value
             return "okay"
         if address == IRQ_ENABLE:
-            self.irq_enable = value & 0x3FF
+            self.irq_enable = value & ERR_ALL
             self.irq_enable_alternative = None
             return "okay"
         if address == INJECT:
@@ -830,4 +871,4 @@
     def abandoned_write(self, address, value):
         if address != IRQ_ENABLE:
             raise ValueError("only IRQ_ENABLE is modelled for an abandoned write")
-        self.irq_enable_alternative = value & 0x3FF
+        self.irq_enable_alternative = value & ERR_ALL
--- a/model/cases.py
+++ b/model/cases.py
@@ -6,7 +6,7 @@
 
 import engine
 from engine import (
-    COUNTERS, CONFIG, CTRL, ERR_BITS, ERR_STATUS, GROUPS, GSTATUS, ID, INJECT, INT32, INT64,
+    COUNTERS, CONFIG, CTRL, ERR_ALL, ERR_BITS, ERR_STATUS, GROUPS, GSTATUS, ID, ID_VALUE, INJECT, INT32, INT64,
     IRQ_ENABLE, MASK_HI, MASK_LO, Q16, ROOT, STATUS, WORDS, Ambiguous, Engine, Flit, element_width,
     OPEN, group_address, join, split,
 )
@@ -78,6 +78,7 @@
         self.records = []
         self.cycles = 0
         self.phase_beats = 0
+        self.triggers = False                          # name each result flit's triggering beat
         self.record(CRESET, 4, 32, depth, 1)
         self.cycles += 40
         self.poll_ready()
@@ -116,7 +117,12 @@
             last = index == len(flits) - 1
             self.record(FLIT, stream | (last << 1) | (measured << 2) | timing, gap,
                         flit.group | (flit.child << 8) | (flit.word << 16), window, flit.data)
+        issued = len(self.engine.outputs)
         self.engine.beat(flit0, flit1, gap, after=after, before=before)
+        if self.triggers:
+            # The flits drained by this beat are issued after it was taken.
+            for entry in self.engine.outputs[issued:]:
+                entry["trigger"] = len(self.records)
         self.cycles += gap + 2
         self.phase_beats += 1
 
@@ -143,7 +149,10 @@
     def ahb(self, address, write, value=0, size=2, response="okay", check="none",
             expected=0, mask=0xFFFFFFFF, alternative=0, nonblocking=False, at_release=False,
             deselected=False, reset_after=0, reset_length=0, burst=None, prot=None, pipelined=False,
-            decides=False):
+            decides=False, live=False, at_core_release=False):
+        # A live read of ERR_STATUS also holds bit 10 to the result flits seen
+        # around it. An access at the core release starts in the first bus
+        # cycle after the next core reset ends.
         if burst is None:
             burst = self.random.choice([0, 0, 0, 1, 3])
         if prot is None:
@@ -152,7 +161,10 @@
         fields |= (RESPONSES[response] << 24) | (CHECKS[check] << 26) | (nonblocking << 28)
         fields |= (at_release << 29) | (deselected << 30) | (pipelined << 31)
         data = (alternative & 0xFFFFFFFF) | (reset_after << 32) | (reset_length << 64) | (decides << 96)
+        data |= (live << 97) | (at_core_release << 98)
         self.record(AHB, fields, value, expected, mask, data)
+        if not nonblocking:
+            self.engine.accesses_ended()
         self.cycles += AHB_CYCLES
         return len(self.records)
 
@@ -172,10 +184,20 @@
 
     def ahb_wait(self):
         self.record(AHB_WAIT)
+        self.engine.accesses_ended()
+
+    def read_in_traffic(self, **options):
+        expect = self.engine.read_in_traffic(ERR_STATUS)
+        self.ahb(ERR_STATUS, 0, check="eq", expected=expect.value, mask=expect.mask, live=True, **options)
+
+    def clear_in_traffic(self, value, nonblocking=False):
+        self.engine.clear_in_traffic(value, ordered=not nonblocking)
+        self.ahb(ERR_STATUS, 1, value, nonblocking=nonblocking)
 
     def poll(self, address, expected, mask, alternative=None, allow_error=False, limit=400):
         flags = (1 if allow_error else 0) | (2 if alternative is not None else 0)
         self.record(POLL, address, expected, mask, alternative or 0, (flags << 32) | limit)
+        self.engine.accesses_ended()
         self.cycles += 400
 
     def poll_ready(self):
@@ -368,7 +390,8 @@
             # The model names the earlier flit by its place among the outputs,
             # the bench by its line in the file, which has the header first.
             after = 0xFFFFFFFF if entry["after"] is None else entry["after"] + 1
-            lines.append(self.encode(FLIT, fields, after, entry.get("access", 0), 0, entry["data"]))
+            lines.append(self.encode(FLIT, fields, after, entry.get("access", 0), entry.get("trigger", 0),
+                                     entry["data"]))
         expected = NOTE + "".join(line + "\n" for line in lines)
         return stimulus, expected
 
@@ -1154,6 +1177,8 @@
 
     # LAST FLIT AND CLOSE
     drained = len(case.engine.outputs)
+    overflow_bit = 1 << ERR_BITS["result_overflow"]
+    before = case.engine.err
     case.beat(last)
     assert len(case.engine.outputs) == drained + length, "the drain needs a credit for every word"
     case.wait(wait)
@@ -1164,6 +1189,9 @@
     # EITHER OUTCOME
     # A close that takes before the last update is admitted drops it as closed.
     engine = case.engine
+    if any(entry["overflow"] for entry in engine.outputs[drained:]) and not before & overflow_bit:
+        engine.err &= ~overflow_bit
+        engine.maybe_error("result_overflow")
     engine.maybe_error("refused")
     engine.maybe_error("closed")
     engine.count("closed", 0, 1)
@@ -1431,7 +1459,7 @@
 
     case.label("bus reset in a read")
     case.random_round(range(4, 8), align=0.6, gap_chance=0.05)
-    case.ahb(ID, 0, response="either", check="eq", expected=0x43524501, nonblocking=True,
+    case.ahb(ID, 0, response="either", check="eq", expected=ID_VALUE, nonblocking=True,
              reset_after=2, reset_length=5)
     case.read(ID, at_release=True)
     case.read(CONFIG)
@@ -1475,6 +1503,222 @@
     return case
 
 
+# RESULT OVERFLOW IN ERR_STATUS
+# Bit 10 of ERR_STATUS is set when the engine issues a result flit with its
+# overflow flag, a few cycles before the flit is on the pins. Its reads are
+# live: besides the model's value, the bench holds bit 10 to the flits around
+# the read. A flit whose triggering beat was taken after the last clear ended
+# has set it by the time it is seen, and a read that no overflow flit can
+# have reached since the last clear began finds it clear.
+
+OVERFLOW_BIT = 1 << ERR_BITS["result_overflow"]
+
+
+def overflow_word(case, group):
+    # A forced pair on word 0 whose exact sum passes the top of the element,
+    # so the group's flag is set and every flit of its drain carries it. The
+    # first two children of the mask give the pair.
+    element_type = case.engine.groups[group].element_type
+    count = 512 // element_width(element_type)
+    top = (1 << (element_width(element_type) - 1)) - 1
+    first, second = case.children(group)[:2]
+    case.forced(Flit(group, first, 0, join([top] + [0] * (count - 1), element_type)),
+                Flit(group, second, 0, join([1] + [0] * (count - 1), element_type)))
+
+
+def round_rest(case, group):
+    # The group's round without what overflow_word gave.
+    return [flit for flit in case.round_flits(group)
+            if not (flit.word == 0 and flit.child in case.children(group)[:2])]
+
+
+def overflow_drain(case, group):
+    overflow_word(case, group)
+    for flit in round_rest(case, group):
+        case.beat(flit)
+    case.sync()
+
+
+def plain_round(case, group):
+    case.sync()
+    for flit in case.round_flits(group):
+        case.beat(flit)
+    case.sync()
+
+
+def result_overflow():
+    case = Case("result_overflow", seed=111)
+    case.triggers = True
+    groups = {0: ([0, 1], 8, INT32), 1: ([2, 3], 3, INT64), 2: ([4, 5], 2, Q16),
+              3: ([6, 7, 8], 4, INT32), 5: ([9, 10, 11], 2, INT64), 4: ([12, 13, 14], 1, INT32)}
+
+    def configure_all():
+        for group, (children, length, element_type) in groups.items():
+            case.configure(group, children, length, element_type)
+
+    configure_all()
+    case.label("results without overflow leave bit 10 clear")
+    case.read(IRQ_ENABLE)
+    plain_round(case, 3)
+    plain_round(case, 5)
+    case.read(ERR_STATUS, live=True)
+    case.irq()
+
+    case.label("a result flit with overflow sets bit 10")
+    overflow_drain(case, 0)
+    case.read(ERR_STATUS, live=True)
+    case.read(group_address(0, GSTATUS))
+    case.irq()
+
+    case.label("bit 10 is sticky and cleared by writing 1")
+    case.write(ERR_STATUS, 0)
+    case.read(ERR_STATUS, live=True)
+    case.write(ERR_STATUS, ERR_ALL & ~OVERFLOW_BIT)
+    case.read(ERR_STATUS, live=True)
+    plain_round(case, 3)
+    case.read(ERR_STATUS, live=True)
+    case.write(ERR_STATUS, OVERFLOW_BIT)
+    case.read(ERR_STATUS, live=True)
+    plain_round(case, 5)
+    case.read(ERR_STATUS, live=True)
+    overflow_drain(case, 1)
+    overflow_drain(case, 2)
+    case.read(ERR_STATUS, live=True)
+    case.write(ERR_STATUS, ERR_ALL)
+    case.read(ERR_STATUS, live=True)
+
+    case.label("interrupt with and without the enable of bit 10")
+    overflow_drain(case, 0)
+    case.irq()
+    case.write(IRQ_ENABLE, OVERFLOW_BIT)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    case.write(IRQ_ENABLE, ERR_ALL & ~OVERFLOW_BIT)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    case.write(IRQ_ENABLE, 0xFFFFFFFF)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    case.write(ERR_STATUS, OVERFLOW_BIT)
+    case.irq()
+    overflow_drain(case, 1)
+    case.irq()
+    case.write(IRQ_ENABLE, 0)
+    case.irq()
+    case.write(IRQ_ENABLE, OVERFLOW_BIT)
+    case.irq()
+    case.write(ERR_STATUS, OVERFLOW_BIT)
+    case.irq()
+    case.write(IRQ_ENABLE, 0x006)
+
+    # Each overflow group's first word overflows in a forced beat, and the
+    # rest of its round streams among other groups' rounds. Between the
+    # segments, ERR_STATUS is read and bit 10 cleared while the earlier
+    # segments' updates and drains still run. A segment queued after a
+    # blocking clear drains after it, so bit 10 is known at the end when one
+    # of its groups overflowed.
+    case.label("bit 10 read and cleared while overflow results flow")
+    draw = case.random
+    plans = [
+        # segments of (overflow groups, plain groups), and the clear after each
+        ([((0,), (3,)), ((1,), (5,)), ((2,), ())], ["blocking", "blocking", None]),
+        ([((0, 1, 2), ()), ((), (3,)), ((), (5,))], ["blocking", "blocking", None]),
+        ([((0,), (3,)), ((1,), (5,)), ((2,), ())], ["blocking", "nonblocking", None]),
+        ([((0, 1), (3,)), ((), (5,)), ((2,), ())], [None, "nonblocking", "blocking"]),
+    ]
+    for segments, clears in plans:
+        for group in (0, 1, 2):
+            overflow_word(case, group)
+        case.sync()
+        flits = [[flit for group in overflowing for flit in round_rest(case, group)]
+                 + [flit for group in plain for flit in case.round_flits(group)]
+                 for overflowing, plain in segments]
+        for segment, clear in zip(flits, clears):
+            draw.shuffle(segment)
+            half = len(segment) // 2
+            case.stream_segment(segment[:half], 0.5, 0.1)
+            case.read_in_traffic()
+            case.stream_segment(segment[half:], 0.5, 0.1)
+            case.read_in_traffic()
+            if clear is not None:
+                case.clear_in_traffic(OVERFLOW_BIT, nonblocking=clear == "nonblocking")
+                case.read_in_traffic()
+        case.ahb_wait()
+        case.sync()
+        case.read(ERR_STATUS, live=True)
+        case.write(ERR_STATUS, OVERFLOW_BIT)
+        case.read(ERR_STATUS, live=True)
+
+    # The last child of a one-word group completes it with the overflow flag
+    # set, before or after a clear of bit 10 by a cycle more at each step. Bit
+    # 10 reads clear after a flit seen before the clear began, and set after a
+    # flit whose beat was taken after the clear ended; between the two the
+    # bench accepts either, and somewhere there the set and the clear meet in
+    # one cycle.
+    case.label("a clear against the set of bit 10")
+    for offset in range(-36, 24):
+        overflow_word(case, 4)
+        case.sync()
+        last = case.flit(4, case.children(4)[2], 0)
+        if offset < 0:
+            case.beat(last)
+            case.wait(-offset)
+            case.clear_in_traffic(OVERFLOW_BIT, nonblocking=True)
+        else:
+            case.clear_in_traffic(OVERFLOW_BIT, nonblocking=True)
+            case.wait(offset)
+            case.beat(last)
+        case.ahb_wait()
+        case.sync()
+        case.read(ERR_STATUS, live=True)
+        case.write(ERR_STATUS, OVERFLOW_BIT)
+    case.registers(groups=[4])
+
+    # An access in the first bus cycle after the core reset meets the sweep.
+    case.label("core reset clears bit 10 and its enable")
+    overflow_drain(case, 0)
+    case.write(IRQ_ENABLE, OVERFLOW_BIT | 0x006)
+    case.read(ERR_STATUS, live=True)
+    case.irq()
+    case.ahb(ERR_STATUS, 0, response="error", nonblocking=True, at_core_release=True)
+    case.core_reset(20, 8, 8)
+    case.read(ERR_STATUS, live=True)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    configure_all()
+    overflow_drain(case, 2)
+    case.read(ERR_STATUS, live=True)
+    case.irq()
+
+    # An access in the first bus cycle after the bus reset is taken.
+    case.label("bus reset leaves bit 10 and its enable")
+    case.write(IRQ_ENABLE, OVERFLOW_BIT | 0x006)
+    case.irq()
+    case.ahb(ID, 0, response="either", check="eq", expected=ID_VALUE, nonblocking=True,
+             reset_after=3, reset_length=6)
+    case.read(ERR_STATUS, at_release=True, live=True)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    case.ahb(CONFIG, 0, response="either", check="eq", expected=engine.config_value(), nonblocking=True,
+             reset_after=1, reset_length=4)
+    case.read(IRQ_ENABLE, at_release=True)
+    case.read(ERR_STATUS, live=True)
+    case.irq()
+    case.write(ERR_STATUS, OVERFLOW_BIT)
+    case.irq()
+    case.ahb(ID, 0, response="either", check="eq", expected=ID_VALUE, nonblocking=True,
+             reset_after=2, reset_length=5)
+    case.read(ERR_STATUS, at_release=True, live=True)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    overflow_drain(case, 1)
+    case.irq()
+    case.write(ERR_STATUS, ERR_ALL)
+    case.write(IRQ_ENABLE, 0x006)
+    case.registers()
+    return case
+
+
 RUNS = {
     "workload": workload,
     "admission": admission,
@@ -1486,6 +1730,7 @@
     "core_reset": core_reset,
     "bus_reset": bus_reset,
     "random": mixed,
+    "result_overflow": result_overflow,
 }
 
 
--- a/model/test_engine.py
+++ b/model/test_engine.py
@@ -4,8 +4,9 @@
 from pathlib import Path
 
 from engine import (
-    CTRL, DRAINING, ERR_BITS, ERR_STATUS, FULL, GROUPS, GSTATUS, INJECT, INT32, INT64, MASK_HI, MASK_LO, WORDS,
-    Ambiguous, Engine, Flit, element_width, group_address, join, lane_code, lane_word_fails, split,
+    CTRL, DRAINING, ERR_BITS, ERR_STATUS, FULL, GROUPS, GSTATUS, ID, ID_VALUE, INJECT, INT32, INT64, IRQ_ENABLE,
+    MASK_HI, MASK_LO, WORDS, Ambiguous, Engine, Flit, element_width, group_address, join, lane_code, lane_word_fails,
+    split,
 )
 
 TOP = (1 << 31) - 1
@@ -311,6 +312,89 @@
         self.assertEqual(self.engine.irq_level(), 1)
 
 
+class ResultOverflow(unittest.TestCase):
+    BIT = 1 << 10
+
+    def setUp(self):
+        self.engine = Engine()
+        configure(self.engine, 0, [0, 1, 2], 1)
+        configure(self.engine, 1, [0, 1], 2)
+
+    def overflow(self):
+        alone(self.engine, Flit(0, 0, 0, first_element(TOP)), Flit(0, 1, 0, first_element(1)))
+        alone(self.engine, Flit(0, 2, 0, first_element(0)))
+        self.engine.sync()
+
+    def test_identifier_and_widths(self):
+        self.assertEqual(ERR_BITS["result_overflow"], 10)
+        self.assertEqual(self.engine.read(ID).value, ID_VALUE)
+        self.assertEqual(ID_VALUE, 0x43524502)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
+        self.engine.write(IRQ_ENABLE, FULL)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x7FF)
+
+    def test_only_an_overflow_flit_sets_the_bit(self):
+        alone(self.engine, Flit(1, 0, 0, 0), Flit(1, 1, 0, 0))
+        alone(self.engine, Flit(1, 0, 1, 0), Flit(1, 1, 1, 0))
+        self.engine.sync()
+        self.assertEqual(self.engine.read(ERR_STATUS).value, 0)
+        self.overflow()
+        self.assertEqual(self.engine.outputs[-1]["overflow"], 1)
+        self.assertEqual(self.engine.read(ERR_STATUS).value, self.BIT)
+
+    def test_sticky_write_one_to_clear_and_interrupt(self):
+        self.overflow()
+        self.engine.write(ERR_STATUS, 0x3FF)
+        self.assertEqual(self.engine.read(ERR_STATUS).value, self.BIT)
+        self.assertEqual(self.engine.irq_level(), 0)
+        self.engine.write(IRQ_ENABLE, self.BIT)
+        self.assertEqual(self.engine.irq_level(), 1)
+        self.engine.write(ERR_STATUS, self.BIT)
+        self.assertEqual(self.engine.read(ERR_STATUS).value, 0)
+        self.assertEqual(self.engine.irq_level(), 0)
+
+    def test_core_reset_clears_the_bit_and_its_enable(self):
+        self.overflow()
+        self.engine.write(IRQ_ENABLE, self.BIT)
+        self.engine.core_reset(8)
+        self.assertEqual(self.engine.read(ERR_STATUS).value, 0)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
+
+    def test_clear_in_traffic(self):
+        # Group 1's first word overflows in a forced beat, and its second word
+        # completes it in traffic.
+        def start():
+            alone(self.engine, Flit(1, 0, 0, first_element(TOP)), Flit(1, 1, 0, first_element(1)))
+
+        def finish():
+            self.engine.beat(Flit(1, 0, 1, 0), Flit(1, 1, 1, 0))
+
+        # the drain may land on either side of a clear that follows it in traffic
+        start()
+        finish()
+        self.engine.clear_in_traffic(self.BIT, ordered=True)
+        self.assertEqual(self.engine.read_in_traffic(ERR_STATUS).mask & self.BIT, 0)
+        self.engine.sync()
+        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
+        # one queued after a blocking clear comes after it
+        self.engine.write(ERR_STATUS, self.BIT)
+        start()
+        self.engine.clear_in_traffic(self.BIT, ordered=True)
+        self.assertEqual(self.engine.read_in_traffic(ERR_STATUS).mask & self.BIT, self.BIT)
+        finish()
+        self.engine.sync()
+        expect = self.engine.read(ERR_STATUS)
+        self.assertEqual((expect.value & self.BIT, expect.mask & self.BIT), (self.BIT, self.BIT))
+        # and one behind a clear still on its way may not
+        self.engine.write(ERR_STATUS, self.BIT)
+        start()
+        self.engine.clear_in_traffic(self.BIT, ordered=False)
+        finish()
+        self.engine.accesses_ended()
+        self.engine.sync()
+        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
+
+
 class Cases(unittest.TestCase):
     def test_committed_cases_are_current(self):
         script = Path(__file__).resolve().parent / "cases.py"
