# ===========================================================================
# test_lane.py : rechannelizer lane arithmetic checks
# ===========================================================================

import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import xeng_model as model

# Rounding of six halving stages and two twiddles leaves a few LSB.
FFT_TOLERANCE = 4.0

# The phasor rounding adds up to 181 x 0.71 / 64 = 2.0 and the output rounding 0.71.
MIXER_TOLERANCE = 2.8


def random_block(rng, length):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(length)]


def tone_block(length, index, amplitude, start=0.3):
    samples = []
    for n in range(length):
        angle = start + 2 * math.pi * index * n / length
        samples.append((model.round_half_away(amplitude * math.cos(angle)),
                        model.round_half_away(amplitude * math.sin(angle))))
    return samples


class TableTest(unittest.TestCase):

    def test_phasor_follows_cosine_and_sine(self):
        for index in range(1024):
            cosine, sine = model.phasor(index)
            angle = 2 * math.pi * index / 1024
            self.assertLessEqual(abs(cosine - 511 * math.cos(angle)), 0.5, index)
            self.assertLessEqual(abs(sine - 511 * math.sin(angle)), 0.5, index)

    def test_quarter_wave_ends(self):
        self.assertEqual(len(model.QUARTER_WAVE), 257)
        self.assertEqual(model.QUARTER_WAVE[0], 0)
        self.assertEqual(model.QUARTER_WAVE[256], 511)
        self.assertEqual(model.phasor(0), (511, 0))
        self.assertEqual(model.phasor(256), (0, 511))
        self.assertEqual(model.phasor(512), (-511, 0))
        self.assertEqual(model.phasor(768), (0, -511))

    def test_twiddle_product_follows_rotation(self):
        rng = random.Random(11)
        for _ in range(2000):
            value = (rng.randint(-1460, 1460), rng.randint(-1460, 1460))
            exponent = rng.randrange(1, 64)
            real, imag = model.twiddle(value, exponent)
            expected = complex(*value) * cmath.exp(-2j * math.pi * exponent / 64) * 2047 / 2048
            self.assertLessEqual(abs(complex(real, imag) - expected), 1.5)

    def test_exponent_zero_passes_value(self):
        self.assertEqual(model.twiddle((2047, -2048), 0), (2047, -2048))


class RoundingTest(unittest.TestCase):

    def test_half_away_from_zero(self):
        self.assertEqual(model.rha(128, 8), 1)
        self.assertEqual(model.rha(127, 8), 0)
        self.assertEqual(model.rha(-128, 8), -1)
        self.assertEqual(model.rha(-127, 8), 0)
        self.assertEqual(model.rha(384, 8), 2)
        self.assertEqual(model.rha(-384, 8), -2)

    def test_requantizer_saturates(self):
        self.assertEqual(model.requantize(1460, 255), 7)
        self.assertEqual(model.requantize(-1460, 255), -7)
        self.assertEqual(model.requantize(-2048, 255), -7)
        self.assertEqual(model.requantize(100, 0), 0)
        self.assertEqual(model.requantize(-224, 8), -7)
        self.assertEqual(model.requantize(-208, 8), -7)
        self.assertEqual(model.requantize(-207, 8), -6)

    def test_saturation_is_judged_on_the_rounded_level(self):
        # 7.5 rounds away from zero to 8, which is outside -7 to +7.
        self.assertFalse(model.saturates(1919, 1))
        self.assertTrue(model.saturates(1920, 1))
        self.assertFalse(model.saturates(-1919, 1))
        self.assertTrue(model.saturates(-1920, 1))
        self.assertFalse(model.saturates(-2048, 0))
        self.assertTrue(model.saturates(-2048, 255))
        self.assertEqual(model.requantize(1919, 1), 7)
        self.assertEqual(model.requantize(1920, 1), 7)

    def test_clip_follows_the_kept_bins_only(self):
        # A tone at FFT index 8 of a 32-point block is dropped at k0 = 9 and kept at k0 = 8.
        block = tone_block(32, 8, 100.0)
        kept = model.lane_block(block, 1, 8, 40, 0, 0)
        dropped = model.lane_block(block, 1, 9, 40, 0, 0)
        self.assertTrue(any(output.clip for output in kept))
        self.assertFalse(any(output.clip for output in dropped))
        for output in kept:
            real, imag = model.unpack_byte(output.byte)
            if not output.clip:
                self.assertLess(max(abs(real), abs(imag)), 8)

    def test_byte_packing(self):
        self.assertEqual(model.pack_byte(-7, 7), 0x79)
        self.assertEqual(model.pack_byte(3, -1), 0xF3)
        for real in range(-7, 8):
            for imag in range(-7, 8):
                self.assertEqual(model.unpack_byte(model.pack_byte(real, imag)), (real, imag))

    def test_bit_reverse(self):
        self.assertEqual(model.bitrev(1, 4), 8)
        self.assertEqual(model.bitrev(0b000110, 6), 0b011000)
        self.assertEqual(model.bitrev(0b10011, 5), 0b11001)


class MixerTest(unittest.TestCase):

    def test_mixer_follows_rotation(self):
        rng = random.Random(12)
        for _ in range(3000):
            sample = (rng.randint(-128, 127), rng.randint(-128, 127))
            phase = rng.randrange(65536)
            _, values = model.mix([sample], phase, 0)
            expected = complex(*sample) * cmath.exp(-2j * math.pi * (phase >> 6) / 1024) * 511 / 64
            self.assertLessEqual(abs(complex(*values[0]) - expected), MIXER_TOLERANCE)

    def test_phase_wraps(self):
        phases, _ = model.mix([(1, 0)] * 4, 0xFFF0, 0x0010)
        self.assertEqual(phases, [0xFFF0, 0x0000, 0x0010, 0x0020])


class FftTest(unittest.TestCase):

    def test_fft_matches_scaled_dft(self):
        rng = random.Random(13)
        for width in (0, 1, 2):
            length = model.block_length(width)
            bits = length.bit_length() - 1
            worst = 0.0
            for _ in range(60):
                trace = {}
                model.lane_block(random_block(rng, length), width, 0, 0,
                                 rng.randrange(65536), rng.randrange(65536), trace)
                mixed = [complex(*v) for v in trace["mixer"]]
                for position, value in enumerate(trace["fft"]):
                    index = model.bitrev(position, bits)
                    expected = sum(x * cmath.exp(-2j * math.pi * n * index / length)
                                   for n, x in enumerate(mixed)) / length
                    worst = max(worst, abs(complex(*value) - expected))
            self.assertLessEqual(worst, FFT_TOLERANCE, "L = %d" % length)

    def test_impulse_halves_with_round_half_up(self):
        # mixer gives (1014, -1022), then every active stage halves it towards plus infinity
        expected = {0: (64, -63), 1: (32, -31), 2: (16, -15)}
        for width, value in expected.items():
            length = model.block_length(width)
            trace = {}
            model.lane_block([(127, -128)] + [(0, 0)] * (length - 1), width, 0, 1, 0, 0, trace)
            self.assertEqual(trace["mixer"][0], (1014, -1022))
            self.assertEqual(trace["fft"], [value] * length, "L = %d" % length)

    def test_twiddle_by_minus_j(self):
        self.assertEqual(model.twiddle((1000, 0), 16), (0, -1000))
        self.assertEqual(model.twiddle((0, 1000), 16), (1000, 0))

    def test_inactive_stages_pass_through(self):
        rng = random.Random(14)
        trace = {}
        model.lane_block(random_block(rng, 16), 0, 0, 1, 0, 0, trace)
        self.assertEqual(trace["stage1"], trace["mixer"])
        self.assertEqual(trace["stage2"], trace["stage1"])
        self.assertEqual(trace["twiddle1"], trace["stage2"])
        self.assertNotEqual(trace["stage3"], trace["stage2"])

        trace = {}
        model.lane_block(random_block(rng, 32), 1, 0, 1, 0, 0, trace)
        self.assertEqual(trace["stage1"], trace["mixer"])
        self.assertNotEqual(trace["stage2"], trace["stage1"])

    def test_full_scale_stays_in_range(self):
        rng = random.Random(15)
        largest = 0
        for width in (0, 1, 2):
            length = model.block_length(width)
            patterns = [[(-128, -128)] * length,
                        [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(length)]]
            patterns += [tone_block(length, k, 127.0 / math.sqrt(2)) for k in range(0, length, 5)]
            for samples in patterns:
                trace = {}
                model.lane_block(samples, width, 0, 255, rng.randrange(65536), rng.randrange(65536), trace)
                for name in ("mixer", "stage1", "stage2", "twiddle1", "stage3", "stage4",
                             "twiddle2", "stage5", "stage6"):
                    largest = max(largest, max(max(abs(r), abs(i)) for r, i in trace[name]))
        self.assertLessEqual(largest, 1460)

    def test_overflow_is_reported(self):
        with self.assertRaises(AssertionError):
            model.check_values([(0, 0), (2048, 0)], "test")
        with self.assertRaises(AssertionError):
            model.check_values([(0, -2049)], "test")


class SelectionTest(unittest.TestCase):

    def test_output_order_and_bins(self):
        rng = random.Random(16)
        for width in (0, 1, 2, 3):
            length = model.block_length(width)
            for k0 in (0, 5, 15, 31, 47, 63):
                outputs = model.lane_block(random_block(rng, length), width, k0, 40, 0, 0)
                positions = [o.position for o in outputs]
                self.assertEqual(positions, sorted(positions))
                self.assertEqual(sorted(o.bin for o in outputs), list(range(16)))
                bits = length.bit_length() - 1
                for output in outputs:
                    self.assertEqual((model.bitrev(output.position, bits) - k0) % length, output.bin)

    def test_tone_peaks_at_every_width_and_offset(self):
        for width in (0, 1, 2):
            length = model.block_length(width)
            for k0 in list(range(0, 64, 7)) + [15, 31, 63]:
                for sub_bin in range(16):
                    index = (k0 + sub_bin) % length
                    outputs = model.lane_block(tone_block(length, index, 60.0), width, k0, 3, 0, 0)
                    power = {}
                    for output in outputs:
                        real, imag = model.unpack_byte(output.byte)
                        power[output.bin] = real * real + imag * imag
                    peak = max(power, key=power.get)
                    self.assertEqual(peak, sub_bin, "L %d k0 %d" % (length, k0))
                    others = [p for b, p in power.items() if b != sub_bin]
                    self.assertGreater(power[sub_bin], 4 * max(others + [1]))

    def test_phase_increment_removes_fractional_offset(self):
        length = 32
        inc = 0x0200
        samples = []
        for n in range(length):
            angle = 2 * math.pi * (5 * n / length + n * inc / 65536.0)
            samples.append((model.round_half_away(80 * math.cos(angle)),
                            model.round_half_away(80 * math.sin(angle))))
        trace = {}
        model.lane_block(samples, 1, 0, 3, 0, inc, trace)
        magnitudes = [abs(complex(*v)) for v in trace["fft"]]
        peak = max(range(length), key=lambda p: magnitudes[p])
        self.assertEqual(model.bitrev(peak, 5), 5)
        self.assertGreater(magnitudes[peak], 600)

    def test_block_length_is_checked(self):
        with self.assertRaises(ValueError):
            model.lane_block([(0, 0)] * 16, 1, 0, 1, 0, 0)
        with self.assertRaises(ValueError):
            model.lane_block([(128, 0)] * 16, 0, 0, 1, 0, 0)


if __name__ == "__main__":
    unittest.main()
