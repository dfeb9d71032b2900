# Onawa-PIC reference model

import math

ONE = 0x8000
MASK16 = 0xFFFF
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK80 = (1 << 80) - 1

CRC_POLY = 0x2F15

OP_LOWER = 0x1
OP_UPPER = 0x2
OP_THRESHOLD = 0x3
OP_SCALE = 0x4

RESET_THRESHOLD = 0x8000
RESET_SCALE = 0x1000

IDLE = 0
ACTIVE = 1
TERMINATED = 2


def crc16(value80):
    crc = 0
    for bit in range(79, -1, -1):
        feedback = ((crc >> 15) ^ (value80 >> bit)) & 1
        crc = (crc << 1) & MASK16
        if feedback:
            crc ^= CRC_POLY
    return crc


def msb(value):
    return value.bit_length() - 1


def round_half_up(x):
    return int(math.floor(x + 0.5))


# Build coefficient tables
L0 = [round_half_up(65536 * math.log2(1 + s / 32)) for s in range(33)]
X0 = [round_half_up(65536 * 2 ** (-s / 32)) for s in range(33)]
Y0 = [round_half_up(65536 * 32 / (32 + s)) for s in range(33)]
L1 = [L0[s + 1] - L0[s] for s in range(32)]
X1 = [X0[s] - X0[s + 1] for s in range(32)]
Y1 = [Y0[s] - Y0[s + 1] for s in range(32)]


# Table layout
def entry_location(i, j):
    bank = 2 * (i & 1) + (j & 1)
    word = ((i >> 1) << 3) | (j >> 3)
    entry = (j >> 1) & 3
    return bank, word, entry


def entry_coordinates(bank, word, entry):
    i = ((word >> 3) << 1) | (bank >> 1)
    j = ((word & 7) << 3) | (entry << 1) | (bank & 1)
    return i, j


def empty_table():
    return [[None] * 256 for _ in range(4)]


def table_from_entries(entries):
    table = empty_table()
    for bank in range(4):
        for word in range(256):
            value = 0
            for entry in range(4):
                i, j = entry_coordinates(bank, word, entry)
                value |= (entries[i][j] & 0xFFFFFFFF) << (32 * entry)
            table[bank][word] = value
    return table


def read_entry(table, i, j):
    bank, word, entry = entry_location(i, j)
    value = table[bank][word]
    if value is None:
        raise ValueError("read of unloaded word bank %d word %d" % (bank, word))
    return (value >> (32 * entry)) & 0xFFFFFFFF


def lookup_taps(table, front, back):
    i, fi = front >> 6, front & 63
    j, fj = back >> 6, back & 63
    if i == 63:
        fi = 0
    if j == 63:
        fj = 0
    i1 = (i + 1) % 64
    j1 = (j + 1) % 64

    # Every tap comes from its own bank
    banks = {entry_location(x, y)[0] for x in (i, i1) for y in (j, j1)}
    assert len(banks) == 4

    taps = (read_entry(table, i, j), read_entry(table, i, j1),
            read_entry(table, i1, j), read_entry(table, i1, j1))
    return taps, fi, fj


# Bilinear interpolation
def scale_to_unit(p):
    q = 8 * p
    return min(ONE, (q + (q >> 8) + (q >> 16) + 128) >> 8)


def bilinear(taps, fi, fj):
    t00, t01, t10, t11 = taps
    result = []
    for shift in (0, 8, 16, 24):
        x00 = (t00 >> shift) & 0xFF
        x01 = (t01 >> shift) & 0xFF
        x10 = (t10 >> shift) & 0xFF
        x11 = (t11 >> shift) & 0xFF
        u0 = x00 * (64 - fj) + x01 * fj
        u1 = x10 * (64 - fj) + x11 * fj
        p = u0 * (64 - fi) + u1 * fi
        result.append(scale_to_unit(p))
    return tuple(result)


# Opacity correction
def step_factor(step, scale):
    return min(MASK16, (step * scale + 16) >> 5)


def log_transmittance(t):
    e = 15 - msb(t)
    m = (t << e) & MASK16
    f = m & 0x7FFF
    s = f >> 10
    d = f & 0x3FF
    g = L0[s] + ((L1[s] * d + 512) >> 10)
    return (e << 16) - g


def corrected_alpha(a, k):
    t = ONE - a
    if t == 0:
        return 0 if k == 0 else ONE
    n = log_transmittance(t)
    yq = (k * n + 2048) >> 12
    if yq >= 1 << 20:
        p = 0
    else:
        yi = yq >> 16
        yf = yq & MASK16
        s2 = yf >> 11
        dx = yf & 0x7FF
        h = X0[s2] - ((X1[s2] * dx + 1024) >> 11)
        p = (h + (1 << yi)) >> (yi + 1)
    return max(0, ONE - p)


def reciprocal(a):
    ea = 15 - msb(a)
    ma = (a << ea) & MASK16
    fa = ma & 0x7FFF
    sa = fa >> 10
    da = fa & 0x3FF
    rq = Y0[sa] - ((Y1[sa] * da + 512) >> 10)
    return ea, rq


def scale_colour(c, a, a2, k):
    if a == 0:
        return min(ONE, (c * k + 2048) >> 12)
    ea, rq = reciprocal(a)
    cn = (c * rq + 32768) >> 16
    z = cn * a2
    w = (1 << (14 - ea)) if ea < 15 else 0
    return min(ONE, (z + w) >> (15 - ea))


def opacity(r, g, b, a, step, scale):
    k = step_factor(step, scale)
    a2 = corrected_alpha(a, k)
    return (scale_colour(r, a, a2, k), scale_colour(g, a, a2, k),
            scale_colour(b, a, a2, k), a2)


# Front-to-back blending
def blend(state, segment):
    transmittance = ONE - state[3]
    return tuple(min(ONE, x + ((transmittance * v + 16384) >> 15))
                 for x, v in zip(state, segment))


def reaches_threshold(alpha, threshold):
    return alpha >= threshold


def shade(table, front, back, step, scale):
    taps, fi, fj = lookup_taps(table, front, back)
    r, g, b, a = bilinear(taps, fi, fj)
    return opacity(r, g, b, a, step, scale)


# Beat encoding
def segment_field(front, back, step, tag):
    return ((tag & MASK16) << 32) | ((step & 0xFF) << 24) | ((back & 0xFFF) << 12) | (front & 0xFFF)


def segment_beat(lane0=None, lane1=None, filler=(0, 0)):
    tuser = 0
    tdata = 0
    for lane, segment in enumerate((lane0, lane1)):
        if segment is None:
            tdata |= (filler[lane] & MASK48) << (48 * lane)
            continue
        first, last, field = segment
        tuser |= (1 | (first << 1) | (last << 2)) << (1 + 3 * lane)
        tdata |= (field & MASK48) << (48 * lane)
    return tuser, tdata


def config_data(opcode, address, payload):
    header = ((opcode & 0xF) << 76) | ((address & 0xFFF) << 64) | (payload & MASK64)
    return (crc16(header) << 80) | header


def config_beat(opcode, address, payload, flip_bit=None, lane_flags=0):
    tdata = config_data(opcode, address, payload)
    if flip_bit is not None:
        tdata ^= 1 << flip_bit
    return 1 | ((lane_flags & 0x3F) << 1), tdata


def pixel_value(tag, state):
    r, g, b, a = state
    return (tag & MASK16) | (r << 16) | (g << 32) | (b << 48) | (a << 64)


# Stream-level model
class Slot:
    def __init__(self):
        self.state = IDLE
        self.accumulators = (0, 0, 0, 0)


class OnawaModel:
    def __init__(self, rays=12):
        assert 12 <= rays <= 24
        self.rays = rays
        self.table = empty_table()
        self.trace = None
        self.reset()

    def reset(self):
        self.threshold = RESET_THRESHOLD
        self.scale = RESET_SCALE
        self.staging_valid = False
        self.staging_address = 0
        self.staging_payload = 0
        self.slots = [[Slot() for _ in range(self.rays)] for _ in range(2)]
        self.crc_drops = 0
        self.protocol_errors = 0
        self.late_segments = 0
        self.pixels = [[], []]
        self.notices = [[], []]
        self.beat_index = 0

    def count_protocol_error(self):
        self.protocol_errors = min(MASK16, self.protocol_errors + 1)

    def beat(self, tuser, tdata):
        events = []
        if tuser & 1:
            self.configure(tdata)
        else:
            for lane in range(2):
                flags = (tuser >> (1 + 3 * lane)) & 7
                if flags & 1:
                    field = (tdata >> (48 * lane)) & MASK48
                    event = self.segment(lane, bool(flags & 2), bool(flags & 4), field)
                    if event:
                        events.append(event)
        self.beat_index += 1
        return events

    def configure(self, tdata):
        header = tdata & MASK80
        if crc16(header) != (tdata >> 80) & MASK16:
            self.crc_drops = min(MASK16, self.crc_drops + 1)
            self.staging_valid = False
            return
        payload = tdata & MASK64
        address = (tdata >> 64) & 0xFFF
        opcode = (tdata >> 76) & 0xF

        if opcode in (OP_LOWER, OP_UPPER):
            if address >> 10:
                self.count_protocol_error()
                self.staging_valid = False
                return
            if opcode == OP_LOWER:
                self.staging_valid = True
                self.staging_address = address
                self.staging_payload = payload
                return
            if self.staging_valid and self.staging_address == address:
                word = (payload << 64) | self.staging_payload
                self.table[address >> 8][address & 0xFF] = word
            else:
                self.count_protocol_error()
            self.staging_valid = False
        elif opcode == OP_THRESHOLD:
            self.threshold = payload & MASK16
        elif opcode == OP_SCALE:
            self.scale = payload & MASK16
        else:
            self.count_protocol_error()

    def segment(self, lane, first, last, field):
        front = field & 0xFFF
        back = (field >> 12) & 0xFFF
        step = (field >> 24) & 0xFF
        tag = (field >> 32) & MASK16

        # Check slot and lane bit
        number = tag & 31
        if number >= self.rays or (tag >> 15) != lane:
            self.count_protocol_error()
            return None
        slot = self.slots[lane][number]

        # Decide on slot state
        if not first:
            if slot.state == TERMINATED:
                self.late_segments += 1
                return None
            if slot.state == IDLE:
                self.count_protocol_error()
                return None
        start = (0, 0, 0, 0) if first else slot.accumulators

        value = shade(self.table, front, back, step, self.scale)
        state = blend(start, value)
        slot.accumulators = state

        # Record the blend when a caller asks for it
        if self.trace is not None:
            self.trace.append((self.beat_index, lane, number, first, last, value, self.threshold))

        if reaches_threshold(state[3], self.threshold):
            self.notices[lane].append((self.beat_index, tag))
            self.pixels[lane].append(pixel_value(tag, state))
            slot.state = IDLE if last else TERMINATED
            return (lane, "notice", tag)
        if last:
            self.pixels[lane].append(pixel_value(tag, state))
            slot.state = IDLE
            return (lane, "retire", tag)
        slot.state = ACTIVE
        return None

    def run(self, beats):
        for tuser, tdata in beats:
            self.beat(tuser, tdata)
