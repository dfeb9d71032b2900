#!/usr/bin/env python3
# Onawa-PIC test case generator

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import onawa_model as model
from onawa_model import OP_LOWER, OP_UPPER, OP_THRESHOLD, OP_SCALE

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")

# The sampler sees a notice 24 beats after the terminating beat at the latest,
# so it keeps sending a terminated ray's segments for that long.
LATE_WINDOW = 24


# Transfer function
def transfer_function(s, variant):
    if s < 6:
        alpha = 0
    elif s < 18:
        alpha = (s - 5) * 6
    elif s < 26:
        alpha = 150 + 4 * (s - 18)
    elif s < 36:
        alpha = 40 - 2 * (s - 26)
    elif s < 48:
        alpha = 40 + 10 * (s - 36)
    elif s < 56:
        alpha = 180 + 8 * (s - 48)
    else:
        alpha = 255
    colour = [4 * s, 255 - 4 * s, max(0, 255 - 8 * abs(s - 32))]
    emission = [40 + 10 * s, 20 + 5 * s, 60] if s < 6 else [0, 0, 0]
    if variant:
        colour = colour[1:] + colour[:1]
        emission = emission[2:] + emission[:2]
        alpha = min(255, (alpha * 3) // 4 + 20) if 6 <= s < 56 else alpha
    return alpha, colour, emission


def build_entries(variant=0):
    points = [transfer_function(s, variant) for s in range(64)]
    entries = [[0] * 64 for _ in range(64)]
    for i in range(64):
        for j in range(64):
            low, high = min(i, j), max(i, j)
            count = high - low + 1
            span = points[low:high + 1]
            alpha = (sum(p[0] for p in span) + count // 2) // count
            value = alpha << 24
            for channel in range(3):
                weighted = sum(p[0] * p[1][channel] for p in span)
                colour = (weighted + 255 * count // 2) // (255 * count)
                colour += (sum(p[2][channel] for p in span) + count // 2) // count
                value |= min(255, colour) << (8 * channel)
            entries[i][j] = value
    return entries


BASE_ENTRIES = build_entries(0)
ALTERNATE_ENTRIES = build_entries(1)
BASE_TABLE = model.table_from_entries(BASE_ENTRIES)
ALTERNATE_TABLE = model.table_from_entries(ALTERNATE_ENTRIES)


# Configuration packets
def lower(address, word, flip_bit=None):
    return model.config_beat(OP_LOWER, address, word & model.MASK64, flip_bit)


def upper(address, word, flip_bit=None):
    return model.config_beat(OP_UPPER, address, word >> 64, flip_bit)


def write_word(address, word):
    return [lower(address, word), upper(address, word)]


def load_table(table):
    beats = []
    for bank in range(4):
        for word in range(256):
            beats += write_word((bank << 8) | word, table[bank][word])
    return beats


def threshold(value, address=0, extra=0):
    return model.config_beat(OP_THRESHOLD, address, (extra << 16) | value)


def step_scale(value, address=0, extra=0):
    return model.config_beat(OP_SCALE, address, (extra << 16) | value)


# Opacity classes
# Four quads of entries, side by side in one word of each bank, take the opacity from 0 to one step
# above it, from 0 to 1.0, from 1.0 to 0 and from 1.0 to one step below. Their colours are emissive.
CLASS_ROW = 20
CLASS_COLUMN = 16
CLASS_QUADS = [((0, 0, 0, 1), (200, 120, 40)), ((0, 0, 0, 255), (90, 200, 30)),
               ((255, 255, 255, 0), (60, 70, 220)), ((255, 255, 255, 254), (250, 160, 90))]


def leading_zeros(value):
    return 15 - model.msb(value)


def class_entries():
    entries = [row[:] for row in BASE_ENTRIES]
    for quad, (alphas, colour) in enumerate(CLASS_QUADS):
        value = colour[0] | (colour[1] << 8) | (colour[2] << 16)
        for corner, alpha in enumerate(alphas):
            i = CLASS_ROW + (corner >> 1)
            j = CLASS_COLUMN + 2 * quad + (corner & 1)
            entries[i][j] = (alpha << 24) | value
    return entries


def opacity_classes(entries):
    # Sort every fraction pair of the quads, and of those that straddle two of them, by the leading
    # zeros of t and of a
    candidates = {(kind, zeros): [] for kind in ("t", "a") for zeros in range(16)}
    for j in range(CLASS_COLUMN, CLASS_COLUMN + 2 * len(CLASS_QUADS) - 1):
        for fi in range(64):
            for fj in range(64):
                front, back = (CLASS_ROW << 6) | fi, (j << 6) | fj
                taps = tuple(entries[CLASS_ROW + di][j + dj] for di in (0, 1) for dj in (0, 1))
                a = model.bilinear(taps, fi, fj)[3]
                if 0 < a < model.ONE:
                    candidates["t", leading_zeros(model.ONE - a)].append((front, back))
                    candidates["a", leading_zeros(a)].append((front, back))
    return candidates


def step_for(rng, scale, kind, zeros):
    # Keep k n below 16 for t, so that a' does not saturate, and a' above zero for a small a
    if kind == "t":
        k = rng.uniform(1 / 32, min(4.0, 14 / (zeros + 1)))
    else:
        k = rng.uniform(0.5, 4.0)
    return min(255, max(1, round(k * (1 << 17) / scale)))


def word_reader(bank, word, entry, fraction_front=0, fraction_back=0):
    i, j = model.entry_coordinates(bank, word, entry)
    return (i << 6) | fraction_front, (j << 6) | fraction_back


# Sampler lanes
class Ray:
    def __init__(self, tag, length, position, step):
        self.tag = tag
        self.length = length
        self.position = position
        self.step = step
        self.sent = 0
        self.terminated = None


class Profile:
    def __init__(self, lengths=(1, 40), delta=320, steps=(0x08, 0x30), region=(0, 4095)):
        self.lengths = lengths
        self.delta = delta
        self.steps = steps
        self.region = region


class Lane:
    def __init__(self, lane, rays, seed, profile, length_seed=None, serial_base=0):
        self.lane = lane
        self.rays = rays
        self.rng = random.Random(seed)
        self.length_rng = random.Random(seed if length_seed is None else length_seed)
        self.profile = profile
        self.slots = [None] * rays
        self.serial = serial_base
        self.forced = []
        self.late_window = LATE_WINDOW
        self.finishing = False

    def tag(self, slot, serial):
        return (self.lane << 15) | ((serial & 0x3FF) << 5) | slot

    def new_ray(self, slot):
        low, high = self.profile.lengths
        length = self.length_rng.randint(low, high)
        position = self.rng.randint(*self.profile.region)
        step = self.rng.randint(*self.profile.steps)
        ray = Ray(self.tag(slot, self.serial), length, position, step)
        self.serial += 1
        self.slots[slot] = ray
        return ray

    def pending(self, slot, beat):
        ray = self.slots[slot]
        if ray is None or ray.sent >= ray.length:
            return None
        if ray.terminated is not None and beat - ray.terminated > self.late_window:
            return None
        return ray

    def visit(self, slot, beat):
        ray = self.pending(slot, beat)
        if ray is None:
            if self.finishing:
                return None
            ray = self.new_ray(slot)
        return self.emit(ray)

    def emit(self, ray):
        first = int(ray.sent == 0)
        last = int(ray.sent == ray.length - 1)
        front = ray.position
        low, high = self.profile.region
        back = min(high, max(low, front + self.rng.randint(-self.profile.delta, self.profile.delta)))
        step = ray.step
        if self.forced:
            front, back, forced_step = self.forced.pop(0)
            if forced_step is not None:
                step = forced_step
        ray.position = back
        ray.sent += 1
        return first, last, model.segment_field(front, back, step, ray.tag)

    def observe(self, events, beat):
        for lane, kind, tag in events:
            if lane != self.lane or kind != "notice":
                continue
            ray = self.slots[tag & 31]
            if ray is not None and ray.tag == tag:
                ray.terminated = beat

    def abandon(self, slot):
        self.slots[slot] = None


class Case:
    def __init__(self, name, rays):
        self.name = name
        self.rays = rays
        self.model = model.OnawaModel(rays)
        self.beats = []
        self.pre = []
        self.lanes = None
        self.cursor = 0

    def send(self, beat):
        events = self.model.beat(*beat)
        index = len(self.beats)
        self.beats.append(beat)
        if self.lanes:
            for lane in self.lanes:
                lane.observe(events, index)
        return events

    def send_all(self, beats):
        for beat in beats:
            self.send(beat)

    def segment(self, use=(True, True), replace=(None, None), filler=(0, 0)):
        slot = self.cursor % self.rays
        index = len(self.beats)
        halves = []
        for lane in range(2):
            if replace[lane] is not None:
                halves.append(replace[lane])
            elif use[lane]:
                halves.append(self.lanes[lane].visit(slot, index))
            else:
                halves.append(None)
        self.cursor += 1
        return self.send(model.segment_beat(halves[0], halves[1], filler))

    def drain(self):
        # Finish the rays in flight, keeping empty beats for the slot spacing
        for lane in self.lanes:
            lane.finishing = True
        while any(lane.pending(slot, len(self.beats)) for lane in self.lanes for slot in range(self.rays)):
            self.segment()

    def reset(self):
        self.pre = self.beats
        self.beats = []
        self.model.reset()

    def results(self):
        m = self.model
        return {
            "pix0": len(m.pixels[0]), "pix1": len(m.pixels[1]),
            "term0": len(m.notices[0]), "term1": len(m.notices[1]),
            "crc": m.crc_drops, "protocol": m.protocol_errors,
        }


def bad_segment(rng, lane, rays, slots_active):
    kind = rng.randrange(3)
    free = rng.randrange(1024) << 5
    if kind == 0:
        tag = (lane << 15) | free | rng.randint(rays, 31)
    elif kind == 1:
        tag = ((1 - lane) << 15) | free | rng.choice(slots_active or [0])
    else:
        tag = ((1 - lane) << 15) | free | rng.randint(rays, 31)
    first = rng.randrange(2)
    last = rng.randrange(2)
    return first, last, model.segment_field(rng.randrange(4096), rng.randrange(4096),
                                            rng.randrange(256), tag)


# Cases
def case_workload(rays):
    case = Case("workload", rays)
    case.send_all(load_table(BASE_TABLE))
    case.send(threshold(0x7A00))
    profile = Profile(steps=(0x04, 0x20))
    case.lanes = [Lane(0, rays, 101, profile), Lane(1, rays, 202, profile)]
    for _ in range(8000):
        case.segment()
    return case


def case_stress(rays):
    case = Case("stress", rays)
    rng = random.Random(303)
    case.send_all(load_table(BASE_TABLE))
    case.send(threshold(0x7A00))
    profile = Profile(steps=(0x04, 0x20))
    case.lanes = [Lane(0, rays, 404, profile), Lane(1, rays, 505, profile)]
    tables = [BASE_TABLE, ALTERNATE_TABLE]

    def random_address():
        return rng.randrange(1024)

    def rewrite(read_after):
        address = random_address()
        source = tables[rng.randrange(2)]
        word = source[address >> 8][address & 0xFF] ^ (rng.randrange(1 << 32) if rng.random() < 0.3 else 0)
        beats = write_word(address, word)
        if rng.random() < 0.3:
            # Put a segment beat between the halves, which must not clear staging
            case.send(beats[0])
            case.segment()
            case.send(beats[1])
        else:
            case.send_all(beats)
        if read_after:
            for lane in case.lanes:
                entry = rng.randrange(4)
                lane.forced.append(word_reader(address >> 8, address & 0xFF, entry,
                                               rng.randrange(64), rng.randrange(64)) + (None,))

    actions = ["threshold", "scale", "rewrite", "rewrite", "crc", "opcode", "address",
               "orphan", "mixed", "otheraddress", "flags"]
    for count in range(4000):
        if rng.random() < 0.08:
            action = rng.choice(actions)
            if action == "threshold":
                value = rng.choice([0x7A00, 0x6000, 0x7F00, 0x8000, 0x8001, 0x4000, 0x7000, 0xFFFF])
                case.send(threshold(value, rng.randrange(4096), rng.randrange(1 << 48)))
            elif action == "scale":
                value = rng.choice([0x1000, 0x0800, 0x1800, 0x2000, 0x0C00, 0x0000, 0x4000, 0xFFFF])
                case.send(step_scale(value, rng.randrange(4096), rng.randrange(1 << 48)))
            elif action == "rewrite":
                rewrite(True)
            elif action == "crc":
                opcode = rng.randrange(16)
                case.send(model.config_beat(opcode, rng.randrange(4096), rng.randrange(1 << 64),
                                            flip_bit=rng.randrange(96)))
            elif action == "opcode":
                opcode = rng.choice([0x0] + list(range(0x5, 0x10)))
                case.send(model.config_beat(opcode, rng.randrange(4096), rng.randrange(1 << 64)))
            elif action == "address":
                address = random_address() | (rng.randint(1, 3) << 10)
                word = rng.randrange(1 << 128)
                case.send(rng.choice([lower, upper])(address, word))
            elif action == "orphan":
                address = random_address()
                case.send(upper(address, rng.randrange(1 << 128)))
            elif action == "mixed":
                # Send L1 good, U1 bad, L2 bad, U2 good, so that U2 must be dropped
                address = random_address()
                first_word = ALTERNATE_TABLE[address >> 8][address & 0xFF]
                second_word = rng.randrange(1 << 128)
                case.send(lower(address, first_word))
                case.send(upper(address, first_word, flip_bit=rng.randrange(96)))
                case.send(lower(address, second_word, flip_bit=rng.randrange(96)))
                case.send(upper(address, second_word))
                for lane in case.lanes:
                    lane.forced.append(word_reader(address >> 8, address & 0xFF, rng.randrange(4),
                                                   rng.randrange(64), rng.randrange(64)) + (None,))
            elif action == "otheraddress":
                address = random_address()
                word = rng.randrange(1 << 128)
                case.send(lower(address, word))
                case.send(upper(address ^ (1 << rng.randrange(10)), word))
            elif action == "flags":
                tuser, tdata = step_scale(rng.choice([0x1000, 0x1400]))
                case.send((tuser | (rng.randrange(64) << 1), tdata))

        roll = rng.random()
        slot = case.cursor % rays
        index = len(case.beats)
        if roll < 0.03:
            case.send(model.segment_beat(filler=(rng.randrange(1 << 48), rng.randrange(1 << 48))))
        elif roll < 0.08:
            lane = rng.randrange(2)
            use = (lane == 0, lane == 1)
            case.segment(use=use, filler=(rng.randrange(1 << 48), rng.randrange(1 << 48)))
        elif roll < 0.11:
            lane = rng.randrange(2)
            active = [s for s in range(rays) if case.model.slots[1 - lane][s].state == model.ACTIVE]
            replace = [None, None]
            replace[lane] = bad_segment(rng, lane, rays, active)
            case.segment(replace=tuple(replace))
        elif roll < 0.16:
            # Send a non-first segment wherever the slot is idle
            replace = [None, None]
            for lane in range(2):
                if case.model.slots[lane][slot].state == model.IDLE and case.lanes[lane].pending(slot, index) is None:
                    tag = case.lanes[lane].tag(slot, rng.randrange(1024))
                    replace[lane] = (0, rng.randrange(2), model.segment_field(
                        rng.randrange(4096), rng.randrange(4096), 0x20, tag))
            case.segment(replace=tuple(replace))
        else:
            case.segment()
    case.drain()
    return case


def case_index63(rays):
    case = Case("index63", rays)
    rng = random.Random(606)
    case.send_all(load_table(BASE_TABLE))
    case.send(step_scale(0x0C00))
    case.send(threshold(0x8001))
    profile = Profile(lengths=(1, 3))
    case.lanes = [Lane(0, rays, 707, profile), Lane(1, rays, 808, profile)]
    steps = [0x08, 0x10, 0x20, 0x30, 0x40, 0xFF]
    for lane in case.lanes:
        codes = list(range(64))
        pairs = list(range(64))
        rng.shuffle(pairs)
        for code in codes:
            lane.forced.append((0xFC0 | code, rng.randrange(4096), rng.choice(steps)))
        for code in codes:
            lane.forced.append((rng.randrange(4096), 0xFC0 | code, rng.choice(steps)))
        for code in codes:
            lane.forced.append((0xFC0 | code, 0xFC0 | pairs[code], rng.choice(steps)))
        # Add neighbours of the top codes on both axes
        for _ in range(32):
            lane.forced.append((0xF80 | rng.randrange(64), 0xFC0 | rng.randrange(64), rng.choice(steps)))
            lane.forced.append((0xFC0 | rng.randrange(64), 0xF80 | rng.randrange(64), rng.choice(steps)))
    while any(lane.forced for lane in case.lanes):
        case.segment()
    case.drain()
    return case


def case_emissive(rays):
    case = Case("emissive", rays)
    rng = random.Random(909)
    case.send_all(load_table(BASE_TABLE))
    profile = Profile(lengths=(1, 1))
    case.lanes = [Lane(0, rays, 1010, profile), Lane(1, rays, 1111, profile)]
    scales = [0x0000, 0x0800, 0x1000, 0x2000, 0x4000, 0x8000, 0xC000, 0xFFFF]
    steps = [0x00, 0x01, 0x10, 0x20, 0x40, 0x80, 0xFF]
    for scale in scales:
        case.send(step_scale(scale))
        for lane in case.lanes:
            for step in steps:
                # Read zero-opacity entries, then full-opacity entries, then the edge between
                lane.forced.append((rng.randrange(0, 320), rng.randrange(0, 320), step))
                lane.forced.append((rng.randrange(0, 320), rng.randrange(0, 320), step))
                lane.forced.append((rng.randrange(3584, 4032), rng.randrange(3584, 4032), step))
                lane.forced.append((rng.randrange(3584, 4096), rng.randrange(3584, 4096), step))
                lane.forced.append((rng.randrange(320, 416), rng.randrange(0, 416), step))
                lane.forced.append((rng.randrange(0, 416), rng.randrange(320, 416), step))
        while any(lane.forced for lane in case.lanes):
            case.segment()

    # Visit every leading-zero class of t and of a on both lanes
    # Scales with low bits set give k values between the steps of the ratio.
    entries = class_entries()
    table = model.table_from_entries(entries)
    bank_word = ((CLASS_ROW >> 1) << 3) | (CLASS_COLUMN >> 3)
    for bank in range(4):
        case.send_all(write_word((bank << 8) | bank_word, table[bank][bank_word]))
    candidates = opacity_classes(entries)
    for scale in [rng.randrange(0x0400, 0x1000), rng.randrange(0x1000, 0x2000),
                  rng.randrange(0x2000, 0x8000), rng.randrange(0x8000, 0x10000)]:
        case.send(step_scale(scale))
        for lane in case.lanes:
            for kind in ("t", "a"):
                for zeros in range(1, 16):
                    front, back = rng.choice(candidates[kind, zeros])
                    lane.forced.append((front, back, step_for(rng, scale, kind, zeros)))
        while any(lane.forced for lane in case.lanes):
            case.segment()
    return case


def case_tablewrite(rays):
    case = Case("tablewrite", rays)
    rng = random.Random(1212)
    case.send_all(load_table(BASE_TABLE))
    profile = Profile(lengths=(1, 1))
    case.lanes = [Lane(0, rays, 1313, profile), Lane(1, rays, 1414, profile)]

    def read(address, count=1):
        bank, word = address >> 8, address & 0xFF
        for _ in range(count):
            for lane in case.lanes:
                fraction = (0, 0) if rng.random() < 0.5 else (rng.randrange(64), rng.randrange(64))
                lane.forced.append(word_reader(bank, word, rng.randrange(4), *fraction) + (0x20,))
            case.segment()

    def fresh_word():
        return rng.randrange(1 << 128)

    for _ in range(2 * rays):
        case.segment()

    # Write one word of every bank and read it on the next beat
    for bank in range(4):
        address = (bank << 8) | rng.randrange(256)
        word = fresh_word()
        read(address, 2)
        case.send_all(write_word(address, word))
        read(address, 3)

    # Send L1 good, U1 bad, L2 bad, U2 good
    address = rng.randrange(1024)
    first_word, second_word = fresh_word(), fresh_word()
    case.send(lower(address, first_word))
    case.send(upper(address, first_word, flip_bit=rng.randrange(80, 96)))
    case.send(lower(address, second_word, flip_bit=rng.randrange(0, 80)))
    case.send(upper(address, second_word))
    read(address, 3)

    # Send L and U with different addresses
    address = rng.randrange(1024)
    other = address ^ 0x2A5
    word = fresh_word()
    case.send(lower(address, word))
    case.send(upper(other, word))
    read(address, 2)
    read(other, 2)

    # Send U alone
    address = rng.randrange(1024)
    case.send(upper(address, fresh_word()))
    read(address, 2)

    # Send L with a bad address, then U
    address = rng.randrange(1024)
    word = fresh_word()
    case.send(lower(address | 0x400, word))
    case.send(upper(address, word))
    read(address, 2)

    # Send L twice, then U, which takes the second lower half
    address = rng.randrange(1024)
    case.send(lower(address, fresh_word()))
    word = fresh_word()
    case.send(lower(address, word))
    case.send(upper(address, word))
    read(address, 3)

    # Put a setting and a segment beat between L and U
    address = rng.randrange(1024)
    word = fresh_word()
    case.send(lower(address, word))
    case.send(threshold(0x7C00))
    case.segment()
    case.send(upper(address, word))
    read(address, 3)

    # Put an unknown opcode between L and U, which leaves staging valid
    address = rng.randrange(1024)
    word = fresh_word()
    case.send(lower(address, word))
    case.send(model.config_beat(0x9, address, 0))
    case.send(upper(address, word))
    read(address, 3)

    # Send U with a bad address after a good L, then the good U
    address = rng.randrange(1024)
    word = fresh_word()
    case.send(lower(address, word))
    case.send(upper(address | 0x800, word))
    case.send(upper(address, word))
    read(address, 2)

    # Put a failing setting between L and U, which clears staging
    address = rng.randrange(1024)
    word = fresh_word()
    case.send(lower(address, word))
    case.send(model.config_beat(OP_THRESHOLD, 0, 0x7000, flip_bit=5))
    case.send(upper(address, word))
    read(address, 2)

    for _ in range(rays):
        case.segment()
    return case


def case_burst(rays):
    case = Case("burst", rays)
    case.send_all(load_table(BASE_TABLE))
    case.send(threshold(0x7800))
    case.lanes = [Lane(0, rays, 1515, Profile()), Lane(1, rays, 1616, Profile())]
    rng = random.Random(1717)
    quiet = (0, 700)
    dense = (56 * 64, 63 * 64 - 1)

    def plan(length, final_region, last_flag):
        for slot in range(rays):
            for lane in case.lanes:
                ray = lane.new_ray(slot)
                ray.length = length if last_flag else length + 1
                ray.step = rng.randint(0x08, 0x20)
                ray.terminated = None

        for round_index in range(length):
            region = final_region if round_index == length - 1 else quiet
            for lane in case.lanes:
                for slot in range(rays):
                    lane.forced.append((rng.randint(*region), rng.randint(*region), None))
            for slot in range(rays):
                events = case.segment()
                expected = round_index == length - 1
                for lane, kind, tag in events:
                    assert expected and kind == ("retire" if last_flag else "notice"), (case.name, events)
                assert not expected or len(events) == 2, (case.name, events)

    # Terminate every ray by threshold, then send one late segment each
    plan(5, dense, False)
    for lane in case.lanes:
        for slot in range(rays):
            lane.forced.append((rng.randint(*quiet), rng.randint(*quiet), None))
    for slot in range(rays):
        assert not case.segment()

    # Retire every ray by its last flag
    plan(6, quiet, True)
    return case


def case_reset_mid(rays):
    case = Case("reset_mid", rays)
    rng = random.Random(1818)
    case.send_all(load_table(BASE_TABLE))
    case.send(threshold(0x7000))
    case.send(step_scale(0x1800))
    case.lanes = [Lane(0, rays, 1919, Profile(lengths=(20, 40))),
                  Lane(1, rays, 2020, Profile(lengths=(20, 40)))]
    for _ in range(10 * rays):
        case.segment()

    # Leave a lower half in staging, which reset must clear
    staged = rng.randrange(1024)
    staged_word = rng.randrange(1 << 128)
    case.send(lower(staged, staged_word))
    for _ in range(3 * rays):
        case.segment()

    case.reset()

    # Send a segment without a first flag to every slot of both lanes, which reset has left idle
    # An old ray goes on where it stopped. A slot without one gets a new ray's second segment.
    for slot in range(rays):
        replace = []
        for lane in case.lanes:
            ray = lane.slots[slot]
            if ray is None or ray.sent == 0:
                ray = lane.new_ray(slot)
                ray.sent = 1
            replace.append(lane.emit(ray))
            lane.abandon(slot)
        assert not case.segment(replace=tuple(replace))
    assert case.model.protocol_errors == 2 * rays
    case.send(upper(staged, staged_word))
    for lane in case.lanes:
        lane.forced.append(word_reader(staged >> 8, staged & 0xFF, rng.randrange(4)) + (0x20,))
    for _ in range(30 * rays):
        case.segment()
    case.drain()

    # Leave every slot busy for the next reset, and end on lane 1 alone
    # Lane 0 starts rays on entries of zero opacity, which stay active. Lane 1 starts rays on opaque
    # entries, which reach the threshold at once and are terminated. The empty beats let the bench
    # drain lane 0 first, so that only lane 1 holds beats when the stream ends.
    for _ in range(48):
        case.send(model.segment_beat())
    regions = [(0, 319), (56 * 64, 63 * 64 - 1)]
    for slot in range(rays):
        replace = []
        for lane, region in zip(case.lanes, regions):
            ray = lane.new_ray(slot)
            ray.length = 2
            lane.forced.append((rng.randint(*region), rng.randint(*region), 0x20))
            replace.append(lane.emit(ray))
        events = case.segment(replace=tuple(replace))
        assert [(lane, kind) for lane, kind, _ in events] == [(1, "notice")], events
    assert all(slot.state == model.ACTIVE for slot in case.model.slots[0])
    assert all(slot.state == model.TERMINATED for slot in case.model.slots[1])
    return case


def case_tags(rays):
    case = Case("tags", rays)
    rng = random.Random(2121)
    case.send_all(load_table(BASE_TABLE))

    # Mirror ray lengths and tags on both lanes with an unreachable threshold
    case.send(threshold(0x8001))
    profile = Profile(lengths=(1, 12))
    case.lanes = [Lane(0, rays, 2222, profile, length_seed=77),
                  Lane(1, rays, 2323, profile, length_seed=77)]
    for _ in range(60 * rays):
        roll = rng.random()
        active = [[s for s in range(rays) if case.model.slots[1 - lane][s].state == model.ACTIVE]
                  for lane in range(2)]
        if roll < 0.06:
            case.send(model.segment_beat(bad_segment(rng, 0, rays, active[0]),
                                         bad_segment(rng, 1, rays, active[1])))
        elif roll < 0.12:
            lane = rng.randrange(2)
            halves = [None, None]
            halves[lane] = bad_segment(rng, lane, rays, active[lane])
            case.send(model.segment_beat(*halves))
        else:
            case.segment()

    # Independent lanes with notices and single-lane bad segments
    case.send(threshold(0x7000))
    for _ in range(60 * rays):
        roll = rng.random()
        if roll < 0.12:
            lane = rng.randrange(2)
            active = [s for s in range(rays) if case.model.slots[1 - lane][s].state == model.ACTIVE]
            replace = [None, None]
            replace[lane] = bad_segment(rng, lane, rays, active)
            case.segment(replace=tuple(replace))
        else:
            case.segment()
    case.drain()
    return case


CASES = [
    case_workload, case_stress, case_index63, case_emissive,
    case_tablewrite, case_burst, case_reset_mid, case_tags,
]


# Sustained run
# The case is written at run time into the build folder, since it is too large to keep with the others.
SUSTAINED_BEATS = 150000
SUSTAINED_PACKET_SHARE = 0.03
SUSTAINED_ERROR_SHARE = 0.25
SUSTAINED_THRESHOLDS = [0x7A00, 0x7000, 0x7C00, 0x7E00, 0x6800, 0x8000]
SUSTAINED_SCALES = [0x1000, 0x0C00, 0x1400, 0x0800, 0x1800, 0x2000]
ERROR_FIELDS = {"payload": range(0, 64), "header": range(64, 80), "crc": range(80, 96), "packet": range(96)}
ERROR_BITS = [1, 1, 2, 3, 5]
FAULT_SAMPLES = 5000


def corrupt(rng, beat, field, count):
    tuser, tdata = beat

    # Draw again in the rare case that the flips leave a valid CRC
    while True:
        damaged = tdata
        for bit in rng.sample(ERROR_FIELDS[field], count):
            damaged ^= 1 << bit
        if model.crc16(damaged & model.MASK80) != damaged >> 80:
            return tuser, damaged


class SustainedCase(Case):
    def __init__(self, rays, seed):
        super().__init__("sustained", rays)
        self.rng = random.Random(seed)
        self.packets = 0
        self.corrupted = 0
        self.errors = {}

    def packet(self, beat):
        if self.rng.random() < SUSTAINED_ERROR_SHARE:
            field = self.rng.choice(sorted(ERROR_FIELDS))
            count = self.rng.choice(ERROR_BITS)
            beat = corrupt(self.rng, beat, field, count)
            key = (field, "single" if count == 1 else "multiple")
            self.errors[key] = self.errors.get(key, 0) + 1
            self.corrupted += 1
        self.packets += 1
        self.send(beat)

    def segment_counts(self):
        counts = [0, 0]
        for tuser, _ in self.beats:
            if not tuser & 1:
                for lane in range(2):
                    counts[lane] += (tuser >> (1 + 3 * lane)) & 1
        return counts

    def blend_counts(self):
        counts = [0, 0]
        for record in self.model.trace:
            counts[record[1]] += 1
        return counts


def case_sustained(rays, segment_beats=SUSTAINED_BEATS, seed=2424):
    case = SustainedCase(rays, seed)
    case.model.trace = []
    rng = case.rng
    case.send_all(load_table(BASE_TABLE))
    case.send(threshold(0x7A00))
    case.packets = len(case.beats)

    # Use the workload's rays, with every slot of both lanes in use
    profile = Profile(steps=(0x04, 0x20))
    case.lanes = [Lane(0, rays, 101, profile), Lane(1, rays, 202, profile)]
    tables = [BASE_TABLE, ALTERNATE_TABLE]

    # Interleave table words, thresholds and step scales
    for _ in range(segment_beats):
        if rng.random() < SUSTAINED_PACKET_SHARE:
            kind = rng.choice(["word", "word", "threshold", "scale"])
            if kind == "word":
                address = rng.randrange(1024)
                source = tables[rng.randrange(2)]
                lower_half, upper_half = write_word(address, source[address >> 8][address & 0xFF])
                case.packet(lower_half)
                if rng.random() < 0.3:
                    case.segment()
                case.packet(upper_half)
            elif kind == "threshold":
                case.packet(threshold(rng.choice(SUSTAINED_THRESHOLDS)))
            else:
                case.packet(step_scale(rng.choice(SUSTAINED_SCALES)))
        case.segment()
    case.drain()
    assert case.model.crc_drops == case.corrupted, (case.model.crc_drops, case.corrupted)
    return case


# Single-fault sensitivity
def slot_events(segments):
    zero = (0, 0, 0, 0)
    state = model.IDLE
    accumulators = zero
    events = []
    for beat, first, last, value, limit in segments:
        if not first:
            if state == model.TERMINATED:
                continue
            if state == model.IDLE:
                events.append(("protocol error", beat))
                continue
        accumulators = model.blend(zero if first else accumulators, value)
        if model.reaches_threshold(accumulators[3], limit):
            events.append(("notice", beat, accumulators))
            state = model.IDLE if last else model.TERMINATED
        elif last:
            events.append(("retire", beat, accumulators))
            state = model.IDLE
        else:
            state = model.ACTIVE

    # A ray left open would blend segments that the slot dropped, so its notice or pixel moves
    if state == model.ACTIVE:
        events.append(("open",))
    return events


def fault_sensitivity(trace, samples=FAULT_SAMPLES, seed=1):
    rays = []
    current = {}
    for beat, lane, number, first, last, value, limit in trace:
        if first:
            current[(lane, number)] = []
            rays.append(current[(lane, number)])
        current[(lane, number)].append((beat, first, last, value, limit))

    # Lose or repeat one blended segment of a drawn ray and compare what the ports would show
    rng = random.Random(seed)
    visible = 0
    for _ in range(samples):
        segments = rng.choice(rays)
        index = rng.randrange(len(segments))
        if rng.randrange(2):
            variant = segments[:index] + segments[index + 1:]
        else:
            variant = segments[:index + 1] + segments[index:]
        if slot_events(variant) != slot_events(segments):
            visible += 1
    return visible, samples


# Output files
def check_coefficients():
    rows = []
    with open(SPECIFICATION) as handle:
        for line in handle:
            if re.fullmatch(r"\d+(\s+\d+)+\s*", line) and len(line.split()) in (4, 7):
                rows.append([int(field) for field in line.split()])
    assert len(rows) == 33, "coefficient table not found in %s" % SPECIFICATION
    for row in rows:
        s = row[0]
        if s < 32:
            computed = (model.L0[s], model.L1[s], model.X0[s], model.X1[s], model.Y0[s], model.Y1[s])
        else:
            computed = (model.L0[s], model.X0[s], model.Y0[s])
        assert computed == tuple(row[1:]), "coefficients differ at s = %d" % s


def write_list(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def beat_lines(beats):
    return ["%026x" % ((tuser << 96) | tdata) for tuser, tdata in beats]


def write_case(case, out, header):
    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)
    m = case.model
    meta = [len(case.beats), len(m.pixels[0]), len(m.pixels[1]), len(m.notices[0]),
            len(m.notices[1]), m.crc_drops, m.protocol_errors, len(case.pre)]
    write_list(os.path.join(folder, "meta.hex"), header, ["%08x" % value for value in meta])
    write_list(os.path.join(folder, "beats.hex"), header, beat_lines(case.beats))
    pre = os.path.join(folder, "pre.hex")
    if case.pre:
        write_list(pre, header, beat_lines(case.pre))
    elif os.path.exists(pre):
        os.remove(pre)
    for lane in range(2):
        write_list(os.path.join(folder, "pix%d.hex" % lane), header,
                   ["%020x" % value for value in m.pixels[lane]])
        write_list(os.path.join(folder, "term%d.hex" % lane), header,
                   ["%08x%04x" % notice for notice in m.notices[lane]])


def write_sustained(args):
    header = "// generated by model/gen_cases.py --sustained --rays %d --beats %d, do not edit" % (
        args.rays, args.beats)
    if not args.quiet:
        print("sustained: generating %d segment beats into %s" % (args.beats, args.out), flush=True)
    case = case_sustained(args.rays, args.beats)
    write_case(case, args.out, header)
    segments = case.segment_counts()
    blends = case.blend_counts()
    totals = segments + [case.packets, case.corrupted] + blends
    write_list(os.path.join(args.out, case.name, "totals.hex"), header, ["%08x" % value for value in totals])
    if args.quiet:
        return

    r = case.results()
    print("sustained: beats %d, segments %d/%d, blended %d/%d, late %d, pixels %d/%d, notices %d/%d"
          % (len(case.beats), segments[0], segments[1], blends[0], blends[1], case.model.late_segments,
             r["pix0"], r["pix1"], r["term0"], r["term1"]), flush=True)
    print("sustained: packets %d, corrupted %d, crc drops %d, protocol errors %d"
          % (case.packets, case.corrupted, r["crc"], r["protocol"]), flush=True)
    print("sustained: bit errors %s" % ", ".join("%s %s %d" % (field, kind, count)
                                                 for (field, kind), count in sorted(case.errors.items())))
    visible, samples = fault_sensitivity(case.model.trace)
    print("sustained: a lost or repeated segment changes the ports in %d of %d drawn cases" % (visible, samples),
          flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Onawa-PIC test cases.")
    parser.add_argument("--rays", type=int, default=12)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--sustained", action="store_true", help="write only the sustained run's case")
    parser.add_argument("--beats", type=int, default=SUSTAINED_BEATS, help="segment beats of the sustained run")
    args = parser.parse_args(argv)
    if not 12 <= args.rays <= 24:
        parser.error("--rays must lie in 12 to 24")

    check_coefficients()
    if args.sustained:
        if os.path.abspath(args.out) == os.path.join(ROOT, "tests", "cases"):
            parser.error("--sustained needs an --out folder in the build tree")
        write_sustained(args)
        return
    header = "// generated by model/gen_cases.py --rays %d, do not edit" % args.rays
    for build in CASES:
        case = build(args.rays)
        write_case(case, args.out, header)
        if not args.quiet:
            r = case.results()
            print("%-10s beats %5d pre %4d pix %4d %4d term %4d %4d crc_drops %3d protocol_errors %3d late %4d"
                  % (case.name, len(case.beats), len(case.pre), r["pix0"], r["pix1"], r["term0"],
                     r["term1"], r["crc"], r["protocol"], case.model.late_segments), flush=True)


if __name__ == "__main__":
    main()
