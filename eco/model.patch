--- a/model/cases.py
+++ b/model/cases.py
@@ -30,6 +30,7 @@
 LABEL = 0x0B
 TEST_MODE = 0x0C
 FAULT = 0x0D
+REPEAT = 0x0E
 HEADER = 0x7F
 
 RESPONSES = {"okay": 0, "error": 1, "either": 2}
@@ -79,6 +80,7 @@
         self.cycles = 0
         self.phase_beats = 0
         self.triggers = False                          # name each result flit's triggering beat
+        self.last_beat = None
         self.record(CRESET, 4, 32, depth, 1)
         self.cycles += 40
         self.poll_ready()
@@ -119,6 +121,7 @@
                         flit.group | (flit.child << 8) | (flit.word << 16), window, flit.data)
         issued = len(self.engine.outputs)
         self.engine.beat(flit0, flit1, gap, after=after, before=before)
+        self.last_beat = None if timing else (flit0, flit1, gap)
         if self.triggers:
             # The flits drained by this beat are issued after it was taken.
             for entry in self.engine.outputs[issued:]:
@@ -126,6 +129,18 @@
         self.cycles += gap + 2
         self.phase_beats += 1
 
+    def repeat(self, count):
+        # The last beat is offered again, count times. It must drain nothing,
+        # since every copy names the record of the first.
+        assert self.last_beat is not None, "only an untimed beat is repeated"
+        self.record(REPEAT, count)
+        issued = len(self.engine.outputs)
+        for _ in range(count):
+            self.engine.beat(*self.last_beat)
+        assert len(self.engine.outputs) == issued, "a repeated beat drained a group"
+        self.cycles += count * (self.last_beat[2] + 2)
+        self.phase_beats += count
+
     def sync(self, settle=40):
         expected = self.engine.sync()
         timeout = 20000 + 16 * self.phase_beats
@@ -149,10 +164,13 @@
     def ahb(self, address, write, value=0, size=2, response="okay", check="none",
             expected=0, mask=0xFFFFFFFF, alternative=0, nonblocking=False, at_release=False,
             deselected=False, reset_after=0, reset_length=0, burst=None, prot=None, pipelined=False,
-            decides=False, live=False, at_core_release=False):
+            decides=False, live=False, at_core_release=False, show=False, keep=False, follows=None):
         # A live read of ERR_STATUS also holds bit 10 to the result flits seen
         # around it. An access at the core release starts in the first bus
-        # cycle after the next core reset ends.
+        # cycle after the next core reset ends. The bench prints the value of
+        # a shown read and keeps that of a kept one. A read that follows the
+        # kept value must find bit 11 set exactly when that value is at most
+        # the number given.
         if burst is None:
             burst = self.random.choice([0, 0, 0, 1, 3])
         if prot is None:
@@ -161,7 +179,9 @@
         fields |= (RESPONSES[response] << 24) | (CHECKS[check] << 26) | (nonblocking << 28)
         fields |= (at_release << 29) | (deselected << 30) | (pipelined << 31)
         data = (alternative & 0xFFFFFFFF) | (reset_after << 32) | (reset_length << 64) | (decides << 96)
-        data |= (live << 97) | (at_core_release << 98)
+        data |= (live << 97) | (at_core_release << 98) | (show << 99) | (keep << 100)
+        if follows is not None:
+            data |= (1 << 101) | (follows << 128)
         self.record(AHB, fields, value, expected, mask, data)
         if not nonblocking:
             self.engine.accesses_ended()
@@ -1719,6 +1739,191 @@
     return case
 
 
+# COUNTER SATURATION IN ERR_STATUS
+# Bit 11 of ERR_STATUS is set in the cycle in which an event would carry a
+# counter past 0xFFFF. Flits whose word or group index is out of range reach
+# CNT_MALFORMED two a cycle and touch no group, so a pair of them repeated
+# 32,768 times carries the counter from 0.
+
+SATURATED_BIT = 1 << ERR_BITS["counter_saturated"]
+MALFORMED_BIT = 1 << ERR_BITS["malformed"]
+CNT_MALFORMED = 0x03C
+CARRY_PAIRS = 0x8000
+# The pairs that run past the carry start CLEAR_PHASE cycles after a sync,
+# and a clear of the counter is queued CLEAR_WAIT cycles after them. On the
+# RTL of release 1.5 the clear then lands with the pair that carries the
+# count, which reads 2 * CLEAR_EXTRA + 2 afterwards. Any other count is held
+# to the same rule, only without that cycle.
+CLEAR_PHASE = 1
+CLEAR_WAIT = 32759
+CLEAR_EXTRA = 64
+
+
+def malformed_pair(case):
+    # With WORDS at 64 the word field has no room above the range, so the
+    # group index goes above GROUPS instead.
+    return [bad_word(0, offset, case.random) or bad_group(offset, case.random) for offset in (1, 2)]
+
+
+def malformed_events(case, pairs, single=False):
+    first, second = malformed_pair(case)
+    case.sync()
+    if single:
+        case.beat(first)
+    if pairs:
+        case.beat(first, second)
+        case.repeat(pairs - 1)
+    case.sync()
+
+
+def counter_saturated():
+    case = Case("counter_saturated", seed=121)
+    engine = case.engine
+    case.label("identifier and the enable of bit 11")
+    case.read(ID)
+    case.read(IRQ_ENABLE)
+    case.write(IRQ_ENABLE, 0xFFFFFFFF)
+    case.read(IRQ_ENABLE)
+    case.write(IRQ_ENABLE, SATURATED_BIT)
+    case.read(IRQ_ENABLE)
+    case.write(IRQ_ENABLE, 0x006)
+    case.registers(groups=[])
+
+    # A single event and then pairs bring the count to 0xFFFF exactly, which
+    # loses no event.
+    case.label("CNT_MALFORMED reaches 0xFFFF by a pair")
+    malformed_events(case, CARRY_PAIRS - 1, single=True)
+    case.read(CNT_MALFORMED)
+    case.read(ERR_STATUS)
+    case.irq()
+
+    case.label("a single event at 0xFFFF sets bit 11")
+    malformed_events(case, 0, single=True)
+    case.read(CNT_MALFORMED)
+    case.read(ERR_STATUS)
+    case.irq()
+    case.write(ERR_STATUS, MALFORMED_BIT)
+    case.read(ERR_STATUS)
+
+    case.label("interrupt with and without the enable of bit 11")
+    case.write(IRQ_ENABLE, SATURATED_BIT)
+    case.read(IRQ_ENABLE)
+    case.irq()
+    case.write(IRQ_ENABLE, ERR_ALL & ~SATURATED_BIT)
+    case.irq()
+    case.write(IRQ_ENABLE, 0xFFFFFFFF)
+    case.read(IRQ_ENABLE)
+    case.irq()
+
+    case.label("bit 11 is sticky and cleared by writing 1")
+    case.write(ERR_STATUS, 0)
+    case.read(ERR_STATUS)
+    case.write(ERR_STATUS, ERR_ALL & ~SATURATED_BIT)
+    case.read(ERR_STATUS)
+    case.irq()
+    case.write(ERR_STATUS, SATURATED_BIT)
+    case.read(ERR_STATUS)
+    case.irq()
+    malformed_events(case, 1)
+    case.read(CNT_MALFORMED)
+    case.read(ERR_STATUS)
+    case.irq()
+    case.write(IRQ_ENABLE, 0x006)
+    case.irq()
+    case.write(ERR_STATUS, ERR_ALL)
+
+    # The counter stays at 0xFFFF, so one malformed flit sets bit 11 again.
+    # It is offered before or after a clear of bit 11 by a cycle more at each
+    # step, and the read after each step is shown. Somewhere between the two
+    # values the set and the clear meet in one cycle, where either value is
+    # accepted here, since the bench cannot tell that cycle from its
+    # neighbours. The controller's own bench holds that cycle.
+    case.label("a clear of bit 11 against a saturating event")
+    first = malformed_pair(case)[0]
+    for offset in range(-8, 16):
+        case.sync()
+        if offset < 0:
+            case.beat(first)
+            case.wait(-offset)
+            case.clear_in_traffic(SATURATED_BIT, nonblocking=True)
+        else:
+            case.clear_in_traffic(SATURATED_BIT, nonblocking=True)
+            case.wait(offset)
+            case.beat(first)
+        case.ahb_wait()
+        case.sync()
+        case.read(ERR_STATUS, show=True)
+        case.write(ERR_STATUS, SATURATED_BIT | MALFORMED_BIT)
+
+    # An access in the first bus cycle after the bus reset is taken.
+    case.label("bus reset leaves bit 11 and its enable")
+    malformed_events(case, 1)
+    case.write(IRQ_ENABLE, SATURATED_BIT | 0x006)
+    case.irq()
+    case.ahb(ID, 0, response="either", check="eq", expected=ID_VALUE, nonblocking=True,
+             reset_after=3, reset_length=6)
+    case.read(ERR_STATUS, at_release=True)
+    case.read(IRQ_ENABLE)
+    case.read(CNT_MALFORMED)
+    case.irq()
+    case.write(ERR_STATUS, SATURATED_BIT)
+    case.irq()
+    case.bus_reset(IRQ_ENABLE, SATURATED_BIT, 2, 5, IRQ_ENABLE)
+    malformed_events(case, 1)
+    case.irq()
+
+    case.label("core reset clears bit 11, its enable and the counters")
+    case.write(IRQ_ENABLE, SATURATED_BIT)
+    case.irq()
+    case.core_reset(20, 8, 8)
+    case.read(ERR_STATUS)
+    case.read(IRQ_ENABLE)
+    case.read(CNT_MALFORMED)
+    case.irq()
+
+    case.label("a pair from 0xFFFE carries past 0xFFFF")
+    malformed_events(case, CARRY_PAIRS - 1)
+    case.read(CNT_MALFORMED)
+    case.read(ERR_STATUS)
+    malformed_events(case, 1)
+    case.read(CNT_MALFORMED)
+    case.read(ERR_STATUS)
+    case.irq()
+    case.write(IRQ_ENABLE, SATURATED_BIT)
+    case.irq()
+    case.write(IRQ_ENABLE, 0x006)
+    case.write(ERR_STATUS, ERR_ALL)
+    case.write(CNT_MALFORMED, 0)
+
+    # The pairs run from 0 and a clear of the counter lands among them. The
+    # events of the clearing cycle are kept, so the count read afterwards
+    # tells how many pairs came at or after the clear. Bit 11 must then be
+    # set exactly when the pairs before the clear carried the count, that is
+    # when at most 2 * CLEAR_EXTRA events came after it. The pair that
+    # carries is the one in the clearing cycle when the count reads
+    # 2 * CLEAR_EXTRA + 2.
+    case.label("a clear of CNT_MALFORMED against the carrying pair")
+    pairs = CARRY_PAIRS + CLEAR_EXTRA
+    first, second = malformed_pair(case)
+    case.sync()
+    case.wait(CLEAR_PHASE)
+    case.beat(first, second)
+    case.repeat(pairs - 1)
+    case.wait(CLEAR_WAIT)
+    case.ahb(CNT_MALFORMED, 1, 0, nonblocking=True)
+    case.ahb_wait()
+    case.sync()
+    engine.counters["malformed"] = [0, 0xFFFF]
+    engine.err &= ~SATURATED_BIT
+    engine.err_unknown |= SATURATED_BIT
+    case.read(CNT_MALFORMED, keep=True, show=True)
+    case.read(ERR_STATUS, follows=2 * pairs - 0x10000, show=True)
+    case.write(CNT_MALFORMED, 0)
+    case.write(ERR_STATUS, ERR_ALL)
+    case.registers()
+    return case
+
+
 RUNS = {
     "workload": workload,
     "admission": admission,
@@ -1731,6 +1936,7 @@
     "bus_reset": bus_reset,
     "random": mixed,
     "result_overflow": result_overflow,
+    "counter_saturated": counter_saturated,
 }
 
 
--- a/model/engine.py
+++ b/model/engine.py
@@ -54,7 +54,7 @@
 MASK_HI = 0x4
 CTRL = 0x8
 GSTATUS = 0xC
-ID_VALUE = 0x43524502
+ID_VALUE = 0x43524503
 IRQ_ENABLE_RESET = 0x006
 
 # ERROR STATUS BITS
@@ -70,6 +70,7 @@
     "refused": 8,
     "credit_overflow": 9,
     "result_overflow": 10,
+    "counter_saturated": 11,
 }
 ERR_ALL = (1 << len(ERR_BITS)) - 1                 # the implemented bits of ERR_STATUS and IRQ_ENABLE
 
@@ -290,6 +291,11 @@
         if high is None:
             high = low
         entry = self.counters[name]
+        # An event that would carry the count past 0xFFFF is lost.
+        if entry[0] + low > 0xFFFF:
+            self.set_error("counter_saturated")
+        elif entry[1] + high > 0xFFFF:
+            self.maybe_error("counter_saturated")
         entry[0] = min(entry[0] + low, 0xFFFF)
         entry[1] = min(entry[1] + high, 0xFFFF)
 
--- a/model/test_engine.py
+++ b/model/test_engine.py
@@ -328,10 +328,9 @@
     def test_identifier_and_widths(self):
         self.assertEqual(ERR_BITS["result_overflow"], 10)
         self.assertEqual(self.engine.read(ID).value, ID_VALUE)
-        self.assertEqual(ID_VALUE, 0x43524502)
         self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
         self.engine.write(IRQ_ENABLE, FULL)
-        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x7FF)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value & self.BIT, self.BIT)
 
     def test_only_an_overflow_flit_sets_the_bit(self):
         alone(self.engine, Flit(1, 0, 0, 0), Flit(1, 1, 0, 0))
@@ -393,6 +392,98 @@
         self.engine.accesses_ended()
         self.engine.sync()
         self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
+
+
+class CounterSaturated(unittest.TestCase):
+    BIT = 1 << 11
+    MALFORMED = 0x03C
+
+    def setUp(self):
+        self.engine = Engine()
+
+    def malformed(self, count):
+        # Flits on words above the range, two to a beat.
+        flits = [Flit(0, 1, WORDS + 1, 0), Flit(0, 2, WORDS + 2, 0)]
+        self.engine.sync()
+        for _ in range(count // 2):
+            self.engine.beat(*flits)
+        if count % 2:
+            self.engine.beat(flits[0])
+        self.engine.sync()
+
+    def count(self):
+        return self.engine.read(self.MALFORMED).value
+
+    def bit(self):
+        return self.engine.read(ERR_STATUS).value & self.BIT
+
+    def test_identifier_and_widths(self):
+        self.assertEqual(ERR_BITS["counter_saturated"], 11)
+        self.assertEqual(ID_VALUE, 0x43524503)
+        self.assertEqual(self.engine.read(ID).value, ID_VALUE)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
+        self.engine.write(IRQ_ENABLE, FULL)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0xFFF)
+        self.engine.write(IRQ_ENABLE, self.BIT)
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, self.BIT)
+
+    def test_reaching_the_top_loses_nothing(self):
+        self.malformed(0xFFFF)
+        self.assertEqual((self.count(), self.bit()), (0xFFFF, 0))
+        self.malformed(1)
+        self.assertEqual((self.count(), self.bit()), (0xFFFF, self.BIT))
+
+    def test_a_pair_from_below_the_top_carries(self):
+        self.engine.counters["malformed"] = [0xFFFD, 0xFFFD]
+        self.malformed(2)
+        self.assertEqual((self.count(), self.bit()), (0xFFFF, 0))
+        self.engine.counters["malformed"] = [0xFFFE, 0xFFFE]
+        self.malformed(2)
+        self.assertEqual((self.count(), self.bit()), (0xFFFF, self.BIT))
+
+    def test_a_carry_within_a_range_leaves_the_bit_unknown(self):
+        self.engine.counters["corrected"] = [0xFFFE, 0xFFFF]
+        self.engine.count("corrected", 0, 1)
+        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
+        self.engine.count("corrected")
+        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
+        self.engine.count("corrected")
+        expect = self.engine.read(ERR_STATUS)
+        self.assertEqual((expect.value & self.BIT, expect.mask & self.BIT), (self.BIT, self.BIT))
+
+    def test_sticky_write_one_to_clear_and_interrupt(self):
+        self.engine.counters["malformed"] = [0xFFFF, 0xFFFF]
+        self.malformed(1)
+        self.engine.write(ERR_STATUS, 0x7FF)
+        self.assertEqual(self.bit(), self.BIT)
+        self.assertEqual(self.engine.irq_level(), 0)
+        self.engine.write(IRQ_ENABLE, self.BIT)
+        self.assertEqual(self.engine.irq_level(), 1)
+        self.engine.write(ERR_STATUS, self.BIT)
+        self.assertEqual((self.count(), self.bit(), self.engine.irq_level()), (0xFFFF, 0, 0))
+        self.malformed(1)
+        self.assertEqual((self.bit(), self.engine.irq_level()), (self.BIT, 1))
+        self.engine.write(self.MALFORMED, 0)
+        self.malformed(2)
+        self.assertEqual((self.count(), self.bit()), (2, self.BIT))
+
+    def test_core_reset_clears_the_bit_its_enable_and_the_counters(self):
+        self.engine.counters["malformed"] = [0xFFFF, 0xFFFF]
+        self.malformed(1)
+        self.engine.write(IRQ_ENABLE, self.BIT)
+        self.engine.core_reset(8)
+        self.assertEqual((self.count(), self.bit()), (0, 0))
+        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
+
+    def test_clear_in_traffic(self):
+        # a saturating event behind a clear still on its way may land on either side of it
+        self.engine.counters["malformed"] = [0xFFFF, 0xFFFF]
+        self.engine.sync()
+        self.engine.clear_in_traffic(self.BIT, ordered=False)
+        self.engine.beat(Flit(0, 1, WORDS + 1, 0))
+        self.engine.accesses_ended()
+        self.engine.sync()
+        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
 
 
 class Cases(unittest.TestCase):
