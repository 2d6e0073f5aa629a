--- a/model/README.rst
+++ b/model/README.rst
@@ -11,6 +11,11 @@
 nothing outside the standard library. ``IqeModel(taps=3)`` gives the channel
 built with three taps.
 
+From release 1.1 the rotator clamps its results to -2047 to +2047 rather than
+to the full 12-bit range of ``sat(v, 12)``, so that the DAC lane can negate Q
+without overflow. The floor is ``ROTATED_MIN`` in ``iqe_model.py``, and
+nothing else in the data path changes.
+
 ``gen_cases.py`` builds the scenario of every testbench run, plays it through
 the model and writes ``tests/cases/NAME/`` with ``dsp.hex``, ``ring.hex``,
 ``dac.hex``, ``ring_out.hex`` and ``info.txt``. The folder ``tests/cases`` is
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -343,6 +343,24 @@
         assert samples(c, x + 18, channel) == want, (c.name, channel, line, x)
 
 
+def rotator_sums(c, channel, line, word):
+    """Rounded rotator sums (I0, Q0, I1, Q1) of the pair taken in line, before any clamp.
+
+    The channel must be at delay 0 with profile word active.
+    """
+    def taken(k):
+        valid, data = c.lanes[k][channel]
+        return data if valid else 0
+
+    helper = model.ChannelDsp(random.Random(0), c.taps)
+    fi0, fq0, fi1, fq1 = helper.filtered(taken(line), taken(line - 1), model.coefficients(word, c.taps))
+    _, _, phase0, phase1 = c.sim.generator.log[line + 5]
+    sums = []
+    for fi, fq, (cos, sin) in ((fi0, fq0, model.angle_of(phase0)), (fi1, fq1, model.angle_of(phase1))):
+        sums += [model.rnd(fi * cos - fq * sin, 11), model.rnd(fi * sin + fq * cos, 11)]
+    return tuple(sums)
+
+
 # runs
 
 def workload():
@@ -883,7 +901,7 @@
             c.noise.append((shape, gain, round(mean, 2), round(bound, 2)))
             assert abs(mean) < 4.5 * bound, (c.name, shape, gain, mean, bound)
         for n in used:
-            rails = [k for k in range(turned + 20, quiet) for value in samples(c, k, n) if value in (2047, -2048)]
+            rails = [k for k in range(turned + 20, quiet) for value in samples(c, k, n) if value in (2047, model.ROTATED_MIN)]
             assert len(rails) > 20, (c.name, n, len(rails))
         helper = model.ChannelDsp(random.Random(0), c.taps)
         clipped = 0
@@ -1024,6 +1042,68 @@
     return c.finish(10 * c.cursor + 40)
 
 
+def floor():
+    c = Case("floor", 1000, seed=113)
+    plain, loud = 0, 1
+    used = (plain, loud)
+    c.stream(used, POWER_UP_RESET, c.cycles)
+    for n in used:
+        c.enable(n)
+
+    # one and a half on both paths, so that a full-scale input lands near -3072
+    words = {plain: identity_word(), loud: word_from_coefficients((0x6000, 0, 0, 0, 0, 0, 0x6000, 0))}
+    commits = [c.profile(n, 0, words[n]) for n in used]
+    load = write_edge(commits[-1], loud) + 10
+    c.strobe(load, 0x03, 0)
+
+    # At zero phase the angle is (2047, 6), so -2048 alone rounds to -2047. The other component
+    # has to be at least 171 (I) or at most -171 (Q) to reach -2048 before the clamp.
+    corners = [(-2048, 0, 0, -2048), (0, -2048, -2048, 0), (-2048, 171, -2048, 171), (-171, -2048, -171, -2048),
+               (-2048, 2047, -2048, 2047), (-2048, -2048, -2048, -2048), (-2047, 0, 0, -2047),
+               (2047, -200, 200, 2047), (200, 2047, 2047, -200), (2047, -2048, 2047, -2048)]
+    first = load + 4
+    for i, pair in enumerate(corners):
+        for n in used:
+            c.impulse(n, first + i, pair)
+    directed = range(first, first + len(corners))
+
+    # A sixteenth of a turn per sample after the corners. The identity channel takes a
+    # full-scale corner, which every rotation off the axes pushes past the floor.
+    c.resume(max(c.cursor, (first + len(corners) + 20) // 10))
+    turned = master_edge(c.write(0, FREQ0 + 3, 0x10))
+    assert turned > first + len(corners) + 20, (c.name, turned)
+    rotating = range(turned + 10, turned + 42)
+    for k in rotating:
+        c.impulse(plain, k, (-2048, -2048, -2048, -2048))
+
+    def check(c):
+        check_memory_writes(c)
+        lanes = range(4)
+
+        # every result follows the clamp and never reaches -2048
+        found = {}
+        for n in used:
+            for k in list(directed) + list(rotating):
+                sums = rotator_sums(c, n, k, words[n])
+                got = samples(c, k + 18, n)
+                clamped = tuple(max(model.ROTATED_MIN, min(2047, v)) for v in sums)
+                assert got == clamped and -2048 not in got, (c.name, n, k, sums, got)
+                for lane in lanes:
+                    found.setdefault((n, k in rotating, lane), []).append(sums[lane])
+
+        # -2048 before the clamp at zero phase, far below it with gain or under rotation, and
+        # results of exactly -2047 and +2047
+        for lane in lanes:
+            assert -2048 in found[plain, False, lane], (c.name, lane)
+            assert -2047 in found[plain, False, lane] and 2047 in found[plain, False, lane], (c.name, lane)
+            assert min(found[loud, False, lane]) < -3000, (c.name, lane)
+            assert min(found[plain, True, lane]) < -2400, (c.name, lane)
+        assert samples(c, first + 18, plain) == (-2047, -6, 6, -2047)
+
+    c.check = check
+    return c.finish(turned + 80)
+
+
 def taps3():
     """Delay line and filter of a channel built with TAPS = 3."""
     c = Case("taps3", 4000, seed=112, taps=3)
@@ -1054,7 +1134,7 @@
     return c.finish(load + 200)
 
 
-RUNS = (workload, delays, align, disable, profiles, rst_dsp, rst_ring, rst_both, rst_xfer, shaping, ring)
+RUNS = (workload, delays, align, disable, profiles, rst_dsp, rst_ring, rst_both, rst_xfer, shaping, ring, floor)
 EXTRA = (taps3,)
 
 
--- a/model/iqe_model.py
+++ b/model/iqe_model.py
@@ -17,6 +17,10 @@
 
 QUARTER_WAVE = [math.floor(2047 * math.sin(math.pi / 2 * (k + 0.5) / 256) + 0.5) for k in range(256)]
 
+# The rotator's results stop at -2047 rather than at the lowest 12-bit code, so that the
+# DAC lane can negate Q without overflow.
+ROTATED_MIN = -2047
+
 ZERO_PAIR = (0, 0)
 ZERO_SAMPLES = (0, 0, 0, 0)
 
@@ -440,7 +444,8 @@
         c0, s0, c1, s1 = angle
         out = []
         for fi, fq, c, s in ((fi0, fq0, c0, s0), (fi1, fq1, c1, s1)):
-            out += [sat(rnd(fi * c - fq * s, 11), 12), sat(rnd(fi * s + fq * c, 11), 12)]
+            for total in (fi * c - fq * s, fi * s + fq * c):
+                out.append(max(ROTATED_MIN, sat(rnd(total, 11), 12)))
         return tuple(out)
 
     def step(self, reset, cross_reset, port, load, angle, settings_request, settings,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -75,7 +75,16 @@
 def test_rotation():
     quarter = model.angle_of(0x4000_0000) * 2
     assert channel().rotated((1000, 0, 0, 1000), quarter) == (-3, 1000, -1000, -3)
-    assert channel().rotated((8191, -8192, 8191, 8191), (2047, 6, 2047, 6)) == (2047, -2048, 2047, 2047)
+    assert channel().rotated((8191, -8192, 8191, 8191), (2047, 6, 2047, 6)) == (2047, -2047, 2047, 2047)
+
+
+def test_rotator_floor():
+    # At zero phase -2048 rounds to -2047 on its own, and reaches -2048 only with the sine term.
+    zero = model.angle_of(0) * 2
+    assert channel().rotated((-2048, 0, 0, -2048), zero) == (-2047, -6, 6, -2047)
+    assert channel().rotated((-2048, 171, -171, -2048), zero) == (-2047, 165, -165, -2047)
+    assert channel().rotated((-3072, -3072, 3072, 3072), zero) == (-2047, -2047, 2047, 2047)
+    assert model.rnd(-2048 * 2047 - 171 * 6, 11) == -2048
 
 
 def test_odd_delay_reads_two_words():
