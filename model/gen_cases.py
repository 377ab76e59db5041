#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : writes the testbench vector cases
# ===========================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xeng_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

FLAG_THROUGHPUT = 1
FLAG_RESET      = 2

WIDTH_NAMES = {0: "1x", 1: "2x", 2: "4x", 3: "4x"}


# ---------------------------------------------------------------------------
# Station signals
# ---------------------------------------------------------------------------

class Signal:
    def __init__(self, noise=0.0, tones=(), pattern=None, bursts=None):
        self.noise = noise
        self.tones = list(tones)
        self.pattern = pattern
        self.bursts = dict(bursts) if bursts is not None else {}

    def tone_scale(self, set_number):
        return self.bursts.get(set_number, 1.0)


def clip8(value):
    return max(-128, min(127, model.round_half_away(value)))


def pattern_sample(pattern, rng, index):
    if pattern == "negative_full_scale":
        return (-128, -128)
    if pattern == "random_full_scale":
        return (rng.choice((-128, 127)), rng.choice((-128, 127)))
    if pattern == "alternating":
        return (-128, 127) if index % 2 else (127, -128)
    if pattern == "uniform":
        return (rng.randint(-128, 127), rng.randint(-128, 127))
    raise ValueError(pattern)


def block_samples(signal, record, phase, tone_phases, rng, scale=1.0):
    length = model.block_length(record.width)
    samples = []
    for i in range(length):
        if signal.pattern is not None:
            samples.append(pattern_sample(signal.pattern, rng, i))
            continue

        real = rng.gauss(0.0, signal.noise) if signal.noise else 0.0
        imag = rng.gauss(0.0, signal.noise) if signal.noise else 0.0
        for (sub_bin, amplitude), start in zip(signal.tones, tone_phases):
            index = (record.k0 + sub_bin) % length
            cycles = index * i / length + ((phase + i * record.inc) & 0xFFFF) / 65536.0
            angle = start + 2 * math.pi * cycles
            real += scale * amplitude * math.cos(angle)
            imag += scale * amplitude * math.sin(angle)
        samples.append((clip8(real), clip8(imag)))
    return samples


def station_stream(steps, station, signal, sets, tone_rng_seed, noise_seed):
    # The tone phases come from one seed per case, so every station draws the same ones.
    tone_rng = random.Random(tone_rng_seed)
    rng = random.Random(noise_seed)
    beats = []
    phase = 0
    for set_number in range(sets):
        record = model.record_for_set(steps, station, set_number)
        tone_phases = [tone_rng.uniform(0.0, 2 * math.pi) for _ in signal.tones]
        samples = block_samples(signal, record, phase, tone_phases, rng, signal.tone_scale(set_number))
        for i in range(0, len(samples), 2):
            beats.append(model.pack_beat(samples[i], samples[i + 1]))
        phase = (phase + len(samples) * record.inc) & 0xFFFF
    return beats


# ---------------------------------------------------------------------------
# Case assembly
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, text, steps, signals, integrations, seed, flags=0, notes=""):
        self.name = name
        self.text = text
        self.steps = steps
        self.signals = signals
        self.integrations = integrations
        self.seed = seed
        self.flags = flags
        self.notes = notes
        self.streams = None
        self.dump = None

    def build(self):
        sets = self.integrations * model.SETS_PER_BANK
        self.streams = [station_stream(self.steps, s, self.signals[s], sets,
                                       self.seed, self.seed * 16 + s + 1)
                        for s in range(model.STATIONS)]
        count, self.dump = model.block_model(self.streams, self.steps)
        if count != self.integrations:
            raise AssertionError("%s: %d integrations, expected %d" % (self.name, count, self.integrations))
        return self

    def widths(self):
        return [r.width for r in self.steps[0].records]


def pauses_for(steps, sets_sent):
    return [model.beats_before_set(steps, s, n) for s, n in enumerate(sets_sent)]


def staged_steps(plan):
    steps = []
    for target, records, sets_sent in plan:
        steps.append(model.Step(target, records))
        if sets_sent is not None:
            steps[-1].pauses = pauses_for(steps, sets_sent)
    return steps


def uniform_records(widths, k0s, gains, incs):
    return [(w, k, g, i) for w, k, g, i in zip(widths, k0s, gains, incs)]


CENTER_K0 = {0: 8, 1: 24, 2: 56, 3: 56}
NOISE_GAIN = {0: 13, 1: 18, 2: 26, 3: 26}


def centered_records(widths, incs):
    return uniform_records(widths, [CENTER_K0[w] for w in widths],
                           [NOISE_GAIN[w] for w in widths], incs)


def noise_and_tones():
    return [Signal(noise=20.0, tones=[(3, 8.0), (11, 5.0)]) for _ in range(model.STATIONS)]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    widths = [0, 1, 0, 2, 0, 1]
    incs = [0x0000, 0x0123, 0xFF40, 0x0400, 0x0011, 0xFEDC]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("workload",
                "The sustained throughput and power run, with widths 1x, 2x, 1x, 4x, 1x and 2x "
                "(sum of L 176) and noise plus two tones shared by every station at sub-band "
                "bins 3 and 11.",
                steps, noise_and_tones(), 8, 101, FLAG_THROUGHPUT)


def case_all_1x():
    widths = [0] * 6
    incs = [0x0000, 0x0100, 0x0200, 0xFF00, 0x0080, 0x1234]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("all_1x",
                "A throughput run with every station at 1x, so the set interval bound is 48 cycles "
                "at two lanes, with noise plus two shared tones.",
                steps, noise_and_tones(), 6, 102, FLAG_THROUGHPUT)


def case_widest_last():
    widths = [0, 0, 0, 0, 0, 2]
    incs = [0x0040, 0x0000, 0xFFC0, 0x0200, 0x0010, 0x0300]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("widest_last",
                "A throughput run with widths 1x, 1x, 1x, 1x, 1x and 4x, so the widest station "
                "is the last of its set to complete, with noise plus two shared tones.",
                steps, noise_and_tones(), 6, 103, FLAG_THROUGHPUT)


def case_gaps():
    widths = [0, 1, 1, 0, 1, 0]
    incs = [0x0101, 0x0000, 0x0202, 0xF0F0, 0x0033, 0x0500]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("gaps",
                "Widths 1x, 2x, 2x, 1x, 2x and 1x with three integrations of noise plus tones, "
                "which the testbench drives with long random gaps, full-rate bursts and a random "
                "dump_ready. The expected dump does not depend on the timing.",
                steps, noise_and_tones(), 3, 104)


RESET_WIDTHS = [2, 0, 0, 0, 0, 0]
RESET_INCS = [0x0200, 0x0000, 0x0111, 0xFE00, 0x0040, 0x0808]


def case_reset_a():
    steps = [model.Step(0, centered_records(RESET_WIDTHS, RESET_INCS))]
    return Case("reset_a",
                "Traffic before a core reset in mid-traffic, with widths 4x, 1x, 1x, 1x, 1x and 1x "
                "and three integrations of noise plus tones. The dump beats seen before the reset "
                "must match a prefix of dump.hex. The case after the reset is reset_b, which has "
                "the same records, so the set that the ring re-sends after the core reset is its "
                "configuration.",
                steps, noise_and_tones(), 3, 105, FLAG_RESET)


def case_reset_b():
    steps = [model.Step(0, centered_records(RESET_WIDTHS, RESET_INCS))]
    return Case("reset_b",
                "Fresh streams after the core reset of reset_a, with the same widths and records, "
                "three integrations compared exactly. Sets, phase registers and the integration "
                "count start from zero again.",
                steps, noise_and_tones(), 3, 106)


def case_config_steps():
    mixed = [0, 1, 0, 2, 0, 1]
    first = centered_records(mixed, [0x0000, 0x0123, 0xFF40, 0x0400, 0x0011, 0xFEDC])

    # gains and offsets only
    second = uniform_records(mixed, [9, 20, 47, 60, 0, 31], [20, 11, 30, 16, 9, 40],
                             [0x0000, 0x0123, 0xFF40, 0x0400, 0x0011, 0xFEDC])

    # widths change
    widths_b = [1, 0, 0, 0, 2, 0]
    third = uniform_records(widths_b, [24, 8, 8, 8, 56, 8], [18, 13, 13, 13, 26, 13],
                            [0x0100, 0x0000, 0x0020, 0xFFE0, 0x0400, 0x0000])

    # phase increments only
    fourth = uniform_records(widths_b, [24, 8, 8, 8, 56, 8], [18, 13, 13, 13, 26, 13],
                             [0x0F00, 0x8000, 0x0001, 0x7FFF, 0xC000, 0x0555])

    # widths change again, with new offsets and gains
    widths_c = [2, 0, 1, 0, 0, 2]
    fifth = uniform_records(widths_c, [57, 7, 23, 9, 8, 55], [24, 12, 17, 14, 13, 28],
                            [0x0200, 0x0010, 0xFF00, 0x0000, 0x0300, 0x0040])

    # everything at once, widths kept
    sixth = uniform_records(widths_c, [0, 15, 31, 4, 12, 63], [30, 9, 22, 18, 11, 20],
                            [0xFFFF, 0x0123, 0x4000, 0x0008, 0xF000, 0x0999])

    steps = staged_steps([
        (0, first, None),
        (1, second, [32, 32, 31, 30, 32, 29]),
        (2, third, [40, 38, 41, 39, 38, 40]),
        (4, fourth, [100, 101, 98, 99, 100, 101]),
        (5, fifth, [160, 160, 157, 159, 158, 160]),
        (7, sixth, [200, 203, 201, 202, 200, 201]),
    ])
    return Case("config_steps",
                "Six configuration steps that change offsets and gains (target bank 1), widths "
                "(bank 2), phase increments (bank 4), widths, offsets and gains (bank 5) and "
                "everything but the widths (bank 7). The pause points lie from zero to 30 sets "
                "before the bank switch, with stations up to three sets apart.",
                steps, noise_and_tones(), 8, 107)


TONE_PLAN = [
    # width, k0, gain, inc, bin
    (0, 8, 3, 0x0000, 3),
    (1, 24, 3, 0x0155, 10),
    (2, 56, 3, 0xFF00, 15),
    (0, 0, 3, 0x03E8, 0),
    (1, 31, 3, 0x0020, 6),
    (2, 63, 3, 0xF800, 12),
]


def case_tones():
    records = [(w, k, g, i) for w, k, g, i, _ in TONE_PLAN]
    steps = [model.Step(0, records)]
    signals = [Signal(noise=2.0, tones=[(b, 60.0)]) for *_, b in TONE_PLAN]
    peaks = ", ".join("station %d (%s, k0 %d) bin %d" % (s, WIDTH_NAMES[w], k, b)
                      for s, (w, k, _, _, b) in enumerate(TONE_PLAN))
    return Case("tones",
                "One tone per station at a known sub-band bin, two stations at each width, "
                "with fractional offsets that the phase increments remove and a little noise. "
                "The peak bins are %s." % peaks,
                steps, signals, 2, 108)


def case_extremes():
    records = [
        (2, 63, 255, 0x0000),
        (1, 31, 255, 0xFFFF),
        (0, 15, 255, 0x8000),
        (2, 0, 255, 0xF123),
        (1, 47, 128, 0x7FFF),
        (0, 63, 255, 0xC001),
    ]
    steps = [model.Step(0, records)]
    signals = [
        Signal(pattern="negative_full_scale"),
        Signal(pattern="random_full_scale"),
        Signal(pattern="uniform"),
        Signal(pattern="random_full_scale"),
        Signal(noise=60.0, tones=[(2, 40.0)]),
        Signal(pattern="alternating"),
    ]
    return Case("extremes",
                "Gain 255 with saturation, full-scale -128 inputs and other full-scale patterns, "
                "k0 at the top of its range (63 for 4x, 31 for 2x, 15 for 1x, and 47 and 63 "
                "where only k0 mod L is used) and phase increments that wrap the 16-bit phase.",
                steps, signals, 3, 109)


def case_short():
    widths = [0] * 6
    incs = [0x0000, 0x0010, 0x0020, 0x0030, 0x0040, 0x0050]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("short",
                "A small case of two integrations with every station at 1x, for quick reset "
                "and ring runs.",
                steps, noise_and_tones(), 2, 110)


# A tone of amplitude A on its kept bin gives a bin value of about 8 A, so
# with noise of 4 the requantizer saturates at gain g when 8 A g / 256 is
# above 7.5. The gains and amplitudes below keep a factor of two from it.
CLIP_WIDTHS = [1, 0, 2, 0, 1, 0]
CLIP_INCS   = [0x0100, 0x0000, 0xFF80, 0x0040, 0x0210, 0xFFF0]
CLIP_TONE   = (5, 40.0)
GAIN_HIGH   = 16
GAIN_LOW    = 4


def clip_records(gains, incs=CLIP_INCS):
    return uniform_records(CLIP_WIDTHS, [CENTER_K0[w] for w in CLIP_WIDTHS], gains, incs)


def case_clip_steps():
    high = GAIN_HIGH
    low = GAIN_LOW
    second_incs = list(CLIP_INCS)
    second_incs[3] = 0x0C00
    steps = staged_steps([
        (0, clip_records([high, low, high, low, high, low]), None),
        (2, clip_records([low, high, high, low, high, low], second_incs), [60, 62, 61, 64, 63, 60]),
        (3, clip_records([high, high, low, low, high, low], second_incs), [92, 96, 94, 90, 95, 93]),
    ])
    signals = [Signal(noise=4.0, tones=[CLIP_TONE]) for _ in range(model.STATIONS)]
    signals[3].bursts = {63: 2.5}
    signals[5].bursts = {64: 2.5}
    return Case("clip_steps",
                "Clip flags across gain steps at widths 2x, 1x, 4x, 1x, 2x and 1x. Every station "
                "carries a tone at sub-band bin 5 with a little noise, which the requantizer "
                "saturates at gain %d and not at gain %d. Step 1 (bank 2) lowers the gain of "
                "station 0, raises that of station 1 and changes the phase increment of station 3. "
                "Step 2 (bank 3) raises station 0 again and lowers station 2. Station 4 saturates "
                "throughout, and stations 3 and 5 saturate only in a louder set, 63 and 64, the "
                "last of integration 1 and the first of integration 2." % (high, low),
                steps, signals, 4, 111)


CLIP_RESET_WIDTHS = [0, 2, 1, 0, 0, 1]
CLIP_RESET_INCS   = [0x0000, 0x0300, 0x0080, 0xFF00, 0x0020, 0x0444]
CLIP_RESET_GAIN   = 8
LOUD              = 60.0
QUIET             = 15.0


def clip_reset_records():
    return uniform_records(CLIP_RESET_WIDTHS, [CENTER_K0[w] for w in CLIP_RESET_WIDTHS],
                           [CLIP_RESET_GAIN] * model.STATIONS, CLIP_RESET_INCS)


def tone_signal(amplitude, bursts=None):
    return Signal(noise=4.0, tones=[(9, amplitude)], bursts=bursts)


def case_clip_reset_a():
    steps = [model.Step(0, clip_reset_records())]
    signals = [tone_signal(LOUD), tone_signal(LOUD), tone_signal(QUIET), tone_signal(QUIET),
               tone_signal(QUIET), tone_signal(QUIET, {33: LOUD / QUIET})]
    return Case("clip_reset_a",
                "Traffic before a core reset in mid-traffic for the clip flags, with widths 1x, "
                "4x, 2x, 1x, 1x and 2x and gain %d at every station. A tone at sub-band bin 9 "
                "saturates at amplitude %d and not at %d. Stations 0 and 1 are loud, station 5 "
                "only in set 33, and the others are quiet. The case after the reset is "
                "clip_reset_b, with the same records." % (CLIP_RESET_GAIN, LOUD, QUIET),
                steps, signals, 3, 112, FLAG_RESET)


def case_clip_reset_b():
    steps = [model.Step(0, clip_reset_records())]
    first_integration = {n: LOUD / QUIET for n in range(model.SETS_PER_BANK)}
    signals = [tone_signal(LOUD), tone_signal(QUIET), tone_signal(QUIET), tone_signal(LOUD),
               tone_signal(QUIET, first_integration), tone_signal(QUIET)]
    return Case("clip_reset_b",
                "Fresh streams after the core reset of clip_reset_a, with the same records. "
                "Station 1, loud before the reset, is now quiet, station 4 is loud in the first "
                "integration only, and stations 0 and 3 are loud.",
                steps, signals, 2, 113)


# ---------------------------------------------------------------------------
# Lane sharing cases
# ---------------------------------------------------------------------------

def case_all_2x():
    widths = [1] * 6
    incs = [0x0020, 0x0000, 0xFFE0, 0x0140, 0x0808, 0xF000]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("all_2x",
                "A throughput run with every station at 2x, so the set interval bound is 64 "
                "cycles at three lanes and 96 at two, with noise plus two shared tones.",
                steps, noise_and_tones(), 6, 120, FLAG_THROUGHPUT)


def case_all_4x():
    widths = [2] * 6
    incs = [0x0000, 0x0300, 0xFD00, 0x0011, 0x4000, 0xFFF0]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("all_4x",
                "A throughput run with every station at 4x, so the set interval bound is 128 "
                "cycles at three lanes and 192 at two, with noise plus two shared tones.",
                steps, noise_and_tones(), 6, 121, FLAG_THROUGHPUT)


def case_widest_first():
    widths = [2, 0, 0, 0, 0, 0]
    incs = [0x0500, 0x0010, 0x0000, 0xFF10, 0x0220, 0x0033]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("widest_first",
                "A throughput run with widths 4x, 1x, 1x, 1x, 1x and 1x, so that at three lanes "
                "the 64-point blocks of station 0 take two lanes at once to meet the bound of 48 "
                "cycles, with noise plus two shared tones.",
                steps, noise_and_tones(), 6, 122, FLAG_THROUGHPUT)


def case_lag_1x():
    widths = [0] * 6
    incs = [0x0100, 0x0000, 0x0030, 0xFFD0, 0x0777, 0x0010]
    steps = [model.Step(0, centered_records(widths, incs))]
    return Case("lag_1x",
                "Every station at 1x, for a run in which the testbench holds station 0 for "
                "several hundred cycles while the others run 30 sets ahead, so that station 0 "
                "then holds the oldest set and wins every release.",
                steps, noise_and_tones(), 3, 123)


def case_collide():
    widths = [0, 0, 0, 2, 0, 0]
    incs = [0x0010, 0x0000, 0x0100, 0x0040, 0xFF80, 0x0303]
    records = centered_records(widths, incs)
    records[3] = (2, 40, 26, 0x0040)
    steps = [model.Step(0, records)]
    return Case("collide",
                "Kept bytes of two 64-point blocks of station 3 (4x, k0 40) on two lanes that "
                "reach the transpose in the same cycle. At k0 40, 8 of the 16 kept bytes of the "
                "later block meet one of the earlier block when their streams are 2 or 32 cycles "
                "apart. The testbench runs station 3 ahead until four of its blocks wait for "
                "their group's next round and holds the others near set 60 until the first "
                "integration is dumped, so that two of those blocks start 2 cycles apart.",
                steps, noise_and_tones(), 3, 127)


SHARE_WIDTHS = [0, 0, 0, 0, 0, 2]
SHARE_INCS = [0x0000, 0x0120, 0xFF00, 0x0040, 0x0003, 0x0280]


def case_share_steps():
    first = centered_records(SHARE_WIDTHS, SHARE_INCS)
    widths = [0, 0, 2, 0, 0, 1]
    second = uniform_records(widths, [9, 8, 50, 7, 8, 26], [14, 12, 24, 13, 11, 19],
                             [0x0000, 0x0120, 0x0100, 0x0040, 0x0003, 0xFE00])
    steps = staged_steps([
        (0, first, None),
        (2, second, [40, 40, 40, 40, 40, 34]),
    ])
    return Case("share_steps",
                "A width change at the switch to bank 2 while two lanes share station 5. The "
                "first set has widths 1x, 1x, 1x, 1x, 1x and 4x. The second, for bank 2, widens "
                "station 2 to 4x and narrows station 5 to 2x, with new offsets and gains. "
                "Station 5 pauses six sets behind the others, so its 64-point blocks are "
                "released two lanes at a time as it catches up to the boundary.",
                steps, noise_and_tones(), 4, 124)


def case_share_reset_a():
    steps = [model.Step(0, centered_records(SHARE_WIDTHS, SHARE_INCS))]
    return Case("share_reset_a",
                "Traffic before a core reset that comes while two lanes share station 5, with "
                "widths 1x, 1x, 1x, 1x, 1x and 4x and three integrations of noise plus tones. "
                "The testbench holds station 5 while the others run ahead and resets the core "
                "while it catches up. The case after the reset is share_reset_b, which has the "
                "same records.",
                steps, noise_and_tones(), 3, 125, FLAG_RESET)


def case_share_reset_b():
    steps = [model.Step(0, centered_records(SHARE_WIDTHS, SHARE_INCS))]
    return Case("share_reset_b",
                "Fresh streams after the core reset of share_reset_a, with the same records and "
                "two integrations compared exactly. The ring reset run uses the same streams "
                "and resets the ring while two lanes share station 5.",
                steps, noise_and_tones(), 2, 126)


CASES = [case_workload, case_all_1x, case_widest_last, case_gaps, case_reset_a,
         case_reset_b, case_config_steps, case_tones, case_extremes, case_short,
         case_clip_steps, case_clip_reset_a, case_clip_reset_b, case_all_2x,
         case_all_4x, case_widest_first, case_lag_1x, case_collide, case_share_steps,
         case_share_reset_a, case_share_reset_b]


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def config_words(steps):
    words = [len(steps)]
    for step in steps:
        words.append(step.target)
        words.extend(step.pauses)
        words.extend(model.pack_record(r) for r in step.records)
    return words


def meta_words(case):
    lengths = [len(stream) for stream in case.streams]
    total = sum(model.block_length(w) for w in case.widths())
    return [case.integrations, max(lengths), total, case.flags] + lengths


def info_text(case):
    widths = ", ".join(WIDTH_NAMES[w] for w in case.widths())
    return ("%s The first configuration has widths %s. It holds %d configuration step%s and "
            "%d integrations (%d dump beats). Words 4 to 9 of meta.hex are the beat counts of "
            "stations 0 to 5. This folder is generated by model/gen_cases.py with seed %d, "
            "so do not edit it.\n"
            % (case.text, widths, len(case.steps), "" if len(case.steps) == 1 else "s",
               case.integrations, len(case.dump), case.seed))


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for station, stream in enumerate(case.streams):
        write_words(os.path.join(folder, "st%d.hex" % station), stream, 8)
    write_words(os.path.join(folder, "config.hex"), config_words(case.steps), 8)
    write_words(os.path.join(folder, "dump.hex"), case.dump, 16)
    write_words(os.path.join(folder, "meta.hex"), meta_words(case), 8)
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write(info_text(case))


def build_case(name):
    for builder in CASES:
        case = builder()
        if case.name == name:
            return case.build()
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    for builder in CASES:
        case = builder()
        if arguments.cases and case.name not in arguments.cases:
            continue
        write_case(case.build(), arguments.output)
        print("%-13s %d integrations, %d dump beats" % (case.name, case.integrations, len(case.dump)))


if __name__ == "__main__":
    main()
