#!/usr/bin/env python3
# ============================================================
# test_model.py    Hand-checked cases of the reference model
# ============================================================

import contextlib
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import alehoof_model as model
from alehoof_model import Record, Settings


# ------------------------------------------------------------
# Stimulus helpers
# ------------------------------------------------------------

def beats(count, lo=0, hi=0, lo_valid=1, hi_valid=1):
    return [Record(lo_valid, lo & 0xFFFFFFFF, hi_valid, hi & 0xFFFFFFFF) for _ in range(count)]


def dc(value):
    return (value & 0xFF) * 0x01010101


def settings(taps=8, **values):
    base = Settings(taps=taps, coef_lo=[0] * 2 * taps, coef_hi=[0] * 2 * taps)
    for key, value in values.items():
        setattr(base, key, value)
    return base


def single_segment(records):
    # k = 4, P = 4: the pair at timestamp 8 is the first that may trigger
    records[0].sync = 1
    records[8].trigger = 1
    return records


def outputs_of(words):
    samples = []
    for word in words:
        assert word >> 30 in (model.DATA, model.LAST)
        samples += [model.signed(word, 12), model.signed(word >> 12, 12)]
    return samples


@contextlib.contextmanager
def patched(name, value):
    saved = getattr(model, name)
    setattr(model, name, value)
    try:
        yield
    finally:
        setattr(model, name, saved)


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

class ModelTest(unittest.TestCase):

    def test_impulse(self):
        coefs = [100, -200, 300, -400, 511, -512, 7, -7, 1, 2, 3, 4, 5, 6, 8, 9]
        records = beats(16)

        # Value 64 at sample 0 of timestamp 7, input sample 28 of the segment
        records[7] = Record(1, 0x40, 1, 0)
        words, segments, gaps, _ = model.run(settings(coef_lo=coefs), single_segment(records))

        # The sync in record 0 restarts the open slot, which counts as a gap
        self.assertEqual(gaps, 1)
        self.assertEqual(len(segments), 1)
        self.assertEqual(segments[0].descriptor, 0x0800F000)
        self.assertEqual(words[0], 0x00000008)
        self.assertEqual(words[1], 0x40040000)
        self.assertEqual(len(words), 2 + 56)
        self.assertEqual(words[-1], 0xC0000000)

        # Warm-up is word 0, so output 2 * (28 - 8) = 40 carries h[0] * 64 / 32
        expected = [0] * 112
        expected[40:56] = [2 * value for value in coefs]
        self.assertEqual(outputs_of(words[2:]), expected)
        self.assertEqual(words[2 + 20], 0x80E700C8)

    def test_impulse_taps_12(self):
        coefs = [10 * (i + 1) for i in range(24)]
        records = beats(16)
        records[7] = Record(1, 0x40, 1, 0)
        words, _, _, _ = model.run(settings(taps=12, coef_lo=coefs), single_segment(records))

        # Two warm-up words: output 2 * (28 - 16) = 24 carries h[0]
        self.assertEqual(len(words), 2 + 48)
        expected = [0] * 96
        expected[24:48] = [2 * value for value in coefs]
        self.assertEqual(outputs_of(words[2:]), expected)

    def test_rounding(self):
        coefs = [16, 15, -16, -17] + [0] * 12
        records = beats(16)
        records[7] = Record(1, 0x01, 1, 0)
        words, _, _, _ = model.run(settings(coef_lo=coefs), single_segment(records))

        # (16 + 16) >> 5 = 1, (15 + 16) >> 5 = 0, (-16 + 16) >> 5 = 0, (-17 + 16) >> 5 = -1
        self.assertEqual(outputs_of(words[2:])[40:44], [1, 0, 0, -1])

    def test_saturation(self):
        coefs = [511] * 16
        for value, word in ((127, 0x807FF7FF), (-128, 0x80800800)):
            records = single_segment(beats(16, lo=dc(value)))
            words, _, _, _ = model.run(settings(coef_lo=coefs), records)
            self.assertEqual(set(words[2:-1]), {word})

    def test_dc_nco_zero(self):
        # y_hi = 20000 and -10000, C[0] = 511: m = 19960 and -9981, out = 624 and -312
        coefs = [200, -100] + [0] * 14
        records = single_segment(beats(16, hi=dc(100)))
        words, _, _, _ = model.run(settings(coef_hi=coefs, lo_freq=0), records)
        self.assertEqual(set(words[2:-1]), {0x80EC8270})
        self.assertEqual(words[-1], 0xC0EC8270)

    def test_dc_nco_half(self):
        # F = 2^31: seed 0, C[0] = 511 on even outputs and C[128] = -511 on
        # odd ones, so m = 9980 and out = 312 on odd outputs
        coefs = [200, -100] + [0] * 14
        records = single_segment(beats(16, hi=dc(100)))
        words, _, _, _ = model.run(settings(coef_hi=coefs, lo_freq=1 << 31), records)
        self.assertEqual(set(words[2:-1]), {0x80138270})

    def test_cosine_table(self):
        table = model.cosine_table()
        self.assertEqual(table[0], 511)
        self.assertEqual(table[64], 0)
        self.assertEqual(table[128], -511)
        self.assertEqual(table[192], 0)
        self.assertEqual(table[36], 324)
        self.assertEqual(table[32], 361)

    def test_seed_and_trigger_beats(self):
        frequency = 0x01234567
        coefs = [100] + [0] * 15
        base = settings(coef_hi=coefs, lo_freq=frequency, start=1)

        # The first record is an odd beat without its partner, so timestamps
        # 2, 4, ... are pairs 1, 2, ... of slot 0.
        records = beats(40, hi=dc(10))
        records[3].trigger = 1
        records[9].trigger = 1
        records[10].trigger = 1
        records[26].trigger = 1
        words, segments, gaps, _ = model.run(base, records)

        self.assertEqual(gaps, 1)
        self.assertEqual(len(segments), 2)
        first, second = segments

        # Trigger at 4 is ignored (pair 2), both beats at 10 give T = 10
        self.assertEqual(first.timestamp, 10)
        self.assertEqual(first.first, 2)
        self.assertEqual(first.descriptor, 10 << 24 | 15 << 12 | 0)
        self.assertEqual(model.nco_seed(base, first), 0x2468ACE0)

        # Slot 1 starts at pair 18, trigger on the odd beat 27 of pair 26
        self.assertEqual(second.timestamp, 27)
        self.assertEqual(second.first, 18)
        self.assertEqual(second.descriptor, 27 << 24 | 15 << 12 | 16)
        self.assertEqual(model.nco_seed(base, second), 0xB60B6060)

        # Seed 0x2468ACE0 gives C[36] = 324: m = 1000 * 324 >> 9 = 632, out = 20
        self.assertEqual(words[0], 0x0000000A)
        self.assertEqual(words[2] & 0xFFF, 20)
        self.assertEqual(words[58], 0x0100001B)
        self.assertEqual(words[59], 0x41040000)

    def test_gap_restarts_slot(self):
        records = beats(40)
        records[0].sync = 1
        records[12] = Record(1, 0, 0, 0)
        records[14].trigger = 1
        records[20].trigger = 1
        records[22].trigger = 1
        words, segments, gaps, _ = model.run(settings(), records)

        # The gap at timestamp 12 restarts the fill, so pair 14 is pair 1
        # and pair 20 pair 4, both too early, and pair 22 (the fifth) triggers.
        self.assertEqual(gaps, 2)
        self.assertEqual(len(segments), 1)
        self.assertEqual(segments[0].timestamp, 22)
        self.assertEqual(segments[0].first, 14)
        self.assertEqual(segments[0].start, 0)

    def test_sync_restarts_slot(self):
        records = single_segment(beats(40))
        records[5].sync = 1
        records[13].trigger = 1
        _, segments, gaps, _ = model.run(settings(), records)

        # The sync at record 5 restarts the fill, so record 13 is timestamp 8
        self.assertEqual(gaps, 2)
        self.assertEqual(segments[0].timestamp, 8)

    def test_slot_order_and_start(self):
        records = beats(64)
        records[0].sync = 1
        records[12].trigger = 1
        records[40].trigger = 1
        words, segments, _, _ = model.run(settings(post=2), records)

        # S - P = 6: pair 6 triggers (t = 6), start pair (6 + 2) mod 8 = 0;
        # slot 1 opens at pair 8, trigger at pair 20 is its 13th pair (t = 4)
        self.assertEqual([segment.slot for segment in segments], [0, 1])
        self.assertEqual(segments[0].start, 0)
        self.assertEqual(segments[0].first, 0)
        self.assertEqual(segments[1].start, 16 + 2 * 6)
        self.assertEqual(segments[1].first, 40 - 12)
        self.assertEqual(len(words), 2 * 58)

        # With one pair skipped after the close, slot 1 opens at pair 9, so
        # pair 20 is its 12th (t = 3) and the start moves to pair 5
        with patched("PAIRS_SKIPPED_AFTER_CLOSE", 1):
            skipped_words, skipped, _, _ = model.run(settings(post=2), records)
        self.assertEqual(skipped[1].start, 16 + 2 * 5)
        self.assertEqual(skipped[1].first, 40 - 12)
        self.assertEqual(skipped_words, words)

    def test_memory_full(self):
        records = beats(4 * 2048 + 100)
        records[0].sync = 1
        for stamp in range(2100, len(records), 2100):
            records[stamp].trigger = 1
        _, segments, _, _ = model.run(settings(slot_log2=11, post=1), records)

        # Two slots of 1024 pairs, and no slot is freed
        self.assertEqual([segment.slot for segment in segments], [0, 1])
        self.assertEqual([segment.start for segment in segments], [54, 2100])

    def test_lost_trigger(self):
        # k = 11, P = 1: the triggers at 2100 and 4200 close both slots, on
        # the odd beats 2101 and 4201, and no slot is freed
        def memory_full(extra):
            records = beats(4400)
            records[0].sync = 1
            for index in (2100, 4200) + extra:
                records[index].trigger = 1
            return records

        cases = [
            ((), 0),
            ((2101,), 0),
            ((4201,), 0),
            ((4202,), 1),
            ((4203,), 1),
        ]
        for extra, lost in cases:
            with self.subTest(triggers=extra):
                _, segments, _, result = model.run(settings(slot_log2=11, post=1), memory_full(extra))
                self.assertEqual([segment.start for segment in segments], [54, 2100])
                self.assertEqual(result, lost)

        # A trigger on a beat without its valids counts too, and the dropped
        # beat is no gap
        records = memory_full((4210,))
        records[4210] = Record(0, 0, 0, 0, trigger=1)
        _, _, gaps, result = model.run(settings(slot_log2=11, post=1), records)
        self.assertEqual(result, 1)
        self.assertEqual(gaps, 1)

    def test_checks_bite(self):
        wrong_models = [
            ("ROUND_OFFSET", 15, self.test_rounding),
            ("COS_AMPLITUDE", 512, self.test_dc_nco_zero),
            ("MIX_SHIFT", 10, self.test_dc_nco_half),
        ]
        for name, value, check in wrong_models:
            with self.subTest(constant=name), patched(name, value):
                self.assertRaises(AssertionError, check)


if __name__ == "__main__":
    unittest.main()
