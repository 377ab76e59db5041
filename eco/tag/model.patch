diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 00:57:59.136825651 +0000
+++ b/model/gen_cases.py	2026-12-26 00:57:59.138953997 +0000
@@ -94,7 +94,7 @@
 # ---------------------------------------------------------------------------
 
 class Case:
-    def __init__(self, name, text, steps, signals, integrations, seed, flags=0, notes=""):
+    def __init__(self, name, text, steps, signals, integrations, seed, flags=0, notes="", extra_sets=None):
         self.name = name
         self.text = text
         self.steps = steps
@@ -103,12 +103,13 @@
         self.seed = seed
         self.flags = flags
         self.notes = notes
+        self.extra_sets = list(extra_sets) if extra_sets is not None else [0] * model.STATIONS
         self.streams = None
         self.dump = None
 
     def build(self):
         sets = self.integrations * model.SETS_PER_BANK
-        self.streams = [station_stream(self.steps, s, self.signals[s], sets,
+        self.streams = [station_stream(self.steps, s, self.signals[s], sets + self.extra_sets[s],
                                        self.seed, self.seed * 16 + s + 1)
                         for s in range(model.STATIONS)]
         count, self.dump = model.block_model(self.streams, self.steps)
@@ -124,15 +125,24 @@
     return [model.beats_before_set(steps, s, n) for s, n in enumerate(sets_sent)]
 
 
+# Plan entries are (target, records, sets sent at the pause points) with an
+# optional mode. The at-once bit follows from the pause points.
 def staged_steps(plan):
     steps = []
-    for target, records, sets_sent in plan:
-        steps.append(model.Step(target, records))
+    for target, records, sets_sent, *mode in plan:
+        steps.append(model.Step(target, records, mode=mode[0] if mode else 0))
         if sets_sent is not None:
             steps[-1].pauses = pauses_for(steps, sets_sent)
+    for index, step in enumerate(steps):
+        if model.activates_at_once(steps, index):
+            step.mode |= model.MODE_AT_ONCE
     return steps
 
 
+def first_step(records):
+    return model.Step(0, records, mode=model.MODE_AT_ONCE)
+
+
 def uniform_records(widths, k0s, gains, incs):
     return [(w, k, g, i) for w, k, g, i in zip(widths, k0s, gains, incs)]
 
@@ -157,7 +167,7 @@
 def case_workload():
     widths = [0, 1, 0, 2, 0, 1]
     incs = [0x0000, 0x0123, 0xFF40, 0x0400, 0x0011, 0xFEDC]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("workload",
                 "The sustained throughput and power run, with widths 1x, 2x, 1x, 4x, 1x and 2x "
                 "(sum of L 176) and noise plus two tones shared by every station at sub-band "
@@ -168,7 +178,7 @@
 def case_all_1x():
     widths = [0] * 6
     incs = [0x0000, 0x0100, 0x0200, 0xFF00, 0x0080, 0x1234]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("all_1x",
                 "A throughput run with every station at 1x, so the set interval bound is 48 cycles "
                 "at two lanes, with noise plus two shared tones.",
@@ -178,7 +188,7 @@
 def case_widest_last():
     widths = [0, 0, 0, 0, 0, 2]
     incs = [0x0040, 0x0000, 0xFFC0, 0x0200, 0x0010, 0x0300]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("widest_last",
                 "A throughput run with widths 1x, 1x, 1x, 1x, 1x and 4x, so the widest station "
                 "is the last of its set to complete, with noise plus two shared tones.",
@@ -188,7 +198,7 @@
 def case_gaps():
     widths = [0, 1, 1, 0, 1, 0]
     incs = [0x0101, 0x0000, 0x0202, 0xF0F0, 0x0033, 0x0500]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("gaps",
                 "Widths 1x, 2x, 2x, 1x, 2x and 1x with three integrations of noise plus tones, "
                 "which the testbench drives with long random gaps, full-rate bursts and a random "
@@ -201,7 +211,7 @@
 
 
 def case_reset_a():
-    steps = [model.Step(0, centered_records(RESET_WIDTHS, RESET_INCS))]
+    steps = [first_step(centered_records(RESET_WIDTHS, RESET_INCS))]
     return Case("reset_a",
                 "Traffic before a core reset in mid-traffic, with widths 4x, 1x, 1x, 1x, 1x and 1x "
                 "and three integrations of noise plus tones. The dump beats seen before the reset "
@@ -212,7 +222,7 @@
 
 
 def case_reset_b():
-    steps = [model.Step(0, centered_records(RESET_WIDTHS, RESET_INCS))]
+    steps = [first_step(centered_records(RESET_WIDTHS, RESET_INCS))]
     return Case("reset_b",
                 "Fresh streams after the core reset of reset_a, with the same widths and records, "
                 "three integrations compared exactly. Sets, phase registers and the integration "
@@ -275,7 +285,7 @@
 
 def case_tones():
     records = [(w, k, g, i) for w, k, g, i, _ in TONE_PLAN]
-    steps = [model.Step(0, records)]
+    steps = [first_step(records)]
     signals = [Signal(noise=2.0, tones=[(b, 60.0)]) for *_, b in TONE_PLAN]
     peaks = ", ".join("station %d (%s, k0 %d) bin %d" % (s, WIDTH_NAMES[w], k, b)
                       for s, (w, k, _, _, b) in enumerate(TONE_PLAN))
@@ -295,7 +305,7 @@
         (1, 47, 128, 0x7FFF),
         (0, 63, 255, 0xC001),
     ]
-    steps = [model.Step(0, records)]
+    steps = [first_step(records)]
     signals = [
         Signal(pattern="negative_full_scale"),
         Signal(pattern="random_full_scale"),
@@ -314,7 +324,7 @@
 def case_short():
     widths = [0] * 6
     incs = [0x0000, 0x0010, 0x0020, 0x0030, 0x0040, 0x0050]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("short",
                 "A small case of two integrations with every station at 1x, for quick reset "
                 "and ring runs.",
@@ -376,7 +386,7 @@
 
 
 def case_clip_reset_a():
-    steps = [model.Step(0, clip_reset_records())]
+    steps = [first_step(clip_reset_records())]
     signals = [tone_signal(LOUD), tone_signal(LOUD), tone_signal(QUIET), tone_signal(QUIET),
                tone_signal(QUIET), tone_signal(QUIET, {33: LOUD / QUIET})]
     return Case("clip_reset_a",
@@ -389,7 +399,7 @@
 
 
 def case_clip_reset_b():
-    steps = [model.Step(0, clip_reset_records())]
+    steps = [first_step(clip_reset_records())]
     first_integration = {n: LOUD / QUIET for n in range(model.SETS_PER_BANK)}
     signals = [tone_signal(LOUD), tone_signal(QUIET), tone_signal(QUIET), tone_signal(LOUD),
                tone_signal(QUIET, first_integration), tone_signal(QUIET)]
@@ -401,13 +411,105 @@
 
 
 # ---------------------------------------------------------------------------
+# Configuration tag cases
+# ---------------------------------------------------------------------------
+
+TAG_WIDTHS   = [0, 0, 1, 0, 0, 0]
+TAG_INCS     = [0x0000, 0x0200, 0x0123, 0xFF00, 0x0040, 0x0808]
+TAG_WIDTHS_B = [0, 0, 1, 0, 0, 1]
+
+
+def case_tag_steps():
+    first = centered_records(TAG_WIDTHS, TAG_INCS)
+    second = uniform_records(TAG_WIDTHS, [9, 7, 24, 8, 10, 8], [16, 11, 20, 14, 12, 15], TAG_INCS)
+    third = uniform_records(TAG_WIDTHS, [9, 7, 24, 8, 10, 8], [12, 15, 17, 11, 14, 13],
+                            [0x0100, 0x0200, 0x0F00, 0xFF00, 0x0000, 0x8000])
+    fourth = uniform_records(TAG_WIDTHS_B, [8, 8, 24, 8, 8, 24], [13, 13, 18, 13, 13, 18],
+                             [0x0100, 0x0200, 0x0F00, 0xFF00, 0x0000, 0x0400])
+    fifth = uniform_records(TAG_WIDTHS_B, [8, 8, 24, 8, 8, 24], [10, 16, 21, 12, 15, 20],
+                            [0x0100, 0x0200, 0x0F00, 0xFF00, 0x0000, 0x0400])
+    sixth = uniform_records(TAG_WIDTHS_B, [6, 8, 25, 8, 9, 24], [14, 12, 16, 15, 11, 17],
+                            [0x0300, 0xFE00, 0x0F00, 0x0010, 0x0000, 0x0400])
+    steps = staged_steps([
+        (0, first, None),
+        (0, second, [0, 0, 0, 0, 0, 0]),
+        (1, third, [6, 7, 6, 8, 7, 6], model.MODE_TRAFFIC),
+        (2, fourth, [36, 37, 38, 36, 37, 36], model.MODE_TRAFFIC),
+        (3, fifth, [70, 69, 71, 68, 70, 72], model.MODE_DISCARD),
+        (3, sixth, [96, 96, 96, 96, 96, 96]),
+    ])
+    return Case("tag_steps",
+                "Configuration tags across six sets. A second set is applied before the first "
+                "beat, so integration 0 uses it and carries tag 2. The sets for banks 1 and 2 "
+                "are applied while the stations run, in consecutive integrations, the second "
+                "with a width change (station 5 to 2x). The set for bank 3 follows a discarded "
+                "copy and is itself followed, once active and with every station stopped at set "
+                "96, by a sixth set that takes the same bank, so integration 3 carries tag 6, two "
+                "more than integration 2. Every set but the at-once ones also meets a refused "
+                "apply.",
+                steps, noise_and_tones(), 4, 114)
+
+
+def wrap_records(gains):
+    return uniform_records([0] * model.STATIONS, [8] * model.STATIONS, gains,
+                           [0x0000, 0x0100, 0x0200, 0xFF00, 0x0080, 0x0040])
+
+
+def case_tag_wrap():
+    gains = [13] * model.STATIONS
+    plan = []
+    for index in range(127):
+        gains[index % model.STATIONS] = 11 + (index // model.STATIONS) % 4
+        sets_sent = [0] * model.STATIONS if index < 64 else [model.SETS_PER_BANK] * model.STATIONS
+        plan.append((0 if index < 64 else 1, wrap_records(gains), None if index == 0 else sets_sent))
+    steps = staged_steps(plan)
+    return Case("tag_wrap",
+                "The wrap of the configuration tag. Sixty-four sets are applied before any "
+                "traffic, each one active at once and each changing one gain, so integration 0 "
+                "carries tag 0. With every station stopped at set 32, 63 more sets take bank 1 "
+                "one after the other, so integration 1 carries tag 63.",
+                steps, noise_and_tones(), 2, 115)
+
+
+TAG_RESET_PAUSE = [36, 37, 35, 38, 36, 36]
+
+
+def tag_reset_records():
+    return uniform_records(TAG_WIDTHS, [10, 8, 22, 8, 7, 9], [15, 12, 19, 11, 14, 13],
+                           [0x0040, 0x0000, 0x0100, 0x0300, 0xFFC0, 0x0010])
+
+
+def case_tag_reset_a():
+    steps = staged_steps([
+        (0, centered_records(TAG_WIDTHS, TAG_INCS), None),
+        (2, tag_reset_records(), TAG_RESET_PAUSE, model.MODE_RESET),
+    ])
+    extra = [n - model.SETS_PER_BANK for n in TAG_RESET_PAUSE]
+    return Case("tag_reset_a",
+                "Traffic before a core reset that comes while a set is pending. The streams end "
+                "at the pause points of the second set, which targets bank 2, so integration 0 "
+                "is dumped with tag 1 and the second set is still pending at the reset. The case "
+                "after the reset is tag_reset_b, whose records are those of the pending set, "
+                "since the ring re-sends it.",
+                steps, noise_and_tones(), 1, 116, FLAG_RESET, extra_sets=extra)
+
+
+def case_tag_reset_b():
+    steps = [first_step(tag_reset_records())]
+    return Case("tag_reset_b",
+                "Fresh streams after the core reset of tag_reset_a. The re-sent set is the first "
+                "to become active after the reset, so both integrations carry tag 1.",
+                steps, noise_and_tones(), 2, 117)
+
+
+# ---------------------------------------------------------------------------
 # Lane sharing cases
 # ---------------------------------------------------------------------------
 
 def case_all_2x():
     widths = [1] * 6
     incs = [0x0020, 0x0000, 0xFFE0, 0x0140, 0x0808, 0xF000]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("all_2x",
                 "A throughput run with every station at 2x, so the set interval bound is 64 "
                 "cycles at three lanes and 96 at two, with noise plus two shared tones.",
@@ -417,7 +519,7 @@
 def case_all_4x():
     widths = [2] * 6
     incs = [0x0000, 0x0300, 0xFD00, 0x0011, 0x4000, 0xFFF0]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("all_4x",
                 "A throughput run with every station at 4x, so the set interval bound is 128 "
                 "cycles at three lanes and 192 at two, with noise plus two shared tones.",
@@ -427,7 +529,7 @@
 def case_widest_first():
     widths = [2, 0, 0, 0, 0, 0]
     incs = [0x0500, 0x0010, 0x0000, 0xFF10, 0x0220, 0x0033]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("widest_first",
                 "A throughput run with widths 4x, 1x, 1x, 1x, 1x and 1x, so that at three lanes "
                 "the 64-point blocks of station 0 take two lanes at once to meet the bound of 48 "
@@ -438,7 +540,7 @@
 def case_lag_1x():
     widths = [0] * 6
     incs = [0x0100, 0x0000, 0x0030, 0xFFD0, 0x0777, 0x0010]
-    steps = [model.Step(0, centered_records(widths, incs))]
+    steps = [first_step(centered_records(widths, incs))]
     return Case("lag_1x",
                 "Every station at 1x, for a run in which the testbench holds station 0 for "
                 "several hundred cycles while the others run 30 sets ahead, so that station 0 "
@@ -451,7 +553,7 @@
     incs = [0x0010, 0x0000, 0x0100, 0x0040, 0xFF80, 0x0303]
     records = centered_records(widths, incs)
     records[3] = (2, 40, 26, 0x0040)
-    steps = [model.Step(0, records)]
+    steps = [first_step(records)]
     return Case("collide",
                 "Kept bytes of two 64-point blocks of station 3 (4x, k0 40) on two lanes that "
                 "reach the transpose in the same cycle. At k0 40, 8 of the 16 kept bytes of the "
@@ -485,7 +587,7 @@
 
 
 def case_share_reset_a():
-    steps = [model.Step(0, centered_records(SHARE_WIDTHS, SHARE_INCS))]
+    steps = [first_step(centered_records(SHARE_WIDTHS, SHARE_INCS))]
     return Case("share_reset_a",
                 "Traffic before a core reset that comes while two lanes share station 5, with "
                 "widths 1x, 1x, 1x, 1x, 1x and 4x and three integrations of noise plus tones. "
@@ -496,7 +598,7 @@
 
 
 def case_share_reset_b():
-    steps = [model.Step(0, centered_records(SHARE_WIDTHS, SHARE_INCS))]
+    steps = [first_step(centered_records(SHARE_WIDTHS, SHARE_INCS))]
     return Case("share_reset_b",
                 "Fresh streams after the core reset of share_reset_a, with the same records and "
                 "two integrations compared exactly. The ring reset run uses the same streams "
@@ -506,8 +608,9 @@
 
 CASES = [case_workload, case_all_1x, case_widest_last, case_gaps, case_reset_a,
          case_reset_b, case_config_steps, case_tones, case_extremes, case_short,
-         case_clip_steps, case_clip_reset_a, case_clip_reset_b, case_all_2x,
-         case_all_4x, case_widest_first, case_lag_1x, case_collide, case_share_steps,
+         case_clip_steps, case_clip_reset_a, case_clip_reset_b, case_tag_steps,
+         case_tag_wrap, case_tag_reset_a, case_tag_reset_b, case_all_2x, case_all_4x,
+         case_widest_first, case_lag_1x, case_collide, case_share_steps,
          case_share_reset_a, case_share_reset_b]
 
 
@@ -527,6 +630,7 @@
         words.append(step.target)
         words.extend(step.pauses)
         words.extend(model.pack_record(r) for r in step.records)
+        words.append(step.mode)
     return words
 
 
diff -ruN a/model/xeng_model.py b/model/xeng_model.py
--- a/model/xeng_model.py	2026-12-26 00:57:59.147343798 +0000
+++ b/model/xeng_model.py	2026-12-26 00:57:59.149955438 +0000
@@ -10,6 +10,7 @@
 BINS          = 16
 SETS_PER_BANK = 32
 BEATS_PER_BIN = 11
+TAG_MODULUS   = 64
 FFT_POINTS    = 64
 VALUE_MIN     = -2048
 VALUE_MAX     = 2047
@@ -271,38 +272,84 @@
 # Configuration steps
 # ---------------------------------------------------------------------------
 
+# How the testbench applies a step
+MODE_TRAFFIC = 1
+MODE_AT_ONCE = 2
+MODE_DISCARD = 4
+MODE_RESET   = 8
+
+
 class Step:
-    def __init__(self, target, records, pauses=None):
+    def __init__(self, target, records, pauses=None, mode=0):
         self.target = target
         self.records = [Record(*r) for r in records]
         self.pauses = list(pauses) if pauses is not None else [0] * STATIONS
+        self.mode = mode
 
 
-def record_for_set(steps, station, set_number):
-    chosen = steps[0]
-    for step in steps:
+def step_for_set(steps, set_number):
+    chosen = 0
+    for index, step in enumerate(steps):
         if set_number >= SETS_PER_BANK * step.target:
-            chosen = step
-    return chosen.records[station]
+            chosen = index
+    return chosen
+
+
+def record_for_set(steps, station, set_number):
+    return steps[step_for_set(steps, set_number)].records[station]
+
+
+def config_tag(steps, integration):
+    """Return the tag of an integration: the activations since the core reset
+    up to and including that of the set that the integration uses.
+
+    Every step is one set that becomes active, in step order, and a set that
+    is refused or discarded is no step.
+    """
+    activations = step_for_set(steps, SETS_PER_BANK * integration) + 1
+    return activations % TAG_MODULUS
 
 
 def beats_before_set(steps, station, set_number):
     return sum(block_length(record_for_set(steps, station, n).width) // 2 for n in range(set_number))
 
 
+def sets_sent_at(steps, station, pause):
+    count = 0
+    while beats_before_set(steps, station, count) < pause:
+        count += 1
+    if beats_before_set(steps, station, count) != pause:
+        return None
+    return count
+
+
+def activates_at_once(steps, index):
+    """A step becomes active at its commit when no set is active yet, or when
+    every station stopped exactly at its target boundary."""
+    if index == 0:
+        return True
+    step = steps[index]
+    boundary = SETS_PER_BANK * step.target
+    return all(sets_sent_at(steps, s, step.pauses[s]) == boundary for s in range(STATIONS))
+
+
 def check_steps(steps):
     if steps[0].target != 0 or any(steps[0].pauses):
         raise AssertionError("step 0 must have target 0 and no pause")
+    for index, step in enumerate(steps):
+        if index > 0 and bool(step.mode & MODE_AT_ONCE) != activates_at_once(steps, index):
+            raise AssertionError("step %d: the at-once mode bit disagrees with the pause points" % index)
+        if step.mode & MODE_AT_ONCE and step.mode & (MODE_TRAFFIC | MODE_RESET):
+            raise AssertionError("step %d: a set that is active at once is not applied in traffic or reset" % index)
+        if step.mode & MODE_RESET and index != len(steps) - 1:
+            raise AssertionError("step %d: only the last step can be pending at a core reset" % index)
     for index in range(1, len(steps)):
         step = steps[index]
         previous = steps[index - 1]
         sets_sent = []
         for station in range(STATIONS):
-            pause = step.pauses[station]
-            count = 0
-            while beats_before_set(steps, station, count) < pause:
-                count += 1
-            if beats_before_set(steps, station, count) != pause:
+            count = sets_sent_at(steps, station, step.pauses[station])
+            if count is None:
                 raise AssertionError("step %d station %d pause off a block boundary" % (index, station))
             sets_sent.append(count)
         if min(sets_sent) < SETS_PER_BANK * previous.target:
@@ -384,11 +431,11 @@
     return flags
 
 
-def bin_beats(products, count, bin_number, flags=0):
+def bin_beats(products, count, bin_number, flags=0, tag=0):
     beats = []
     for m in range(10):
         beats.append((products[2 * m + 1] << 32) | products[2 * m])
-    header = ((count & 0xFFFF) << 16) | ((flags & 0x3F) << 4) | (bin_number & 0xF)
+    header = ((count & 0xFFFF) << 16) | ((tag & 0x3F) << 10) | ((flags & 0x3F) << 4) | (bin_number & 0xF)
     beats.append((header << 32) | products[20])
     return beats
 
@@ -400,9 +447,18 @@
             for first in range(0, len(beats), per_integration)]
 
 
+def dump_tags(beats):
+    """Return the configuration tag of each integration, read from the header of its bin 0."""
+    per_integration = BINS * BEATS_PER_BIN
+    return [(beats[first + BEATS_PER_BIN - 1] >> 42) & 0x3F
+            for first in range(0, len(beats), per_integration)]
+
+
 def block_model(streams, steps):
     """Return (integrations, dump beats) for six station beat streams and the configuration steps."""
     check_steps(steps)
+    if steps[-1].mode & MODE_RESET and [len(stream) for stream in streams] != steps[-1].pauses:
+        raise AssertionError("the streams must end at the pause points of the set that is pending at the core reset")
     sets = min(complete_sets(streams[s], steps, s) for s in range(STATIONS))
     integrations = sets // SETS_PER_BANK
     sets = integrations * SETS_PER_BANK
@@ -414,9 +470,10 @@
     beats = []
     for integration in range(integrations):
         flags = clip_flags(clips, integration)
+        tag = config_tag(steps, integration)
         for bin_number in range(BINS):
             products = correlate(spectra, integration, bin_number)
-            beats.extend(bin_beats(products, integration, bin_number, flags))
+            beats.extend(bin_beats(products, integration, bin_number, flags, tag))
     return integrations, beats
 
 
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-26 00:57:59.156964334 +0000
+++ b/tests/cases/README.rst	2026-12-26 00:57:59.158832933 +0000
@@ -44,11 +44,17 @@
 streams and the configuration steps, never on LANES or on the timing of
 either port.
 
+Every step of ``config.hex`` is one set that becomes active, in step order.
+A set that the core refuses or discards is not a step. The configuration
+tag in the header of integration i is therefore one more than the number of
+the last step whose target is at most i, modulo 64, and the model derives
+it from the steps in this way alone.
+
 3 Configuration steps
 ======================
 
 Word 0 of ``config.hex`` is the number of steps K. Each step k = 0 to K - 1
-then takes 13 words in the order of the following table.
+then takes 14 words in the order of the following table.
 
 =========  ==============================================================
 Word       Contents
@@ -56,17 +62,19 @@
 0          target bank T of the step, counted from the core reset
 1 to 6     pause point of stations 0 to 5, in beats sent since the reset
 7 to 12    record of stations 0 to 5 as ``{inc[15:0], gain[7:0], k0[5:0], width[1:0]}``
+13         mode bits of the step (table below)
 =========  ==============================================================
 
 Step 0 has target 0 and pause points 0, and it is applied before any
 traffic. Before step k is applied, each station is stopped once exactly its
-pause point of beats has been sent. Every pause lies on a block boundary
-before set 32T, and the latest set that any station has sent lies in bank
-T - 1, so the activation rule of the block specification (section 3.4) gives
-the target T. The latest set sent is at least four sets past the start of
-bank T - 1, so T is still right when a few sent words have not yet been
-taken by the corner turn. Station N uses the record of step k for its sets
-from 32T on.
+pause point of beats has been sent. Every pause lies on a block boundary at
+or before set 32T. Unless the step has target 0 and no traffic has been
+sent, the latest set that any station has sent lies in bank T - 1, so the
+activation rule of the block specification (section 3.4) gives the target
+T. Station N uses the record of step k for its sets from 32T on. When the
+set is to stay pending, the latest set sent is at least four sets past the
+start of bank T - 1, so T is still right when a few sent words have not yet
+been taken by the corner turn.
 
 Every pause is at or past set 32T of the step before, so the earlier step
 is sure to become active once the lanes have released the blocks already
@@ -74,6 +82,34 @@
 low) before it applies the next step, because an apply is refused while a
 set is pending. Traffic resumes once the core holds the new set.
 
+The mode bits of word 13 are given in the following table.
+
+=====  ==========  ===========================================================
+Bit    Name        Meaning
+=====  ==========  ===========================================================
+0      traffic     The stations keep sending past their pause points up to
+                   set 32T - 2, and the set is applied once every station
+                   has sent its pause point, so it is committed while the
+                   stations run. They send set 32T - 1 after the refused
+                   apply, so the set is still pending then.
+1      at once     The set becomes active as soon as it is committed, because
+                   every station has stopped exactly at set 32T (or no
+                   traffic has been sent) and the step before is active. No
+                   apply can be refused while it is pending.
+2      discard     Before the step is applied, the testbench applies other
+                   records and resets the ring during that transfer, so the
+                   core discards them.
+3      reset       The core is reset while the set is pending. The step is
+                   the last one, the streams end at its pause points, and
+                   meta.hex marks the case as the first half of a reset case.
+=====  ==========  ===========================================================
+
+The generator sets bit 1 from the pause points, and the model checks it.
+Step 0 becomes active at once and carries bit 1. A step whose target
+equals that of the step before is allowed when every station stopped
+exactly at set 32T. The earlier step is then used by no set, yet it
+counts for the tag.
+
 4 Case summary
 ==============
 
@@ -112,6 +148,11 @@
 ``clip_steps``    2x 1x 4x 1x 2x 1x      4             clip flags across two gain steps
 ``clip_reset_a``  1x 4x 2x 1x 1x 2x      3             clip flags before a core reset
 ``clip_reset_b``  1x 4x 2x 1x 1x 2x      2             clip flags after that reset
+``tag_steps``     1x 1x 2x 1x 1x 1x      4             configuration tags of six steps
+``tag_wrap``      1x at every station    2             tag wrap after 64 and 127 sets
+``tag_reset_a``   1x 1x 2x 1x 1x 1x      1             tags before a core reset with a set
+                                                       pending
+``tag_reset_b``   1x 1x 2x 1x 1x 1x      2             tags after that reset
 ``all_2x``        2x at every station    6             throughput at 64 cycles with three lanes
 ``all_4x``        4x at every station    6             throughput at 128 cycles with three lanes
 ``widest_first``  4x 1x 1x 1x 1x 1x      6             throughput with the widest station first
@@ -145,6 +186,20 @@
 ``clip_reset_b`` in none, while station 4 does the reverse in the first
 integration after the reset.
 
+The tag cases carry the noise and tones of the other cases, with records
+that change at every step so that a set used in the wrong bank changes the
+products as well as the tag. In ``tag_steps`` two sets are applied before
+the first beat, so integration 0 carries tag 2. The sets for banks 1 and 2
+are applied while the stations run, in consecutive integrations, and the
+second of them widens station 5 to 2x. The set for bank 3 follows a
+discarded copy, and a sixth set takes the same bank once the fifth is
+active, so integrations 0 to 3 carry tags 2, 3, 4 and 6. In ``tag_wrap``
+64 sets are applied before any traffic and 63 more at the boundary of bank
+1, so the two integrations carry tags 0 and 63. ``tag_reset_a`` ends with a
+set pending for bank 2 when the core is reset, and ``tag_reset_b`` holds
+the records of that set, which the ring re-sends and which is then the only
+set made active since the reset.
+
 The sharing cases serve the three-lane build, in which a 64-point block may
 take a second lane while the block before it on its station still streams.
 In ``lag_1x`` the testbench holds station 0 for several hundred cycles while
diff -ruN a/tests/unit/model/test_block.py b/tests/unit/model/test_block.py
--- a/tests/unit/model/test_block.py	2026-12-26 00:57:59.166843745 +0000
+++ b/tests/unit/model/test_block.py	2026-12-26 00:57:59.169103827 +0000
@@ -72,7 +72,7 @@
 
         # station values at bin 8: (4,0) (0,4) (-4,0) (4,0) (0,-4) (0,0)
         products, header = dump_products(beats, 1, 8)
-        self.assertEqual(header, (1 << 16) | 8)
+        self.assertEqual(header, (1 << 16) | (1 << 10) | 8)
         self.assertEqual(products[0], (512, 0))
         self.assertEqual(products[1], (0, -512))
         self.assertEqual(products[2], (-512, 0))
@@ -86,7 +86,7 @@
         for bin_number in range(16):
             if bin_number != 8:
                 products, header = dump_products(beats, 0, bin_number)
-                self.assertEqual(header, bin_number)
+                self.assertEqual(header, (1 << 10) | bin_number)
                 self.assertTrue(all(p == (0, 0) for p in products))
 
     def test_clip_flags_in_the_header(self):
@@ -101,7 +101,7 @@
         for integration, flags in enumerate((0b000001, 0b000101)):
             for bin_number in range(16):
                 _, header = dump_products(beats, integration, bin_number)
-                self.assertEqual(header, (integration << 16) | (flags << 4) | bin_number)
+                self.assertEqual(header, (integration << 16) | (1 << 10) | (flags << 4) | bin_number)
         self.assertEqual(model.dump_flags(beats), [0b000001, 0b000101])
 
     def test_partial_integration_is_not_dumped(self):
@@ -165,6 +165,63 @@
             model.check_steps(steps)
 
 
+class TagTest(unittest.TestCase):
+
+    def setUp(self):
+        self.first = [(0, 8, 10, 0x0100)] * model.STATIONS
+        self.second = [(0, 8, 12, 0x0100)] * model.STATIONS
+        self.streams = [dc_stream((16, 0), 96)] * model.STATIONS
+
+    def tags(self, plan):
+        steps = gen_cases.staged_steps(plan)
+        model.check_steps(steps)
+        _, beats = model.block_model(self.streams, steps)
+        return model.dump_tags(beats)
+
+    def test_one_set_gives_tag_one(self):
+        self.assertEqual(self.tags([(0, self.first, None)]), [1, 1, 1])
+
+    def test_second_set_before_the_first_beat(self):
+        self.assertEqual(self.tags([(0, self.first, None), (0, self.second, [0] * 6)]), [2, 2, 2])
+
+    def test_set_for_a_later_bank(self):
+        plan = [(0, self.first, None), (2, self.second, [40, 41, 40, 42, 40, 40])]
+        self.assertEqual(self.tags(plan), [1, 1, 2])
+
+    def test_second_set_for_the_same_bank(self):
+        plan = [(0, self.first, None), (1, self.second, [20] * 6), (1, self.first, [32] * 6)]
+        self.assertEqual(self.tags(plan), [1, 3, 3])
+
+    def test_tag_wraps_at_64(self):
+        plan = [(0, self.first, None)] + [(0, self.first, [0] * 6)] * 63
+        self.assertEqual(self.tags(plan), [0, 0, 0])
+        plan = plan + [(2, self.second, [64] * 6)]
+        self.assertEqual(self.tags(plan), [0, 0, 1])
+
+    def test_every_bin_carries_the_tag(self):
+        steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, [8] * 6)])
+        _, beats = model.block_model(self.streams, steps)
+        for index in range(10, len(beats), 11):
+            integration = index // 176
+            self.assertEqual((beats[index] >> 42) & 0x3F, 1 if integration == 0 else 2)
+
+    def test_at_once_bit_follows_the_pause_points(self):
+        steps = gen_cases.staged_steps([(0, self.first, None), (1, self.second, [8] * 6),
+                                        (1, self.first, [32] * 6)])
+        self.assertEqual([s.mode & model.MODE_AT_ONCE for s in steps], [2, 0, 2])
+        steps[2].mode = 0
+        with self.assertRaises(AssertionError):
+            model.check_steps(steps)
+
+    def test_reset_step_ends_the_streams(self):
+        steps = gen_cases.staged_steps([(0, self.first, None),
+                                        (1, self.second, [8] * 6, model.MODE_RESET)])
+        with self.assertRaises(AssertionError):
+            model.block_model(self.streams, steps)
+        streams = [stream[:64] for stream in self.streams]
+        self.assertEqual(model.block_model(streams, steps), (0, []))
+
+
 class ToneCaseTest(unittest.TestCase):
 
     def test_auto_products_peak_at_the_named_bins(self):
diff -ruN a/tests/unit/model/test_cases.py b/tests/unit/model/test_cases.py
--- a/tests/unit/model/test_cases.py	2026-12-26 00:57:59.177321746 +0000
+++ b/tests/unit/model/test_cases.py	2026-12-26 00:57:59.179790078 +0000
@@ -21,7 +21,8 @@
 MINIMUM_INTEGRATIONS = {
     "workload": 8, "all_1x": 6, "widest_last": 6, "gaps": 3, "reset_a": 3,
     "reset_b": 3, "config_steps": 7, "tones": 2, "extremes": 3, "short": 2,
-    "clip_steps": 4, "clip_reset_a": 3, "clip_reset_b": 2, "all_2x": 6, "all_4x": 6,
+    "clip_steps": 4, "clip_reset_a": 3, "clip_reset_b": 2, "tag_steps": 4,
+    "tag_wrap": 2, "tag_reset_a": 1, "tag_reset_b": 2, "all_2x": 6, "all_4x": 6,
     "widest_first": 6, "lag_1x": 3, "collide": 3, "share_steps": 4, "share_reset_a": 3,
     "share_reset_b": 2,
 }
@@ -36,6 +37,10 @@
     "clip_steps": [1, 0, 2, 0, 1, 0],
     "clip_reset_a": [0, 2, 1, 0, 0, 1],
     "clip_reset_b": [0, 2, 1, 0, 0, 1],
+    "tag_steps": [0, 0, 1, 0, 0, 0],
+    "tag_wrap": [0] * 6,
+    "tag_reset_a": [0, 0, 1, 0, 0, 0],
+    "tag_reset_b": [0, 0, 1, 0, 0, 0],
     "all_2x": [1] * 6,
     "all_4x": [2] * 6,
     "widest_first": [2, 0, 0, 0, 0, 0],
@@ -46,6 +51,8 @@
     "share_reset_b": [0, 0, 0, 0, 0, 2],
 }
 
+STEP_WORDS = 14
+
 FILES = ["st%d.hex" % s for s in range(6)] + ["config.hex", "dump.hex", "meta.hex", "info.txt"]
 
 
@@ -68,10 +75,10 @@
     meta = read_hex(os.path.join(folder, "meta.hex"), 8)
     steps = []
     for k in range(config[0]):
-        words = config[1 + 13 * k:14 + 13 * k]
+        words = config[1 + STEP_WORDS * k:1 + STEP_WORDS * (k + 1)]
         records = [model.unpack_record(w) for w in words[7:13]]
-        steps.append(model.Step(words[0], records, words[1:7]))
-    if len(config) != 1 + 13 * config[0]:
+        steps.append(model.Step(words[0], records, words[1:7], words[13]))
+    if len(config) != 1 + STEP_WORDS * config[0]:
         raise AssertionError("%s: config.hex has %d words" % (name, len(config)))
     return streams, steps, dump, meta
 
@@ -121,8 +128,10 @@
             self.assertEqual(meta[2], sum(model.block_length(r.width) for r in steps[0].records), name)
             self.assertEqual(meta[4:10], [len(s) for s in streams], name)
             for station in range(6):
-                self.assertEqual(model.complete_sets(streams[station], steps, station),
-                                 32 * integrations, name)
+                sets = model.complete_sets(streams[station], steps, station)
+                self.assertEqual(sets // 32, integrations, name)
+                if not steps[-1].mode & model.MODE_RESET:
+                    self.assertEqual(sets, 32 * integrations, name)
             if name in FIRST_WIDTHS:
                 self.assertEqual([r.width for r in steps[0].records], FIRST_WIDTHS[name], name)
 
@@ -130,25 +139,53 @@
         flags = {name: read_case(name)[3][3] for name in MINIMUM_INTEGRATIONS}
         self.assertEqual({n for n, f in flags.items() if f & 1},
                          {"workload", "all_1x", "widest_last", "all_2x", "all_4x", "widest_first"})
-        self.assertEqual({n for n, f in flags.items() if f & 2}, {"reset_a", "clip_reset_a", "share_reset_a"})
+        self.assertEqual({n for n, f in flags.items() if f & 2},
+                         {"reset_a", "clip_reset_a", "tag_reset_a", "share_reset_a"})
         self.assertEqual(read_case("workload")[3][2], 176)
 
     def test_reset_halves_share_their_records(self):
         for first_name, second_name in (("reset_a", "reset_b"), ("clip_reset_a", "clip_reset_b"),
-                                        ("share_reset_a", "share_reset_b")):
+                                        ("tag_reset_a", "tag_reset_b"), ("share_reset_a", "share_reset_b")):
             first = read_case(first_name)
             second = read_case(second_name)
             self.assertEqual(first[1][-1].records, second[1][0].records)
             self.assertNotEqual(first[0], second[0])
 
-    def test_headers_carry_one_set_of_flags_per_integration(self):
+    def test_headers_carry_one_set_of_flags_and_tag_per_integration(self):
         for name in MINIMUM_INTEGRATIONS:
-            dump = read_case(name)[2]
+            _, steps, dump, _ = read_case(name)
             flags = model.dump_flags(dump)
+            tags = model.dump_tags(dump)
             for index in range(10, len(dump), 11):
                 header = dump[index] >> 32
                 integration, bin_number = divmod(index // 11, 16)
-                self.assertEqual(header, (integration << 16) | (flags[integration] << 4) | bin_number, name)
+                self.assertEqual(header, (integration << 16) | (tags[integration] << 10) |
+                                 (flags[integration] << 4) | bin_number, name)
+            self.assertEqual(tags, [model.config_tag(steps, i) for i in range(len(tags))], name)
+
+    def test_tag_cases_reach_their_tags(self):
+        _, steps, dump, _ = read_case("tag_steps")
+        self.assertEqual(model.dump_tags(dump), [2, 3, 4, 6])
+        modes = [step.mode for step in steps]
+        self.assertEqual(modes[1] & model.MODE_AT_ONCE, model.MODE_AT_ONCE)
+        traffic = [k for k, m in enumerate(modes) if m & model.MODE_TRAFFIC]
+        self.assertEqual([steps[k].target for k in traffic], [1, 2])
+        widths = [[r.width for r in step.records] for step in steps]
+        self.assertEqual(widths[traffic[0]], widths[traffic[0] - 1])
+        self.assertNotEqual(widths[traffic[1]], widths[traffic[1] - 1])
+        self.assertTrue(any(m & model.MODE_DISCARD for m in modes))
+        self.assertEqual(steps[-1].target, steps[-2].target)
+        self.assertEqual(modes[-1] & model.MODE_AT_ONCE, model.MODE_AT_ONCE)
+
+        _, steps, dump, _ = read_case("tag_wrap")
+        self.assertEqual(model.dump_tags(dump), [0, 63])
+        self.assertEqual(sum(1 for step in steps if step.target == 0), 64)
+        self.assertTrue(all(step.mode == model.MODE_AT_ONCE for step in steps))
+
+        _, steps, dump, _ = read_case("tag_reset_a")
+        self.assertEqual(steps[-1].mode, model.MODE_RESET)
+        self.assertEqual(model.dump_tags(dump), [1])
+        self.assertEqual(model.dump_tags(read_case("tag_reset_b")[2]), [1, 1])
 
     def test_clip_steps_change_flags_at_the_target_banks(self):
         _, steps, dump, _ = read_case("clip_steps")
