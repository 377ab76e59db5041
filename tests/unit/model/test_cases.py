# ===========================================================================
# test_cases.py : checks of the generated vector cases
# ===========================================================================

import filecmp
import os
import shutil
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import xeng_model as model

CASES = os.path.join(REPOSITORY, "tests", "cases")
REGENERATED = os.path.join(REPOSITORY, "build", "model", "regenerated")

MINIMUM_INTEGRATIONS = {
    "workload": 8, "all_1x": 6, "widest_last": 6, "gaps": 3, "reset_a": 3,
    "reset_b": 3, "config_steps": 7, "tones": 2, "extremes": 3, "short": 2,
    "clip_steps": 4, "clip_reset_a": 3, "clip_reset_b": 2, "all_2x": 6, "all_4x": 6,
    "widest_first": 6, "lag_1x": 3, "collide": 3, "share_steps": 4, "share_reset_a": 3,
    "share_reset_b": 2,
}

FIRST_WIDTHS = {
    "workload": [0, 1, 0, 2, 0, 1],
    "all_1x": [0] * 6,
    "widest_last": [0, 0, 0, 0, 0, 2],
    "reset_a": [2, 0, 0, 0, 0, 0],
    "reset_b": [2, 0, 0, 0, 0, 0],
    "short": [0] * 6,
    "clip_steps": [1, 0, 2, 0, 1, 0],
    "clip_reset_a": [0, 2, 1, 0, 0, 1],
    "clip_reset_b": [0, 2, 1, 0, 0, 1],
    "all_2x": [1] * 6,
    "all_4x": [2] * 6,
    "widest_first": [2, 0, 0, 0, 0, 0],
    "lag_1x": [0] * 6,
    "collide": [0, 0, 0, 2, 0, 0],
    "share_steps": [0, 0, 0, 0, 0, 2],
    "share_reset_a": [0, 0, 0, 0, 0, 2],
    "share_reset_b": [0, 0, 0, 0, 0, 2],
}

FILES = ["st%d.hex" % s for s in range(6)] + ["config.hex", "dump.hex", "meta.hex", "info.txt"]


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdef" for c in text):
                raise AssertionError("%s: bad line %r" % (path, line))
            words.append(int(text, 16))
    return words


def read_case(name):
    folder = os.path.join(CASES, name)
    streams = [read_hex(os.path.join(folder, "st%d.hex" % s), 8) for s in range(6)]
    config = read_hex(os.path.join(folder, "config.hex"), 8)
    dump = read_hex(os.path.join(folder, "dump.hex"), 16)
    meta = read_hex(os.path.join(folder, "meta.hex"), 8)
    steps = []
    for k in range(config[0]):
        words = config[1 + 13 * k:14 + 13 * k]
        records = [model.unpack_record(w) for w in words[7:13]]
        steps.append(model.Step(words[0], records, words[1:7]))
    if len(config) != 1 + 13 * config[0]:
        raise AssertionError("%s: config.hex has %d words" % (name, len(config)))
    return streams, steps, dump, meta


def sets_at(steps, station, beats):
    count = 0
    while model.beats_before_set(steps, station, count) < beats:
        count += 1
    return count


class CaseFolderTest(unittest.TestCase):

    def test_every_case_is_present(self):
        self.assertEqual(sorted(os.listdir(CASES)), sorted(list(MINIMUM_INTEGRATIONS) + ["README.rst"]))
        for name in MINIMUM_INTEGRATIONS:
            self.assertEqual(sorted(os.listdir(os.path.join(CASES, name))), sorted(FILES), name)

    def test_total_size(self):
        total = 0
        for root, _, files in os.walk(CASES):
            total += sum(os.path.getsize(os.path.join(root, f)) for f in files)
        self.assertLess(total, 5 * 1024 * 1024)

    def test_generator_reproduces_the_folder(self):
        if os.path.isdir(REGENERATED):
            shutil.rmtree(REGENERATED)
        subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"),
                        "--output", REGENERATED], check=True, stdout=subprocess.DEVNULL)
        for name in MINIMUM_INTEGRATIONS:
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, name),
                                                       os.path.join(REGENERATED, name),
                                                       FILES, shallow=False)
            self.assertEqual(mismatch + errors, [], name)

    def test_files_agree_with_the_model(self):
        for name, minimum in MINIMUM_INTEGRATIONS.items():
            streams, steps, dump, meta = read_case(name)
            model.check_steps(steps)
            integrations, expected = model.block_model(streams, steps)

            self.assertGreaterEqual(integrations, minimum, name)
            self.assertEqual(meta[0], integrations, name)
            self.assertEqual(dump, expected, name)
            self.assertEqual(len(dump), 176 * integrations, name)
            self.assertEqual(meta[1], max(len(s) for s in streams), name)
            self.assertEqual(meta[2], sum(model.block_length(r.width) for r in steps[0].records), name)
            self.assertEqual(meta[4:10], [len(s) for s in streams], name)
            for station in range(6):
                self.assertEqual(model.complete_sets(streams[station], steps, station),
                                 32 * integrations, name)
            if name in FIRST_WIDTHS:
                self.assertEqual([r.width for r in steps[0].records], FIRST_WIDTHS[name], name)

    def test_flags(self):
        flags = {name: read_case(name)[3][3] for name in MINIMUM_INTEGRATIONS}
        self.assertEqual({n for n, f in flags.items() if f & 1},
                         {"workload", "all_1x", "widest_last", "all_2x", "all_4x", "widest_first"})
        self.assertEqual({n for n, f in flags.items() if f & 2}, {"reset_a", "clip_reset_a", "share_reset_a"})
        self.assertEqual(read_case("workload")[3][2], 176)

    def test_reset_halves_share_their_records(self):
        for first_name, second_name in (("reset_a", "reset_b"), ("clip_reset_a", "clip_reset_b"),
                                        ("share_reset_a", "share_reset_b")):
            first = read_case(first_name)
            second = read_case(second_name)
            self.assertEqual(first[1][-1].records, second[1][0].records)
            self.assertNotEqual(first[0], second[0])

    def test_headers_carry_one_set_of_flags_per_integration(self):
        for name in MINIMUM_INTEGRATIONS:
            dump = read_case(name)[2]
            flags = model.dump_flags(dump)
            for index in range(10, len(dump), 11):
                header = dump[index] >> 32
                integration, bin_number = divmod(index // 11, 16)
                self.assertEqual(header, (integration << 16) | (flags[integration] << 4) | bin_number, name)

    def test_clip_steps_change_flags_at_the_target_banks(self):
        _, steps, dump, _ = read_case("clip_steps")
        flags = model.dump_flags(dump)
        targets = [step.target for step in steps[1:]]
        rises = 0
        falls = 0
        for station in range(6):
            gains = [step.records[station].gain for step in steps]
            bits = [(f >> station) & 1 for f in flags]
            if len(set(gains)) == 1:
                continue
            for integration in range(1, len(bits)):
                changed = bits[integration] != bits[integration - 1]
                if integration in targets:
                    k = targets.index(integration) + 1
                    self.assertEqual(changed, gains[k] != gains[k - 1], (station, integration))
                    rises += bits[integration] > bits[integration - 1]
                    falls += bits[integration] < bits[integration - 1]
                else:
                    self.assertFalse(changed, (station, integration))
        self.assertGreater(rises, 0)
        self.assertGreater(falls, 0)

        # flags of a single loud set at each side of a bank switch
        self.assertEqual([(f >> 3) & 1 for f in flags], [0, 1, 0, 0])
        self.assertEqual([(f >> 5) & 1 for f in flags], [0, 0, 1, 0])

    def test_clip_reset_halves_swap_flags(self):
        before = model.dump_flags(read_case("clip_reset_a")[2])
        after = model.dump_flags(read_case("clip_reset_b")[2])
        self.assertTrue(before[-1] & ~after[0] & 0x3F)
        self.assertTrue(after[0] & ~(before[0] | before[1] | before[2]) & 0x3F)

    def test_config_steps_cover_the_bank_switch(self):
        _, steps, _, _ = read_case("config_steps")
        self.assertGreaterEqual(len(steps), 4)
        self.assertGreaterEqual(len({s.target for s in steps[1:]}), 4)
        spreads = []
        distances = set()
        width_changes = 0
        for k in range(1, len(steps)):
            sets_sent = [sets_at(steps, s, steps[k].pauses[s]) for s in range(6)]
            spreads.append(max(sets_sent) - min(sets_sent))
            self.assertGreaterEqual(max(sets_sent) - (32 * steps[k].target - 31), 4, k)
            distances.update(32 * steps[k].target - n for n in sets_sent)
            if [r.width for r in steps[k].records] != [r.width for r in steps[k - 1].records]:
                width_changes += 1
        self.assertEqual(max(spreads), 3)
        self.assertIn(0, distances)
        self.assertGreaterEqual(len(distances), 12)
        self.assertGreaterEqual(width_changes, 2)
        for field in ("k0", "gain", "inc"):
            values = {getattr(s.records[0], field) for s in steps}
            self.assertGreater(len(values), 1, field)

    def test_share_cases(self):
        _, steps, _, _ = read_case("collide")
        self.assertEqual(steps[0].records[3].k0, 40)
        self.assertEqual(steps[0].records[3].width, 2)

        _, steps, _, _ = read_case("share_steps")
        self.assertEqual(len(steps), 2)
        self.assertEqual(steps[1].target, 2)
        sets_sent = [sets_at(steps, s, steps[1].pauses[s]) for s in range(6)]
        self.assertEqual(min(sets_sent[:5]) - sets_sent[5], 6)
        widths = [[r.width for r in step.records] for step in steps]
        self.assertEqual(widths[0][5], 2)
        self.assertNotEqual(widths[1][5], 2)
        self.assertEqual(widths[1][2], 2)

    def test_extremes_reach_the_limits(self):
        streams, steps, _, _ = read_case("extremes")
        records = steps[0].records
        self.assertIn(255, [r.gain for r in records])
        tops = {(model.block_length(r.width), r.k0) for r in records}
        self.assertTrue({(64, 63), (32, 31), (16, 15)} <= tops)
        samples = [v for beat in streams[0] for sample in model.unpack_beat(beat) for v in sample]
        self.assertEqual(set(samples), {-128})
        self.assertTrue(any(r.inc * model.block_length(r.width) > 0xFFFF for r in records))

        saturated = 0
        for station in range(6):
            for spectrum in model.station_spectra(streams[station], steps, station, 96):
                saturated += sum(1 for byte in spectrum if 7 in map(abs, model.unpack_byte(byte)))
        self.assertGreater(saturated, 1000)


if __name__ == "__main__":
    unittest.main()
