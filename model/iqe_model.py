"""Bit-exact, cycle-accurate reference model of iqe_top."""

import math
import random
from collections import deque

CHANNELS = 8
NODES = CHANNELS + 1

DSP_PERIOD_PS = 1000
RING_PERIOD_PS = 10000
DSP_FIRST_EDGE_PS = 500
RING_FIRST_EDGE_PS = 5250
LINE_APPLY_PS = 1000

LFSR_SHAPES = ((31, 28), (33, 20), (35, 33), (39, 35), (41, 38), (47, 42), (49, 40), (52, 49))

QUARTER_WAVE = [math.floor(2047 * math.sin(math.pi / 2 * (k + 0.5) / 256) + 0.5) for k in range(256)]

ZERO_PAIR = (0, 0)
ZERO_SAMPLES = (0, 0, 0, 0)


# integer helpers

def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def reverse12(value):
    return int(f"{value:012b}"[::-1], 2)


def unpack_pair(word):
    """Return (I0, Q0, I1, Q1) of a 48-bit pair word."""
    return tuple(wrap(word >> (12 * k), 12) for k in range(4))


def pack_pair(samples):
    word = 0
    for k, value in enumerate(samples):
        word |= (value & 0xFFF) << (12 * k)
    return word


def coefficients(word, taps):
    """Split a 128-bit profile into (hII, hQI, hIQ, hQQ), 2**-14 units."""
    if taps == 2:
        values = [wrap(word >> (16 * i), 16) for i in range(8)]
    else:
        values = [wrap(word >> (10 * i), 10) * 64 for i in range(12)]
    return tuple(tuple(values[g * taps:(g + 1) * taps]) for g in range(4))


def angle_of(phase):
    """(cos, sin) of a 32-bit phase through the quarter-wave table."""
    quadrant = phase >> 30
    index = (phase >> 22) & 0xFF
    near, far = QUARTER_WAVE[index], QUARTER_WAVE[255 - index]
    return ((far, near), (-near, far), (-far, -near), (near, -far))[quadrant]


class Lfsr:
    def __init__(self, length, tap):
        self.length = length
        self.tap = tap
        self.state = (1 << length) - 1

    def reset(self):
        self.state = (1 << self.length) - 1

    def step(self):
        """Advance twelve bits; return the word as a signed 12-bit value."""
        state = self.state
        fresh = ((state >> (self.length - 12)) ^ (state >> (self.tap - 12))) & 0xFFF
        self.state = ((state << 12) | fresh) & ((1 << self.length) - 1)
        return wrap(reverse12(fresh), 12)


class ResetChain:
    """Two synchronizer registers, a distribution register and a boundary register.

    A release passes on only once the synchronizer has shown it at two edges, which
    gives the stated counts: reset from e + 3 (top) and e + 4 (channel), computing
    from e + 4 and e + 5 after release.
    """

    def __init__(self, rng):
        self.sync = [rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1)]
        self.top = rng.getrandbits(1)
        self.channel = rng.getrandbits(1)

    def step(self, raw):
        self.channel = self.top
        self.top = self.sync[1] & self.sync[2]
        self.sync = [raw, self.sync[0], self.sync[1]]


# ring nodes

class Crossing:
    """clk_ring end of one transfer: request toggle and acknowledge synchronizer."""

    def __init__(self, rng):
        self.request = rng.getrandbits(1)
        self.ack_sync = [rng.getrandbits(1), rng.getrandbits(1)]
        self.in_flight = rng.getrandbits(1)

    def clear(self, keep_request=False):
        """Cross reset. REQ is kept at the first reset edge, while UP falls."""
        if not keep_request:
            self.request = 0
        self.ack_sync = [0, 0]
        self.in_flight = 0

    def done(self):
        return self.in_flight and self.ack_sync[1] == self.request


class DspEnd:
    """clk_dsp end of one transfer: S1, S2, S3 and the acknowledge toggle."""

    def __init__(self, rng):
        self.sync = [rng.getrandbits(1) for _ in range(3)]
        self.ack = rng.getrandbits(1)

    def clear(self):
        self.sync = [0, 0, 0]
        self.ack = 0

    def taking(self):
        return self.sync[1] != self.sync[2]

    def step(self, request):
        self.sync = [request, self.sync[0], self.sync[1]]


class FrameState:
    def __init__(self, rng):
        self.count = rng.randrange(4)
        self.target = rng.getrandbits(1)
        self.read = rng.getrandbits(1)
        self.address = rng.getrandbits(8)
        self.refused = rng.getrandbits(1)
        self.out = (rng.getrandbits(1), rng.getrandbits(8))

    def clear(self):
        self.count = 0
        self.target = 0
        self.read = 0
        self.address = 0
        self.refused = 0
        self.out = ZERO_PAIR


def ring_stage(frame, valid, byte, node):
    """One node's register stage. node gives read(address) and write(address, data)."""
    if not valid:
        frame.count = 0
        frame.target = 0
        return (0, byte)

    position = frame.count
    frame.count = (position + 1) & 3
    out = byte

    if position == 0:
        frame.target = 0
        done, hop = (byte >> 4) & 1, byte & 0xF
        if not done and hop == 0:
            frame.target = 1
            frame.read = byte >> 7
            frame.refused = 0
            out = byte | 0x10
        elif not done:
            out = (byte & 0xF0) | (hop - 1)
    elif position == 1 and frame.target:
        frame.address = byte
    elif position == 2 and frame.target:
        if frame.read:
            out = node.read(frame.address)
        else:
            frame.refused = node.write(frame.address, byte)
    elif position == 3 and frame.target:
        out = byte | 1 | (frame.refused << 1)
        frame.target = 0

    return (1, out)


class MasterRing:
    """Node 0: generator settings on clk_ring."""

    def __init__(self, rng):
        self.frame = FrameState(rng)
        self.crossing = Crossing(rng)
        self.staged = [rng.getrandbits(8) for _ in range(4)]
        self.offset = rng.getrandbits(32)
        self.shape = rng.randrange(1, 16)
        self.gain = rng.getrandbits(3)
        self.noise = rng.getrandbits(1)
        self.held = (self.offset, self.shape, self.gain, self.noise)
        self.pending = rng.getrandbits(1)
        self.fresh = rng.getrandbits(1)
        self.cross_reset = 0
        self.sent = 0

    def reset(self):
        self.frame.clear()
        self.crossing.clear(keep_request=not self.fresh)
        self.staged = [0, 0, 0, 0]
        self.offset = 0
        self.shape = 1
        self.gain = 0
        self.noise = 0
        self.held = (0, 1, 0, 0)
        self.pending = 0
        self.fresh = 1

    def settings(self):
        return (self.offset, self.shape, self.gain, self.noise)

    def read(self, address):
        if address < 4:
            return self.staged[address]
        if address == 4:
            return self.shape
        if address == 5:
            return self.gain
        if address == 6:
            return self.noise
        if address == 7:
            return (self.cross_reset << 1) | (self.crossing.in_flight << 2)
        return 0

    def write(self, address, data):
        if address < 4:
            self.staged[address] = data
            if address == 3:
                self.offset = (data << 24) | (self.staged[2] << 16) | (self.staged[1] << 8) | self.staged[0]
                self.sent = 1
        elif address == 4:
            self.shape = (data & 0xF) or 1
            self.sent = 1
        elif address == 5:
            self.gain = data & 7
            self.sent = 1
        elif address == 6:
            self.noise = data & 1
            self.sent = 1
        return 0


class ChannelRing:
    """Nodes 1 to 8: a channel's registers on clk_ring."""

    def __init__(self, rng):
        self.frame = FrameState(rng)
        self.settings_crossing = Crossing(rng)
        self.profile_crossing = Crossing(rng)
        self.delay = rng.getrandbits(8)
        self.enable = rng.getrandbits(1)
        self.held = (self.delay, self.enable)
        self.profile_address = rng.getrandbits(8)
        self.buffer = [rng.getrandbits(8) for _ in range(16)]
        self.busy = rng.getrandbits(1)
        self.pending = rng.getrandbits(1)
        self.fresh = rng.getrandbits(1)
        self.cross_reset = 0
        self.sent = 0
        self.committed = 0

    def reset(self):
        self.frame.clear()
        self.settings_crossing.clear(keep_request=not self.fresh)
        self.profile_crossing.clear(keep_request=not self.fresh)
        self.delay = 0
        self.enable = 0
        self.held = (0, 0)
        self.profile_address = 0
        self.buffer = [0] * 16
        self.busy = 0
        self.pending = 0
        self.fresh = 1

    def profile_word(self):
        return sum(byte << (8 * i) for i, byte in enumerate(self.buffer))

    def read(self, address):
        if address == 0:
            return self.delay
        if address == 1:
            return self.enable
        if address == 2:
            return self.profile_address
        if address == 4:
            return self.busy | (self.cross_reset << 1) | (self.settings_crossing.in_flight << 2)
        if 0x10 <= address <= 0x1F:
            return self.buffer[address - 0x10]
        return 0

    def write(self, address, data):
        if address == 0:
            self.delay = data
            self.sent = 1
        elif address == 1:
            self.enable = data & 1
            self.sent = 1
        elif address == 2:
            if self.busy:
                return 1
            self.profile_address = data
        elif address == 3:
            if self.busy or self.cross_reset:
                return 1
            self.committed = 1
        elif 0x10 <= address <= 0x1F:
            if self.busy:
                return 1
            self.buffer[address - 0x10] = data
        return 0


def settings_handshake(node, crossing, ack, values):
    """Start, hold or finish a settings transfer at one clk_ring edge."""
    finished = crossing.done()
    blocked = crossing.in_flight and not finished
    crossing.ack_sync = [ack, crossing.ack_sync[0]]
    if node.fresh or ((node.sent or node.pending) and not blocked):
        crossing.request ^= 1
        crossing.in_flight = 1
        node.held = values
        node.pending = 0
    else:
        if node.sent:
            node.pending = 1
        if finished:
            crossing.in_flight = 0


# clk_dsp side of a channel

class ChannelDsp:
    def __init__(self, rng, taps):
        self.taps = taps
        self.enable = rng.getrandbits(1)
        self.delay = rng.getrandbits(8)
        self.settings_end = DspEnd(rng)
        self.profile_end = DspEnd(rng)
        self.hold = (rng.getrandbits(8), rng.getrandbits(128))
        self.hold_pending = rng.getrandbits(1)
        self.up_sync = [rng.getrandbits(1), rng.getrandbits(1)]
        self.delay_last = rng.getrandbits(8)
        self.memory = [rng.getrandbits(128) for _ in range(256)]

        self.p1 = (rng.getrandbits(1), rng.getrandbits(48))
        self.history = deque(maxlen=130)
        for _ in range(rng.randrange(130)):
            self.history.append((rng.getrandbits(1), rng.getrandbits(48)))
        self.line = [(rng.getrandbits(1), rng.getrandbits(48)) for _ in range(3)]
        self.line_previous = (rng.getrandbits(1), rng.getrandbits(48))
        depth = 4 + (taps - 2)
        self.filter = [(rng.getrandbits(1), tuple(wrap(rng.getrandbits(14), 14) for _ in range(4)))
                       for _ in range(depth)]
        self.angle = tuple(wrap(rng.getrandbits(12), 12) for _ in range(4))
        self.rotator = [(rng.getrandbits(1), tuple(wrap(rng.getrandbits(12), 12) for _ in range(4)))
                        for _ in range(3)]
        self.out = (rng.getrandbits(1), rng.getrandbits(48))

        self.load = (rng.getrandbits(1), rng.getrandbits(8))
        self.read_stage = (rng.getrandbits(1), rng.getrandbits(128))
        self.shadow = (rng.getrandbits(1), rng.getrandbits(128))
        self.active = coefficients(rng.getrandbits(128), taps)
        self.memory_writes = []

    def reset_datapath(self):
        self.enable = 0
        self.delay = 0
        self.delay_last = 0
        self.p1 = ZERO_PAIR
        self.history.clear()
        self.line = [ZERO_PAIR] * 3
        self.line_previous = ZERO_PAIR
        self.filter = [(0, ZERO_SAMPLES)] * len(self.filter)
        self.angle = ZERO_SAMPLES
        self.rotator = [(0, ZERO_SAMPLES)] * 3
        self.out = ZERO_PAIR
        self.load = (0, 0)
        self.read_stage = (0, 0)
        self.shadow = (0, 0)
        self.active = coefficients(0, self.taps)

    def delayed_word(self):
        """The delay line's next P2 word from the history and D before this edge.

        For an odd D the older word is the previous edge's read, so it follows
        the D of one edge earlier.
        """
        history = self.history

        def h(age):
            return history[-1 - age] if age < len(history) else ZERO_PAIR

        half = self.delay >> 1
        if self.delay & 1 == 0:
            return h(half)
        older, newer = h((self.delay_last >> 1) + 1), h(half)
        return (older[0], (older[1] >> 24) | ((newer[1] & 0xFFFFFF) << 24))

    def filtered(self, newer, older, active):
        i_old, q_old = unpack_pair(older)[0::2], unpack_pair(older)[1::2]
        i_new, q_new = unpack_pair(newer)[0::2], unpack_pair(newer)[1::2]
        samples_i = i_old + i_new
        samples_q = q_old + q_new
        h_ii, h_qi, h_iq, h_qq = active
        result = []
        for n in (2, 3):
            acc_i = acc_q = 0
            for t in range(self.taps):
                acc_i += h_ii[t] * samples_i[n - t] + h_qi[t] * samples_q[n - t]
                acc_q += h_iq[t] * samples_i[n - t] + h_qq[t] * samples_q[n - t]
            result += [sat(rnd(acc_i, 14), 14), sat(rnd(acc_q, 14), 14)]
        return tuple(result)

    @staticmethod
    def rotated(samples, angle):
        fi0, fq0, fi1, fq1 = samples
        c0, s0, c1, s1 = angle
        out = []
        for fi, fq, c, s in ((fi0, fq0, c0, s0), (fi1, fq1, c1, s1)):
            out += [sat(rnd(fi * c - fq * s, 11), 12), sat(rnd(fi * s + fq * c, 11), 12)]
        return tuple(out)

    def step(self, reset, cross_reset, port, load, angle, settings_request, settings,
             profile_request, profile, edge, ring_up):
        """One clk_dsp edge. reset and cross_reset are 1 while active."""
        enable = self.enable
        delay_before = self.delay
        load_before = self.load
        read_before = self.read_stage
        shadow_before = self.shadow

        # crossings
        take_settings = self.settings_end.taking()
        take_profile = self.profile_end.taking()
        # The memory has no reset: a write due at the edge that resets the crossing still happens.
        write_now = self.hold_pending and not load_before[0]
        if write_now:
            address, word = self.hold
            self.memory[address] = word
            self.memory_writes.append((edge, address, word))
        # the clk_dsp ends follow the clk_ring end's UP flag, not the cross reset
        end_reset = not self.up_sync[1]
        self.up_sync = [ring_up, self.up_sync[0]]
        if end_reset:
            self.settings_end.clear()
            self.profile_end.clear()
        else:
            self.settings_end.step(settings_request)
            self.settings_end.ack = self.settings_end.sync[2]
            self.profile_end.step(profile_request)
            if write_now:
                self.profile_end.ack ^= 1
        if take_profile:
            self.hold = profile
        if cross_reset:
            self.hold_pending = 0
        elif take_profile:
            self.hold_pending = 1
        elif write_now:
            self.hold_pending = 0

        if reset:
            self.reset_datapath()
            return

        # output and rotator
        tail = self.rotator[-1]
        self.out = (1, pack_pair(tail[1])) if enable and tail[0] else ZERO_PAIR
        head = self.filter[-1]
        stages = [(head[0], self.rotated(head[1], self.angle))] + self.rotator[:-1]
        self.rotator = [(valid & enable, data) for valid, data in stages]
        self.angle = angle

        # filter, coefficients as they stand with P4
        newest = self.line[-1]
        first = (newest[0], self.filtered(newest[1], self.line_previous[1], self.active))
        self.filter = [(valid & enable, data) for valid, data in [first] + self.filter[:-1]]
        self.line_previous = newest

        # delay line
        stages = [self.delayed_word()] + self.line[:-1]
        self.line = [(valid & enable, data) for valid, data in stages]

        # input register and history
        if enable:
            valid, data = port
            self.p1 = (valid, data if valid else 0)
            self.history.append(self.p1)
        else:
            self.p1 = ZERO_PAIR
            self.history.clear()

        # load and swap
        if shadow_before[0]:
            self.active = coefficients(self.shadow[1], self.taps)
        self.shadow = (read_before[0], read_before[1] if read_before[0] else self.shadow[1])
        self.read_stage = (load_before[0], self.memory[load_before[1]] if load_before[0] else 0)
        accepted = load[0] and not load_before[0]
        self.load = (1, load[1]) if accepted else (0, load_before[1])

        self.delay_last = delay_before
        if take_settings:
            self.delay, self.enable = settings


class Generator:
    def __init__(self, rng):
        self.lfsrs = [Lfsr(n, m) for n, m in LFSR_SHAPES]
        for lfsr in self.lfsrs:
            lfsr.state = rng.getrandbits(lfsr.length)
        self.settings = (rng.getrandbits(32), rng.randrange(1, 16), rng.getrandbits(3), rng.getrandbits(1))
        self.end = DspEnd(rng)
        self.up_sync = [rng.getrandbits(1), rng.getrandbits(1)]
        names = ("na", "nb", "xa", "xb", "u", "xa3", "y", "ya", "da", "db", "ds", "da6", "acc", "th0", "th1")
        for name in names:
            setattr(self, name, rng.getrandbits(16))
        self.table = (0, 0, 0, 0, 0, 0)
        self.signed = ZERO_SAMPLES
        self.broadcast = [ZERO_SAMPLES] * 3
        self.log = []

    def reset(self):
        for lfsr in self.lfsrs:
            lfsr.reset()
        self.settings = (0, 1, 0, 0)
        for name in ("na", "nb", "xa", "xb", "u", "xa3", "y", "ya", "da", "db", "ds", "da6", "acc", "th0", "th1"):
            setattr(self, name, 0)
        self.table = (0, 0, 0, 0, 0, 0)
        self.signed = ZERO_SAMPLES
        self.broadcast = [ZERO_SAMPLES] * 3

    def step(self, reset, request, held, ring_up):
        take = self.end.taking()
        end_reset = not self.up_sync[1]
        self.up_sync = [ring_up, self.up_sync[0]]
        if end_reset:
            self.end.clear()
        else:
            self.end.step(request)
            self.end.ack = self.end.sync[2]
        if reset:
            self.reset()
            self.log.append(None)
            return

        offset, shape, gain, noise = self.settings
        words = [lfsr.step() for lfsr in self.lfsrs]
        na = wrap(sum(2 * w + 1 for w in words[:4]), 16) if noise else 0
        nb = wrap(sum(2 * w + 1 for w in words[4:]), 16) if noise else 0
        xa = wrap(self.na << gain, 23)
        xb = wrap(self.nb << gain, 23)
        u = wrap(self.xa - rnd(self.xa, shape) + self.xb, 24)
        y = wrap(self.y - (self.y >> (shape - 1)) + (self.y >> (2 * shape)) + self.u, 40)
        ya = wrap(self.y - rnd(self.y, shape) + self.xa3, 40)
        da = (offset + rnd(self.ya, 8)) & 0xFFFFFFFF
        db = (offset + rnd(self.y, 8)) & 0xFFFFFFFF
        ds = (self.da + self.db) & 0xFFFFFFFF
        acc = (self.acc + self.ds) & 0xFFFFFFFF
        th0 = self.acc
        th1 = (self.acc + self.da6) & 0xFFFFFFFF

        q0, i0 = self.th0 >> 30, (self.th0 >> 22) & 0xFF
        q1, i1 = self.th1 >> 30, (self.th1 >> 22) & 0xFF
        table = (q0, QUARTER_WAVE[i0], QUARTER_WAVE[255 - i0], q1, QUARTER_WAVE[i1], QUARTER_WAVE[255 - i1])
        signed = []
        for quadrant, near, far in (self.table[0:3], self.table[3:6]):
            signed += ((far, near), (-near, far), (-far, -near), (near, -far))[quadrant]

        self.broadcast = [self.signed] + self.broadcast[:2]
        self.signed = tuple(signed)
        self.table = table
        self.th0, self.th1, self.acc = th0, th1, acc
        self.da6, self.ds = self.da, ds
        self.da, self.db = da, db
        self.ya, self.y, self.xa3, self.u = ya, y, self.xa, u
        self.xa, self.xb, self.na, self.nb = xa, xb, na, nb
        self.log.append((da, db, th0, th1))

        if take:
            self.settings = held


class IqeModel:
    """The whole of iqe_top. Call run() with the lines of dsp.hex and ring.hex.

    With a seed, every register and memory starts random instead of zero, which
    shows whether an expected value depends on the power-up state.
    """

    def __init__(self, taps=2, seed=None):
        rng = random.Random(seed) if seed is not None else None
        if rng is None:
            rng = _ZeroSource()
        self.taps = taps
        self.rng = rng
        self.dsp_reset = ResetChain(rng)
        self.dsp_cross = ResetChain(rng)
        self.ring_reset = ResetChain(rng)
        self.ring_cross = ResetChain(rng)

        self.inputs = [[(rng.getrandbits(1), rng.getrandbits(48)) for _ in range(CHANNELS)] for _ in range(3)]
        self.strobes = [(rng.getrandbits(1), rng.getrandbits(8), rng.getrandbits(8)) for _ in range(3)]
        self.outputs = [[(rng.getrandbits(1), rng.getrandbits(48)) for _ in range(CHANNELS)] for _ in range(3)]
        self.generator = Generator(rng)
        self.channels = [ChannelDsp(rng, taps) for _ in range(CHANNELS)]

        self.master = MasterRing(rng)
        self.nodes = [ChannelRing(rng) for _ in range(CHANNELS)]
        self.ring_out = (rng.getrandbits(1), rng.getrandbits(8))

        self.dsp_edges = 0
        self.ring_edges = 0

    # clk_dsp

    def dsp_edge(self, line):
        raw, strobe, mask, index, lanes = line
        top_reset = not self.dsp_reset.top
        channel_reset = not self.dsp_reset.channel
        channel_cross = not self.dsp_cross.channel

        ports = self.inputs[2]
        strobe_port = self.strobes[2]
        angle = self.generator.broadcast[2]
        partition_out = [channel.out for channel in self.channels]

        for n, channel in enumerate(self.channels):
            node = self.nodes[n]
            load = (strobe_port[0] & (strobe_port[1] >> n) & 1, strobe_port[2])
            channel.step(channel_reset, channel_cross, ports[n], load, angle,
                         node.settings_crossing.request, node.held,
                         node.profile_crossing.request, (node.profile_address, node.profile_word()),
                         self.dsp_edges, 1 - node.fresh)

        self.generator.step(top_reset, self.master.crossing.request, self.master.held, 1 - self.master.fresh)

        if top_reset:
            self.inputs = [[ZERO_PAIR] * CHANNELS for _ in range(3)]
            self.strobes = [(0, 0, 0)] * 3
            self.outputs = [[ZERO_PAIR] * CHANNELS for _ in range(3)]
        else:
            self.inputs = [list(lanes)] + self.inputs[:2]
            self.strobes = [(strobe, mask, index)] + self.strobes[:2]
            self.outputs = [partition_out] + self.outputs[:2]

        self.dsp_reset.step(raw & 1)
        self.dsp_cross.step(raw & (raw >> 1) & 1)
        self.dsp_edges += 1

    # clk_ring

    def ring_edge(self, byte_in, raw):
        top_reset = not self.ring_reset.top
        channel_reset = not self.ring_reset.channel
        top_cross = not self.ring_cross.top
        channel_cross = not self.ring_cross.channel

        carried = [byte_in] + [self.master.frame.out] + [node.frame.out for node in self.nodes]
        last = self.nodes[-1].frame.out

        self._ring_master(top_reset, top_cross, carried[0])
        for n, node in enumerate(self.nodes):
            self._ring_channel(node, self.channels[n], channel_reset, channel_cross, carried[n + 1])

        self.ring_out = ZERO_PAIR if top_reset else last

        self.ring_reset.step((raw >> 1) & 1)
        self.ring_cross.step(raw & (raw >> 1) & 1)
        self.ring_edges += 1

    def _ring_master(self, reset, cross, byte_in):
        master = self.master
        if reset:
            master.reset()
            return
        master.cross_reset = int(cross)
        master.sent = 0
        master.frame.out = ring_stage(master.frame, byte_in[0], byte_in[1], master)
        if cross:
            master.crossing.clear(keep_request=not master.fresh)
            master.fresh = 1
            return
        settings_handshake(master, master.crossing, self.generator.end.ack, master.settings())
        master.fresh = 0

    def _ring_channel(self, node, channel, reset, cross, byte_in):
        if reset:
            node.reset()
            return
        node.cross_reset = int(cross)
        node.sent = 0
        node.committed = 0
        node.frame.out = ring_stage(node.frame, byte_in[0], byte_in[1], node)
        if cross:
            node.settings_crossing.clear(keep_request=not node.fresh)
            node.profile_crossing.clear(keep_request=not node.fresh)
            node.fresh = 1
            return

        settings_handshake(node, node.settings_crossing, channel.settings_end.ack, (node.delay, node.enable))

        crossing = node.profile_crossing
        finished = crossing.done()
        crossing.ack_sync = [channel.profile_end.ack, crossing.ack_sync[0]]
        if finished:
            crossing.in_flight = 0
            node.busy = 0
        if node.committed or (node.fresh and node.busy):
            crossing.request ^= 1
            crossing.in_flight = 1
            node.busy = 1
        node.fresh = 0

    # whole runs

    def run(self, dsp_lines, ring_lines):
        """Return (dac lines, ring_out lines), each line with its compare flag."""
        cycles = len(dsp_lines)
        ring_cycles = len(ring_lines)
        dac = []
        ring = []
        unknown_line = self._unknown_dsp_line()
        dsp_first_low = ring_first_low = None
        k = m = 0
        while k < cycles or m < ring_cycles:
            dsp_time = DSP_FIRST_EDGE_PS + DSP_PERIOD_PS * k
            ring_time = RING_FIRST_EDGE_PS + RING_PERIOD_PS * m
            if k < cycles and (m >= ring_cycles or dsp_time < ring_time):
                line = dsp_lines[k - 1] if k > 0 else unknown_line
                if dsp_first_low is None and k > 0 and not line[0] & 1:
                    dsp_first_low = k
                self.dsp_edge(line)
                known = dsp_first_low is not None and k >= dsp_first_low + 3
                dac.append((int(known), [channel_out for channel_out in self.outputs[2]]))
                k += 1
            else:
                applied = (ring_time - LINE_APPLY_PS) // DSP_PERIOD_PS
                raw = dsp_lines[min(applied, cycles - 1)][0] if applied >= 0 else unknown_line[0]
                byte_in = ring_lines[m - 1] if m > 0 else (self.rng.getrandbits(1), self.rng.getrandbits(8))
                if ring_first_low is None and not raw & 2:
                    ring_first_low = m
                self.ring_edge(byte_in, raw)
                known = ring_first_low is not None and m >= ring_first_low + 3
                ring.append((int(known), self.ring_out))
                m += 1
        return dac, ring

    def _unknown_dsp_line(self):
        rng = self.rng
        return (rng.getrandbits(2), rng.getrandbits(1), rng.getrandbits(8), rng.getrandbits(8),
                [(rng.getrandbits(1), rng.getrandbits(48)) for _ in range(CHANNELS)])


class _ZeroSource:
    """Stands in for random.Random when the model starts from all zeros."""

    def getrandbits(self, bits):
        return 0

    def randrange(self, start, stop=None):
        return start if stop is not None else 0
