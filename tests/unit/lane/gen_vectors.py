#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : cycle vectors for the lane unit testbench
# ===========================================================================

import argparse
import math
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import xeng_model as model

D_LANE        = 83
RESET_CYCLES  = 4
DRAIN_CYCLES  = D_LANE + 8
LONG_GAP      = 150
INPUT_DIGITS  = 20
EXPECT_DIGITS = 6


# ---------------------------------------------------------------------------
# Block contents
# ---------------------------------------------------------------------------

class Block:
    def __init__(self, samples, width, k0, gain, phase, inc, station, set_number):
        self.samples = samples
        self.width = width
        self.k0 = k0
        self.gain = gain
        self.phase = phase & 0xFFFF
        self.inc = inc & 0xFFFF
        self.station = station
        self.set_number = set_number & 0xFF

    def descriptor(self):
        return (self.inc << 43) | (self.phase << 27) | (self.gain << 19) | \
            (self.k0 << 13) | (self.width << 11) | (self.set_number << 3) | self.station


def clip8(value):
    return max(-128, min(127, model.round_half_away(value)))


def random_samples(rng, length):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(length)]


def tone_samples(length, amplitude, cycles, start):
    samples = []
    for n in range(length):
        angle = 2 * math.pi * cycles * n / length + start
        samples.append((clip8(amplitude * math.cos(angle)), clip8(amplitude * math.sin(angle))))
    return samples


def directed_blocks(rng):
    blocks = []
    set_number = 0

    def add(samples, width, k0, gain, phase, inc):
        nonlocal set_number
        blocks.append(Block(samples, width, k0, gain, phase, inc, rng.randint(0, 5), set_number))
        set_number += 1

    # Tones in a known bin at every width
    for width, length in ((0, 16), (1, 32), (2, 64), (3, 64)):
        for cycles in (0, 1, 5, length // 2 - 1, length // 2, length - 1):
            add(tone_samples(length, 120, cycles, 0.3), width, 8 if length == 16 else 0, 96, 0, 0)
        add(tone_samples(length, 127, 3.4, 1.0), width, 3, 200, 0x1234, 0x0F00)

    # Full scale, maximum gain and saturation
    for width, length in ((0, 16), (1, 32), (2, 64)):
        add([(-128, -128)] * length, width, 0, 255, 0, 0)
        add([(-128, -128)] * length, width, 0, 255, 0x2000, 0)
        add([(-128, 127) if n % 2 else (127, -128) for n in range(length)], width, length - 16, 255, 0, 0)
        add([(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(length)], width, 63, 255,
            0xFFFF, 0xFFFF)
        add(tone_samples(length, 127, 2, 0.0), width, 0, 255, 0, 0)

    # Offsets at the top of their range and phase wrap
    for width, length in ((0, 16), (1, 32), (2, 64)):
        for k0 in (63, length - 1, length, 62, 1):
            add(random_samples(rng, length), width, k0, rng.randint(128, 255), 0xFFC0, 0x0400)
        add(random_samples(rng, length), width, 8, 180, 0xFFFF, 0xFFFF)
        add(random_samples(rng, length), width, 8, 180, 0x8000, 0x8000)
        add(random_samples(rng, length), width, 8, 180, 0x7FFF, 0x0001)

    # Gain 0 and 1
    for width, length in ((0, 16), (2, 64)):
        add(random_samples(rng, length), width, 5, 0, 0x4321, 0x0123)
        add(random_samples(rng, length), width, 5, 1, 0x4321, 0x0123)
        add([(-128, -128)] * length, width, 0, 1, 0, 0)
    return blocks, set_number


def random_blocks(rng, count, set_number):
    blocks = []
    for _ in range(count):
        width = rng.randint(0, 3)
        length = model.block_length(width)
        kind = rng.random()
        if kind < 0.6:
            samples = random_samples(rng, length)
        elif kind < 0.85:
            samples = tone_samples(length, rng.uniform(20, 127), rng.uniform(0, length), rng.uniform(0, 6.3))
        else:
            samples = [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(length)]
        blocks.append(Block(samples, width, rng.randint(0, 63), random_gain(rng), rng.randint(0, 0xFFFF),
                            rng.randint(0, 0xFFFF), rng.randint(0, 7), set_number))
        set_number += 1
    return blocks


def random_gain(rng):
    # Mostly log-uniform, so that levels below saturation are well covered
    if rng.random() < 0.8:
        return min(255, int(2 ** rng.uniform(0, 8)))
    return rng.randint(0, 255)


def random_gap(rng):
    draw = rng.random()
    if draw < 0.6:
        return 0
    if draw < 0.9:
        return rng.randint(1, 6)
    return rng.randint(D_LANE - 2, LONG_GAP)


# ---------------------------------------------------------------------------
# Cycle schedule
# ---------------------------------------------------------------------------

class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.inputs = []
        self.expected = {}
        self.origin = {}
        self.minimum_closed = 0
        self.blocks = 0

    def idle(self, cycles, reset=False):
        for _ in range(cycles):
            garbage = self.rng.getrandbits(75)
            first = self.rng.getrandbits(1)
            self.inputs.append((int(reset), 0, first, garbage >> 16, garbage & 0xFFFF))

    def gap(self, cycles):
        self.idle(cycles)
        self.minimum_closed += max(0, cycles - D_LANE - 2)

    def block(self, block):
        start = len(self.inputs)
        for index, (sample_i, sample_q) in enumerate(block.samples):
            descriptor = block.descriptor() if index == 0 else self.rng.getrandbits(59)
            sample = ((sample_q & 0xFF) << 8) | (sample_i & 0xFF)
            self.inputs.append((0, 1, int(index == 0), descriptor, sample))

        outputs = model.lane_block(block.samples, block.width, block.k0, block.gain, block.phase, block.inc)
        if len(outputs) != model.BINS:
            raise AssertionError("model kept %d bins" % len(outputs))
        for output in outputs:
            cycle = start + output.position + D_LANE
            if cycle in self.expected:
                raise AssertionError("two outputs in cycle %d" % cycle)
            self.expected[cycle] = (block.station, block.set_number, output.bin, output.byte)
            self.origin[cycle] = start
        self.blocks += 1

    def reset(self, cycles):
        # Outputs already registered before the reset edge still show in the
        # first reset cycle. Everything of earlier blocks after it is lost.
        begin = len(self.inputs)
        for cycle in [c for c in self.expected if c > begin and self.origin[c] < begin]:
            del self.expected[cycle]
        self.idle(cycles, reset=True)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "lane_input.hex"), "w") as handle:
            for reset, valid, first, descriptor, sample in self.inputs:
                word = (reset << 77) | (valid << 76) | (first << 75) | (descriptor << 16) | sample
                handle.write("%0*x\n" % (INPUT_DIGITS, word))
        with open(os.path.join(folder, "lane_expect.hex"), "w") as handle:
            for cycle in range(len(self.inputs)):
                if cycle in self.expected:
                    station, set_number, bin_number, byte = self.expected[cycle]
                    word = (1 << 23) | (station << 20) | (set_number << 12) | (bin_number << 8) | byte
                else:
                    word = 0
                handle.write("%0*x\n" % (EXPECT_DIGITS, word))
        with open(os.path.join(folder, "lane_count.hex"), "w") as handle:
            handle.write("%08x\n%08x\n%08x\n" % (len(self.inputs), len(self.expected), self.minimum_closed))


def build(seed, random_count):
    rng = random.Random(seed)
    schedule = Schedule(rng)
    schedule.idle(RESET_CYCLES, reset=True)
    schedule.gap(20)

    directed, set_number = directed_blocks(rng)
    for block in directed:
        schedule.block(block)

    # Every pair of widths back to back, then with one idle cycle
    for idle in (0, 1):
        for first in range(3):
            for second in range(3):
                for width in (first, second):
                    length = model.block_length(width)
                    schedule.block(Block(random_samples(rng, length), width, rng.randint(0, 63),
                                         random_gain(rng), rng.randint(0, 0xFFFF), rng.randint(0, 0xFFFF),
                                         rng.randint(0, 7), set_number))
                    set_number += 1
                    schedule.gap(idle)
    schedule.gap(LONG_GAP)

    for block in random_blocks(rng, random_count, set_number):
        schedule.block(block)
        schedule.gap(random_gap(rng))
    set_number += random_count

    # A reset with blocks in flight, then traffic again
    for block in random_blocks(rng, 4, set_number):
        schedule.block(block)
    schedule.reset(RESET_CYCLES)
    for block in random_blocks(rng, 12, set_number + 4):
        schedule.block(block)
    schedule.gap(DRAIN_CYCLES)
    return schedule


def main():
    parser = argparse.ArgumentParser(description="Write the lane testbench vectors.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=400, help="random blocks")
    arguments = parser.parse_args()

    schedule = build(arguments.seed, arguments.blocks)
    schedule.write(arguments.out)
    print("lane vectors: %d cycles, %d blocks, %d kept bins, seed %d"
          % (len(schedule.inputs), schedule.blocks, len(schedule.expected), arguments.seed))


if __name__ == "__main__":
    main()
