# Onawa-PIC reference model checks

import contextlib
import filecmp
import io
import os
import random
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import onawa_model as model
import gen_cases

CASES = os.path.join(ROOT, "tests", "cases")
CASE_FILES = ["meta.hex", "beats.hex", "pix0.hex", "pix1.hex", "term0.hex", "term1.hex"]


def crc_by_division(value80):
    remainder = value80 << 16
    divisor = 0x12F15
    for bit in range(95, 15, -1):
        if remainder >> bit & 1:
            remainder ^= divisor << (bit - 16)
    return remainder


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//"), path
    return [int(line, 16) for line in lines[1:]]


class CrcTest(unittest.TestCase):
    def test_vectors(self):
        print("crc: hand-computed vectors", flush=True)
        self.assertEqual(model.crc16(0), 0x0000)
        self.assertEqual(model.crc16(1), 0x2F15)
        self.assertEqual(model.crc16(2), 0x5E2A)
        self.assertEqual(model.crc16(8), 0x57BD)

    def test_division(self):
        rng = random.Random(5)
        for _ in range(200):
            value = rng.randrange(1 << 80)
            self.assertEqual(model.crc16(value), crc_by_division(value))

    def test_single_bit_error(self):
        print("crc: every one-bit error is dropped", flush=True)
        tdata = model.config_data(model.OP_THRESHOLD, 0, 0x1234)
        self.assertEqual(model.crc16(tdata & model.MASK80), tdata >> 80)
        for bit in range(96):
            onawa = model.OnawaModel()
            onawa.beat(*model.config_beat(model.OP_THRESHOLD, 0, 0x1234, flip_bit=bit))
            self.assertEqual(onawa.crc_drops, 1)
            self.assertEqual(onawa.threshold, model.RESET_THRESHOLD)


class CoefficientTest(unittest.TestCase):
    def test_specification_table(self):
        print("coefficients: against doc/specification.rst", flush=True)
        rows = []
        with open(os.path.join(ROOT, "doc", "specification.rst")) as handle:
            for line in handle:
                if re.fullmatch(r"\d+(\s+\d+)+\s*", line) and len(line.split()) in (4, 7):
                    rows.append([int(field) for field in line.split()])
        self.assertEqual([row[0] for row in rows], list(range(33)))
        for row in rows[:32]:
            s = row[0]
            self.assertEqual((model.L0[s], model.L1[s], model.X0[s], model.X1[s], model.Y0[s], model.Y1[s]),
                             tuple(row[1:]))
        self.assertEqual((model.L0[32], model.X0[32], model.Y0[32]), tuple(rows[32][1:]))


class ArithmeticTest(unittest.TestCase):
    def test_zero_alpha(self):
        print("arithmetic: hand-worked points", flush=True)
        for k in (0, 1, 0x1000, 0x8000, 0xFFFF):
            self.assertEqual(model.corrected_alpha(0, k), 0)

    def test_full_alpha(self):
        self.assertEqual(model.corrected_alpha(0x8000, 1), 0x8000)
        self.assertEqual(model.corrected_alpha(0x8000, 0x1000), 0x8000)
        self.assertEqual(model.corrected_alpha(0x8000, 0), 0)

    def test_half_alpha(self):
        self.assertEqual(model.corrected_alpha(0x4000, 0x1000), 0x4000)
        self.assertEqual(model.corrected_alpha(0x4000, 0x2000), 0x6000)
        self.assertEqual(model.scale_colour(0x2000, 0x4000, 0x6000, 0x2000), 0x3000)

    def test_emissive_limit(self):
        self.assertEqual(model.scale_colour(0x1000, 0, 0, 0x2000), 0x2000)
        self.assertEqual(model.scale_colour(0x8000, 0, 0, 0xFFFF), 0x8000)

    def test_step_factor(self):
        self.assertEqual(model.step_factor(0x20, 0x1000), 0x1000)
        self.assertEqual(model.step_factor(0xFF, 0xFFFF), 0xFFFF)
        self.assertEqual(model.step_factor(0, 0xFFFF), 0)

    def test_zero_k(self):
        for a in (0, 1, 0x1234, 0x7FFF, 0x8000):
            value = model.opacity(0x7000, 0x10, 0x8000, a, 0, 0x1000)
            self.assertEqual(value, (0, 0, 0, 0))
            state = (0x1111, 0x2222, 0x3333, 0x4444)
            self.assertEqual(model.blend(state, value), state)

    def test_blend(self):
        state = model.blend((0, 0, 0, 0), (0x1000, 0, 0, 0x4000))
        self.assertEqual(state, (0x1000, 0, 0, 0x4000))
        state = model.blend(state, (0x1000, 0, 0, 0x4000))
        self.assertEqual(state, (0x1800, 0, 0, 0x6000))
        self.assertTrue(model.reaches_threshold(0x6000, 0x6000))
        self.assertFalse(model.reaches_threshold(0x8000, 0x8001))

    def test_full_scale(self):
        taps = (0xFFFFFFFF,) * 4
        for fi, fj in ((0, 0), (17, 45), (63, 63)):
            self.assertEqual(model.bilinear(taps, fi, fj), (0x8000,) * 4)
        self.assertEqual(model.bilinear((0, 0xFF, 0, 0xFF), 0, 32)[0], 0x4000)

    def test_layout(self):
        entries = [[(i << 8) | j for j in range(64)] for i in range(64)]
        table = model.table_from_entries(entries)
        taps, fi, fj = model.lookup_taps(table, (5 << 6) | 7, (62 << 6) | 9)
        self.assertEqual(taps, ((5 << 8) | 62, (5 << 8) | 63, (6 << 8) | 62, (6 << 8) | 63))
        self.assertEqual((fi, fj), (7, 9))
        self.assertEqual(model.entry_location(3, 13), (3, (1 << 3) | 1, 2))

    def test_index63_clamp(self):
        print("arithmetic: index 63 equals the clamped lerp", flush=True)
        rng = random.Random(63)
        entries = [[rng.randrange(1 << 32) for _ in range(64)] for _ in range(64)]
        table = model.table_from_entries(entries)
        for _ in range(300):
            front = rng.choice([0xFC0 | rng.randrange(64), rng.randrange(4096)])
            back = rng.choice([0xFC0 | rng.randrange(64), rng.randrange(4096)])
            i, fi, j, fj = front >> 6, front & 63, back >> 6, back & 63
            i1, j1 = min(i + 1, 63), min(j + 1, 63)
            clamped = (entries[i][j], entries[i][j1], entries[i1][j], entries[i1][j1])
            taps, fi63, fj63 = model.lookup_taps(table, front, back)
            self.assertEqual(model.bilinear(taps, fi63, fj63), model.bilinear(clamped, fi, fj))


class StreamTest(unittest.TestCase):
    def test_staging_mix(self):
        print("stream: staging and counters", flush=True)
        onawa = model.OnawaModel()
        onawa.table = model.table_from_entries([[0] * 64 for _ in range(64)])
        first, second = (1 << 128) - 1, 0x5A5A << 64
        onawa.beat(*gen_cases.lower(0x123, first))
        onawa.beat(*gen_cases.upper(0x123, first, flip_bit=90))
        onawa.beat(*gen_cases.lower(0x123, second, flip_bit=3))
        onawa.beat(*gen_cases.upper(0x123, second))
        self.assertEqual(onawa.table[1][0x23], 0)
        self.assertEqual((onawa.crc_drops, onawa.protocol_errors), (2, 1))

    def test_saturation(self):
        onawa = model.OnawaModel()
        onawa.crc_drops = onawa.protocol_errors = 0xFFFE
        for _ in range(3):
            onawa.beat(*model.config_beat(0xF, 0, 0))
            onawa.beat(*model.config_beat(0x3, 0, 0, flip_bit=0))
        self.assertEqual((onawa.crc_drops, onawa.protocol_errors), (0xFFFF, 0xFFFF))


class CaseTest(unittest.TestCase):
    def test_sampler_rules(self):
        for name in sorted(os.listdir(CASES)):
            print("cases: sampler rules in %s" % name, flush=True)
            path = os.path.join(CASES, name, "beats.hex")
            with open(path) as handle:
                rays = int(re.search(r"--rays (\d+)", handle.readline()).group(1))
            beats = read_hex(path)
            meta = read_hex(os.path.join(CASES, name, "meta.hex"))
            self.assertEqual(meta[0], len(beats))
            for lane in range(2):
                self.assertEqual(meta[1 + lane], len(read_hex(os.path.join(CASES, name, "pix%d.hex" % lane))))
                self.assertEqual(meta[3 + lane], len(read_hex(os.path.join(CASES, name, "term%d.hex" % lane))))
            last_seen = {}
            for index, word in enumerate(beats):
                tuser = word >> 96
                if tuser & 1:
                    continue
                for lane in range(2):
                    flags = tuser >> (1 + 3 * lane) & 7
                    tag = word >> (48 * lane + 32) & 0xFFFF
                    if not flags & 1 or (tag & 31) >= rays or tag >> 15 != lane:
                        continue
                    key = (lane, tag & 31)
                    if not flags & 2 and key in last_seen:
                        self.assertGreaterEqual(index - last_seen[key], 5, (name, index))
                    last_seen[key] = index

    def test_opacity_classes(self):
        print("cases: every leading-zero class of t and a on both lanes in emissive", flush=True)
        onawa = model.OnawaModel()
        seen = set()
        for word in read_hex(os.path.join(CASES, "emissive", "beats.hex")):
            tuser, tdata = word >> 96, word & ((1 << 96) - 1)
            for lane in range(2):
                if tuser & 1 or not tuser >> (1 + 3 * lane) & 1:
                    continue
                field = tdata >> (48 * lane) & model.MASK48
                taps, fi, fj = model.lookup_taps(onawa.table, field & 0xFFF, field >> 12 & 0xFFF)
                a = model.bilinear(taps, fi, fj)[3]
                if 0 < a < model.ONE:
                    seen.add((lane, "t", 15 - model.msb(model.ONE - a)))
                    seen.add((lane, "a", 15 - model.msb(a)))
            onawa.beat(tuser, tdata)
        missing = [(lane, kind, zeros) for lane in range(2) for kind in ("t", "a") for zeros in range(1, 16)
                   if (lane, kind, zeros) not in seen]
        self.assertEqual(missing, [])

    def test_reset_mid_slots(self):
        print("cases: reset_mid starts and ends with every slot of both lanes", flush=True)
        with open(os.path.join(CASES, "reset_mid", "beats.hex")) as handle:
            rays = int(re.search(r"--rays (\d+)", handle.readline()).group(1))
        beats = read_hex(os.path.join(CASES, "reset_mid", "beats.hex"))
        for part, first in ((beats[:rays], 0), (beats[-rays:], 1)):
            for lane in range(2):
                slots = set()
                for word in part:
                    flags = word >> (97 + 3 * lane) & 7
                    tag = word >> (48 * lane + 32) & 0xFFFF
                    self.assertEqual((flags & 3, tag >> 15), (1 | (first << 1), lane))
                    slots.add(tag & 31)
                self.assertEqual(slots, set(range(rays)))

    def test_cases_current(self):
        print("cases: regenerate and compare with tests/cases", flush=True)
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder, "--quiet"])
            names = sorted(os.listdir(folder))
            self.assertEqual(names, sorted(os.listdir(CASES)))
            for name in names:
                files = CASE_FILES + (["pre.hex"] if os.path.exists(os.path.join(folder, name, "pre.hex")) else [])
                self.assertEqual(sorted(os.listdir(os.path.join(folder, name))),
                                 sorted(os.listdir(os.path.join(CASES, name))), name)
                for file in files:
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name, file),
                                                os.path.join(CASES, name, file), shallow=False),
                                    "%s/%s is stale" % (name, file))


class SustainedTest(unittest.TestCase):
    def test_short_stream(self):
        print("sustained: a short stream, its packets and bit errors", flush=True)
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--sustained", "--beats", "6000", "--out", folder, "--quiet"])
            path = os.path.join(folder, "sustained")
            beats = read_hex(os.path.join(path, "beats.hex"))
            meta = read_hex(os.path.join(path, "meta.hex"))
            totals = read_hex(os.path.join(path, "totals.hex"))
            self.assertEqual(sorted(os.listdir(path)), sorted(CASE_FILES + ["totals.hex"]))
            self.assertEqual(meta[0], len(beats))
            for lane in range(2):
                self.assertEqual(meta[1 + lane], len(read_hex(os.path.join(path, "pix%d.hex" % lane))))
                self.assertEqual(meta[3 + lane], len(read_hex(os.path.join(path, "term%d.hex" % lane))))

        # Count packets, bad CRCs and segments as the bench does at the port
        packets = corrupted = 0
        segments = [0, 0]
        opcodes = set()
        slots = [set(), set()]
        for word in beats:
            tuser, tdata = word >> 96, word & ((1 << 96) - 1)
            if tuser & 1:
                packets += 1
                if model.crc16(tdata & model.MASK80) != tdata >> 80:
                    corrupted += 1
                else:
                    opcodes.add(tdata >> 76 & 0xF)
                continue
            for lane in range(2):
                if tuser >> (1 + 3 * lane) & 1:
                    segments[lane] += 1
                    slots[lane].add(tdata >> (48 * lane + 32) & 31)
        self.assertEqual(totals[:4], segments + [packets, corrupted])
        self.assertEqual(meta[5], corrupted)
        self.assertEqual(opcodes, {model.OP_LOWER, model.OP_UPPER, model.OP_THRESHOLD, model.OP_SCALE})
        self.assertEqual(slots, [set(range(12)), set(range(12))])
        self.assertLessEqual(totals[4] + totals[5], sum(segments))

    def test_error_classes(self):
        print("sustained: single and multiple bit errors in every field", flush=True)
        case = gen_cases.case_sustained(12, 6000)
        self.assertEqual(case.model.crc_drops, case.corrupted)
        for field in ("payload", "header", "crc", "packet"):
            for kind in ("single", "multiple"):
                self.assertGreater(case.errors.get((field, kind), 0), 0, (field, kind))

    def test_corrupt(self):
        rng = random.Random(9)
        beat = gen_cases.threshold(0x7A00)
        for field in gen_cases.ERROR_FIELDS:
            for count in (1, 2, 3, 5):
                tuser, tdata = gen_cases.corrupt(rng, beat, field, count)
                flipped = tdata ^ beat[1]
                self.assertEqual(bin(flipped).count("1"), count)
                self.assertTrue(all(bit in gen_cases.ERROR_FIELDS[field] for bit in range(96) if flipped >> bit & 1))
                self.assertNotEqual(model.crc16(tdata & model.MASK80), tdata >> 80)

    def test_fault_sensitivity(self):
        print("sustained: a lost or repeated segment against the slot events", flush=True)
        half = (0, 0, 0, 0x4000)
        ray = [(10, True, False, half, 0x6000), (15, False, False, half, 0x6000), (20, False, True, half, 0x6000)]
        events = gen_cases.slot_events(ray)
        self.assertEqual(events, [("notice", 15, (0, 0, 0, 0x6000))])
        self.assertNotEqual(gen_cases.slot_events([ray[0], ray[2]]), events)
        self.assertNotEqual(gen_cases.slot_events(ray[1:]), events)
        self.assertEqual(gen_cases.slot_events([ray[0]] + ray), events)
        self.assertEqual(gen_cases.slot_events(ray[:2] + ray[1:]), events)
        trace = [(beat, 0, 3, first, last, value, limit) for beat, first, last, value, limit in ray]
        visible, samples = gen_cases.fault_sensitivity(trace, samples=200)
        self.assertEqual(samples, 200)
        self.assertTrue(0 < visible < samples)

    def test_out_folder(self):
        with self.assertRaises(SystemExit), contextlib.redirect_stderr(io.StringIO()):
            gen_cases.main(["--sustained", "--quiet"])


if __name__ == "__main__":
    unittest.main()
