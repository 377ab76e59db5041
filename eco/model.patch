# ============================================================================
# model.patch : reference model and vector cases with clip flags
# ============================================================================

diff --git a/model/gen_cases.py b/model/gen_cases.py
index f79d654..c9a3bd6 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,10 +27,14 @@ WIDTH_NAMES = {0: "1x", 1: "2x", 2: "4x", 3: "4x"}
 # ---------------------------------------------------------------------------
 
 class Signal:
-    def __init__(self, noise=0.0, tones=(), pattern=None):
+    def __init__(self, noise=0.0, tones=(), pattern=None, bursts=None):
         self.noise = noise
         self.tones = list(tones)
         self.pattern = pattern
+        self.bursts = dict(bursts) if bursts is not None else {}
+
+    def tone_scale(self, set_number):
+        return self.bursts.get(set_number, 1.0)
 
 
 def clip8(value):
@@ -49,7 +53,7 @@ def pattern_sample(pattern, rng, index):
     raise ValueError(pattern)
 
 
-def block_samples(signal, record, phase, tone_phases, rng):
+def block_samples(signal, record, phase, tone_phases, rng, scale=1.0):
     length = model.block_length(record.width)
     samples = []
     for i in range(length):
@@ -63,8 +67,8 @@ def block_samples(signal, record, phase, tone_phases, rng):
             index = (record.k0 + sub_bin) % length
             cycles = index * i / length + ((phase + i * record.inc) & 0xFFFF) / 65536.0
             angle = start + 2 * math.pi * cycles
-            real += amplitude * math.cos(angle)
-            imag += amplitude * math.sin(angle)
+            real += scale * amplitude * math.cos(angle)
+            imag += scale * amplitude * math.sin(angle)
         samples.append((clip8(real), clip8(imag)))
     return samples
 
@@ -78,7 +82,7 @@ def station_stream(steps, station, signal, sets, tone_rng_seed, noise_seed):
     for set_number in range(sets):
         record = model.record_for_set(steps, station, set_number)
         tone_phases = [tone_rng.uniform(0.0, 2 * math.pi) for _ in signal.tones]
-        samples = block_samples(signal, record, phase, tone_phases, rng)
+        samples = block_samples(signal, record, phase, tone_phases, rng, signal.tone_scale(set_number))
         for i in range(0, len(samples), 2):
             beats.append(model.pack_beat(samples[i], samples[i + 1]))
         phase = (phase + len(samples) * record.inc) & 0xFFFF
@@ -317,8 +321,88 @@ def case_short():
                 steps, noise_and_tones(), 2, 110)
 
 
+# A tone of amplitude A on its kept bin gives a bin value of about 8 A, so
+# with noise of 4 the requantizer saturates at gain g when 8 A g / 256 is
+# above 7.5. The gains and amplitudes below keep a factor of two from it.
+CLIP_WIDTHS = [1, 0, 2, 0, 1, 0]
+CLIP_INCS   = [0x0100, 0x0000, 0xFF80, 0x0040, 0x0210, 0xFFF0]
+CLIP_TONE   = (5, 40.0)
+GAIN_HIGH   = 16
+GAIN_LOW    = 4
+
+
+def clip_records(gains, incs=CLIP_INCS):
+    return uniform_records(CLIP_WIDTHS, [CENTER_K0[w] for w in CLIP_WIDTHS], gains, incs)
+
+
+def case_clip_steps():
+    high = GAIN_HIGH
+    low = GAIN_LOW
+    second_incs = list(CLIP_INCS)
+    second_incs[3] = 0x0C00
+    steps = staged_steps([
+        (0, clip_records([high, low, high, low, high, low]), None),
+        (2, clip_records([low, high, high, low, high, low], second_incs), [60, 62, 61, 64, 63, 60]),
+        (3, clip_records([high, high, low, low, high, low], second_incs), [92, 96, 94, 90, 95, 93]),
+    ])
+    signals = [Signal(noise=4.0, tones=[CLIP_TONE]) for _ in range(model.STATIONS)]
+    signals[3].bursts = {63: 2.5}
+    signals[5].bursts = {64: 2.5}
+    return Case("clip_steps",
+                "Clip flags across gain steps at widths 2x, 1x, 4x, 1x, 2x and 1x. Every station "
+                "carries a tone at sub-band bin 5 with a little noise, which the requantizer "
+                "saturates at gain %d and not at gain %d. Step 1 (bank 2) lowers the gain of "
+                "station 0, raises that of station 1 and changes the phase increment of station 3. "
+                "Step 2 (bank 3) raises station 0 again and lowers station 2. Station 4 saturates "
+                "throughout, and stations 3 and 5 saturate only in a louder set, 63 and 64, the "
+                "last of integration 1 and the first of integration 2." % (high, low),
+                steps, signals, 4, 111)
+
+
+CLIP_RESET_WIDTHS = [0, 2, 1, 0, 0, 1]
+CLIP_RESET_INCS   = [0x0000, 0x0300, 0x0080, 0xFF00, 0x0020, 0x0444]
+CLIP_RESET_GAIN   = 8
+LOUD              = 60.0
+QUIET             = 15.0
+
+
+def clip_reset_records():
+    return uniform_records(CLIP_RESET_WIDTHS, [CENTER_K0[w] for w in CLIP_RESET_WIDTHS],
+                           [CLIP_RESET_GAIN] * model.STATIONS, CLIP_RESET_INCS)
+
+
+def tone_signal(amplitude, bursts=None):
+    return Signal(noise=4.0, tones=[(9, amplitude)], bursts=bursts)
+
+
+def case_clip_reset_a():
+    steps = [model.Step(0, clip_reset_records())]
+    signals = [tone_signal(LOUD), tone_signal(LOUD), tone_signal(QUIET), tone_signal(QUIET),
+               tone_signal(QUIET), tone_signal(QUIET, {33: LOUD / QUIET})]
+    return Case("clip_reset_a",
+                "Traffic before a core reset in mid-traffic for the clip flags, with widths 1x, "
+                "4x, 2x, 1x, 1x and 2x and gain %d at every station. A tone at sub-band bin 9 "
+                "saturates at amplitude %d and not at %d. Stations 0 and 1 are loud, station 5 "
+                "only in set 33, and the others are quiet. The case after the reset is "
+                "clip_reset_b, with the same records." % (CLIP_RESET_GAIN, LOUD, QUIET),
+                steps, signals, 3, 112, FLAG_RESET)
+
+
+def case_clip_reset_b():
+    steps = [model.Step(0, clip_reset_records())]
+    first_integration = {n: LOUD / QUIET for n in range(model.SETS_PER_BANK)}
+    signals = [tone_signal(LOUD), tone_signal(QUIET), tone_signal(QUIET), tone_signal(LOUD),
+               tone_signal(QUIET, first_integration), tone_signal(QUIET)]
+    return Case("clip_reset_b",
+                "Fresh streams after the core reset of clip_reset_a, with the same records. "
+                "Station 1, loud before the reset, is now quiet, station 4 is loud in the first "
+                "integration only, and stations 0 and 3 are loud.",
+                steps, signals, 2, 113)
+
+
 CASES = [case_workload, case_all_1x, case_widest_last, case_gaps, case_reset_a,
-         case_reset_b, case_config_steps, case_tones, case_extremes, case_short]
+         case_reset_b, case_config_steps, case_tones, case_extremes, case_short,
+         case_clip_steps, case_clip_reset_a, case_clip_reset_b]
 
 
 # ---------------------------------------------------------------------------
diff --git a/model/xeng_model.py b/model/xeng_model.py
index 013fb4d..58d2421 100644
--- a/model/xeng_model.py
+++ b/model/xeng_model.py
@@ -16,7 +16,7 @@ VALUE_MAX     = 2047
 
 PAIRS = [(a, b) for a in range(STATIONS) for b in range(a, STATIONS)]
 
-LaneOutput = namedtuple("LaneOutput", "bin byte position")
+LaneOutput = namedtuple("LaneOutput", "bin byte position clip")
 Record     = namedtuple("Record", "width k0 gain inc")
 
 
@@ -182,6 +182,10 @@ def requantize(value, gain):
     return min(7, max(-7, rha(value * gain, 8)))
 
 
+def saturates(value, gain):
+    return abs(rha(value * gain, 8)) > 7
+
+
 def pack_byte(real, imag):
     return ((imag & 0xF) << 4) | (real & 0xF)
 
@@ -195,7 +199,7 @@ def unpack_byte(byte):
 # ---------------------------------------------------------------------------
 
 def lane_block(samples, width, k0, gain, phase, inc, trace=None):
-    """Return the kept bins of one block as LaneOutput(bin, byte, position) in stream order.
+    """Return the kept bins of one block as LaneOutput(bin, byte, position, clip) in stream order.
 
     A trace dict receives phase, mixer, stage1 to stage6, twiddle1, twiddle2 and fft.
     """
@@ -222,15 +226,22 @@ def lane_block(samples, width, k0, gain, phase, inc, trace=None):
         if kept >= BINS:
             continue
         byte = pack_byte(requantize(real, gain), requantize(imag, gain))
-        outputs.append(LaneOutput(kept, byte, position))
+        clip = saturates(real, gain) or saturates(imag, gain)
+        outputs.append(LaneOutput(kept, byte, position, clip))
     return outputs
 
 
 def lane_spectrum(samples, record, phase):
+    return lane_spectrum_and_clip(samples, record, phase)[0]
+
+
+def lane_spectrum_and_clip(samples, record, phase):
     spectrum = [0] * BINS
+    clip = False
     for output in lane_block(samples, record.width, record.k0, record.gain, phase, record.inc):
         spectrum[output.bin] = output.byte
-    return spectrum
+        clip = clip or output.clip
+    return spectrum, clip
 
 
 # ---------------------------------------------------------------------------
@@ -309,11 +320,17 @@ def check_steps(steps):
 # ---------------------------------------------------------------------------
 
 def station_spectra(beats, steps, station, sets):
+    return station_blocks(beats, steps, station, sets)[0]
+
+
+def station_blocks(beats, steps, station, sets):
+    """Return the spectra of a station's sets and, for each set, whether it saturated."""
     samples = []
     for beat in beats:
         samples.extend(unpack_beat(beat))
 
     spectra = []
+    clips = []
     phase = 0
     start = 0
     for set_number in range(sets):
@@ -322,10 +339,12 @@ def station_spectra(beats, steps, station, sets):
         block = samples[start:start + length]
         if len(block) < length:
             break
-        spectra.append(lane_spectrum(block, record, phase))
+        spectrum, clip = lane_spectrum_and_clip(block, record, phase)
+        spectra.append(spectrum)
+        clips.append(clip)
         phase = (phase + length * record.inc) & 0xFFFF
         start += length
-    return spectra
+    return spectra, clips
 
 
 def complete_sets(beats, steps, station):
@@ -356,15 +375,31 @@ def correlate(spectra, integration, bin_number):
     return products
 
 
-def bin_beats(products, count, bin_number):
+def clip_flags(clips, integration):
+    first = SETS_PER_BANK * integration
+    flags = 0
+    for station in range(STATIONS):
+        if any(clips[station][first:first + SETS_PER_BANK]):
+            flags |= 1 << station
+    return flags
+
+
+def bin_beats(products, count, bin_number, flags=0):
     beats = []
     for m in range(10):
         beats.append((products[2 * m + 1] << 32) | products[2 * m])
-    header = ((count & 0xFFFF) << 16) | (bin_number & 0xF)
+    header = ((count & 0xFFFF) << 16) | ((flags & 0x3F) << 4) | (bin_number & 0xF)
     beats.append((header << 32) | products[20])
     return beats
 
 
+def dump_flags(beats):
+    """Return the clip flags of each integration, read from the header of its bin 0."""
+    per_integration = BINS * BEATS_PER_BIN
+    return [(beats[first + BEATS_PER_BIN - 1] >> 36) & 0x3F
+            for first in range(0, len(beats), per_integration)]
+
+
 def block_model(streams, steps):
     """Return (integrations, dump beats) for six station beat streams and the configuration steps."""
     check_steps(steps)
@@ -372,13 +407,16 @@ def block_model(streams, steps):
     integrations = sets // SETS_PER_BANK
     sets = integrations * SETS_PER_BANK
 
-    spectra = [station_spectra(streams[s], steps, s, sets) for s in range(STATIONS)]
+    blocks = [station_blocks(streams[s], steps, s, sets) for s in range(STATIONS)]
+    spectra = [spectrum for spectrum, _ in blocks]
+    clips = [clip for _, clip in blocks]
 
     beats = []
     for integration in range(integrations):
+        flags = clip_flags(clips, integration)
         for bin_number in range(BINS):
             products = correlate(spectra, integration, bin_number)
-            beats.extend(bin_beats(products, integration, bin_number))
+            beats.extend(bin_beats(products, integration, bin_number, flags))
     return integrations, beats
 
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index faff148..61a8d4b 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -109,6 +109,9 @@ Case              Widths                 Integrations  Purpose
 ``tones``         1x 2x 4x 1x 2x 4x      2             one tone per station in a known bin
 ``extremes``      4x 2x 1x 4x 2x 1x      3             gain 255, full scale, top k0, phase wrap
 ``short``         1x at every station    2             quick reset and ring runs
+``clip_steps``    2x 1x 4x 1x 2x 1x      4             clip flags across two gain steps
+``clip_reset_a``  1x 4x 2x 1x 1x 2x      3             clip flags before a core reset
+``clip_reset_b``  1x 4x 2x 1x 1x 2x      2             clip flags after that reset
 ================  =====================  ============  ======================================
 
 Unless ``info.txt`` says otherwise, each station carries Gaussian noise plus
@@ -120,3 +123,15 @@ The ``reset_a`` dump is compared as a prefix, up to the core reset, and
 set that the ring re-sends after the core reset is the configuration of
 ``reset_b``, whose sets, phase registers and integration count start from
 zero.
+``clip_reset_a`` and ``clip_reset_b`` are used in the same way.
+
+The clip cases carry one tone per station with a little noise, at levels
+chosen so that the requantizer saturates the tone's bin at the higher gain
+or amplitude of each case and at no bin otherwise. Each case's
+``info.txt`` gives the gains, amplitudes and the sets that are louder. In
+``clip_steps`` a station's flag therefore changes at the target bank of a
+step exactly when the step changes its gain, and the flags of stations 3
+and 5 mark one loud set at each side of the switch from bank 1 to bank 2.
+Station 1 of ``clip_reset_a`` saturates in every set, and station 1 of
+``clip_reset_b`` in none, while station 4 does the reverse in the first
+integration after the reset.
diff --git a/tests/unit/model/test_block.py b/tests/unit/model/test_block.py
index dc5dec6..24eddb5 100644
--- a/tests/unit/model/test_block.py
+++ b/tests/unit/model/test_block.py
@@ -89,6 +89,21 @@ class DirectCurrentTest(unittest.TestCase):
                 self.assertEqual(header, bin_number)
                 self.assertTrue(all(p == (0, 0) for p in products))
 
+    def test_clip_flags_in_the_header(self):
+        # Gain 64 takes bin 8 of station 0 (value 128) to level 32. Station 2
+        # is loud only in the second integration, and no other value clips.
+        records = [(0, 8, 64, 0), (0, 8, 8, 0), (0, 8, 8, 0), (0, 8, 8, 0), (0, 8, 8, 0), (0, 8, 8, 0)]
+        steps = [model.Step(0, records)]
+        streams = list(self.streams)
+        streams[2] = dc_stream((4, 0), 32) + dc_stream((-64, 0), 32)
+        integrations, beats = model.block_model(streams, steps)
+        self.assertEqual(integrations, 2)
+        for integration, flags in enumerate((0b000001, 0b000101)):
+            for bin_number in range(16):
+                _, header = dump_products(beats, integration, bin_number)
+                self.assertEqual(header, (integration << 16) | (flags << 4) | bin_number)
+        self.assertEqual(model.dump_flags(beats), [0b000001, 0b000101])
+
     def test_partial_integration_is_not_dumped(self):
         self.streams[3] = self.streams[3][:-8]
         integrations, beats = model.block_model(self.streams, self.steps)
diff --git a/tests/unit/model/test_cases.py b/tests/unit/model/test_cases.py
index b752247..1ce4184 100644
--- a/tests/unit/model/test_cases.py
+++ b/tests/unit/model/test_cases.py
@@ -21,6 +21,7 @@ REGENERATED = os.path.join(REPOSITORY, "build", "model", "regenerated")
 MINIMUM_INTEGRATIONS = {
     "workload": 8, "all_1x": 6, "widest_last": 6, "gaps": 3, "reset_a": 3,
     "reset_b": 3, "config_steps": 7, "tones": 2, "extremes": 3, "short": 2,
+    "clip_steps": 4, "clip_reset_a": 3, "clip_reset_b": 2,
 }
 
 FIRST_WIDTHS = {
@@ -30,6 +31,9 @@ FIRST_WIDTHS = {
     "reset_a": [2, 0, 0, 0, 0, 0],
     "reset_b": [2, 0, 0, 0, 0, 0],
     "short": [0] * 6,
+    "clip_steps": [1, 0, 2, 0, 1, 0],
+    "clip_reset_a": [0, 2, 1, 0, 0, 1],
+    "clip_reset_b": [0, 2, 1, 0, 0, 1],
 }
 
 FILES = ["st%d.hex" % s for s in range(6)] + ["config.hex", "dump.hex", "meta.hex", "info.txt"]
@@ -115,14 +119,57 @@ class CaseFolderTest(unittest.TestCase):
     def test_flags(self):
         flags = {name: read_case(name)[3][3] for name in MINIMUM_INTEGRATIONS}
         self.assertEqual({n for n, f in flags.items() if f & 1}, {"workload", "all_1x", "widest_last"})
-        self.assertEqual({n for n, f in flags.items() if f & 2}, {"reset_a"})
+        self.assertEqual({n for n, f in flags.items() if f & 2}, {"reset_a", "clip_reset_a"})
         self.assertEqual(read_case("workload")[3][2], 176)
 
     def test_reset_halves_share_their_records(self):
-        first = read_case("reset_a")
-        second = read_case("reset_b")
-        self.assertEqual(first[1][-1].records, second[1][0].records)
-        self.assertNotEqual(first[0], second[0])
+        for first_name, second_name in (("reset_a", "reset_b"), ("clip_reset_a", "clip_reset_b")):
+            first = read_case(first_name)
+            second = read_case(second_name)
+            self.assertEqual(first[1][-1].records, second[1][0].records)
+            self.assertNotEqual(first[0], second[0])
+
+    def test_headers_carry_one_set_of_flags_per_integration(self):
+        for name in MINIMUM_INTEGRATIONS:
+            dump = read_case(name)[2]
+            flags = model.dump_flags(dump)
+            for index in range(10, len(dump), 11):
+                header = dump[index] >> 32
+                integration, bin_number = divmod(index // 11, 16)
+                self.assertEqual(header, (integration << 16) | (flags[integration] << 4) | bin_number, name)
+
+    def test_clip_steps_change_flags_at_the_target_banks(self):
+        _, steps, dump, _ = read_case("clip_steps")
+        flags = model.dump_flags(dump)
+        targets = [step.target for step in steps[1:]]
+        rises = 0
+        falls = 0
+        for station in range(6):
+            gains = [step.records[station].gain for step in steps]
+            bits = [(f >> station) & 1 for f in flags]
+            if len(set(gains)) == 1:
+                continue
+            for integration in range(1, len(bits)):
+                changed = bits[integration] != bits[integration - 1]
+                if integration in targets:
+                    k = targets.index(integration) + 1
+                    self.assertEqual(changed, gains[k] != gains[k - 1], (station, integration))
+                    rises += bits[integration] > bits[integration - 1]
+                    falls += bits[integration] < bits[integration - 1]
+                else:
+                    self.assertFalse(changed, (station, integration))
+        self.assertGreater(rises, 0)
+        self.assertGreater(falls, 0)
+
+        # flags of a single loud set at each side of a bank switch
+        self.assertEqual([(f >> 3) & 1 for f in flags], [0, 1, 0, 0])
+        self.assertEqual([(f >> 5) & 1 for f in flags], [0, 0, 1, 0])
+
+    def test_clip_reset_halves_swap_flags(self):
+        before = model.dump_flags(read_case("clip_reset_a")[2])
+        after = model.dump_flags(read_case("clip_reset_b")[2])
+        self.assertTrue(before[-1] & ~after[0] & 0x3F)
+        self.assertTrue(after[0] & ~(before[0] | before[1] | before[2]) & 0x3F)
 
     def test_config_steps_cover_the_bank_switch(self):
         _, steps, _, _ = read_case("config_steps")
diff --git a/tests/unit/model/test_lane.py b/tests/unit/model/test_lane.py
index 0aeacc3..4ca29aa 100644
--- a/tests/unit/model/test_lane.py
+++ b/tests/unit/model/test_lane.py
@@ -83,6 +83,29 @@ class RoundingTest(unittest.TestCase):
         self.assertEqual(model.requantize(-208, 8), -7)
         self.assertEqual(model.requantize(-207, 8), -6)
 
+    def test_saturation_is_judged_on_the_rounded_level(self):
+        # 7.5 rounds away from zero to 8, which is outside -7 to +7.
+        self.assertFalse(model.saturates(1919, 1))
+        self.assertTrue(model.saturates(1920, 1))
+        self.assertFalse(model.saturates(-1919, 1))
+        self.assertTrue(model.saturates(-1920, 1))
+        self.assertFalse(model.saturates(-2048, 0))
+        self.assertTrue(model.saturates(-2048, 255))
+        self.assertEqual(model.requantize(1919, 1), 7)
+        self.assertEqual(model.requantize(1920, 1), 7)
+
+    def test_clip_follows_the_kept_bins_only(self):
+        # A tone at FFT index 8 of a 32-point block is dropped at k0 = 9 and kept at k0 = 8.
+        block = tone_block(32, 8, 100.0)
+        kept = model.lane_block(block, 1, 8, 40, 0, 0)
+        dropped = model.lane_block(block, 1, 9, 40, 0, 0)
+        self.assertTrue(any(output.clip for output in kept))
+        self.assertFalse(any(output.clip for output in dropped))
+        for output in kept:
+            real, imag = model.unpack_byte(output.byte)
+            if not output.clip:
+                self.assertLess(max(abs(real), abs(imag)), 8)
+
     def test_byte_packing(self):
         self.assertEqual(model.pack_byte(-7, 7), 0x79)
         self.assertEqual(model.pack_byte(3, -1), 0xF3)
