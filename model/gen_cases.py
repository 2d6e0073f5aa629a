#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import os
import random
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqe_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

POWER_UP_RESET = 90
FIRST_FRAME = 14
READ = 0x80

# channel node registers
DELAY, CTRL, PROF_ADDR, COMMIT, STATUS = 0x00, 0x01, 0x02, 0x03, 0x04
PROF_DATA = 0x10

# master registers
FREQ0, SHAPE, GAIN, NOISE, MASTER_STATUS = 0x00, 0x04, 0x05, 0x06, 0x07


def identity_word(taps=2):
    if taps == 2:
        return 0x4000 | (0x4000 << 96)
    return 256 | (256 << 90)


def word_from_coefficients(values, taps=2):
    width = 16 if taps == 2 else 10
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def pass_edge(line, node):
    """clk_ring edge at which the data byte of a frame sent from line passes node."""
    return line + 3 + node


def after_ring_edge(edge):
    """First clk_dsp edge after clk_ring edge edge."""
    return 10 * edge + 5


class Case:
    def __init__(self, name, cycles, seed, taps=2):
        assert cycles % 10 == 0
        self.name = name
        self.cycles = cycles
        self.taps = taps
        self.rng = random.Random(seed)
        self.raw = [3] * cycles
        self.strobes = [(0, 0, 0)] * cycles
        self.lanes = [[(0, 0)] * model.CHANNELS for _ in range(cycles)]
        self.ring = [(0, 0)] * (cycles // 10)
        self.cursor = FIRST_FRAME
        self.frames = []
        self.info = {"cycles": cycles, "taps": taps}
        self.buffers = [[0] * 16 for _ in range(model.CHANNELS)]
        self.addresses = [0] * model.CHANNELS
        self.hold_reset(0, POWER_UP_RESET)

    # resets

    def hold_reset(self, start, stop, dsp=True, ring=True):
        mask = (1 if dsp else 0) | (2 if ring else 0)
        for k in range(start, min(stop, self.cycles)):
            self.raw[k] &= ~mask
        if ring:
            self.buffers = [[0] * 16 for _ in range(model.CHANNELS)]
            self.addresses = [0] * model.CHANNELS
            self.staged = [0, 0, 0, 0]

    # samples

    def random_pair(self):
        return model.pack_pair([self.rng.randrange(-2048, 2048) for _ in range(4)])

    def stream(self, channels, start, stop, valid=1):
        for k in range(start, min(stop, self.cycles)):
            for n in channels:
                self.lanes[k][n] = (valid, self.random_pair())

    def gap(self, channels, line):
        for n in channels:
            self.lanes[line][n] = (0, self.random_pair())

    def impulse(self, channel, line, samples):
        self.lanes[line][channel] = (1, model.pack_pair(samples))

    def quiet(self, channels, start, stop):
        for k in range(start, min(stop, self.cycles)):
            for n in channels:
                self.lanes[k][n] = (1, 0)

    def strobe(self, line, mask, index):
        self.strobes[line] = (1, mask, index)

    # ring host

    def frame(self, header, address, data, at=None):
        line = self.cursor if at is None else at
        assert line >= self.cursor, (self.name, line, self.cursor)
        assert line + 3 < len(self.ring), (self.name, line)
        assert not any(valid for valid, _ in self.ring[line:line + 4]), (self.name, line)
        for i, byte in enumerate((header, address, data, 0)):
            self.ring[line + i] = (1, byte)
        self.cursor = line + 4
        self.frames.append((line, header, address, data))
        return line

    def write(self, node, address, data, at=None):
        return self.frame(node, address, data, at)

    def read(self, node, address, at=None):
        return self.frame(READ | node, address, 0, at)

    def idle(self, lines):
        self.cursor += lines

    def resume(self, line):
        """Send the next frame from line, which must not be in the past."""
        assert line >= self.cursor, (self.name, line, self.cursor)
        self.cursor = line

    def enable(self, channel, on=1, at=None):
        return self.write(channel + 1, CTRL, on, at)

    def set_delay(self, channel, delay, at=None):
        return self.write(channel + 1, DELAY, delay, at)

    def profile(self, channel, index, word, at=None):
        """Write only what differs from the buffer; return the COMMIT frame's line."""
        node = channel + 1
        if self.addresses[channel] != index:
            self.write(node, PROF_ADDR, index, at)
            at = None
            self.addresses[channel] = index
        for i in range(16):
            byte = (word >> (8 * i)) & 0xFF
            if self.buffers[channel][i] != byte:
                self.write(node, PROF_DATA + i, byte, at)
                at = None
                self.buffers[channel][i] = byte
        return self.write(node, COMMIT, 0, at)

    def master(self, offset=None, shape=None, gain=None, noise=None):
        if offset is not None:
            for i in range(4):
                byte = (offset >> (8 * i)) & 0xFF
                if i == 3 or self.staged[i] != byte:
                    self.write(0, FREQ0 + i, byte)
                    self.staged[i] = byte
        if shape is not None:
            self.write(0, SHAPE, shape)
        if gain is not None:
            self.write(0, GAIN, gain)
        if noise is not None:
            self.write(0, NOISE, noise)

    def finish(self, cycles):
        """Cut the run to its final length, which nothing scheduled may pass."""
        cycles = max(-(-cycles // 10), self.cursor + 12) * 10
        assert not any(strobe for strobe, _, _ in self.strobes[cycles:]), self.name
        self.cycles = cycles
        self.raw = self.raw[:cycles]
        self.strobes = self.strobes[:cycles]
        self.lanes = self.lanes[:cycles]
        self.ring = self.ring[:cycles // 10]
        self.info["cycles"] = cycles
        if "measure_to" in self.info:
            self.info["measure_to"] = min(self.info["measure_to"], cycles - 40)
        return self

    # model and files

    def simulate(self, seed=None):
        sim = model.IqeModel(self.taps, seed)
        lines = [(self.raw[k],) + self.strobes[k] + (self.lanes[k],) for k in range(self.cycles)]
        dac, ring = sim.run(lines, self.ring)
        return sim, dac, ring

    def build(self, cross_check=True):
        self.sim, self.dac, self.ring_out = self.simulate()
        if cross_check:
            _, dac, ring = self.simulate(seed=zlib.crc32(self.name.encode()))
            for k, (known, values) in enumerate(self.dac):
                assert not known or values == dac[k][1], (self.name, "dac depends on power-up state", k)
            for m, (known, value) in enumerate(self.ring_out):
                assert not known or value == ring[m][1], (self.name, "ring_out depends on power-up state", m)
        return self

    def reply(self, line):
        """The four bytes that come back for the frame sent from line."""
        got = self.ring_out[line + 10:line + 14]
        assert len(got) == 4 and all(known and valid for known, (valid, _) in got), (self.name, line)
        return tuple(byte for _, (_, byte) in got)

    def read_value(self, line):
        return self.reply(line)[2]

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "dsp.hex"), "w") as out:
            for k in range(self.cycles):
                strobe, mask, index = self.strobes[k]
                lanes = " ".join(f"{v:x} {d:012x}" for v, d in self.lanes[k])
                out.write(f"{self.raw[k]:x} {strobe:x} {mask:02x} {index:02x} {lanes}\n")
        with open(os.path.join(folder, "ring.hex"), "w") as out:
            for valid, byte in self.ring:
                out.write(f"{valid:x} {byte:02x}\n")
        with open(os.path.join(folder, "dac.hex"), "w") as out:
            for known, values in self.dac:
                lanes = " ".join(f"{v:x} {d:012x}" for v, d in values)
                out.write(f"{known:x} {lanes}\n")
        with open(os.path.join(folder, "ring_out.hex"), "w") as out:
            for known, (valid, byte) in self.ring_out:
                out.write(f"{known:x} {valid:x} {byte:02x}\n")
        with open(os.path.join(folder, "info.txt"), "w") as out:
            for key, value in self.info.items():
                out.write(f"{key}={value}\n")


# timing of ring accesses, with the clk_dsp side running

def settings_edge(line, channel):
    """clk_dsp edge at which a settings write sent from line reaches the channel's copy (d3)."""
    return after_ring_edge(pass_edge(line, channel + 1)) + 2


def write_edge(line, channel):
    """clk_dsp edge of the memory write after a COMMIT sent from line, with no load in the way."""
    return after_ring_edge(pass_edge(line, channel + 1)) + 3


def master_edge(line):
    return after_ring_edge(pass_edge(line, 0)) + 2


def first_high_ring_edge(line):
    """First clk_ring edge that samples a raw reset released at dsp line."""
    return -(-(line - 4) // 10)


def first_ring_line_after(line):
    """First ring line that node 0 takes after a raw reset released at dsp line."""
    return first_high_ring_edge(line) + 3


def first_strobe_after(line):
    """First dsp line whose strobe the top takes after a raw reset released at line."""
    return line + 4


def ring_release(line):
    """First clk_ring edge at which a channel node computes after a raw reset released at dsp line."""
    return first_high_ring_edge(line) + 5


# checks

def valid_lines(c, channel, start=0, stop=None):
    stop = c.cycles if stop is None else stop
    return [k for k in range(start, stop) if c.dac[k][1][channel][0]]


def samples(c, line, channel):
    return model.unpack_pair(c.dac[line][1][channel][1])


def close(a, b, slack=10):
    return all(abs(x - y) <= slack for x, y in zip(a, b))


def filter_overflow(c, channel, line, word):
    """(phase, output, sign) of every filter sum of the pair taken in line that leaves the 14-bit range.

    Output 0 is I and 1 is Q. The channel must be at delay 0.
    """
    def taken(k):
        valid, data = c.lanes[k][channel]
        return model.unpack_pair(data if valid else 0)

    older, newer = taken(line - 1), taken(line)
    samples_i = older[0::2] + newer[0::2]
    samples_q = older[1::2] + newer[1::2]
    h_ii, h_qi, h_iq, h_qq = model.coefficients(word, c.taps)
    found = set()
    for phase, n in ((0, 2), (1, 3)):
        sums = [0, 0]
        for t in range(c.taps):
            sums[0] += h_ii[t] * samples_i[n - t] + h_qi[t] * samples_q[n - t]
            sums[1] += h_iq[t] * samples_i[n - t] + h_qq[t] * samples_q[n - t]
        for output, total in enumerate(sums):
            value = model.rnd(total, 14)
            if value > 8191:
                found.add((phase, output, 1))
            elif value < -8192:
                found.add((phase, output, -1))
    return found


def check_memory_writes(c):
    """Every accepted load reads a profile that the run wrote before the read edge."""
    for n, channel in enumerate(c.sim.channels):
        written = {}
        for edge, address, _ in channel.memory_writes:
            written.setdefault(address, edge)
        for k, (strobe, mask, index) in enumerate(c.strobes):
            if strobe and (mask >> n) & 1 and c.raw[k] == 3:
                assert written.get(index, 1 << 30) < k + 5, (c.name, "load of an unwritten profile", k, n, index)


def check_loaded(c, channel, line, word, count=10, delay=0):
    """DAC pairs for the delay-line slots after line follow profile word."""
    active = model.coefficients(word, c.taps)
    helper = model.ChannelDsp(random.Random(0), c.taps)

    def taken(k):
        valid, data = c.lanes[k][channel]
        return data if valid else 0

    def delayed(x):
        half = delay // 2
        if delay % 2 == 0:
            return taken(x - half)
        return (taken(x - half - 1) >> 24) | ((taken(x - half) & 0xFFFFFF) << 24)

    for x in range(line + 1, line + 1 + count):
        _, _, phase0, phase1 = c.sim.generator.log[x + 5]
        angle = model.angle_of(phase0) + model.angle_of(phase1)
        want = helper.rotated(helper.filtered(delayed(x), delayed(x - 1), active), angle)
        assert samples(c, x + 18, channel) == want, (c.name, channel, line, x)


# runs

def workload():
    c = Case("workload", 6000, seed=101)
    every = range(model.CHANNELS)
    c.stream(every, POWER_UP_RESET, c.cycles)

    for n in every:
        last_enable = c.enable(n)
    enabled = settings_edge(last_enable, 7)
    marker = enabled + 20
    c.gap(every, marker)
    c.info.update(latency=18, marker=marker, measure_from=marker + 40, measure_to=c.cycles)

    commits = [c.profile(n, 0, identity_word()) for n in every]
    c.strobe(write_edge(commits[-1], 7) + 10, 0xFF, 0)

    # Profile 1 adds three coefficients near +-2 to each output, so that both filter outputs
    # of every channel saturate on both rails now and then.
    second = []
    words = {}
    for n in every:
        word = identity_word()
        for j in (1, 2, 3, 4, 5, 7):
            word |= c.rng.choice((0x7F00, 0x8100)) << (16 * j)
        words[n] = word
        second.append(write_edge(c.profile(n, 1, word), n))
    for n in every:
        c.strobe(second[n] + 10 + 4 * n, 1 << n, 1)

    # the generator settings go out while the profiles switch
    c.master(offset=0x0123_4567, shape=4, gain=2, noise=1)

    switch = max(second) + 60
    for i, index in enumerate((0, 1, 0, 1)):
        c.strobe(switch + 70 * i, 0xFF, index)
    c.strobe(switch + 300, 0x5A, 0)

    def check(c):
        start, stop = c.info["measure_from"], c.info["measure_to"]
        for n in every:
            assert len(valid_lines(c, n, start, stop)) == stop - start, (c.name, n)
            assert not c.dac[marker + 18][1][n][0] and c.dac[marker + 17][1][n][0], (c.name, n)
        assert stop - start >= 2000
        for n in every:
            active = {0: identity_word(), 1: words[n]}
            loads = [(k, index) for k, (strobe, mask, index) in enumerate(c.strobes) if strobe and (mask >> n) & 1]
            seen = set()
            for (line, index), (end, _) in zip(loads, loads[1:] + [(c.cycles - 18, 0)]):
                for k in range(line, end):
                    seen |= filter_overflow(c, n, k, active[index])
            wanted = {(phase, output, sign) for phase in (0, 1) for output in (0, 1) for sign in (-1, 1)}
            assert wanted <= seen, (c.name, n, sorted(wanted - seen))

    c.check = check
    return c.finish(switch + 400)


def delays():
    c = Case("delays", 6000, seed=102)
    every = range(model.CHANNELS)
    chosen = (0, 1, 2, 127, 128, 254, 255, 200)
    for n, delay in enumerate(chosen):
        if delay:
            c.set_delay(n, delay)
    for n in every:
        c.enable(n)
    commits = [c.profile(n, 0, identity_word()) for n in every]
    load = write_edge(commits[-1], 7) + 10
    c.strobe(load, 0xFF, 0)

    # streams: starts, ends, single-pair gaps and a lone pair
    start = load + 20
    c.stream(every, POWER_UP_RESET, c.cycles, valid=0)
    pattern = [(start, start + 150), (start + 190, start + 290), (start + 330, start + 331),
               (start + 360, start + 520)]
    for first, stop in pattern:
        c.stream(every, first, stop)
    gaps = (start + 60, start + 64, start + 66, start + 400)
    for line in gaps:
        c.gap(every, line)

    # a change of DELAY in mid-stream
    c.cursor = max(c.cursor, (start + 420) // 10)
    change = c.set_delay(3, 128)
    changed = settings_edge(change, 3)

    def check(c):
        for n, delay in enumerate(chosen):
            shift = 18 + (delay + 1) // 2
            expected = set()
            for first, stop in pattern:
                expected |= set(range(first + shift, stop + shift))
            expected -= {line + shift for line in gaps}
            got = set(valid_lines(c, n, start, changed - 20))
            assert got == {k for k in expected if k < changed - 20}, (c.name, n, sorted(got ^ expected)[:6])
            for k in sorted(got)[5:40]:
                source = k - 18 - delay // 2
                if delay % 2 == 0:
                    want = model.unpack_pair(c.lanes[source][n][1])
                else:
                    older = model.unpack_pair(c.lanes[source - 1][n][1])
                    newer = model.unpack_pair(c.lanes[source][n][1])
                    want = older[2:] + newer[:2]
                assert close(samples(c, k, n), want), (c.name, n, k)
        late = [k for k in valid_lines(c, 0, gaps[0], gaps[0] + 200) if not c.dac[k + 1][1][0][0]]
        later = [k for k in valid_lines(c, 7, gaps[0], gaps[0] + 300) if not c.dac[k + 1][1][7][0]]
        assert later[0] == late[0] + 100, (late[:2], later[:2])

    c.check = check
    return c.finish(start + 700)


def align():
    c = Case("align", 6000, seed=103)
    every = range(model.CHANNELS)
    c.stream(every, POWER_UP_RESET, c.cycles)
    enables = [c.enable(n) for n in every]
    commits = [c.profile(n, 0, identity_word()) for n in every]
    load = write_edge(commits[-1], 7) + 6
    c.strobe(load, 0xFF, 0)
    c.cursor = max(c.cursor, (load + 60) // 10)
    step = c.write(0, FREQ0 + 3, 0x10)
    stepped = master_edge(step)
    c.info.update(align_at=load + 10, step_at=load + 30, step_tolerance=12)

    def check(c):
        for n in every:
            first = settings_edge(enables[n], n) + 15
            assert valid_lines(c, n, 0, first + 1) == [first], (c.name, n)
        for n in every:
            assert samples(c, load + 17, n) == (0, 0, 0, 0) and samples(c, load + 18, n) != (0, 0, 0, 0)
        turned = []
        for n in every:
            for k in range(load + 30, stepped + 40):
                source = model.unpack_pair(c.lanes[k - 18][n][1])
                if not close(samples(c, k, n), source, 12):
                    turned.append(k)
                    break
        assert len(set(turned)) == 1 and len(turned) == 8, turned

    c.check = check
    return c.finish(stepped + 300)


def disable():
    c = Case("disable", 6000, seed=104)
    used = (0, 1, 2, 3)
    chosen = (0, 255, 1, 254)
    c.stream(used, POWER_UP_RESET, c.cycles)
    for n in used:
        if chosen[n]:
            c.set_delay(n, chosen[n])
    for n in used:
        c.enable(n)
    commits = [c.profile(n, 0, identity_word()) for n in used]
    c.strobe(write_edge(commits[-1], 3) + 10, 0x0F, 0)

    c.idle(20)
    events = {}
    for n in (0, 1):
        off = c.enable(n, 0)
        on = c.enable(n, 1)
        events[n] = (settings_edge(off, n), settings_edge(on, n))
    off = [c.enable(n, 0) for n in (2, 3)]
    c.idle(30)
    on = [c.enable(n, 1) for n in (2, 3)]
    for i, n in enumerate((2, 3)):
        events[n] = (settings_edge(off[i], n), settings_edge(on[i], n))

    # a disable while a gap passes through the delay line
    c.idle(10)
    gap_line = settings_edge(c.cursor, 1) - 60
    c.gap(used, gap_line)
    off = c.enable(1, 0)
    on = c.enable(1, 1)
    events[4] = (settings_edge(off, 1), settings_edge(on, 1))

    def check(c):
        for key, (fall, rise) in events.items():
            n = key if key < 4 else 1
            delay = chosen[n]
            resume = rise + 15 + (delay + 1) // 2
            got = valid_lines(c, n, fall + 4, resume + 1)
            assert got == [resume], (c.name, key, got[:4], resume)
            assert c.dac[fall + 3][1][n][0], (c.name, key)

    c.check = check
    return c.finish(events[4][1] + 200)


def profiles():
    c = Case("profiles", 6000, seed=105)
    focus = 0
    c.stream((0, 1), POWER_UP_RESET, c.cycles)
    c.enable(0)
    c.enable(1)
    c.profile(1, 0, identity_word())
    for n in range(2, 8):
        c.write(n + 1, COMMIT, 0)
    first = c.rng.getrandbits(128)
    commit = c.profile(focus, 0, first)
    checks = []

    def readback(line, index, word, mask=1):
        """Load a profile and send impulses through channel 0."""
        c.strobe(line, mask, index)
        c.quiet([focus], line + 1, line + 12)
        c.impulse(focus, line + 3, (1024, 0, 0, 0))
        c.impulse(focus, line + 6, (0, 0, 0, -1024))
        c.impulse(focus, line + 9, (0, 700, -900, 0))
        checks.append((line, word))

    load = write_edge(commit, focus) + 8
    readback(load, 0, first, mask=0xFF)

    # least strobe spacing around a write
    word_1 = first ^ (c.rng.getrandbits(8) << 8) ^ (c.rng.getrandbits(8) << 40) ^ (c.rng.getrandbits(8) << 120)
    commit = c.profile(focus, 1, word_1)
    written = write_edge(commit, focus)
    for line in range(written - 29, written + 20, 2):
        c.strobe(line, 0x03, 0)
    readback(written + 31, 1, word_1)

    # a strobe right after an accepted one is ignored
    c.strobe(written + 60, 0x01, 0)
    c.strobe(written + 61, 0x01, 1)
    checks.append((written + 60, first))
    c.quiet([focus], written + 61, written + 72)
    c.impulse(focus, written + 64, (1024, 0, 0, 0))

    # rewrites of profile 2 against its load
    word_a = word_1 ^ (c.rng.getrandbits(8) << 24) ^ (c.rng.getrandbits(8) << 72) ^ (c.rng.getrandbits(8) << 104)
    commit = c.profile(focus, 2, word_a)
    readback(write_edge(commit, focus) + 20, 2, word_a)
    word_b = word_a ^ (c.rng.getrandbits(8) << 8) ^ (c.rng.getrandbits(8) << 88)
    commit = c.profile(focus, 2, word_b)
    readback(write_edge(commit, focus) - 4, 2, word_b)
    word_c = word_b ^ (c.rng.getrandbits(8) << 56) ^ (c.rng.getrandbits(8) << 120)
    commit = c.profile(focus, 2, word_c)
    old_read = write_edge(commit, focus) - 5
    readback(old_read, 2, word_b)
    readback(old_read + 40, 2, word_c)

    # the last profile, an empty mask and a full mask
    word_d = word_c ^ (c.rng.getrandbits(8) << 40) ^ (c.rng.getrandbits(8) << 8)
    commit = c.profile(focus, 255, word_d)
    last = write_edge(commit, focus) + 20
    readback(last, 255, word_d)
    c.strobe(last + 30, 0x00, 0)
    checks.append((last + 30, word_d))
    c.quiet([focus], last + 31, last + 42)
    c.impulse(focus, last + 34, (1024, 0, 0, 0))
    readback(last + 60, 0, first, mask=0xFF)

    def check(c):
        check_memory_writes(c)
        edges = [edge for edge, _, _ in c.sim.channels[focus].memory_writes]
        assert written not in edges and written + 1 in edges, (c.name, edges)
        for line, word in checks:
            check_loaded(c, focus, line, word, 11)

    c.check = check
    return c.finish(last + 120)


def rst_dsp():
    c = Case("rst_dsp", 6000, seed=106)
    used = (0, 1, 2, 3)
    c.stream(used, POWER_UP_RESET, c.cycles)
    c.set_delay(1, 3)
    for n in used:
        c.enable(n)
    commits = [c.profile(n, 0, identity_word()) for n in (0, 1, 3)]
    c.strobe(write_edge(commits[-1], 3) + 10, 0x0B, 0)
    c.master(offset=0x0080_0000)

    # Channel 3 keeps a buffer it never commits. Channel 2 commits into the reset, and it
    # is its first commit, so its request toggle goes to 1 and differs from the cleared ACK.
    c.write(4, PROF_DATA + 1, 0x20)
    c.buffers[3][1] = 0x20
    surviving = identity_word() | (0x20 << 40)
    commit = c.profile(2, 1, surviving)
    x = pass_edge(commit, 3)
    start = 10 * x + 1
    stop = start + 80
    c.hold_reset(start, stop, ring=False)
    refused = c.write(3, PROF_DATA + 5, 0x55)
    status = c.read(3, STATUS)
    resend = ring_release(stop)
    again = c.write(3, COMMIT, 0, at=resend + 1 - pass_edge(0, 3))
    after = c.read(3, STATUS)

    # first strobe the channels take after the reset
    first = first_strobe_after(stop)
    c.strobe(first, 0x0B, 0)
    # the clk_dsp end leaves reset two edges after the clk_ring end's resend
    enabled = after_ring_edge(resend) + 4
    rewrite = after_ring_edge(resend) + 5
    c.strobe(rewrite + 20, 0x04, 1)

    def check(c):
        check_memory_writes(c)
        assert c.reply(refused)[3] == 0x03 and c.read_value(status) == 0x03
        assert c.reply(again)[3] == 0x03 and c.read_value(after) == 0x00
        writes = c.sim.channels[2].memory_writes
        assert [w for _, a, w in writes if a == 1][-1:] == [surviving], writes
        assert all(w != identity_word() | (0x20 << 8) for _, _, w in c.sim.channels[3].memory_writes)
        for n in used:
            shift = 15 + (3 + 1) // 2 * (n == 1)
            assert valid_lines(c, n, start + 8, enabled + shift + 1) == [enabled + shift], (c.name, n)
        check_loaded(c, 0, enabled - 3, identity_word())
        check_loaded(c, 2, rewrite + 20, surviving)

    c.check = check
    return c.finish(rewrite + 120)


def rst_ring():
    c = Case("rst_ring", 6000, seed=107)
    used = (0, 1)
    c.stream(used, POWER_UP_RESET, c.cycles)
    c.set_delay(1, 5)
    for n in used:
        c.enable(n)
    commits = [c.profile(n, 0, identity_word()) for n in used]
    c.strobe(write_edge(commits[-1], 1) + 10, 0x03, 0)
    c.master(offset=0x0040_0000, shape=3, noise=1)

    kept = identity_word() | (0x10 << 40)
    written = write_edge(c.profile(1, 1, kept), 1)
    lost = kept | (0x30 << 40)
    commit = c.profile(1, 1, lost)
    x = pass_edge(commit, 2)
    start = 10 * x
    stop = start + 80
    c.hold_reset(start, stop, dsp=False)

    c.resume(first_ring_line_after(stop))
    status = c.read(0, MASTER_STATUS)
    delay = c.read(2, DELAY)
    resend = ring_release(stop)
    on = [c.enable(n) for n in used]
    c.strobe(settings_edge(on[1], 1) + 10, 0x02, 1)

    def check(c):
        check_memory_writes(c)
        assert c.read_value(status) == 0x04, hex(c.read_value(status))
        assert c.read_value(delay) == 0
        assert [(e, a) for e, a, _ in c.sim.channels[1].memory_writes if a == 1] == [(written, 1)]
        assert c.sim.channels[1].memory[1] == kept
        for n in used:
            running = valid_lines(c, n, start, after_ring_edge(resend) + 10)
            assert len(running) > after_ring_edge(resend) - start - 30, (c.name, n)
        check_loaded(c, 1, settings_edge(on[1], 1) + 10, kept, 10)
        check_loaded(c, 1, start - 60, identity_word(), 100, 5)
        check_loaded(c, 0, start - 30, identity_word(), 100)

    c.check = check
    return c.finish(settings_edge(on[1], 1) + 140)


def rst_both():
    c = Case("rst_both", 6000, seed=108)
    used = (0, 1)
    c.stream(used, POWER_UP_RESET, c.cycles)
    c.set_delay(1, 9)
    for n in used:
        c.enable(n)
    commits = [c.profile(n, 0, identity_word()) for n in used]
    c.strobe(write_edge(commits[-1], 1) + 10, 0x03, 0)
    c.master(offset=0x0100_0000)

    # both resets together, minimum length
    start = 10 * c.cursor + 100
    stop = start + 80
    c.hold_reset(start, stop)
    c.strobe(first_strobe_after(stop), 0x03, 0)
    c.resume(first_ring_line_after(stop))
    status = c.read(0, MASTER_STATUS)
    first = c.read(2, DELAY)
    c.set_delay(1, 9)
    on = [c.enable(n) for n in used]

    # the ring leaves reset first, so frames reach channel 0 while its clk_dsp side is held
    second = 10 * c.cursor + 200
    ring_stop = second + 80
    dsp_stop = ring_stop + 300
    c.hold_reset(second, ring_stop)
    c.hold_reset(ring_stop, dsp_stop, ring=False)
    c.resume(first_ring_line_after(ring_stop) + 2)
    held = [c.set_delay(0, 4), c.enable(0), c.enable(1)]
    master_status = c.read(0, MASTER_STATUS)
    held_status = c.read(1, STATUS)
    refused = c.write(1, COMMIT, 0)
    stored = c.write(1, PROF_DATA + 1, 0x7F)
    stored_read = c.read(1, PROF_DATA + 1)
    resend = ring_release(dsp_stop)
    back = after_ring_edge(resend) + 4
    c.strobe(first_strobe_after(dsp_stop), 0x03, 0)

    def check(c):
        check_memory_writes(c)
        assert c.read_value(first) == 0 and c.read_value(status) == 0x04
        assert c.read_value(held_status) == 0x02, hex(c.read_value(held_status))
        assert c.reply(refused)[3] == 0x03 and c.reply(stored)[3] == 0x01
        assert c.read_value(stored_read) == 0x7F and c.read_value(master_status) == 0x02
        assert all(c.reply(line)[3] == 0x01 for line in held)
        for n, delay in ((0, 4), (1, 0)):
            resume = back + 15 + delay // 2
            assert valid_lines(c, n, second + 10, resume + 1) == [resume], (c.name, n)
        check_loaded(c, 0, back + 10, identity_word(), 20, 4)
        check_loaded(c, 1, settings_edge(on[1], 1) + 10, identity_word(), 20, 9)

    c.check = check
    return c.finish(back + 100)


def rst_xfer():
    c = Case("rst_xfer", 9000, seed=109)
    settings_channel, profile_channel = 0, 4
    both = (settings_channel, profile_channel)
    c.stream(both, POWER_UP_RESET, c.cycles)
    c.enable(profile_channel)
    base = identity_word()
    for n in both:
        last = c.profile(n, 0, base)
    c.strobe(write_edge(last, profile_channel) + 10, 0x11, 0)
    enabled = 0
    sweeps = []

    # The offset places the reset's first clk_dsp edge in the crossing (x10 + offset + 5)
    # before d1, at d1, d2, d3, the memory write, and after it. At offset 6 the clk_ring end
    # sees the acknowledge before the reset, so that one comes last in its group.
    groups = (("dsp", (-1, 0, 1, 2, 3, 4, 5, 6)), ("ring", (-6, -1, 1, 2, 3, 4)))
    for kind, offsets in groups:
        for offset in offsets:
            value = 0x21 + len(sweeps)
            c.write(profile_channel + 1, PROF_DATA + 1, value)
            c.buffers[profile_channel][1] = value
            word = sum(byte << (8 * i) for i, byte in enumerate(c.buffers[profile_channel]))

            # both data bytes pass their nodes at clk_ring edge x
            commit = c.write(profile_channel + 1, COMMIT, 0)
            enabled = 1 - enabled if kind == "dsp" else 1
            toggle = c.enable(settings_channel, enabled)
            x = pass_edge(commit, profile_channel + 1)
            assert x == pass_edge(toggle, settings_channel + 1)

            # the outputs checked after the previous load end at its load + 30
            start = 10 * x + offset
            assert not sweeps or start > sweeps[-1][4] + 30, (c.name, start)
            stop = start + 80
            c.hold_reset(start, stop, dsp=(kind == "dsp"), ring=(kind == "ring"))
            resend = ring_release(stop)
            load = 10 * resend + 40
            if kind == "ring":
                c.resume(first_ring_line_after(stop))
                load = settings_edge(c.enable(profile_channel), profile_channel) + 10
                enabled = 0
            c.resume(max(c.cursor, resend - 4))
            c.strobe(load, 0x11, 0)
            sweeps.append((kind, offset, word, start, load))

    def check(c):
        check_memory_writes(c)
        memory = c.sim.channels[profile_channel].memory_writes
        c.outcome = []
        previous = base
        for kind, offset, word, start, load in sweeps:
            landed = any(data == word for _, _, data in memory)
            loaded = word if landed else previous
            previous = loaded
            check_loaded(c, profile_channel, load, loaded, 12)
            running = bool(valid_lines(c, settings_channel, start + 30, start + 60))
            c.outcome.append((kind, offset, landed, running))

    c.check = check
    return c.finish(sweeps[-1][4] + 60)


def noise_bound(shape, gain, first, start, stop):
    """Standard deviation of the mean frequency over samples start to stop, noise on from first."""
    pole = 1 - 2.0 ** -shape
    variance = 4 * (4096 ** 2 - 1) / 3 * 4 ** gain / 256 ** 2
    total = 0.0
    for j in range(first, stop):
        begin = max(start, j)
        weight = pole ** (begin - j) * (1 - pole ** (stop - begin)) / (1 - pole)
        total += weight * weight
    return (variance * total) ** 0.5 / (stop - start)


def shaping():
    c = Case("shaping", 6000, seed=110)
    used = (0, 1)
    c.stream(used, POWER_UP_RESET, c.cycles)
    for n in used:
        c.enable(n)
    c.profile(0, 0, identity_word())
    loud = word_from_coefficients((0x7F00, 0x7F00, 0x7F00, 0, 0, 0, 0x4000, 0))
    commit = c.profile(1, 0, loud)
    c.strobe(write_edge(commit, 1) + 10, 0x03, 0)

    segment = 24
    settings = [(1, 0), (1, 7), (2, 7), (2, 0), (15, 0), (15, 7)]
    windows = []
    line = c.write(0, NOISE, 1)
    noise_on = master_edge(line)
    shape, gain = 1, 0
    for want_shape, want_gain in settings:
        if want_shape != shape:
            line = c.write(0, SHAPE, want_shape)
        if want_gain != gain:
            line = c.write(0, GAIN, want_gain)
        shape, gain = want_shape, want_gain
        begin = master_edge(line)
        c.resume(line + segment)
        windows.append((shape, gain, begin, master_edge(c.cursor)))

    # an offset of an eighth of a turn per sample drives the rotator into saturation
    c.write(0, SHAPE, 1)
    c.write(0, GAIN, 0)
    turned = master_edge(c.write(0, FREQ0 + 3, 0x20))
    c.idle(15)
    quiet = master_edge(c.write(0, NOISE, 0))

    def check(c):
        check_memory_writes(c)
        log = c.sim.generator.log
        c.noise = []
        for shape, gain, begin, end in windows:
            values = []
            for edge in range(begin + 20, end):
                values += [model.wrap(log[edge][0], 32), model.wrap(log[edge][1], 32)]
            mean = sum(values) / len(values)
            bound = noise_bound(shape, gain, 2 * noise_on, 2 * (begin + 20), 2 * end)
            c.noise.append((shape, gain, round(mean, 2), round(bound, 2)))
            assert abs(mean) < 4.5 * bound, (c.name, shape, gain, mean, bound)
        for n in used:
            rails = [k for k in range(turned + 20, quiet) for value in samples(c, k, n) if value in (2047, -2048)]
            assert len(rails) > 20, (c.name, n, len(rails))
        helper = model.ChannelDsp(random.Random(0), c.taps)
        clipped = 0
        for k in range(turned, quiet):
            filtered = helper.filtered(c.lanes[k][1][1], c.lanes[k - 1][1][1], model.coefficients(loud, 2))
            clipped += sum(abs(value) == 8191 or value == -8192 for value in filtered)
        assert clipped > 5, clipped

    c.check = check
    return c.finish(quiet + 100)


def ring():
    c = Case("ring", 12000, seed=111)
    rng = c.rng
    c.stream(range(model.CHANNELS), POWER_UP_RESET, c.cycles, valid=0)
    expect = []

    def read(node, address, value):
        expect.append((c.read(node, address), 0x90 | (node & 0x60), value, 0x01))

    def write(node, address, data, status=0x01):
        expect.append((c.write(node, address, data), 0x10, data, status))

    # ring master
    for i, byte in enumerate((0x11, 0x22, 0x33, 0x44)):
        write(0, FREQ0 + i, byte)
    write(0, SHAPE, 0x00)
    write(0, GAIN, 0xFD)
    write(0, NOISE, 0x03)
    write(0, MASTER_STATUS, 0xFF)
    write(0, 0x08, 0x55)
    for address, value in enumerate((0x11, 0x22, 0x33, 0x44, 0x01, 0x05, 0x01, 0x00, 0x00)):
        read(0, address, value)
    read(0, 0x3F, 0)
    write(0, SHAPE, 0x1A)
    read(0, SHAPE, 0x0A)

    # channel 0: every register
    values = {DELAY: 0xA5, CTRL: 0xFF, PROF_ADDR: 0x5A}
    values.update({PROF_DATA + i: rng.getrandbits(8) for i in range(16)})
    for address, data in values.items():
        write(1, address, data)
    write(1, COMMIT, 0x9C)
    write(1, STATUS, 0xFF)
    for address, data in values.items():
        read(1, address, data & 1 if address == CTRL else data)
    for address in (COMMIT, STATUS, 0x05, 0x20):
        read(1, address, 0)

    # channels 1 to 7: settings, address, one data byte each, and a commit
    chosen = {}
    for node in range(2, 9):
        index = (3 * node + 1) % 16
        chosen[node] = {DELAY: rng.getrandbits(8), CTRL: rng.getrandbits(8), PROF_ADDR: rng.getrandbits(8),
                        PROF_DATA + index: rng.getrandbits(8)}
        for address, data in chosen[node].items():
            write(node, address, data)
        if node != 6:
            write(node, COMMIT, 0)
    c.idle(2)
    for node in range(8, 1, -1):
        for address, data in chosen[node].items():
            read(node, address, data & 1 if address == CTRL else data)

    # headers: HOP above 8, DONE already set, bits 6:5
    for header, returned in ((0x09, 0x00), (0x8C, 0x83), (0x6F, 0x66), (0x11, 0x11)):
        line = c.frame(header, DELAY, 0x77)
        expect.append((line, returned, 0x77, 0x00))
    expect.append((c.frame(0x61, DELAY, 0x3C), 0x70, 0x3C, 0x01))
    read(1, DELAY, 0x3C)
    read(8, DELAY, chosen[8][DELAY])
    read(0, FREQ0, 0x11)

    # a frame cut short, then a gap
    c.ring[c.cursor] = (1, READ | 3)
    c.ring[c.cursor + 1] = (1, DELAY)
    c.idle(3)
    read(3, DELAY, chosen[3][DELAY])
    c.idle(1)

    # A clk_dsp reset catches a commit on channel 5 and a settings write on channel 1. The
    # clk_dsp ends keep running until the clk_ring ends are reset, so the settings transfer
    # still completes and STATUS shows DSPRST alone.
    c.write(2, DELAY, 0x42)
    commit = c.write(6, COMMIT, 0)
    setting = c.write(2, CTRL, 0)
    x = pass_edge(commit, 6)
    assert x == pass_edge(setting, 2)
    expect.append((c.read(2, STATUS), 0x90, 0x02, 0x01))
    start = 10 * x - 2
    data3 = PROF_DATA + (3 * 6 + 1) % 16
    for address, data in ((data3, 0x99), (PROF_ADDR, 0x98), (COMMIT, 0)):
        write(6, address, data, 0x03)
    read(6, data3, chosen[6][data3])
    read(0, MASTER_STATUS, 0x02)

    # every channel node shows DSPRST (and node 6 BUSY) and stores a settings write
    held = {node: rng.getrandbits(8) for node in range(1, 9)}
    for node in range(8, 0, -1):
        read(node, STATUS, 0x03 if node == 6 else 0x02)
        write(node, DELAY, held[node])

    # The crossings come out of reset at clk_ring edge release and resend at once. A DELAY
    # write that reaches node 8 one edge later waits as pending until the resend completes.
    # A profile byte that reaches node 4 one edge later starts no transfer, so node 4 shows
    # no XFER four edges after it. Node 4 sent an odd number of transfers before the reset,
    # so a REQ that the reset failed to clear would also show there as XFER.
    sent = [line for line, header, address, _ in c.frames
            if header == 4 and address in (DELAY, CTRL) and pass_edge(line, 4) < x]
    assert len(sent) % 2 == 0
    release = c.cursor + 10
    stop = 10 * (release - 5) + 4
    assert ring_release(stop) == release
    c.hold_reset(start, stop, ring=False)
    data4 = PROF_DATA + (3 * 4 + 1) % 16
    write(8, DELAY, held[8] ^ 0x01)
    write(4, data4, chosen[4][data4] ^ 0xFF)
    read(4, STATUS, 0x00)
    late = [line for line, _, _, _ in expect[-3:]]
    assert [pass_edge(line, node) for line, node in zip(late, (8, 4, 4))] == [release + 1, release + 1, release + 5]
    c.cursor = max(c.cursor, release + 4)
    read(6, STATUS, 0x00)
    read(2, DELAY, held[2])
    read(2, CTRL, 0)
    write(6, data3, 0x99)
    write(6, COMMIT, 0)
    read(6, STATUS, 0x00)

    def check(c):
        for line, header, data, status in expect:
            got = c.reply(line)
            assert got == (header, c.frames_at[line][1], data, status), (c.name, line, [hex(v) for v in got])
        assert not c.sim.nodes[0].busy

    c.frames_at = {line: (header, address, data) for line, header, address, data in c.frames}
    c.check = check
    return c.finish(10 * c.cursor + 40)


def taps3():
    """Delay line and filter of a channel built with TAPS = 3."""
    c = Case("taps3", 4000, seed=112, taps=3)
    used = (0, 1)
    c.stream(used, POWER_UP_RESET, c.cycles)
    c.set_delay(1, 3)
    for n in used:
        c.enable(n)
    c.profile(0, 0, identity_word(3))
    values = [c.rng.randrange(-512, 512) for _ in range(12)]
    values[0] = 300
    word = word_from_coefficients(values, taps=3)
    load = write_edge(c.profile(1, 0, word), 1) + 10
    c.strobe(load, 0x03, 0)
    c.gap(used, load + 40)
    c.stream(used, load + 60, load + 70, valid=0)

    def check(c):
        check_memory_writes(c)
        for n, delay in ((0, 0), (1, 3)):
            shift = 19 + (delay + 1) // 2
            assert not c.dac[load + 40 + shift][1][n][0] and c.dac[load + 39 + shift][1][n][0], n
        near = [abs(a - b) for k in range(load + 1, load + 30)
                for a, b in zip(samples(c, k + 19, 0), model.unpack_pair(c.lanes[k][0][1]))]
        assert max(near) <= 10, max(near)

    c.check = check
    return c.finish(load + 200)


RUNS = (workload, delays, align, disable, profiles, rst_dsp, rst_ring, rst_both, rst_xfer, shaping, ring)
EXTRA = (taps3,)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--quick", action="store_true", help="skip the run from a random power-up state")
    args = parser.parse_args()

    every = RUNS + EXTRA
    chosen = [run for run in every if not args.names or run.__name__ in args.names]
    total = time.time()
    for run in chosen:
        begin = time.time()
        case = run().build(cross_check=not args.quick)
        case.check(case)
        case.write_files()
        print(f"{case.name:10s} {case.cycles:6d} cycles  {time.time() - begin:5.1f} s")
    print(f"{'all':10s} {time.time() - total:13.1f} s")


if __name__ == "__main__":
    main()
