# =============================================================================
# test_model.py: unit tests of the reference model's arithmetic
# =============================================================================

import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import p0f_model as model  # noqa: E402


def plane(strips):
    amplitudes = [0] * model.STRIPS
    for strip, amplitude in strips.items():
        amplitudes[strip] = amplitude
    return amplitudes


def peaks_of(bitmap):
    return [strip for strip in range(model.STRIPS) if bitmap >> strip & 1]


class SquareRoot(unittest.TestCase):

    def test_floor_at_squares(self):
        for root in (0, 1, 2, 255, 256, 4095, 65534, 65535):
            square = root * root
            self.assertEqual(math.isqrt(square), root)
            if square:
                self.assertEqual(math.isqrt(square - 1), root - 1)
            self.assertEqual(math.isqrt(square + 2 * root), root)

    def test_largest_operand(self):
        self.assertEqual(math.isqrt((1 << 32) - 1), 65535)


class PairArithmetic(unittest.TestCase):

    def test_truncation_steps(self):
        first = model.Record(x=1000, y=-200, energy=3000)
        second = model.Record(x=-500, y=300, energy=700)
        r2 = 1500 ** 2 + 500 ** 2
        q = (r2 >> 9) * ((3000 * 700) >> 8)
        self.assertEqual(model.pair_mass(first, second), math.isqrt(q >> 16))

    def test_each_shift_drops_low_bits(self):
        origin = model.Record(x=0, y=0, energy=0xFFFF)
        below = model.Record(x=22, y=0, energy=0xFFFF)
        above = model.Record(x=21, y=10, energy=0xFFFF)
        self.assertEqual(model.pair_mass(origin, below), 0)
        self.assertEqual(model.pair_mass(origin, above), 15)
        faint = model.Record(x=0, y=0, energy=17)
        dim = model.Record(x=1000, y=0, energy=15)
        self.assertEqual(17 * 15 >> 8, 0)
        self.assertEqual(model.pair_mass(faint, dim), 0)

    def test_extreme_angles(self):
        low = model.Record(x=-32768, y=-32768, energy=0xFFFF)
        high = model.Record(x=32767, y=32767, energy=0xFFFF)
        r2t = (2 * 65535 ** 2) >> 9
        eet = (0xFFFF ** 2) >> 8
        expected = math.isqrt((r2t * eet) >> 16)
        self.assertEqual(model.pair_mass(low, high), expected)
        self.assertEqual(model.pair_mass(high, low), expected)
        self.assertEqual(expected, 65534)

    def test_symmetric_and_zero(self):
        record = model.Record(x=123, y=-45, energy=999)
        self.assertEqual(model.pair_mass(record, record), 0)

    def test_distance(self):
        self.assertEqual(model.distance(10, 0xFFFF), 0xFFFF - 10)
        self.assertEqual(model.distance(0xFFFF, 0), 0xFFFF)


class PeakRule(unittest.TestCase):

    def test_threshold_met_exactly(self):
        amplitudes = plane({40: 200, 60: 199})
        self.assertEqual(peaks_of(model.peak_map(amplitudes, 200)), [40])

    def test_plateau_takes_lowest_strip(self):
        amplitudes = plane({10: 500, 11: 500, 12: 500, 31: 700, 32: 700})
        self.assertEqual(peaks_of(model.peak_map(amplitudes, 1)), [10, 31])

    def test_equal_right_neighbour_is_peak(self):
        amplitudes = plane({20: 100, 21: 300, 22: 300, 23: 50})
        self.assertEqual(peaks_of(model.peak_map(amplitudes, 1)), [21])

    def test_equal_left_neighbour_is_not_peak(self):
        amplitudes = plane({20: 300, 21: 300, 22: 100})
        self.assertEqual(peaks_of(model.peak_map(amplitudes, 1)), [20])

    def test_edges(self):
        amplitudes = plane({0: 5, 1: 5, 254: 3, 255: 3})
        self.assertEqual(peaks_of(model.peak_map(amplitudes, 1)), [0, 254])
        amplitudes = plane({0: 5, 1: 2, 254: 3, 255: 4})
        self.assertEqual(peaks_of(model.peak_map(amplitudes, 1)), [0, 255])

    def test_zero_threshold_needs_rise(self):
        self.assertEqual(model.peak_map([0] * 256, 0), 0)


class WindowSearch(unittest.TestCase):

    def test_equal_distance_takes_lower_strip(self):
        peaks = 1 << 100 | 1 << 110
        self.assertEqual(model.window_search(peaks, 105, 15), 100)
        self.assertEqual(model.window_search(peaks, 106, 15), 110)

    def test_window_edge_is_inclusive(self):
        peaks = 1 << 120 | 1 << 150
        self.assertEqual(model.window_search(peaks, 135, 15), 120)
        self.assertIsNone(model.window_search(peaks, 135, 14))

    def test_strip_zero(self):
        self.assertEqual(model.window_search(1 << 0, 0, 0), 0)
        self.assertEqual(model.window_search(1 << 0, 15, 15), 0)
        self.assertIsNone(model.window_search(1 << 0, 16, 15))
        self.assertEqual(model.window_search(1 << 0 | 1 << 2, 1, 1), 0)

    def test_strip_255(self):
        self.assertEqual(model.window_search(1 << 255, 255, 0), 255)
        self.assertEqual(model.window_search(1 << 255, 240, 15), 255)
        self.assertIsNone(model.window_search(1 << 255, 239, 15))
        self.assertEqual(model.window_search(1 << 254 | 1 << 255, 255, 15), 255)

    def test_half_width_zero(self):
        self.assertIsNone(model.window_search(1 << 51, 50, 0))


class Calibration(unittest.TestCase):

    def test_unit_gain(self):
        self.assertEqual(model.calibrate(1000, 4096 << 16 | 100), 900)

    def test_pedestal_above_energy(self):
        self.assertEqual(model.calibrate(100, 0xFFFF << 16 | 101), 0)
        self.assertEqual(model.calibrate(100, 0xFFFF << 16 | 100), 0)

    def test_saturation(self):
        self.assertEqual(model.calibrate(0xFFFF, 0xFFFF << 16), 0xFFFF)
        self.assertEqual(model.calibrate(16384, 16384 << 16), 0xFFFF)
        self.assertEqual(model.calibrate(16383, 16384 << 16), 0xFFFC)

    def test_truncation(self):
        self.assertEqual(model.calibrate(3, 0x0FFF << 16), 2)

    def test_gain_bank(self):
        memories = model.Memories()
        memories.gain_lo[7] = 0x1111
        memories.gain_hi[7] = 0x2222
        self.assertEqual(memories.gain_word(7), 0x1111)
        self.assertEqual(memories.gain_word(256 + 7), 0x2222)


class BestFour(unittest.TestCase):

    def test_tie_takes_lower_pair_number(self):
        records = [model.Record(x=0, y=0, energy=1000)] * 6
        entries = model.best_four(records, 0)
        self.assertEqual([(i, j) for _, i, j, _ in entries], [(0, 1), (0, 2), (0, 3), (0, 4)])

    def test_equal_distance_either_side(self):
        origin = model.Record(x=0, y=0, energy=4000)
        across = model.Record(x=3000, y=0, energy=4000)
        up = model.Record(x=0, y=5000, energy=4000)
        masses = {(i, j): m for _, i, j, m in model.pair_list([origin, up, across], 0)}
        self.assertEqual((masses[(0, 1)], masses[(0, 2)]), (215, 129))

        # Pair (0, 1) lies above the reference and (0, 2) below it, at 43 each
        entries = model.best_four([origin, up, across], 172)
        self.assertEqual([(d, i, j) for d, i, j, _ in entries[:2]], [(43, 0, 1), (43, 0, 2)])

    def test_merge_matches_global_order(self):
        generator = random.Random(5)
        for _ in range(50):
            count = generator.randint(0, model.NUM_PHOTONS)
            records = [model.Record(x=generator.choice([-100, 0, 100, 5000]),
                                    y=generator.choice([0, 700]),
                                    energy=generator.choice([0, 500, 60000]))
                       for _ in range(count)]
            reference = generator.randint(0, 3000)
            self.assertEqual(model.merged_tiles(records, reference), model.best_four(records, reference))

    def test_pair_numbers(self):
        photons = model.NUM_PHOTONS
        self.assertEqual(model.pair_number(0, 1), 0)
        self.assertEqual(model.pair_number(1, 2), photons - 1)
        self.assertEqual(model.pair_number(photons - 2, photons - 1), photons * (photons - 1) // 2 - 1)


class Events(unittest.TestCase):

    def setUp(self):
        self.memories = model.Memories()
        for strip in range(256):
            self.memories.geom_x[strip] = (strip * 100 - 12800) & 0xFFFF
            self.memories.geom_y[strip] = 0xABCD0000 | (strip * 50) & 0xFFFF
        self.memories.gain_lo = [4096 << 16] * 256
        self.memories.gain_hi = [8192 << 16] * 256
        self.config = model.Config(threshold_x=100, threshold_y=100, window_x=2, window_y=2, mass_ref=0)

    def beats(self, strips, last_at=15):
        amplitudes = plane(strips)
        words = [model.beat_word(amplitudes[16 * b:16 * b + 16]) for b in range(16)]
        return [(words[b], b == last_at) for b in range(16)]

    def test_records_and_flags(self):
        block = model.P0fModel()
        clusters = [
            model.Cluster(channel=3, energy=500, x=41, y=60, event=0).word(),
            model.Cluster(channel=300, energy=500, x=41, y=90, event=0).word(),
            model.Cluster(channel=3, energy=500, x=40, y=60, event=7, last=True).word(),
        ]
        words = block.run(self.config, self.memories, self.beats({40: 300}), self.beats({60: 300}), clusters)
        self.assertEqual(len(words), 1)
        fields = model.decode_trigger(words[0])
        self.assertEqual(fields["photons"], 2)
        self.assertEqual(fields["nopeak"], 1)
        self.assertEqual(fields["mismatch"], 1)
        self.assertEqual(fields["framing"], 0)
        record = block.results[0].records[0]
        self.assertEqual((record.x, record.y, record.energy), (40 * 100 - 12800, 3000, 500))
        self.assertEqual(block.counters["nopeak"], 1)
        self.assertEqual(block.counters["mismatch"], 1)

    def test_overflow_and_empty(self):
        block = model.P0fModel()
        clusters = [model.Cluster(x=40, y=60, event=0, last=(n == model.NUM_PHOTONS + 1)).word()
                    for n in range(model.NUM_PHOTONS + 2)]
        clusters.append(model.Cluster(event=1, last=True, empty=True).word())
        x_beats = self.beats({40: 300}) * 2
        y_beats = self.beats({60: 300}) * 2
        words = block.run(self.config, self.memories, x_beats, y_beats, clusters)
        first, second = (model.decode_trigger(word) for word in words)
        self.assertEqual(first["photons"], model.NUM_PHOTONS)
        self.assertEqual(first["overflow"], 1)
        self.assertEqual(first["pairs"], 4)
        self.assertEqual(second["photons"], 0)
        self.assertEqual(second["pairs"], 0)
        self.assertEqual(second["event"], 1)
        self.assertEqual(block.counters["overflow"], 2)

    def test_framing(self):
        block = model.P0fModel()
        short = self.beats({40: 300}, last_at=2)[:3]
        unterminated = self.beats({40: 300}, last_at=None)
        clusters = [model.Cluster(x=40, y=60, event=e, last=True).word() for e in range(2)]
        words = block.run(self.config, self.memories, short + unterminated,
                          self.beats({60: 300}) * 2, clusters)
        flags = [model.decode_trigger(word)["framing"] for word in words]
        self.assertEqual(flags, [1, 1])
        self.assertEqual(block.counters["framing_x"], 2)
        self.assertEqual(block.counters["framing_y"], 0)
        self.assertEqual(model.decode_trigger(words[0])["photons"], 1)


if __name__ == "__main__":
    unittest.main()
