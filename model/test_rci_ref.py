import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import rci_ref as ref
from rci_ref import (HIT, MISS, BUSY, PRESENT, INSERTED, REFUSED, INVALIDATED, ABSENT, ERROR,
                     LOOKUP, INSERT, INVALIDATE, CTRL, STATUS, ADMIT_THRESH, HALVE_INTERVAL,
                     AGE_INTERVAL, INIT_HEAT, HOST_CMDS, ADMIT_DROPS, ADMIT_INSERTS,
                     PROMOTIONS, ERRORS, FILL_EN, ADMIT_EN, AGE_EN)


def rotate_left_by_text(value, amount):
    bits = format(value, "021b")
    return int(bits[amount:] + bits[:amount], 2)


class MixTest(unittest.TestCase):
    def test_inverse_on_random_keys(self):
        rng = random.Random(7)
        for _ in range(5000):
            key = rng.getrandbits(42)
            self.assertEqual(ref.unmix(ref.mix(key)), key)
            self.assertEqual(ref.mix(ref.unmix(key)), key)

    def test_round_function(self):
        for round_index, value in ((0, 0x000001), (1, 0x1FFFFF), (2, 0x0ABCDE), (3, 0x155555)):
            total = (value + ref.MIX_ADD[round_index]) % (1 << 21)
            expected = rotate_left_by_text(total, ref.MIX_ROTATE[round_index]) ^ (value >> 3)
            self.assertEqual(ref.mix_function(round_index, value), expected)

    def test_single_round_structure(self):
        key = (0x12345 << 21) | 0x0F0F0
        left, right = 0x12345, 0x0F0F0
        for round_index in range(4):
            left, right = right, left ^ ref.mix_function(round_index, right)
        self.assertEqual(ref.mix(key), (left << 21) | right)

    def test_fields(self):
        hashed = ref.join_hash(3, 0x1A5, 0x7ABCDEF1)
        self.assertEqual(ref.split_hash(hashed), (3, 0x1A5, 0x7ABCDEF1))
        self.assertEqual(hashed & 0x3, 3)
        self.assertEqual((hashed >> 2) & 0x1FF, 0x1A5)


class EngineTest(unittest.TestCase):
    def setUp(self):
        self.engine = ref.Engine()
        self.engine.end_sweep()
        self.next_tag = 0

    def key(self, bank, bucket, tag):
        return ref.split_key(ref.unmix(ref.join_hash(bank, bucket, tag)))

    def command(self, opcode, key, subblock=0):
        self.next_tag = (self.next_tag + 1) & 0xFF
        volume, extent = key
        data = ref.host_command(opcode, self.next_tag, volume, (extent << 8) | (subblock << 4))
        return ref.decode_host_response(self.engine.host(data))

    def write(self, end, key, write_id, first=0, count=1):
        volume, extent = key
        return self.engine.write(ref.write_event(end, write_id, volume,
                                                 (extent << 8) | (first << 4), count))

    def fill_of(self, promotion):
        fields = ref.decode_promotion(promotion)
        return fields["bank"], fields["entry"], fields["generation"]

    def complete(self, fill, error=False):
        return self.engine.complete(ref.completion_word(*fill, error=error))

    def cached(self, key, heat=0x20):
        self.engine.ahb_write(CTRL, self.engine.ctrl | FILL_EN)
        self.assertEqual(self.command(INSERT, key)["status"], INSERTED)
        fill = self.fill_of(self.engine.take_promotions()[-1])
        self.assertEqual(self.complete(fill), "filled")
        return fill


class LookupTest(EngineTest):
    def test_miss_on_empty_engine(self):
        response = self.command(LOOKUP, self.key(2, 17, 99), 3)
        self.assertEqual((response["status"], response["bank"], response["bucket"],
                          response["way"], response["heat"]), (MISS, 2, 17, 0, 0))

    def test_hit_increments_heat(self):
        key = self.key(1, 5, 1234)
        self.cached(key)
        response = self.command(LOOKUP, key, 9)
        self.assertEqual((response["status"], response["way"], response["heat"]), (HIT, 0, 0x20))
        self.assertEqual(self.engine.banks[1].ways[5][0].heat, 0x21)

    def test_heat_saturates(self):
        key = self.key(1, 5, 1234)
        self.engine.ahb_write(INIT_HEAT, 0xFE)
        self.cached(key)
        for _ in range(3):
            self.command(LOOKUP, key)
        self.assertEqual(self.engine.banks[1].ways[5][0].heat, 255)

    def test_busy_while_filling(self):
        key = self.key(0, 8, 55)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        response = self.command(LOOKUP, key)
        self.assertEqual((response["status"], response["heat"]), (BUSY, 0x20))

    def test_busy_while_writing_uncached(self):
        key = self.key(0, 8, 55)
        self.write(0, key, 3)
        response = self.command(LOOKUP, key)
        self.assertEqual((response["status"], response["way"], response["heat"]), (BUSY, 0, 0))

    def test_miss_on_cleared_subblock_keeps_way(self):
        key = self.key(3, 100, 77)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        self.command(INSERT, self.key(3, 100, 78))
        self.command(INSERT, self.key(3, 100, 79))
        fills = [self.fill_of(p) for p in self.engine.take_promotions()]
        self.complete(fills[2])
        self.write(0, self.key(3, 100, 79), 4, first=6, count=2)
        self.write(1, self.key(3, 100, 79), 4)
        self.assertEqual(self.command(LOOKUP, self.key(3, 100, 79), 7)["status"], MISS)
        self.assertEqual(self.command(LOOKUP, self.key(3, 100, 79), 7)["way"], 2)
        self.assertEqual(self.command(LOOKUP, self.key(3, 100, 79), 8)["status"], HIT)


class InsertTest(EngineTest):
    def test_refused_when_fills_disabled(self):
        self.assertEqual(self.command(INSERT, self.key(0, 1, 1))["status"], REFUSED)

    def test_inserted_and_promotion(self):
        key = self.key(2, 300, 0x1234567)
        self.engine.ahb_write(CTRL, FILL_EN)
        response = self.command(INSERT, key)
        self.assertEqual((response["status"], response["way"], response["heat"]),
                         (INSERTED, 0, 0x20))
        promotion = ref.decode_promotion(self.engine.take_promotions()[0])
        self.assertEqual((promotion["volume"], promotion["extent"]), key)
        self.assertEqual((promotion["bank"], promotion["bucket"], promotion["way"],
                          promotion["entry"], promotion["generation"]), (2, 300, 0, 0, 1))
        self.assertEqual(self.engine.ahb_read(PROMOTIONS), 1)

    def test_present_wins(self):
        key = self.key(2, 3, 4)
        self.cached(key)
        self.engine.ahb_write(CTRL, 0)
        self.assertEqual(self.command(INSERT, key)["status"], PRESENT)

    def test_refused_with_write_on_key(self):
        key = self.key(1, 2, 3)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.write(0, key, 9)
        self.assertEqual(self.command(INSERT, key)["status"], REFUSED)
        self.write(1, key, 9)
        self.assertEqual(self.command(INSERT, key)["status"], INSERTED)

    def test_refused_at_half_table(self):
        self.engine.ahb_write(CTRL, FILL_EN)
        for bucket in range(ref.IFW_DEPTH // 2):
            self.assertEqual(self.command(INSERT, self.key(3, bucket, 5))["status"], INSERTED)
        self.assertEqual(self.command(INSERT, self.key(3, 100, 5))["status"], REFUSED)
        self.assertEqual(self.command(INSERT, self.key(2, 100, 5))["status"], INSERTED)

    def test_refused_without_eligible_way(self):
        self.engine.ahb_write(CTRL, FILL_EN)
        for tag in range(1, 5):
            self.assertEqual(self.command(INSERT, self.key(0, 9, tag))["status"], INSERTED)
        self.assertEqual(self.command(INSERT, self.key(0, 9, 5))["status"], REFUSED)

    def test_refused_without_credit(self):
        self.engine.ahb_write(CTRL, FILL_EN)
        self.engine.set_prom_ready(False)
        for bank in range(ref.BANKS):
            for bucket in range(2):
                self.assertEqual(self.command(INSERT, self.key(bank, bucket, 1))["status"],
                                 INSERTED)
        self.assertEqual(self.command(INSERT, self.key(0, 50, 1))["status"], REFUSED)
        self.engine.set_prom_ready(True)
        self.assertEqual(len(self.engine.take_promotions()), ref.PROMOTION_CREDITS)

    def test_victim_lowest_heat_lower_way(self):
        self.engine.ahb_write(CTRL, FILL_EN)
        keys = [self.key(1, 40, tag) for tag in range(1, 6)]
        for key in keys[:4]:
            self.command(INSERT, key)
        for promotion in self.engine.take_promotions():
            self.complete(self.fill_of(promotion))
        for key, hits in zip(keys, (2, 1, 1, 3)):
            for _ in range(hits):
                self.command(LOOKUP, key)
        response = self.command(INSERT, keys[4])
        self.assertEqual((response["status"], response["way"]), (INSERTED, 1))
        self.assertEqual(self.command(LOOKUP, keys[1])["status"], MISS)

    def test_write_makes_way_ineligible(self):
        self.engine.ahb_write(CTRL, FILL_EN)
        keys = [self.key(1, 40, tag) for tag in range(1, 6)]
        for key in keys[:4]:
            self.command(INSERT, key)
        for promotion in self.engine.take_promotions():
            self.complete(self.fill_of(promotion))
        self.write(0, keys[0], 1)
        self.assertEqual(self.command(INSERT, keys[4])["way"], 1)


class InvalidateTest(EngineTest):
    def test_invalidated_keeps_heat(self):
        key = self.key(0, 7, 70)
        self.cached(key)
        self.command(LOOKUP, key)
        response = self.command(INVALIDATE, key)
        self.assertEqual((response["status"], response["heat"]), (INVALIDATED, 0x20))
        self.assertEqual(self.engine.banks[0].ways[7][0].heat, 0x21)
        self.assertEqual(self.command(INVALIDATE, key)["status"], ABSENT)

    def test_cancelled_fill_keeps_way(self):
        key = self.key(0, 7, 70)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        fill = self.fill_of(self.engine.take_promotions()[0])
        self.assertEqual(self.command(INVALIDATE, key)["status"], INVALIDATED)
        self.assertEqual(self.command(INSERT, self.key(0, 7, 71))["way"], 1)
        self.assertEqual(self.complete(fill), "invalidated")
        self.assertEqual(self.command(INSERT, self.key(0, 7, 72))["way"], 0)


class ErrorTest(EngineTest):
    def test_reserved_opcodes(self):
        for opcode in range(3, 8):
            response = self.command(opcode, self.key(1, 1, 1))
            self.assertEqual(response["status"], ERROR)
            self.assertEqual((response["bank"], response["bucket"], response["way"],
                              response["heat"]), (0, 0, 0, 0))
        self.assertEqual(self.engine.ahb_read(ERRORS), ref.BAD_OPCODE)
        self.assertEqual(self.engine.ahb_read(HOST_CMDS), 5)


class CompletionTest(EngineTest):
    def test_ok_less_stale(self):
        key = self.key(2, 20, 2)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        fill = self.fill_of(self.engine.take_promotions()[0])
        self.write(0, key, 1, first=14, count=4)
        self.write(1, key, 1)
        self.complete(fill)
        self.assertEqual(self.engine.banks[2].ways[20][0].bitmap, 0x3FFF)

    def test_error_invalidates(self):
        key = self.key(2, 20, 2)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        fill = self.fill_of(self.engine.take_promotions()[0])
        self.assertEqual(self.complete(fill, error=True), "invalidated")
        self.assertEqual(self.command(LOOKUP, key)["way"], 0)
        self.assertEqual(self.command(INVALIDATE, key)["status"], ABSENT)

    def test_all_stale_invalidates(self):
        key = self.key(2, 20, 2)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        fill = self.fill_of(self.engine.take_promotions()[0])
        self.write(0, key, 1, first=0, count=16)
        self.write(1, key, 1)
        self.assertEqual(self.complete(fill), "invalidated")
        self.assertFalse(self.engine.banks[2].ways[20][0].valid)

    def test_stray_completions(self):
        key = self.key(2, 20, 2)
        fill = self.cached(key)
        self.assertEqual(self.complete(fill), "stray")
        self.assertEqual(self.complete((2, 20, 0)), "stray")
        self.write(0, self.key(2, 21, 3), 8)
        self.assertEqual(self.complete((2, 0, fill[2] + 1)), "stray")
        self.assertEqual(self.engine.ahb_read(ERRORS), ref.STRAY_CPL)
        self.assertEqual(self.command(LOOKUP, self.key(2, 21, 3))["status"], BUSY)

    def test_generation_wraps(self):
        self.engine.ahb_write(CTRL, FILL_EN)
        generations = []
        for tag in range(1, 6):
            self.command(INSERT, self.key(1, 3, tag))
            fill = self.fill_of(self.engine.take_promotions()[0])
            generations.append(fill[2])
            self.complete(fill, error=True)
        self.assertEqual(generations, [1, 2, 3, 0, 1])

    def test_ignored_during_sweep(self):
        key = self.key(0, 1, 1)
        fill = self.cached(key)
        self.engine.reset()
        self.assertEqual(self.complete(fill), "ignored")
        self.assertEqual(self.engine.ahb_read(ERRORS), 0)


class WritePathTest(EngineTest):
    def test_untracked_when_full(self):
        keys = [self.key(3, bucket, 1) for bucket in range(ref.IFW_DEPTH + 2)]
        for write_id, key in enumerate(keys):
            outcome = self.write(0, key, write_id)
            self.assertEqual(outcome, "start" if write_id < ref.IFW_DEPTH else "untracked start")
        self.assertEqual(self.engine.ahb_read(STATUS), 0x81)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.assertEqual(self.command(INSERT, self.key(3, 400, 1))["status"], REFUSED)
        self.assertEqual(self.write(1, self.key(3, 400, 1), 200), "stray end")
        self.assertEqual(self.write(1, keys[-1], ref.IFW_DEPTH + 1), "untracked end")
        self.assertEqual(self.write(1, keys[-2], ref.IFW_DEPTH), "untracked end")
        self.assertEqual(self.engine.ahb_read(STATUS), 0x01)
        self.assertEqual(self.engine.ahb_read(ERRORS), ref.STRAY_END)

    def test_end_needs_same_key(self):
        self.write(0, self.key(0, 1, 1), 5)
        self.assertEqual(self.write(1, self.key(0, 1, 2), 5), "stray end")
        self.assertEqual(self.write(1, self.key(0, 1, 1), 5), "end")

    def test_count_clipped(self):
        self.assertEqual(ref.covered_mask(14, 4), 0xC000)
        self.assertEqual(ref.covered_mask(0, 16), 0xFFFF)
        self.assertEqual(ref.covered_mask(5, 1), 0x0020)


class AdmissionTest(EngineTest):
    def test_second_miss_admits(self):
        key = self.key(1, 9, 9)
        self.engine.ahb_write(CTRL, FILL_EN | ADMIT_EN)
        self.command(LOOKUP, key)
        self.assertEqual(self.engine.take_promotions(), [])
        self.command(LOOKUP, key)
        self.assertEqual(len(self.engine.take_promotions()), 1)
        self.assertEqual(self.engine.ahb_read(ADMIT_INSERTS), 1)
        self.assertEqual(self.command(LOOKUP, key)["status"], BUSY)

    def test_threshold_zero_admits_nothing(self):
        key = self.key(1, 9, 9)
        self.engine.ahb_write(CTRL, FILL_EN | ADMIT_EN)
        self.engine.ahb_write(ADMIT_THRESH, 0)
        for _ in range(20):
            self.command(LOOKUP, key)
        self.assertEqual(self.engine.ahb_read(ADMIT_INSERTS), 0)

    def test_halving_and_drops(self):
        self.engine.ahb_write(CTRL, FILL_EN | ADMIT_EN)
        self.engine.ahb_write(HALVE_INTERVAL, 2)
        key = self.key(0, 1, 1)
        self.command(LOOKUP, key)
        self.command(LOOKUP, self.key(0, 2, 1))
        self.assertTrue(self.engine.halving_left)
        for tag in range(10):
            self.command(LOOKUP, self.key(2, 20 + tag, 100 + tag))
        self.assertEqual(self.engine.ahb_read(ADMIT_DROPS), 2)
        self.engine.ahb_write(HALVE_INTERVAL, 0)
        self.engine.elapse(ref.SWEEP_CYCLES)
        self.assertFalse(self.engine.miss_queue)
        self.command(LOOKUP, key)
        self.assertEqual(self.engine.ahb_read(ADMIT_INSERTS), 0)
        self.command(LOOKUP, key)
        self.assertEqual(self.engine.ahb_read(ADMIT_INSERTS), 1)

    def test_not_offered_when_disabled(self):
        key = self.key(1, 9, 9)
        self.engine.ahb_write(CTRL, FILL_EN)
        for _ in range(3):
            self.command(LOOKUP, key)
        self.assertEqual(self.engine.candidates, 0)


class AgingTest(EngineTest):
    def test_halves_bucket_in_order(self):
        first = self.key(0, 0, 1)
        second = self.key(0, 1, 1)
        self.engine.ahb_write(INIT_HEAT, 0x81)
        self.cached(first)
        self.cached(second)
        self.engine.ahb_write(AGE_INTERVAL, 4)
        self.engine.ahb_write(CTRL, FILL_EN | AGE_EN)
        self.engine.elapse(4)
        self.assertEqual(self.engine.banks[0].ways[0][0].heat, 0x40)
        self.assertEqual(self.engine.banks[0].ways[1][0].heat, 0x81)


class RegisterTest(EngineTest):
    def test_reset_values(self):
        expected = {CTRL: 0, STATUS: 1, ADMIT_THRESH: 2, HALVE_INTERVAL: 0x1000,
                    AGE_INTERVAL: 0x400, INIT_HEAT: 0x20, HOST_CMDS: 0, ADMIT_DROPS: 0,
                    ADMIT_INSERTS: 0, PROMOTIONS: 0, ERRORS: 0}
        for address, value in expected.items():
            self.assertEqual(self.engine.ahb_read(address), value)

    def test_errors_and_reserved_bits(self):
        self.assertFalse(self.engine.ahb_write(0x018, 1))
        self.assertFalse(self.engine.ahb_write(0x001, 1))
        self.assertFalse(self.engine.ahb_write(CTRL, 1, size=1))
        self.assertIsNone(self.engine.ahb_read(0x034))
        self.assertTrue(self.engine.ahb_write(CTRL, 0xFFFFFFFF))
        self.assertEqual(self.engine.ahb_read(CTRL), 7)
        self.assertTrue(self.engine.ahb_write(HOST_CMDS, 5))
        self.assertEqual(self.engine.ahb_read(HOST_CMDS), 0)

    def test_status_during_sweep(self):
        self.engine.reset()
        self.assertEqual(self.engine.ahb_read(STATUS), 0)
        self.assertTrue(self.engine.ahb_write(CTRL, FILL_EN))
        self.engine.end_sweep()
        self.assertEqual(self.engine.ahb_read(STATUS), 1)
        self.assertEqual(self.engine.ahb_read(CTRL), FILL_EN)

    def test_reset_clears_table(self):
        key = self.key(0, 1, 1)
        self.engine.ahb_write(CTRL, FILL_EN)
        self.command(INSERT, key)
        self.write(0, self.key(0, 2, 2), 7)
        self.engine.reset()
        self.engine.end_sweep()
        self.assertEqual(self.write(1, self.key(0, 2, 2), 7), "stray end")
        self.assertEqual(self.command(INSERT, key)["status"], REFUSED)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        recorder = make_cases.build(ref.Readings())
        for name, lines in (("cases.hex", make_cases.hex_lines(recorder)),
                            ("cases.txt", make_cases.listing_lines(recorder))):
            with open(os.path.join(make_cases.CASE_DIRECTORY, name)) as handle:
                self.assertEqual(handle.read().splitlines(), lines, name)

    def test_cases_hold_under_every_reading(self):
        self.assertIsNone(make_cases.check_readings(make_cases.build(ref.Readings())))


if __name__ == "__main__":
    unittest.main()
