# ===========================================================================
# test_block.py : whole-block model checks
# ===========================================================================

import os
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import gen_cases
import xeng_model as model


def dc_stream(sample, sets, length=16):
    beat = model.pack_beat(sample, sample)
    return [beat] * (sets * length // 2)


def product(word):
    return model.to_signed(word, 16), model.to_signed(word >> 16, 16)


def dump_products(beats, integration, bin_number):
    first = (integration * model.BINS + bin_number) * model.BEATS_PER_BIN
    words = []
    for beat in beats[first:first + model.BEATS_PER_BIN]:
        words.extend([beat & 0xFFFFFFFF, beat >> 32])
    return [product(w) for w in words[:21]], words[21]


class PackingTest(unittest.TestCase):

    def test_beat_packing(self):
        beat = model.pack_beat((1, -2), (-128, 127))
        self.assertEqual(beat, 0x7F80FE01)
        self.assertEqual(model.unpack_beat(beat), [(1, -2), (-128, 127)])

    def test_record_packing(self):
        record = model.Record(2, 63, 255, 0xF123)
        self.assertEqual(model.pack_record(record), 0xF123FFFE)
        self.assertEqual(model.unpack_record(0xF123FFFE), record)

    def test_pair_order(self):
        self.assertEqual(len(model.PAIRS), 21)
        self.assertEqual(model.PAIRS[:7], [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (1, 1)])
        self.assertEqual(model.PAIRS[15], (3, 3))
        self.assertEqual(model.PAIRS[20], (5, 5))

    def test_interval_bound(self):
        self.assertEqual(model.set_interval_bound([0, 1, 0, 2, 0, 1], 2), 88)
        self.assertEqual(model.set_interval_bound([0] * 6, 2), 48)
        self.assertEqual(model.set_interval_bound([0] * 6, 1), 96)
        self.assertEqual(model.set_interval_bound([0, 0, 0, 0, 0, 2], 3), 48)
        self.assertEqual(model.set_interval_bound([0, 0, 1, 1, 1, 1], 3), Fraction(160, 3))


class DirectCurrentTest(unittest.TestCase):
    """A DC input of 16 gives mixer value 128, FFT bin 0 of 128 and bin 8 at k0 = 8."""

    def setUp(self):
        records = [(0, 8, 8, 0)] * model.STATIONS
        self.steps = [model.Step(0, records)]
        samples = [(16, 0), (0, 16), (-16, 0), (16, 0), (0, -16), (0, 0)]
        self.streams = [dc_stream(s, 64) for s in samples]

    def test_values_and_header(self):
        integrations, beats = model.block_model(self.streams, self.steps)
        self.assertEqual(integrations, 2)
        self.assertEqual(len(beats), 2 * 16 * 11)

        # station values at bin 8: (4,0) (0,4) (-4,0) (4,0) (0,-4) (0,0)
        products, header = dump_products(beats, 1, 8)
        self.assertEqual(header, (1 << 16) | 8)
        self.assertEqual(products[0], (512, 0))
        self.assertEqual(products[1], (0, -512))
        self.assertEqual(products[2], (-512, 0))
        self.assertEqual(products[3], (512, 0))
        self.assertEqual(products[4], (0, 512))
        self.assertEqual(products[5], (0, 0))
        self.assertEqual(products[6], (512, 0))
        self.assertEqual(products[7], (0, -512))
        self.assertEqual(products[10], (0, 0))

        for bin_number in range(16):
            if bin_number != 8:
                products, header = dump_products(beats, 0, bin_number)
                self.assertEqual(header, bin_number)
                self.assertTrue(all(p == (0, 0) for p in products))

    def test_clip_flags_in_the_header(self):
        # Gain 64 takes bin 8 of station 0 (value 128) to level 32. Station 2
        # is loud only in the second integration, and no other value clips.
        records = [(0, 8, 64, 0), (0, 8, 8, 0), (0, 8, 8, 0), (0, 8, 8, 0), (0, 8, 8, 0), (0, 8, 8, 0)]
        steps = [model.Step(0, records)]
        streams = list(self.streams)
        streams[2] = dc_stream((4, 0), 32) + dc_stream((-64, 0), 32)
        integrations, beats = model.block_model(streams, steps)
        self.assertEqual(integrations, 2)
        for integration, flags in enumerate((0b000001, 0b000101)):
            for bin_number in range(16):
                _, header = dump_products(beats, integration, bin_number)
                self.assertEqual(header, (integration << 16) | (flags << 4) | bin_number)
        self.assertEqual(model.dump_flags(beats), [0b000001, 0b000101])

    def test_partial_integration_is_not_dumped(self):
        self.streams[3] = self.streams[3][:-8]
        integrations, beats = model.block_model(self.streams, self.steps)
        self.assertEqual(integrations, 1)
        self.assertEqual(len(beats), 176)


class StepTest(unittest.TestCase):

    def setUp(self):
        self.first = [(0, 8, 10, 0x0100)] * model.STATIONS
        self.second = [(1, 24, 12, 0x0300)] * model.STATIONS

    def test_sets_use_the_record_of_their_bank(self):
        steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, [30, 31, 32, 32, 29, 30])])
        self.assertEqual(model.record_for_set(steps, 0, 31).width, 0)
        self.assertEqual(model.record_for_set(steps, 0, 32).width, 1)
        self.assertEqual(steps[1].pauses[0], 30 * 8)
        self.assertEqual(model.beats_before_set(steps, 0, 34), 32 * 8 + 2 * 16)

    def test_phase_register_runs_across_steps(self):
        steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, [32] * 6)])
        signal = gen_cases.Signal(noise=20.0)
        beats = gen_cases.station_stream(steps, 2, signal, 36, 5, 6)
        spectra = model.station_spectra(beats, steps, 2, 36)

        samples = []
        for beat in beats:
            samples.extend(model.unpack_beat(beat))
        start = 32 * 16 + 3 * 32
        phase = (32 * 16 * 0x0100 + 3 * 32 * 0x0300) & 0xFFFF
        block = samples[start:start + 32]
        expected = [0] * 16
        for output in model.lane_block(block, 1, 24, 12, phase, 0x0300):
            expected[output.bin] = output.byte
        self.assertEqual(spectra[35], expected)

    def test_pause_rules_are_enforced(self):
        for sets_sent in ([33, 32, 32, 32, 32, 32], [0, 0, 0, 0, 0, 0]):
            steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, sets_sent)])
            with self.assertRaises(AssertionError):
                model.check_steps(steps)

        # a station still short of the previous target
        steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, [32] * 6),
                                        (2, self.first, [40, 40, 40, 40, 40, 31])])
        with self.assertRaises(AssertionError):
            model.check_steps(steps)
        steps[2].pauses = gen_cases.pauses_for(steps, [40, 40, 40, 40, 40, 32])
        model.check_steps(steps)

        steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, [32] * 6)])
        steps[1].pauses[4] += 2
        with self.assertRaises(AssertionError):
            model.check_steps(steps)

        steps = gen_cases.staged_steps([(0, self.first, None), (2, self.second, [32] * 6)])
        with self.assertRaises(AssertionError):
            model.check_steps(steps)


class ToneCaseTest(unittest.TestCase):

    def test_auto_products_peak_at_the_named_bins(self):
        case = gen_cases.build_case("tones")
        widths = set()
        for station, (width, k0, _, _, expected) in enumerate(gen_cases.TONE_PLAN):
            pair = model.PAIRS.index((station, station))
            power = []
            for bin_number in range(16):
                products, _ = dump_products(case.dump, 0, bin_number)
                power.append(products[pair][0])
            peak = max(range(16), key=lambda b: power[b])
            self.assertEqual(peak, expected, "station %d" % station)
            self.assertGreater(power[peak], 4 * max(p for b, p in enumerate(power) if b != peak))
            widths.add(model.block_length(width))
        self.assertEqual(widths, {16, 32, 64})


if __name__ == "__main__":
    unittest.main()
