--- a/model/README.rst
+++ b/model/README.rst
@@ -16,6 +16,14 @@
 without overflow. The floor is ``ROTATED_MIN`` in ``iqe_model.py``, and
 nothing else in the data path changes.
 
+Release 2.2 adds bit 1 of CTRL, FMT, to each channel node. Its clk_dsp copy
+travels with DELAY and ENABLE in the settings transfer, is cleared by the
+clk_dsp reset like EN, and inverts the sign bit of every sample (``SIGN_BITS``)
+when P12 takes a valid pair, so the DAC port carries offset binary. The ring
+master reads ``REVISION`` (0x22) at address 0x08. Each channel logs its copy
+of FMT at every edge, and the generator writes the runs of DAC lines that it
+formats as ``offset_binary`` lines of ``info.txt``.
+
 ``gen_cases.py`` builds the scenario of every testbench run, plays it through
 the model and writes ``tests/cases/NAME/`` with ``dsp.hex``, ``ring.hex``,
 ``dac.hex``, ``ring_out.hex`` and ``info.txt``. The folder ``tests/cases`` is
@@ -25,7 +33,7 @@
 .. code-block:: sh
 
    python3 model/gen_cases.py
-   python3 model/gen_cases.py rst_xfer ring
+   python3 model/gen_cases.py rst_xfer ring_revision
 
 Seeds are fixed, so the output only changes when the model or a scenario
 does. Each run is simulated twice, once from all-zero registers and once from
@@ -34,7 +42,14 @@
 carry C = 0. Every scenario also checks its own intent (for example, that a
 refused write really comes back with REFUSED, or that a gap at delay 200
 leaves 100 cycles after the one at delay 0), so a change that quietly breaks
-a scenario fails here. All runs take about 20 seconds.
+a scenario fails here. All runs take about 35 seconds.
+
+The bench is held to twelve runs, so ``RUNS`` gives some runs two scenarios,
+which play one after the other. Each scenario keeps its own timeline, which
+opens with both resets low for 90 cycles, and the model plays the whole run.
+Every scenario is also built and checked on its own, and every line that its
+own run compares must come out the same in the longer run, so a state that
+survives the resets and changes an output stops generation.
 
 ``taps3`` is an extra case for a channel built with TAPS = 3. It is not one
 of the bench runs.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,7 +24,7 @@
 PROF_DATA = 0x10
 
 # master registers
-FREQ0, SHAPE, GAIN, NOISE, MASTER_STATUS = 0x00, 0x04, 0x05, 0x06, 0x07
+FREQ0, SHAPE, GAIN, NOISE, MASTER_STATUS, REVISION = 0x00, 0x04, 0x05, 0x06, 0x07, 0x08
 
 
 def identity_word(taps=2):
@@ -132,8 +132,8 @@
         assert line >= self.cursor, (self.name, line, self.cursor)
         self.cursor = line
 
-    def enable(self, channel, on=1, at=None):
-        return self.write(channel + 1, CTRL, on, at)
+    def enable(self, channel, on=1, at=None, fmt=0):
+        return self.write(channel + 1, CTRL, on | (fmt << 1), at)
 
     def set_delay(self, channel, delay, at=None):
         return self.write(channel + 1, DELAY, delay, at)
@@ -191,6 +191,9 @@
 
     def build(self, cross_check=True):
         self.sim, self.dac, self.ring_out = self.simulate()
+        windows = offset_binary_windows(self)
+        if windows:
+            self.info["offset_binary"] = windows
         if cross_check:
             _, dac, ring = self.simulate(seed=zlib.crc32(self.name.encode()))
             for k, (known, values) in enumerate(self.dac):
@@ -228,7 +231,8 @@
                 out.write(f"{known:x} {valid:x} {byte:02x}\n")
         with open(os.path.join(folder, "info.txt"), "w") as out:
             for key, value in self.info.items():
-                out.write(f"{key}={value}\n")
+                for item in value if isinstance(value, list) else [value]:
+                    out.write(f"{key}={item}\n")
 
 
 # timing of ring accesses, with the clk_dsp side running
@@ -321,10 +325,12 @@
                 assert written.get(index, 1 << 30) < k + 5, (c.name, "load of an unwritten profile", k, n, index)
 
 
-def check_loaded(c, channel, line, word, count=10, delay=0):
-    """DAC pairs for the delay-line slots after line follow profile word."""
-    active = model.coefficients(word, c.taps)
-    helper = model.ChannelDsp(random.Random(0), c.taps)
+HELPERS = {taps: model.ChannelDsp(random.Random(0), taps) for taps in (2, 3)}
+
+
+def slot_samples(c, channel, x, word, delay=0):
+    """Two's complement samples of DAC line x + 18, with profile word active and the input running."""
+    helper = HELPERS[c.taps]
 
     def taken(k):
         valid, data = c.lanes[k][channel]
@@ -336,13 +342,42 @@
             return taken(x - half)
         return (taken(x - half - 1) >> 24) | ((taken(x - half) & 0xFFFFFF) << 24)
 
+    _, _, phase0, phase1 = c.sim.generator.log[x + 5]
+    angle = model.angle_of(phase0) + model.angle_of(phase1)
+    return helper.rotated(helper.filtered(delayed(x), delayed(x - 1), model.coefficients(word, c.taps)), angle)
+
+
+def check_loaded(c, channel, line, word, count=10, delay=0):
+    """DAC pairs for the delay-line slots after line follow profile word."""
     for x in range(line + 1, line + 1 + count):
-        _, _, phase0, phase1 = c.sim.generator.log[x + 5]
-        angle = model.angle_of(phase0) + model.angle_of(phase1)
-        want = helper.rotated(helper.filtered(delayed(x), delayed(x - 1), active), angle)
+        want = slot_samples(c, channel, x, word, delay)
         assert samples(c, x + 18, channel) == want, (c.name, channel, line, x)
 
 
+def format_of(c, channel, line, word, delay=0):
+    """1 if the valid DAC word of line is offset binary, 0 if two's complement."""
+    valid, data = c.dac[line][1][channel]
+    want = model.pack_pair(slot_samples(c, channel, line - 18, word, delay))
+    assert valid and data in (want, want ^ model.SIGN_BITS), (c.name, channel, line, hex(data), hex(want))
+    return int(data != want)
+
+
+def offset_binary_windows(c):
+    """'CHANNEL FROM TO' for each run of DAC lines that the model formats in offset binary."""
+    windows = []
+    for n, channel in enumerate(c.sim.channels):
+        # DAC line k carries P12 after edge k - 3, formatted with FMTD before that edge
+        marks = [0, 0, 0] + channel.format_log[:c.cycles - 3] + [0]
+        start = None
+        for k, mark in enumerate(marks):
+            if mark and start is None:
+                start = k
+            elif not mark and start is not None:
+                windows.append(f"{n} {start} {k}")
+                start = None
+    return windows
+
+
 def rotator_sums(c, channel, line, word):
     """Rounded rotator sums (I0, Q0, I1, Q1) of the pair taken in line, before any clamp.
 
@@ -368,15 +403,17 @@
     every = range(model.CHANNELS)
     c.stream(every, POWER_UP_RESET, c.cycles)
 
+    # offset binary on the odd channels
     for n in every:
-        last_enable = c.enable(n)
+        last_enable = c.enable(n, fmt=n % 2)
     enabled = settings_edge(last_enable, 7)
     marker = enabled + 20
     c.gap(every, marker)
     c.info.update(latency=18, marker=marker, measure_from=marker + 40, measure_to=c.cycles)
 
     commits = [c.profile(n, 0, identity_word()) for n in every]
-    c.strobe(write_edge(commits[-1], 7) + 10, 0xFF, 0)
+    first_load = write_edge(commits[-1], 7) + 10
+    c.strobe(first_load, 0xFF, 0)
 
     # Profile 1 adds three coefficients near +-2 to each output, so that both filter outputs
     # of every channel saturate on both rails now and then.
@@ -406,6 +443,9 @@
             assert not c.dac[marker + 18][1][n][0] and c.dac[marker + 17][1][n][0], (c.name, n)
         assert stop - start >= 2000
         for n in every:
+            for k in range(first_load + 19, first_load + 40):
+                assert format_of(c, n, k, identity_word()) == n % 2, (c.name, n, k)
+        for n in every:
             active = {0: identity_word(), 1: words[n]}
             loads = [(k, index) for k, (strobe, mask, index) in enumerate(c.strobes) if strobe and (mask >> n) & 1]
             seen = set()
@@ -934,7 +974,7 @@
     write(0, NOISE, 0x03)
     write(0, MASTER_STATUS, 0xFF)
     write(0, 0x08, 0x55)
-    for address, value in enumerate((0x11, 0x22, 0x33, 0x44, 0x01, 0x05, 0x01, 0x00, 0x00)):
+    for address, value in enumerate((0x11, 0x22, 0x33, 0x44, 0x01, 0x05, 0x01, 0x00, 0x22)):
         read(0, address, value)
     read(0, 0x3F, 0)
     write(0, SHAPE, 0x1A)
@@ -948,7 +988,7 @@
     write(1, COMMIT, 0x9C)
     write(1, STATUS, 0xFF)
     for address, data in values.items():
-        read(1, address, data & 1 if address == CTRL else data)
+        read(1, address, data & 3 if address == CTRL else data)
     for address in (COMMIT, STATUS, 0x05, 0x20):
         read(1, address, 0)
 
@@ -965,7 +1005,7 @@
     c.idle(2)
     for node in range(8, 1, -1):
         for address, data in chosen[node].items():
-            read(node, address, data & 1 if address == CTRL else data)
+            read(node, address, data & 3 if address == CTRL else data)
 
     # headers: HOP above 8, DONE already set, bits 6:5
     for header, returned in ((0x09, 0x00), (0x8C, 0x83), (0x6F, 0x66), (0x11, 0x11)):
@@ -1104,6 +1144,231 @@
     return c.finish(turned + 80)
 
 
+def fmt():
+    c = Case("fmt", 4000, seed=114)
+    every = range(model.CHANNELS)
+    chosen = (0, 0, 3, 0, 0, 10, 0, 1)
+    start_formats = (0, 1, 1, 0, 1, 0, 0, 1)
+    c.stream(every, POWER_UP_RESET, c.cycles)
+    for n, delay in enumerate(chosen):
+        if delay:
+            c.set_delay(n, delay)
+    for n in every:
+        c.enable(n, fmt=start_formats[n])
+    c.master(offset=0x0004_0000)
+    commits = [c.profile(n, 0, identity_word()) for n in every]
+    load = write_edge(commits[-1], 7) + 10
+    c.strobe(load, 0xFF, 0)
+
+    # Formats of each channel as (first DAC line, FMT). A CTRL write is copied at d3, and P12
+    # after d3 + 1, the first word in the new format, reaches the DAC port three cycles later.
+    formats = [[(0, start_formats[n])] for n in every]
+    c.resume(max(c.cursor, (load + 30) // 10))
+    for _ in range(2):
+        for n in every:
+            value = 1 - formats[n][-1][1]
+            formats[n].append((settings_edge(c.enable(n, fmt=value), n) + 4, value))
+
+    # the same delay again on channel 2, and channel 6 disabled and enabled with FMT set
+    c.set_delay(2, chosen[2])
+    off = settings_edge(c.enable(6, 0, fmt=1), 6)
+    formats[6].append((off + 4, 1))
+    c.idle(4)
+    on = settings_edge(c.enable(6, 1, fmt=1), 6)
+    resumed = on + 15
+
+    # Single-pair gaps stay clear of the lines around each change of format, then 20 pairs
+    # with tvalid low on every channel.
+    watched = {line + step for n in every for line, _ in formats[n][1:] for step in (-1, 0)}
+    watched |= set(range(off - 1, off + 5)) | {resumed, resumed + 1}
+    gaps = [line for line in range(load + 41, resumed, 23)
+            if not any(line + 18 + (delay + 1) // 2 in watched for delay in chosen)]
+    for line in gaps:
+        c.gap(every, line)
+    c.stream(every, resumed + 20, resumed + 40, valid=0)
+
+    def check(c):
+        check_memory_writes(c)
+        for n in every:
+            blanks = 0
+            for k in range(load + 19, c.cycles):
+                wanted = [value for line, value in formats[n] if line <= k][-1]
+                valid, data = c.dac[k][1][n]
+                if not valid:
+                    assert data == 0, (c.name, n, k)
+                    blanks += wanted
+                elif not (n == 6 and k == resumed):
+                    assert format_of(c, n, k, identity_word(), chosen[n]) == wanted, (c.name, n, k)
+            assert blanks >= 10, (c.name, n, blanks)
+            for line, _ in formats[n][1:3]:
+                assert c.dac[line - 1][1][n][0] and c.dac[line][1][n][0], (c.name, n, line)
+        assert valid_lines(c, 6, off - 1, resumed + 1) == list(range(off - 1, off + 4)) + [resumed]
+
+    c.check = check
+    return c.finish(resumed + 80)
+
+
+def fmt_dsp():
+    c = Case("fmt_dsp", 4000, seed=115)
+    chosen = {0: 0, 1: 3, 2: 0, 5: 0}
+    start_formats = {0: 1, 1: 1, 2: 0, 5: 1}
+    used = tuple(chosen)
+    mask = sum(1 << n for n in used)
+    c.stream(used, POWER_UP_RESET, c.cycles)
+    c.set_delay(1, chosen[1])
+    for n in used:
+        c.enable(n, fmt=start_formats[n])
+    commits = [c.profile(n, 0, identity_word()) for n in used]
+    c.strobe(write_edge(commits[-1], 5) + 10, mask, 0)
+
+    # clk_dsp reset alone; the crossings come out of reset and resend at clk_ring edge release
+    c.idle(20)
+    start = 10 * c.cursor + 3
+    stop = start + 80
+    c.hold_reset(start, stop, ring=False)
+    release = ring_release(stop)
+    c.strobe(first_strobe_after(stop), mask, 0)
+
+    # CTRL writes that pass channel 5 at the resend's edge and channel 2 one edge later, when
+    # the resend is in flight, so channel 2's new FMT follows in a second transfer
+    together = c.enable(5, fmt=0, at=release - pass_edge(0, 6))
+    pending = c.enable(2, fmt=1)
+    assert pass_edge(pending, 3) == release + 1
+    reads = [c.read(n + 1, CTRL) for n in used]
+    enabled = after_ring_edge(release) + 4
+
+    # The resend's acknowledge needs two clk_ring edges to come back, so the pending transfer
+    # starts at release + 3.
+    second = after_ring_edge(release + 3) + 2
+    changes = {0: [], 1: [], 2: [(second + 4, 1)], 5: []}
+    after = {0: 1, 1: 1, 2: 0, 5: 0}
+
+    def check(c):
+        check_memory_writes(c)
+        assert [c.read_value(line) for line in reads] == [3, 3, 3, 1]
+        assert c.reply(together)[3] == 0x01 and c.reply(pending)[3] == 0x01
+        for n, delay in chosen.items():
+            for k in range(start - 60, start):
+                assert format_of(c, n, k, identity_word(), delay) == start_formats[n], (c.name, n, k)
+            first = enabled + 15 + (delay + 1) // 2
+            assert valid_lines(c, n, start + 8, first + 1) == [first], (c.name, n)
+            assert len(valid_lines(c, n, first, first + 150)) == 150, (c.name, n)
+            for k in range(first + 4, first + 150):
+                wanted = [value for line, value in [(0, after[n])] + changes[n] if line <= k][-1]
+                assert format_of(c, n, k, identity_word(), delay) == wanted, (c.name, n, k)
+
+    c.check = check
+    return c.finish(enabled + 200)
+
+
+def fmt_ring():
+    c = Case("fmt_ring", 4000, seed=116)
+    chosen = {0: 0, 1: 3, 4: 0}
+    start_formats = {0: 1, 1: 1, 4: 0}
+    used = tuple(chosen)
+    c.stream(used, POWER_UP_RESET, c.cycles)
+    c.set_delay(1, chosen[1])
+    for n in used:
+        c.enable(n, fmt=start_formats[n])
+    commits = [c.profile(n, 0, identity_word()) for n in used]
+    c.strobe(write_edge(commits[-1], 4) + 10, sum(1 << n for n in used), 0)
+
+    # Edge first is the first clk_ring edge to sample the raw reset low, so the channel nodes
+    # are reset from first + 4. A CTRL write passes channel 4 at first + 3 and is taken; one
+    # that passes channel 1 at first + 4 must not be.
+    c.idle(20)
+    first = c.cursor + 6
+    taken = c.enable(4, fmt=1, at=first + 3 - pass_edge(0, 5))
+    lost = c.enable(1, fmt=0)
+    assert pass_edge(lost, 2) == first + 4
+    start = 10 * first
+    stop = start + 80
+    c.hold_reset(start, stop, dsp=False)
+    release = ring_release(stop)
+    switched = settings_edge(taken, 4) + 4
+    disabled = after_ring_edge(release) + 4
+
+    # The first frame after the reset reaches channel 0 in its first cycle out of reset. Its
+    # data byte finds the resend of the reset values in flight, so it follows as pending.
+    c.resume(first_ring_line_after(stop))
+    again = c.enable(0, fmt=1)
+    assert again + 2 == release
+    reads = [c.read(n + 1, CTRL) for n in used]
+    enabled = after_ring_edge(release + 3) + 2
+
+    def check(c):
+        check_memory_writes(c)
+        assert [c.read_value(line) for line in reads] == [3, 0, 0]
+        assert c.reply(again)[3] == 0x01
+        for n, delay in chosen.items():
+            running = list(range(start - 60, disabled + 4))
+            assert valid_lines(c, n, start - 60, enabled + 15) == running, (c.name, n)
+            for k in running:
+                wanted = 1 if n == 4 and k >= switched else start_formats[n]
+                assert format_of(c, n, k, identity_word(), delay) == wanted, (c.name, n, k)
+        assert valid_lines(c, 0, disabled + 4, enabled + 16) == [enabled + 15]
+        for k in range(enabled + 19, enabled + 80):
+            assert format_of(c, 0, k, identity_word()) == 1, (c.name, k)
+        assert not valid_lines(c, 1, disabled + 4) and not valid_lines(c, 4, disabled + 4)
+
+    c.check = check
+    return c.finish(enabled + 100)
+
+
+def revision():
+    c = Case("revision", 3000, seed=117)
+    expect = []
+
+    def read(node, address, value):
+        expect.append((c.read(node, address), 0x90, value, 0x01))
+
+    def write(node, address, data):
+        expect.append((c.write(node, address, data), 0x10, data, 0x01))
+
+    # REVISION is read-only, and a write of it is not refused
+    read(0, REVISION, 0x22)
+    write(0, REVISION, 0x55)
+    read(0, REVISION, 0x22)
+    write(0, REVISION, 0x00)
+    read(0, REVISION, 0x22)
+
+    # the addresses around it stay unlisted
+    for address in (0x10, 0x18):
+        write(0, address, 0xA5)
+        read(0, address, 0)
+    for address in (0x09, 0x0F, 0x88, 0xFF):
+        read(0, address, 0)
+    read(0, SHAPE, 1)
+    read(0, MASTER_STATUS, 0)
+    read(1, REVISION, 0)
+    read(8, REVISION, 0)
+
+    # during a clk_dsp reset, and in the first frame after a clk_ring reset
+    start = 10 * c.cursor + 100
+    stop = start + 80
+    c.hold_reset(start, stop, ring=False)
+    c.resume(start // 10 + 2)
+    read(0, MASTER_STATUS, 0x02)
+    read(0, REVISION, 0x22)
+    c.idle(10)
+    start = 10 * c.cursor + 100
+    stop = start + 80
+    c.hold_reset(start, stop)
+    c.resume(first_ring_line_after(stop))
+    read(0, REVISION, 0x22)
+    write(0, REVISION, 0x22 ^ 0xFF)
+    read(0, REVISION, 0x22)
+
+    def check(c):
+        frames = {line: address for line, _, address, _ in c.frames}
+        for line, header, data, status in expect:
+            got = c.reply(line)
+            assert got == (header, frames[line], data, status), (c.name, line, [hex(v) for v in got])
+
+    c.check = check
+    return c.finish(10 * c.cursor + 40)
+
+
 def taps3():
     """Delay line and filter of a channel built with TAPS = 3."""
     c = Case("taps3", 4000, seed=112, taps=3)
@@ -1134,8 +1399,77 @@
     return c.finish(load + 200)
 
 
-RUNS = (workload, delays, align, disable, profiles, rst_dsp, rst_ring, rst_both, rst_xfer, shaping, ring, floor)
-EXTRA = (taps3,)
+# sequences
+
+SHIFTED_KEYS = ("align_at", "step_at")
+
+
+def joined(name, parts, cross_check=True):
+    """One run of several scenarios in turn.
+
+    Each scenario keeps its own timeline, so the next one starts with both resets held for its
+    power-up length. The model runs over the whole run, and every line that a scenario's own
+    run compares must come out the same in the joined run, so each scenario's checks hold there.
+    """
+    taps = {part.taps for part in parts}
+    assert len(taps) == 1, (name, taps)
+    c = Case(name, sum(part.cycles for part in parts), seed=0, taps=parts[0].taps)
+    c.raw, c.strobes, c.lanes, c.ring = [], [], [], []
+    starts = []
+    for part in parts:
+        assert part.cycles % 10 == 0 and part.raw[0] == 0, part.name
+        starts.append(len(c.raw))
+        c.raw += part.raw
+        c.strobes += part.strobes
+        c.lanes += part.lanes
+        c.ring += part.ring
+        for key in SHIFTED_KEYS:
+            if key in part.info:
+                c.info.setdefault(key, []).append(starts[-1] + part.info[key])
+        assert not set(part.info) - {"cycles", "taps", "offset_binary"} - set(SHIFTED_KEYS), part.name
+    c.build(cross_check)
+
+    def check(c):
+        for part, start in zip(parts, starts):
+            for k, line in enumerate(part.dac):
+                assert not line[0] or c.dac[start + k] == line, (c.name, part.name, k)
+            for m, line in enumerate(part.ring_out):
+                assert not line[0] or c.ring_out[start // 10 + m] == line, (c.name, part.name, m)
+
+    c.check = check
+    return c
+
+
+def made(name, scenarios, cross_check=True):
+    parts = []
+    for scenario in scenarios:
+        part = scenario().build(cross_check)
+        part.check(part)
+        parts.append(part)
+    if len(parts) == 1:
+        return parts[0]
+    case = joined(name, parts, cross_check)
+    case.check(case)
+    return case
+
+
+# Bench runs, each named after what it tests. Release 2.2's scenarios share runs with the
+# release 1.1 scenarios closest to them, since the bench is held to twelve runs.
+RUNS = {
+    "workload": (workload,),
+    "delays": (delays,),
+    "align": (align,),
+    "disable": (disable,),
+    "profiles": (profiles,),
+    "rst_dsp_fmt": (rst_dsp, fmt_dsp),
+    "rst_ring_fmt": (rst_ring, fmt_ring),
+    "rst_both": (rst_both,),
+    "rst_xfer": (rst_xfer,),
+    "shaping": (shaping,),
+    "ring_revision": (ring, revision),
+    "floor_fmt": (floor, fmt),
+}
+EXTRA = {"taps3": (taps3,)}
 
 
 def main():
@@ -1144,16 +1478,19 @@
     parser.add_argument("--quick", action="store_true", help="skip the run from a random power-up state")
     args = parser.parse_args()
 
-    every = RUNS + EXTRA
-    chosen = [run for run in every if not args.names or run.__name__ in args.names]
+    every = RUNS | EXTRA
+    unknown = set(args.names) - set(every)
+    if unknown:
+        parser.error(f"no run named {', '.join(sorted(unknown))}")
     total = time.time()
-    for run in chosen:
+    for name, scenarios in every.items():
+        if args.names and name not in args.names:
+            continue
         begin = time.time()
-        case = run().build(cross_check=not args.quick)
-        case.check(case)
+        case = made(name, scenarios, cross_check=not args.quick)
         case.write_files()
-        print(f"{case.name:10s} {case.cycles:6d} cycles  {time.time() - begin:5.1f} s")
-    print(f"{'all':10s} {time.time() - total:13.1f} s")
+        print(f"{case.name:14s} {case.cycles:6d} cycles  {time.time() - begin:5.1f} s")
+    print(f"{'all':14s} {time.time() - total:13.1f} s")
 
 
 if __name__ == "__main__":
--- a/model/iqe_model.py
+++ b/model/iqe_model.py
@@ -21,6 +21,12 @@
 # DAC lane can negate Q without overflow.
 ROTATED_MIN = -2047
 
+# Offset binary output inverts the sign bit of each of the four samples of a pair.
+SIGN_BITS = 0x800_800_800_800
+
+# REVISION of the ring master, major in bits 7:4 and minor in bits 3:0
+REVISION = 0x22
+
 ZERO_PAIR = (0, 0)
 ZERO_SAMPLES = (0, 0, 0, 0)
 
@@ -247,6 +253,8 @@
             return self.noise
         if address == 7:
             return (self.cross_reset << 1) | (self.crossing.in_flight << 2)
+        if address == 8:
+            return REVISION
         return 0
 
     def write(self, address, data):
@@ -276,7 +284,8 @@
         self.profile_crossing = Crossing(rng)
         self.delay = rng.getrandbits(8)
         self.enable = rng.getrandbits(1)
-        self.held = (self.delay, self.enable)
+        self.format = rng.getrandbits(1)
+        self.held = (self.delay, self.enable, self.format)
         self.profile_address = rng.getrandbits(8)
         self.buffer = [rng.getrandbits(8) for _ in range(16)]
         self.busy = rng.getrandbits(1)
@@ -292,7 +301,8 @@
         self.profile_crossing.clear(keep_request=not self.fresh)
         self.delay = 0
         self.enable = 0
-        self.held = (0, 0)
+        self.format = 0
+        self.held = (0, 0, 0)
         self.profile_address = 0
         self.buffer = [0] * 16
         self.busy = 0
@@ -306,7 +316,7 @@
         if address == 0:
             return self.delay
         if address == 1:
-            return self.enable
+            return self.enable | (self.format << 1)
         if address == 2:
             return self.profile_address
         if address == 4:
@@ -321,6 +331,7 @@
             self.sent = 1
         elif address == 1:
             self.enable = data & 1
+            self.format = (data >> 1) & 1
             self.sent = 1
         elif address == 2:
             if self.busy:
@@ -360,6 +371,7 @@
     def __init__(self, rng, taps):
         self.taps = taps
         self.enable = rng.getrandbits(1)
+        self.format = rng.getrandbits(1)
         self.delay = rng.getrandbits(8)
         self.settings_end = DspEnd(rng)
         self.profile_end = DspEnd(rng)
@@ -388,9 +400,11 @@
         self.shadow = (rng.getrandbits(1), rng.getrandbits(128))
         self.active = coefficients(rng.getrandbits(128), taps)
         self.memory_writes = []
+        self.format_log = []
 
     def reset_datapath(self):
         self.enable = 0
+        self.format = 0
         self.delay = 0
         self.delay_last = 0
         self.p1 = ZERO_PAIR
@@ -452,6 +466,8 @@
              profile_request, profile, edge, ring_up):
         """One clk_dsp edge. reset and cross_reset are 1 while active."""
         enable = self.enable
+        offset_binary = self.format
+        self.format_log.append(offset_binary)
         delay_before = self.delay
         load_before = self.load
         read_before = self.read_stage
@@ -493,7 +509,9 @@
 
         # output and rotator
         tail = self.rotator[-1]
-        self.out = (1, pack_pair(tail[1])) if enable and tail[0] else ZERO_PAIR
+        self.out = ZERO_PAIR
+        if enable and tail[0]:
+            self.out = (1, pack_pair(tail[1]) ^ (SIGN_BITS if offset_binary else 0))
         head = self.filter[-1]
         stages = [(head[0], self.rotated(head[1], self.angle))] + self.rotator[:-1]
         self.rotator = [(valid & enable, data) for valid, data in stages]
@@ -528,7 +546,7 @@
 
         self.delay_last = delay_before
         if take_settings:
-            self.delay, self.enable = settings
+            self.delay, self.enable, self.format = settings
 
 
 class Generator:
@@ -725,7 +743,7 @@
             node.fresh = 1
             return
 
-        settings_handshake(node, node.settings_crossing, channel.settings_end.ack, (node.delay, node.enable))
+        settings_handshake(node, node.settings_crossing, channel.settings_end.ack, (node.delay, node.enable, node.format))
 
         crossing = node.profile_crossing
         finished = crossing.done()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -151,6 +151,45 @@
     assert cases.close(cases.samples(case, load + 18, 0), source)
 
 
+def test_offset_binary_codes():
+    # 0 gives 800, -2047 gives 001, +2047 gives FFF, 5 gives 805
+    assert model.pack_pair((0, -2047, 2047, 5)) ^ model.SIGN_BITS == 0x805_FFF_001_800
+
+
+def test_offset_binary_from_its_first_cycle():
+    case = cases.Case("probe", 2000, seed=1)
+    case.stream([0], cases.POWER_UP_RESET, 2000)
+    for lanes in case.lanes:
+        lanes[1] = lanes[0]
+    case.enable(0, fmt=1)
+    case.enable(1)
+    commits = [case.profile(n, 0, cases.identity_word()) for n in (0, 1)]
+    load = cases.write_edge(commits[-1], 1) + 10
+    case.strobe(load, 0x03, 0)
+    case.idle(10)
+    change = case.enable(1, fmt=1)
+    first = cases.settings_edge(change, 1) + 4
+    case.finish(first + 40).build(cross_check=False)
+
+    # both channels take the same stream, so they differ in the sign bits alone
+    words = [[case.dac[k][1][n] for n in (0, 1)] for k in range(load + 20, first + 20)]
+    for k, ((valid0, word0), (valid1, word1)) in enumerate(words, load + 20):
+        assert valid0 and valid1
+        assert word0 == word1 ^ (model.SIGN_BITS if k < first else 0), k
+
+
+def test_ring_registers_of_release_2_2():
+    master = model.MasterRing(model._ZeroSource())
+    master.reset()
+    assert master.read(0x08) == 0x22
+    assert master.write(0x08, 0x55) == 0 and master.read(0x08) == 0x22
+    assert master.read(0x10) == 0 and master.read(0x18) == 0 and master.read(0x09) == 0
+    node = model.ChannelRing(model._ZeroSource())
+    node.reset()
+    node.write(0x01, 0xFE)
+    assert node.read(0x01) == 0x02 and (node.enable, node.format) == (0, 1)
+
+
 def test_generator_phase_step():
     generator = model.Generator(random.Random(2))
     generator.reset()
