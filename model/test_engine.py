import subprocess
import sys
import unittest
from pathlib import Path

from engine import (
    CTRL, DRAINING, ERR_BITS, ERR_STATUS, FULL, GROUPS, GSTATUS, ID, ID_VALUE, INJECT, INT32, INT64, IRQ_ENABLE,
    MASK_HI, MASK_LO, WORDS, Ambiguous, Engine, Flit, element_width, group_address, join, lane_code, lane_word_fails,
    split,
)

TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)


def first_element(value, element_type=INT32):
    count = 512 // element_width(element_type)
    return join([value] + [0] * (count - 1), element_type)


def configure(engine, group, children, length, element_type=INT32):
    mask = sum(1 << child for child in children)
    engine.write(group_address(group, MASK_LO), mask & 0xFFFFFFFF)
    engine.write(group_address(group, MASK_HI), mask >> 32)
    return engine.write(group_address(group, CTRL), length | (element_type << 8) | (1 << 12))


def alone(engine, flit0=None, flit1=None):
    engine.sync()
    engine.beat(flit0, flit1)


class Overflow(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        configure(self.engine, 0, [0, 1, 2], 1)

    def test_pair_at_the_top_overflows(self):
        alone(self.engine, Flit(0, 0, 0, first_element(TOP)), Flit(0, 1, 0, first_element(1)))
        alone(self.engine, Flit(0, 2, 0, first_element(-1)))
        result = self.engine.outputs[-1]
        self.assertEqual(result["overflow"], 1)
        self.assertEqual(split(result["data"], INT32)[0], TOP)

    def test_same_values_one_by_one_do_not_overflow(self):
        alone(self.engine, Flit(0, 0, 0, first_element(TOP)))
        alone(self.engine, Flit(0, 2, 0, first_element(-1)))
        alone(self.engine, Flit(0, 1, 0, first_element(1)))
        result = self.engine.outputs[-1]
        self.assertEqual(result["overflow"], 0)
        self.assertEqual(split(result["data"], INT32)[0], TOP)

    def test_pre_add_carry_with_a_negative_partial(self):
        alone(self.engine, Flit(0, 0, 0, first_element(-10)))
        alone(self.engine, Flit(0, 1, 0, first_element(TOP)), Flit(0, 2, 0, first_element(1)))
        self.assertEqual(self.engine.outputs[-1]["overflow"], 0)

    def test_two_minimum_values_wrap_to_zero(self):
        configure(self.engine, 1, [0, 1], 1)
        alone(self.engine, Flit(1, 0, 0, first_element(BOTTOM)), Flit(1, 1, 0, first_element(BOTTOM)))
        result = self.engine.outputs[-1]
        self.assertEqual((result["overflow"], split(result["data"], INT32)[0]), (1, 0))

    def test_pairing_left_to_timing_is_refused(self):
        alone(self.engine, Flit(0, 0, 0, first_element(5)))
        with self.assertRaises(Ambiguous):
            self.engine.beat(Flit(0, 1, 0, first_element(TOP)), Flit(0, 2, 0, first_element(1)))

    def test_int64_carry_crosses_the_chunk(self):
        configure(self.engine, 2, [0, 1], 1, INT64)
        alone(self.engine, Flit(2, 0, 0, first_element(0xFFFFFFFF, INT64)), Flit(2, 1, 0, first_element(1, INT64)))
        self.assertEqual(split(self.engine.outputs[-1]["data"], INT64)[0], 1 << 32)


class Admission(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        configure(self.engine, 1, [0, 1, 2, 3], 4)

    def counters(self, *names):
        return tuple(self.engine.counters[name][0] for name in names)

    def test_checks_follow_the_interface_order(self):
        alone(self.engine, Flit(3, 9, WORDS - 1, 0))
        alone(self.engine, Flit(1, 9, 6, 0))
        alone(self.engine, Flit(1, 9, 3, 0))
        alone(self.engine, Flit(1, 0, 0, 0))
        alone(self.engine, Flit(1, 0, 0, 0))
        self.assertEqual(self.counters("closed", "length", "mask", "duplicate"), (1, 1, 1, 1))

    def test_same_child_on_both_streams_keeps_stream_zero(self):
        alone(self.engine, Flit(1, 3, 2, first_element(7)), Flit(1, 3, 2, first_element(100)))
        self.assertEqual(split(self.engine.slots[1 * WORDS + 2], INT32)[0], 7)
        self.assertEqual(self.counters("duplicate"), (1,))

    def test_malformed_flit_touches_nothing(self):
        alone(self.engine, Flit(GROUPS, 0, 0, first_element(3)), Flit(0, 0, WORDS, first_element(4)))
        self.assertEqual(self.counters("malformed", "updates"), (2, 0))
        self.assertEqual(self.engine.bitmaps[WORDS], 0)

    def test_update_count_allows_a_late_pair(self):
        alone(self.engine, Flit(1, 0, 0, 0), Flit(1, 0, 1, 0))
        self.engine.beat(Flit(1, 1, 1, 0))
        self.engine.sync()
        self.assertEqual(self.engine.counters["updates"], [2, 3])

    def test_one_child_on_both_streams_is_two_updates(self):
        alone(self.engine, Flit(1, 3, 2, first_element(7)), Flit(1, 3, 2, first_element(100)))
        self.engine.beat(None, Flit(1, 2, 3, 0))
        self.engine.beat(Flit(1, 2, 3, 0))
        self.engine.sync()
        self.assertEqual(self.engine.counters["updates"], [4, 4])

    def test_waiting_flit_is_older_than_a_later_copy(self):
        alone(self.engine, Flit(1, 1, 1, first_element(5)), Flit(1, 0, 0, first_element(11)))
        self.engine.beat(Flit(1, 0, 0, first_element(23)))
        self.engine.sync()
        self.assertEqual(split(self.engine.slots[1 * WORDS], INT32)[0], 11)
        self.assertEqual(self.counters("duplicate"), (1,))
        self.assertEqual(self.engine.counters["updates"], [3, 3])

    def test_two_values_of_one_child_in_one_beat_are_refused(self):
        alone(self.engine, Flit(1, 0, 1, 0))
        with self.assertRaises(Ambiguous):
            self.engine.beat(Flit(1, 1, 0, first_element(1)), Flit(1, 1, 0, first_element(2)))

    def test_one_child_taken_together_keeps_stream_zero(self):
        alone(self.engine, Flit(1, 0, 1, 0))
        self.engine.beat(Flit(1, 2, 0, first_element(3)))
        self.engine.beat(Flit(1, 1, 0, first_element(1)), Flit(1, 1, 0, first_element(2)), together=True)
        self.engine.sync()
        self.assertEqual(split(self.engine.slots[1 * WORDS], INT32)[0], 4)
        self.assertEqual(self.counters("duplicate"), (1,))


class Groups(unittest.TestCase):
    def test_stale_arrival_bit_after_reopen(self):
        engine = Engine()
        configure(engine, 3, [0, 1], 1)
        alone(engine, Flit(3, 0, 0, first_element(5)))
        engine.sync()
        self.assertEqual(engine.write(group_address(3, CTRL), 0), "okay")
        configure(engine, 3, [0, 2], 1)
        alone(engine, Flit(3, 0, 0, first_element(7)))
        alone(engine, Flit(3, 2, 0, first_element(10)))
        result = engine.outputs[-1]
        self.assertEqual((split(result["data"], INT32)[0], result["poison"]), (17, 0))

    def test_refused_open_sets_the_error_bit(self):
        engine = Engine()
        self.assertEqual(engine.write(group_address(2, CTRL), 4 | (1 << 12)), "error")
        self.assertEqual(engine.read(ERR_STATUS).value, 1 << ERR_BITS["refused"])
        configure(engine, 2, [0], 2)
        self.assertEqual(engine.write(group_address(2, MASK_LO), 3), "error")
        self.assertEqual(engine.read(group_address(2, GSTATUS)).value, 1)

    def test_held_credits_release_the_lower_group_first(self):
        engine = Engine(depth=2)
        for group in (1, 3, 7):
            configure(engine, group, [0], 2)
        engine.hold()
        for group in (1, 7, 3):
            engine.beat(Flit(group, 0, 0, 0))
            engine.beat(Flit(group, 0, 1, 0))
            engine.sync()
        self.assertEqual([entry["group"] for entry in engine.outputs], [1, 1])
        engine.release()
        self.assertEqual([entry["group"] for entry in engine.outputs[2:]], [3, 3, 7, 7])
        self.assertEqual(engine.outputs[4]["after"], 3)


class Reopening(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        configure(self.engine, 4, [0, 1], 2)
        self.engine.sync()
        for child in (0, 1):
            for word in (0, 1):
                self.engine.beat(Flit(4, child, word, first_element(1 + child)))
        self.reopened = self.engine.groups[4].reopened_at

    def test_retry_taken_before_the_last_flit_is_closed(self):
        self.assertEqual(self.reopened, 2)
        self.engine.beat(Flit(4, 1, 0, first_element(40)), after=1, before=2)
        self.engine.beat(Flit(4, 1, 0, first_element(50)), after=2)
        self.engine.beat(Flit(4, 0, 0, first_element(60)))
        self.engine.sync()
        self.assertEqual(self.engine.counters["closed"], [1, 1])
        self.engine.beat(Flit(4, 0, 1, 0))
        self.engine.beat(Flit(4, 1, 1, 0))
        self.engine.sync()
        self.assertEqual([split(entry["data"], INT32)[0] for entry in self.engine.outputs[2:]], [110, 0])

    def test_untimed_traffic_after_a_drain_is_refused(self):
        with self.assertRaises(Ambiguous):
            self.engine.beat(Flit(4, 1, 0, 0))

    def test_flit_offered_after_the_last_flit_is_admitted(self):
        self.engine.beat(Flit(4, 1, 0, first_element(50)), after=2, before=3)
        self.engine.sync()
        self.assertEqual(self.engine.counters["closed"], [0, 0])
        self.assertEqual(self.engine.bitmaps[4 * WORDS], 1 << 1)

    def test_traffic_outside_the_round_meets_the_drain(self):
        self.engine.beat(Flit(4, 7, 0, 0))
        self.engine.beat(None, Flit(4, 0, 3, 0))
        self.engine.sync()
        counters = self.engine.counters
        self.assertEqual((counters["mask"], counters["length"], counters["closed"]), ([0, 1], [0, 1], [0, 2]))
        self.assertEqual(self.engine.read(ERR_STATUS).mask & (1 << ERR_BITS["closed"]), 0)
        self.assertEqual(self.engine.bitmaps[4 * WORDS], 0)

    def test_traffic_of_the_round_still_meets_the_drain(self):
        self.engine.beat(Flit(4, 7, 0, 0))
        with self.assertRaises(Ambiguous):
            self.engine.beat(Flit(4, 0, 1, 0))

    def test_status_keeps_count_and_flags_while_draining(self):
        engine = Engine(depth=1)
        configure(engine, 2, [0, 1], 2)
        engine.sync()
        engine.hold()
        engine.beat(Flit(2, 0, 0, first_element(TOP)), Flit(2, 1, 0, first_element(1)))
        engine.beat(Flit(2, 0, 1, 0))
        engine.beat(Flit(2, 1, 1, 0))
        engine.sync()
        expect = engine.read(group_address(2, GSTATUS))
        self.assertEqual((expect.value, expect.mask), (DRAINING | (2 << 8) | (1 << 17), FULL))
        engine.release()
        engine.sync()
        self.assertEqual(engine.read(group_address(2, GSTATUS)).value, 1)


class Injection(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        configure(self.engine, 2, [0, 1], 4)

    def test_stored_word_found_at_the_drain(self):
        for word in range(4):
            alone(self.engine, Flit(2, 0, word, 0))
        for word in (0, 1, 3):
            alone(self.engine, Flit(2, 1, word, 0))
        self.engine.sync()
        self.engine.write(INJECT, 2 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 1, 2, 0))
        self.assertEqual([entry["poison"] for entry in self.engine.outputs], [0, 0, 1, 1])
        self.assertEqual(self.engine.counters["poison"], [1, 1])

    def test_persistent_mismatch_poisons_the_group(self):
        self.engine.write(INJECT, 1 | (1 << 3) | (1 << 4))
        alone(self.engine, Flit(2, 0, 0, 0), Flit(2, 1, 0, 0))
        for word in range(1, 4):
            self.engine.beat(Flit(2, 0, word, 0), Flit(2, 1, word, 0))
        self.engine.sync()
        self.assertEqual([entry["poison"] for entry in self.engine.outputs], [1, 1, 1, 1])
        self.assertEqual(self.engine.counters["uncorrectable"], [1, 1])
        self.assertEqual(self.engine.counters["corrected"], [1, 1])
        self.assertEqual(self.engine.irq_level(), 1)

    def test_persistent_mismatch_of_a_closed_flit_flags_no_round(self):
        engine = Engine()
        engine.write(group_address(5, MASK_LO), 0x6)
        engine.write(INJECT, 1 | (1 << 3) | (1 << 4))
        alone(engine, Flit(5, 40, 0, 0))
        with self.assertRaises(Ambiguous):
            engine.write(group_address(5, CTRL), 1 | (1 << 12))
        self.assertEqual(engine.write(group_address(5, CTRL), 1 | (1 << 12), settled=False), "okay")
        engine.beat(Flit(5, 1, 0, first_element(2)))
        engine.beat(Flit(5, 2, 0, first_element(3)))
        engine.sync()
        result = engine.outputs[-1]
        self.assertEqual((split(result["data"], INT32)[0], result["poison"]), (5, 0))
        self.assertEqual((engine.counters["closed"], engine.counters["uncorrectable"]), ([1, 1], [1, 1]))

    def test_retry_dropped_as_closed_leaves_the_next_round_clean(self):
        engine = Engine(depth=1)
        configure(engine, 3, [1, 2], 2)
        engine.sync()
        engine.hold()
        for child in (1, 2):
            for word in (0, 1):
                engine.beat(Flit(3, child, word, 0))
        engine.sync()
        engine.write(INJECT, 1 | (1 << 3) | (1 << 4))
        engine.release()
        engine.beat(Flit(3, 1, 0, 0), after=1, before=2)
        engine.sync()
        self.assertEqual(engine.read(group_address(3, GSTATUS)).value, 1)
        for child in (1, 2):
            for word in (0, 1):
                engine.beat(Flit(3, child, word, 0))
        engine.sync()
        self.assertEqual([entry["poison"] for entry in engine.outputs], [0, 0, 0, 0])
        self.assertEqual(engine.counters["uncorrectable"], [1, 1])

    def test_bad_stored_word_under_a_closed_update_flags_no_round(self):
        self.engine.write(INJECT, 0 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 0, 0, 0))
        self.engine.sync()
        stale = Flit(2, 1, 0, 0).accepted(self.engine.groups[2].epoch ^ 1, True)
        self.engine.issue([stale], forced=True)
        self.assertEqual((self.engine.counters["poison"], self.engine.counters["closed"]), ([1, 1], [1, 1]))
        self.assertFalse(self.engine.groups[2].poison)

    def test_word_found_bad_stays_bad_until_a_first_update(self):
        self.engine.write(INJECT, 3 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 0, 1, 0))
        alone(self.engine, Flit(2, 1, 1, 0))
        slot = 2 * WORDS + 1
        self.assertEqual(self.engine.corrupt[slot], 1 << 3)
        for word in (0, 2, 3):
            alone(self.engine, Flit(2, 0, word, 0), Flit(2, 1, word, 0))
        self.assertEqual([entry["poison"] for entry in self.engine.outputs], [1, 1, 1, 1])
        self.assertEqual(self.engine.counters["poison"], [2, 2])
        alone(self.engine, Flit(2, 1, 1, 0))
        self.assertEqual(self.engine.corrupt[slot], 0)
        for word in range(4):
            alone(self.engine, Flit(2, 0, word, 0))
            if word != 1:
                alone(self.engine, Flit(2, 1, word, 0))
        self.assertEqual([entry["poison"] for entry in self.engine.outputs[4:]], [0, 0, 0, 0])
        self.assertEqual(self.engine.counters["poison"], [2, 2])

    def held_group_with_a_bad_last_word(self):
        # One credit: word 0 drains and word 1 waits, injected in lane 2.
        engine = Engine(depth=1)
        configure(engine, 3, [1, 2], 2)
        engine.sync()
        engine.hold()
        engine.beat(Flit(3, 1, 0, 0))
        engine.beat(Flit(3, 2, 0, 0))
        engine.beat(Flit(3, 1, 1, first_element(5)))
        engine.sync()
        engine.write(INJECT, 2 | (1 << 2) | (1 << 4))
        alone(engine, Flit(3, 2, 1, first_element(7)))
        engine.sync()
        self.assertEqual(len(engine.outputs), 1)
        return engine

    def test_retry_dropped_as_closed_keeps_the_word_bad(self):
        engine = self.held_group_with_a_bad_last_word()
        alone(engine, Flit(3, 1, 1, first_element(40)))
        engine.sync()
        expect = engine.read(group_address(3, GSTATUS))
        self.assertEqual((expect.value, expect.mask), (DRAINING | (2 << 8), FULL))
        self.assertEqual((engine.counters["closed"], engine.counters["poison"]), ([1, 1], [1, 1]))
        engine.release()
        engine.sync()
        self.assertEqual([entry["poison"] for entry in engine.outputs], [0, 1])
        self.assertEqual(split(engine.outputs[1]["data"], INT32)[0], 12)
        self.assertEqual(engine.counters["poison"], [2, 2])

    def test_retry_forwarded_from_a_failed_check_fails_too(self):
        engine = self.held_group_with_a_bad_last_word()
        engine.beat(Flit(3, 1, 1, first_element(40)))
        engine.beat(Flit(3, 1, 1, first_element(50)))
        engine.sync()
        self.assertEqual((engine.counters["closed"], engine.counters["poison"]), ([2, 2], [2, 2]))
        engine.release()
        engine.sync()
        self.assertEqual([entry["poison"] for entry in engine.outputs], [0, 1])
        self.assertEqual(engine.counters["poison"], [3, 3])

    def test_injection_into_a_lane_found_bad_is_not_left_to_timing(self):
        self.engine.write(INJECT, 1 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 0, 0, 0))
        self.engine.sync()
        self.engine.write(INJECT, 1 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 1, 0, 0))
        self.engine.beat(Flit(2, 0, 0, 0))
        self.assertEqual(self.engine.counters["poison"], [2, 2])
        self.assertEqual(self.engine.counters["duplicate"], [1, 1])
        self.assertTrue(self.engine.groups[2].poison)

    def test_injection_into_another_lane_is_caught_in_flight(self):
        self.engine.write(INJECT, 1 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 0, 0, 0))
        self.engine.sync()
        self.engine.write(INJECT, 0 | (1 << 2) | (1 << 4))
        alone(self.engine, Flit(2, 1, 0, 0))
        self.assertEqual(self.engine.corrupt[2 * WORDS], 0x3)
        self.engine.beat(Flit(2, 0, 0, 0))
        self.assertEqual(self.engine.counters["poison"], [3, 3])
        self.assertEqual(self.engine.corrupt[2 * WORDS], 0x3)

    def test_stored_injection_is_found_by_the_next_beat(self):
        alone(self.engine, Flit(2, 0, 0, 0))
        self.engine.sync()
        self.engine.write(INJECT, 1 | (1 << 2) | (1 << 4))
        self.engine.beat(Flit(2, 0, 1, 0))
        self.engine.beat(Flit(2, 1, 1, 0))
        self.assertEqual(self.engine.counters["poison"], [1, 1])
        self.assertTrue(self.engine.groups[2].poison)


class StoredFaults(unittest.TestCase):
    WORD = 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210

    def setUp(self):
        self.engine = Engine()
        configure(self.engine, 2, [0, 1], 4)

    def test_every_single_flip_fails_the_check(self):
        code = lane_code(self.WORD)
        self.assertFalse(lane_word_fails(self.WORD, code))
        for bit in range(128):
            self.assertTrue(lane_word_fails(self.WORD ^ (1 << bit), code), f"data bit {bit}")
        for bit in range(32):
            self.assertTrue(lane_word_fails(self.WORD, code ^ (1 << bit)), f"code bit {bit}")

    def test_even_flips_in_a_chunk_fail_on_the_residues_alone(self):
        code = lane_code(self.WORD)
        for bits in ((52, 53), (40, 41), (33, 34)):
            data = self.WORD ^ (1 << bits[0]) ^ (1 << bits[1])
            self.assertEqual(lane_code(data) & 0xC0C0C0C0, code & 0xC0C0C0C0)
            self.assertTrue(lane_word_fails(data, code))
        for bits in ((8, 9), (10, 13)):
            self.assertTrue(lane_word_fails(self.WORD, code ^ (1 << bits[0]) ^ (1 << bits[1])))

    def test_flips_that_keep_the_residues_are_refused(self):
        alone(self.engine, Flit(2, 0, 0, 0))
        self.engine.sync()
        slot = 2 * WORDS
        self.engine.slots[slot] = 1 << 4
        with self.assertRaises(ValueError):
            self.engine.flip_stored(slot, 0, data_bits=[0, 4])

    def test_flipped_data_bit_poisons_and_stays_in_the_sum(self):
        alone(self.engine, Flit(2, 0, 1, first_element(100)))
        self.engine.sync()
        self.engine.flip_stored(2 * WORDS + 1, 0, data_bits=[3])
        for word in (0, 2, 3):
            alone(self.engine, Flit(2, 0, word, 0))
        for word in range(4):
            alone(self.engine, Flit(2, 1, word, first_element(1)))
        result = [entry for entry in self.engine.outputs if entry["word"] == 1][0]
        self.assertEqual(split(result["data"], INT32)[0], (100 ^ 8) + 1)
        self.assertEqual([entry["poison"] for entry in self.engine.outputs], [1, 1, 1, 1])
        self.assertEqual(self.engine.counters["poison"], [2, 2])
        self.assertEqual(self.engine.irq_level(), 1)

    def test_flip_of_a_word_written_since_the_sync_is_refused(self):
        alone(self.engine, Flit(2, 0, 0, 0))
        with self.assertRaises(Ambiguous):
            self.engine.flip_stored(2 * WORDS, 1, code_bits=[7])

    def test_bad_retain_entry_is_uncorrectable_without_poison(self):
        self.engine.sync()
        self.engine.write(INJECT, 1 | (1 << 4))
        self.engine.flip_retain()
        alone(self.engine, Flit(2, 0, 0, 0))
        for word in range(4):
            self.engine.beat(Flit(2, 1, word, 0))
            if word:
                self.engine.beat(Flit(2, 0, word, 0))
        self.engine.sync()
        self.assertEqual([entry["poison"] for entry in self.engine.outputs], [0, 0, 0, 0])
        self.assertEqual(self.engine.counters["corrected"], [1, 1])
        self.assertEqual(self.engine.counters["uncorrectable"], [1, 1])
        self.assertEqual(self.engine.irq_level(), 1)


class ResultOverflow(unittest.TestCase):
    BIT = 1 << 10

    def setUp(self):
        self.engine = Engine()
        configure(self.engine, 0, [0, 1, 2], 1)
        configure(self.engine, 1, [0, 1], 2)

    def overflow(self):
        alone(self.engine, Flit(0, 0, 0, first_element(TOP)), Flit(0, 1, 0, first_element(1)))
        alone(self.engine, Flit(0, 2, 0, first_element(0)))
        self.engine.sync()

    def test_identifier_and_widths(self):
        self.assertEqual(ERR_BITS["result_overflow"], 10)
        self.assertEqual(self.engine.read(ID).value, ID_VALUE)
        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
        self.engine.write(IRQ_ENABLE, FULL)
        self.assertEqual(self.engine.read(IRQ_ENABLE).value & self.BIT, self.BIT)

    def test_only_an_overflow_flit_sets_the_bit(self):
        alone(self.engine, Flit(1, 0, 0, 0), Flit(1, 1, 0, 0))
        alone(self.engine, Flit(1, 0, 1, 0), Flit(1, 1, 1, 0))
        self.engine.sync()
        self.assertEqual(self.engine.read(ERR_STATUS).value, 0)
        self.overflow()
        self.assertEqual(self.engine.outputs[-1]["overflow"], 1)
        self.assertEqual(self.engine.read(ERR_STATUS).value, self.BIT)

    def test_sticky_write_one_to_clear_and_interrupt(self):
        self.overflow()
        self.engine.write(ERR_STATUS, 0x3FF)
        self.assertEqual(self.engine.read(ERR_STATUS).value, self.BIT)
        self.assertEqual(self.engine.irq_level(), 0)
        self.engine.write(IRQ_ENABLE, self.BIT)
        self.assertEqual(self.engine.irq_level(), 1)
        self.engine.write(ERR_STATUS, self.BIT)
        self.assertEqual(self.engine.read(ERR_STATUS).value, 0)
        self.assertEqual(self.engine.irq_level(), 0)

    def test_core_reset_clears_the_bit_and_its_enable(self):
        self.overflow()
        self.engine.write(IRQ_ENABLE, self.BIT)
        self.engine.core_reset(8)
        self.assertEqual(self.engine.read(ERR_STATUS).value, 0)
        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)

    def test_clear_in_traffic(self):
        # Group 1's first word overflows in a forced beat, and its second word
        # completes it in traffic.
        def start():
            alone(self.engine, Flit(1, 0, 0, first_element(TOP)), Flit(1, 1, 0, first_element(1)))

        def finish():
            self.engine.beat(Flit(1, 0, 1, 0), Flit(1, 1, 1, 0))

        # the drain may land on either side of a clear that follows it in traffic
        start()
        finish()
        self.engine.clear_in_traffic(self.BIT, ordered=True)
        self.assertEqual(self.engine.read_in_traffic(ERR_STATUS).mask & self.BIT, 0)
        self.engine.sync()
        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
        # one queued after a blocking clear comes after it
        self.engine.write(ERR_STATUS, self.BIT)
        start()
        self.engine.clear_in_traffic(self.BIT, ordered=True)
        self.assertEqual(self.engine.read_in_traffic(ERR_STATUS).mask & self.BIT, self.BIT)
        finish()
        self.engine.sync()
        expect = self.engine.read(ERR_STATUS)
        self.assertEqual((expect.value & self.BIT, expect.mask & self.BIT), (self.BIT, self.BIT))
        # and one behind a clear still on its way may not
        self.engine.write(ERR_STATUS, self.BIT)
        start()
        self.engine.clear_in_traffic(self.BIT, ordered=False)
        finish()
        self.engine.accesses_ended()
        self.engine.sync()
        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)


class CounterSaturated(unittest.TestCase):
    BIT = 1 << 11
    MALFORMED = 0x03C

    def setUp(self):
        self.engine = Engine()

    def malformed(self, count):
        # Flits on words above the range, two to a beat.
        flits = [Flit(0, 1, WORDS + 1, 0), Flit(0, 2, WORDS + 2, 0)]
        self.engine.sync()
        for _ in range(count // 2):
            self.engine.beat(*flits)
        if count % 2:
            self.engine.beat(flits[0])
        self.engine.sync()

    def count(self):
        return self.engine.read(self.MALFORMED).value

    def bit(self):
        return self.engine.read(ERR_STATUS).value & self.BIT

    def test_identifier_and_widths(self):
        self.assertEqual(ERR_BITS["counter_saturated"], 11)
        self.assertEqual(ID_VALUE, 0x43524505)
        self.assertEqual(self.engine.read(ID).value, ID_VALUE)
        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)
        self.engine.write(IRQ_ENABLE, FULL)
        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0xFFF)
        self.engine.write(IRQ_ENABLE, self.BIT)
        self.assertEqual(self.engine.read(IRQ_ENABLE).value, self.BIT)

    def test_reaching_the_top_loses_nothing(self):
        self.malformed(0xFFFF)
        self.assertEqual((self.count(), self.bit()), (0xFFFF, 0))
        self.malformed(1)
        self.assertEqual((self.count(), self.bit()), (0xFFFF, self.BIT))

    def test_a_pair_from_below_the_top_carries(self):
        self.engine.counters["malformed"] = [0xFFFD, 0xFFFD]
        self.malformed(2)
        self.assertEqual((self.count(), self.bit()), (0xFFFF, 0))
        self.engine.counters["malformed"] = [0xFFFE, 0xFFFE]
        self.malformed(2)
        self.assertEqual((self.count(), self.bit()), (0xFFFF, self.BIT))

    def test_a_carry_within_a_range_leaves_the_bit_unknown(self):
        self.engine.counters["corrected"] = [0xFFFE, 0xFFFF]
        self.engine.count("corrected", 0, 1)
        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
        self.engine.count("corrected")
        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)
        self.engine.count("corrected")
        expect = self.engine.read(ERR_STATUS)
        self.assertEqual((expect.value & self.BIT, expect.mask & self.BIT), (self.BIT, self.BIT))

    def test_sticky_write_one_to_clear_and_interrupt(self):
        self.engine.counters["malformed"] = [0xFFFF, 0xFFFF]
        self.malformed(1)
        self.engine.write(ERR_STATUS, 0x7FF)
        self.assertEqual(self.bit(), self.BIT)
        self.assertEqual(self.engine.irq_level(), 0)
        self.engine.write(IRQ_ENABLE, self.BIT)
        self.assertEqual(self.engine.irq_level(), 1)
        self.engine.write(ERR_STATUS, self.BIT)
        self.assertEqual((self.count(), self.bit(), self.engine.irq_level()), (0xFFFF, 0, 0))
        self.malformed(1)
        self.assertEqual((self.bit(), self.engine.irq_level()), (self.BIT, 1))
        self.engine.write(self.MALFORMED, 0)
        self.malformed(2)
        self.assertEqual((self.count(), self.bit()), (2, self.BIT))

    def test_core_reset_clears_the_bit_its_enable_and_the_counters(self):
        self.engine.counters["malformed"] = [0xFFFF, 0xFFFF]
        self.malformed(1)
        self.engine.write(IRQ_ENABLE, self.BIT)
        self.engine.core_reset(8)
        self.assertEqual((self.count(), self.bit()), (0, 0))
        self.assertEqual(self.engine.read(IRQ_ENABLE).value, 0x006)

    def test_clear_in_traffic(self):
        # a saturating event behind a clear still on its way may land on either side of it
        self.engine.counters["malformed"] = [0xFFFF, 0xFFFF]
        self.engine.sync()
        self.engine.clear_in_traffic(self.BIT, ordered=False)
        self.engine.beat(Flit(0, 1, WORDS + 1, 0))
        self.engine.accesses_ended()
        self.engine.sync()
        self.assertEqual(self.engine.read(ERR_STATUS).mask & self.BIT, 0)


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        script = Path(__file__).resolve().parent / "cases.py"
        done = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
        self.assertEqual(done.returncode, 0, done.stdout + done.stderr)


if __name__ == "__main__":
    unittest.main()
