# ===========================================================================
# xeng_model.py : bit-exact reference model of the X-engine
# ===========================================================================

import math
from collections import namedtuple
from fractions import Fraction

STATIONS      = 6
BINS          = 16
SETS_PER_BANK = 32
BEATS_PER_BIN = 11
FFT_POINTS    = 64
VALUE_MIN     = -2048
VALUE_MAX     = 2047

PAIRS = [(a, b) for a in range(STATIONS) for b in range(a, STATIONS)]

LaneOutput = namedtuple("LaneOutput", "bin byte position clip")
Record     = namedtuple("Record", "width k0 gain inc")


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def block_length(width):
    return (16, 32, 64, 64)[width & 3]


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def rha(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def bitrev(position, bits):
    result = 0
    for index in range(bits):
        result = (result << 1) | ((position >> index) & 1)
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_values(values, where):
    for position, (real, imag) in enumerate(values):
        if not (VALUE_MIN <= real <= VALUE_MAX and VALUE_MIN <= imag <= VALUE_MAX):
            raise AssertionError(
                "12-bit overflow at %s, position %d: (%d, %d)" % (where, position, real, imag))


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

QUARTER_WAVE = [round_half_away(511 * math.sin(math.pi * m / 512)) for m in range(257)]

TWIDDLE_COS = [round_half_away(2047 * math.cos(2 * math.pi * e / FFT_POINTS)) for e in range(FFT_POINTS)]
TWIDDLE_SIN = [round_half_away(2047 * math.sin(2 * math.pi * e / FFT_POINTS)) for e in range(FFT_POINTS)]


def phasor(index):
    quadrant, m = divmod(index & 1023, 256)
    if quadrant == 0:
        return QUARTER_WAVE[256 - m], QUARTER_WAVE[m]
    if quadrant == 1:
        return -QUARTER_WAVE[m], QUARTER_WAVE[256 - m]
    if quadrant == 2:
        return -QUARTER_WAVE[256 - m], -QUARTER_WAVE[m]
    return QUARTER_WAVE[m], -QUARTER_WAVE[256 - m]


# ---------------------------------------------------------------------------
# Phase rotation
# ---------------------------------------------------------------------------

def mix(samples, phase, inc):
    phases = []
    values = []
    for i, (sample_i, sample_q) in enumerate(samples):
        current = (phase + i * inc) & 0xFFFF
        cosine, sine = phasor(current >> 6)
        product_r = sample_i * cosine + sample_q * sine
        product_i = sample_q * cosine - sample_i * sine
        phases.append(current)
        values.append(((product_r + 32) >> 6, (product_i + 32) >> 6))
    check_values(values, "mixer")
    return phases, values


# ---------------------------------------------------------------------------
# FFT stages
# ---------------------------------------------------------------------------

def rotates(stage, length, later):
    if stage == 2:
        return length == 64 and later >= 48
    if stage == 4:
        return later % 16 >= 12
    if stage == 6:
        return later % 4 == 3
    return False


def butterfly_stage(values, stage, length):
    delay = 1 << (6 - stage)
    if length < 2 * delay:
        return list(values)

    result = list(values)
    for position in range(length):
        if position % (2 * delay) >= delay:
            continue
        later = position + delay
        a_real, a_imag = values[position]
        b_real, b_imag = values[later]
        if rotates(stage, length, later):
            b_real, b_imag = b_imag, -b_real
        result[position] = ((a_real + b_real + 1) >> 1, (a_imag + b_imag + 1) >> 1)
        result[later] = ((a_real - b_real + 1) >> 1, (a_imag - b_imag + 1) >> 1)
    return result


def first_exponent(position, length):
    low = position % 16
    if length == 64:
        return low * (2 * ((position >> 4) & 1) + ((position >> 5) & 1))
    if length == 32:
        return 2 * low * ((position >> 4) & 1)
    return 0


def second_exponent(position):
    return 4 * (position % 4) * (2 * ((position >> 2) & 1) + ((position >> 3) & 1))


def twiddle(value, exponent):
    if exponent == 0:
        return value
    real, imag = value
    cosine = TWIDDLE_COS[exponent]
    sine = TWIDDLE_SIN[exponent]
    return ((real * cosine + imag * sine + 1024) >> 11,
            (imag * cosine - real * sine + 1024) >> 11)


def fft(values, length, trace=None):
    for stage in range(1, 7):
        values = butterfly_stage(values, stage, length)
        check_values(values, "stage %d" % stage)
        if trace is not None:
            trace["stage%d" % stage] = values

        if stage == 2:
            values = [twiddle(v, first_exponent(p, length)) for p, v in enumerate(values)]
        elif stage == 4:
            values = [twiddle(v, second_exponent(p)) for p, v in enumerate(values)]
        else:
            continue
        name = "twiddle1" if stage == 2 else "twiddle2"
        check_values(values, name)
        if trace is not None:
            trace[name] = values
    return values


# ---------------------------------------------------------------------------
# Requantizer
# ---------------------------------------------------------------------------

def requantize(value, gain):
    return min(7, max(-7, rha(value * gain, 8)))


def saturates(value, gain):
    return abs(rha(value * gain, 8)) > 7


def pack_byte(real, imag):
    return ((imag & 0xF) << 4) | (real & 0xF)


def unpack_byte(byte):
    return to_signed(byte, 4), to_signed(byte >> 4, 4)


# ---------------------------------------------------------------------------
# Rechannelizer lane
# ---------------------------------------------------------------------------

def lane_block(samples, width, k0, gain, phase, inc, trace=None):
    """Return the kept bins of one block as LaneOutput(bin, byte, position, clip) in stream order.

    A trace dict receives phase, mixer, stage1 to stage6, twiddle1, twiddle2 and fft.
    """
    length = block_length(width)
    bits = length.bit_length() - 1
    if len(samples) != length:
        raise ValueError("block of %d samples for width code %d" % (len(samples), width))
    for sample_i, sample_q in samples:
        if not (-128 <= sample_i <= 127 and -128 <= sample_q <= 127):
            raise ValueError("sample out of 8-bit range: (%d, %d)" % (sample_i, sample_q))

    phases, mixed = mix(samples, phase & 0xFFFF, inc & 0xFFFF)
    if trace is not None:
        trace["phase"] = phases
        trace["mixer"] = mixed

    spectrum = fft(mixed, length, trace)
    if trace is not None:
        trace["fft"] = spectrum

    outputs = []
    for position, (real, imag) in enumerate(spectrum):
        kept = (bitrev(position, bits) - k0) % length
        if kept >= BINS:
            continue
        byte = pack_byte(requantize(real, gain), requantize(imag, gain))
        clip = saturates(real, gain) or saturates(imag, gain)
        outputs.append(LaneOutput(kept, byte, position, clip))
    return outputs


def lane_spectrum(samples, record, phase):
    return lane_spectrum_and_clip(samples, record, phase)[0]


def lane_spectrum_and_clip(samples, record, phase):
    spectrum = [0] * BINS
    clip = False
    for output in lane_block(samples, record.width, record.k0, record.gain, phase, record.inc):
        spectrum[output.bin] = output.byte
        clip = clip or output.clip
    return spectrum, clip


# ---------------------------------------------------------------------------
# Records and beats
# ---------------------------------------------------------------------------

def pack_record(record):
    return ((record.inc & 0xFFFF) << 16) | ((record.gain & 0xFF) << 8) | \
        ((record.k0 & 0x3F) << 2) | (record.width & 3)


def unpack_record(word):
    return Record(word & 3, (word >> 2) & 0x3F, (word >> 8) & 0xFF, (word >> 16) & 0xFFFF)


def pack_beat(first, second):
    return (first[0] & 0xFF) | ((first[1] & 0xFF) << 8) | \
        ((second[0] & 0xFF) << 16) | ((second[1] & 0xFF) << 24)


def unpack_beat(beat):
    return [(to_signed(beat, 8), to_signed(beat >> 8, 8)),
            (to_signed(beat >> 16, 8), to_signed(beat >> 24, 8))]


# ---------------------------------------------------------------------------
# Configuration steps
# ---------------------------------------------------------------------------

class Step:
    def __init__(self, target, records, pauses=None):
        self.target = target
        self.records = [Record(*r) for r in records]
        self.pauses = list(pauses) if pauses is not None else [0] * STATIONS


def record_for_set(steps, station, set_number):
    chosen = steps[0]
    for step in steps:
        if set_number >= SETS_PER_BANK * step.target:
            chosen = step
    return chosen.records[station]


def beats_before_set(steps, station, set_number):
    return sum(block_length(record_for_set(steps, station, n).width) // 2 for n in range(set_number))


def check_steps(steps):
    if steps[0].target != 0 or any(steps[0].pauses):
        raise AssertionError("step 0 must have target 0 and no pause")
    for index in range(1, len(steps)):
        step = steps[index]
        previous = steps[index - 1]
        sets_sent = []
        for station in range(STATIONS):
            pause = step.pauses[station]
            count = 0
            while beats_before_set(steps, station, count) < pause:
                count += 1
            if beats_before_set(steps, station, count) != pause:
                raise AssertionError("step %d station %d pause off a block boundary" % (index, station))
            sets_sent.append(count)
        if min(sets_sent) < SETS_PER_BANK * previous.target:
            raise AssertionError("step %d applied while step %d is still pending" % (index, index - 1))
        if max(sets_sent) > SETS_PER_BANK * step.target:
            raise AssertionError("step %d: a station has written past bank %d" % (index, step.target))
        latest_bank = (max(sets_sent) - 1) // SETS_PER_BANK
        if latest_bank + 1 != step.target:
            raise AssertionError("step %d: pauses give target %d, not %d"
                                 % (index, latest_bank + 1, step.target))


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

def station_spectra(beats, steps, station, sets):
    return station_blocks(beats, steps, station, sets)[0]


def station_blocks(beats, steps, station, sets):
    """Return the spectra of a station's sets and, for each set, whether it saturated."""
    samples = []
    for beat in beats:
        samples.extend(unpack_beat(beat))

    spectra = []
    clips = []
    phase = 0
    start = 0
    for set_number in range(sets):
        record = record_for_set(steps, station, set_number)
        length = block_length(record.width)
        block = samples[start:start + length]
        if len(block) < length:
            break
        spectrum, clip = lane_spectrum_and_clip(block, record, phase)
        spectra.append(spectrum)
        clips.append(clip)
        phase = (phase + length * record.inc) & 0xFFFF
        start += length
    return spectra, clips


def complete_sets(beats, steps, station):
    sets = 0
    used = 0
    while True:
        length = block_length(record_for_set(steps, station, sets).width)
        if used + length // 2 > len(beats):
            return sets
        used += length // 2
        sets += 1


def correlate(spectra, integration, bin_number):
    products = []
    first = SETS_PER_BANK * integration
    for a, b in PAIRS:
        sum_i = 0
        sum_q = 0
        for set_number in range(first, first + SETS_PER_BANK):
            a_i, a_q = unpack_byte(spectra[a][set_number][bin_number])
            b_i, b_q = unpack_byte(spectra[b][set_number][bin_number])
            sum_i += a_i * b_i + a_q * b_q
            sum_q += a_q * b_i - a_i * b_q
        if not (-32768 <= sum_i <= 32767 and -32768 <= sum_q <= 32767):
            raise AssertionError("accumulator overflow, pair (%d, %d)" % (a, b))
        products.append(((sum_q & 0xFFFF) << 16) | (sum_i & 0xFFFF))
    return products


def clip_flags(clips, integration):
    first = SETS_PER_BANK * integration
    flags = 0
    for station in range(STATIONS):
        if any(clips[station][first:first + SETS_PER_BANK]):
            flags |= 1 << station
    return flags


def bin_beats(products, count, bin_number, flags=0):
    beats = []
    for m in range(10):
        beats.append((products[2 * m + 1] << 32) | products[2 * m])
    header = ((count & 0xFFFF) << 16) | ((flags & 0x3F) << 4) | (bin_number & 0xF)
    beats.append((header << 32) | products[20])
    return beats


def dump_flags(beats):
    """Return the clip flags of each integration, read from the header of its bin 0."""
    per_integration = BINS * BEATS_PER_BIN
    return [(beats[first + BEATS_PER_BIN - 1] >> 36) & 0x3F
            for first in range(0, len(beats), per_integration)]


def block_model(streams, steps):
    """Return (integrations, dump beats) for six station beat streams and the configuration steps."""
    check_steps(steps)
    sets = min(complete_sets(streams[s], steps, s) for s in range(STATIONS))
    integrations = sets // SETS_PER_BANK
    sets = integrations * SETS_PER_BANK

    blocks = [station_blocks(streams[s], steps, s, sets) for s in range(STATIONS)]
    spectra = [spectrum for spectrum, _ in blocks]
    clips = [clip for _, clip in blocks]

    beats = []
    for integration in range(integrations):
        flags = clip_flags(clips, integration)
        for bin_number in range(BINS):
            products = correlate(spectra, integration, bin_number)
            beats.extend(bin_beats(products, integration, bin_number, flags))
    return integrations, beats


def set_interval_bound(widths, lanes):
    total = sum(block_length(w) for w in widths)
    return max(Fraction(48), Fraction(total, lanes))
