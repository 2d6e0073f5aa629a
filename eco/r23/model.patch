--- a/model/README.rst
+++ b/model/README.rst
@@ -42,14 +42,14 @@
 carry C = 0. Every scenario also checks its own intent (for example, that a
 refused write really comes back with REFUSED, or that a gap at delay 200
 leaves 100 cycles after the one at delay 0), so a change that quietly breaks
-a scenario fails here. All runs take about 35 seconds.
+a scenario fails here. All runs take about 40 seconds.
 
-The bench is held to twelve runs, so ``RUNS`` gives some runs two scenarios,
-which play one after the other. Each scenario keeps its own timeline, which
-opens with both resets low for 90 cycles, and the model plays the whole run.
-Every scenario is also built and checked on its own, and every line that its
-own run compares must come out the same in the longer run, so a state that
-survives the resets and changes an output stops generation.
+The bench is held to twelve runs, so ``RUNS`` gives some runs two or three
+scenarios, which play one after the other. Each scenario keeps its own
+timeline, which opens with both resets low for 90 cycles, and the model plays
+the whole run. Every scenario is also built and checked on its own, and every
+line that its own run compares must come out the same in the longer run, so a
+state that survives the resets and changes an output stops generation.
 
 ``taps3`` is an extra case for a channel built with TAPS = 3. It is not one
 of the bench runs.
@@ -83,6 +83,9 @@
 * LFSRs advance at every edge outside reset, whether NE is set or not.
 * DSPRST is the node's clk_ring crossing reset as it stood before the edge.
   XFER covers only settings transfers.
+* XFER clears at the first edge of the crossing's clk_ring reset, with the ACK
+  synchronizer, although REQ is cleared only at the next edge. A read at the
+  edge after the first one therefore shows DSPRST alone, whatever REQ was.
 * A settings write while the crossing's clk_ring end is in reset sets no
   pending flag. The transfer that starts when the reset ends carries the
   newest values and clears a pending flag.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -183,8 +183,8 @@
 
     # model and files
 
-    def simulate(self, seed=None):
-        sim = model.IqeModel(self.taps, seed)
+    def simulate(self, seed=None, kind=model.IqeModel):
+        sim = kind(self.taps, seed)
         lines = [(self.raw[k],) + self.strobes[k] + (self.lanes[k],) for k in range(self.cycles)]
         dac, ring = sim.run(lines, self.ring)
         return sim, dac, ring
@@ -232,7 +232,8 @@
         with open(os.path.join(folder, "info.txt"), "w") as out:
             for key, value in self.info.items():
                 for item in value if isinstance(value, list) else [value]:
-                    out.write(f"{key}={item}\n")
+                    text = " ".join(str(field) for field in item) if isinstance(item, tuple) else item
+                    out.write(f"{key}={text}\n")
 
 
 # timing of ring accesses, with the clk_dsp side running
@@ -271,6 +272,16 @@
     return first_high_ring_edge(line) + 5
 
 
+def first_low_ring_edge(line):
+    """First clk_ring edge that samples a raw reset pulled low at dsp line."""
+    return -(-(line - 4) // 10)
+
+
+def cross_reset_edge(first, node):
+    """First clk_ring edge at which the node's crossing is reset, edge first being the first to sample it low."""
+    return first + (3 if node == 0 else 4)
+
+
 # checks
 
 def valid_lines(c, channel, start=0, stop=None):
@@ -1369,6 +1380,64 @@
     return c.finish(10 * c.cursor + 40)
 
 
+class SettingsProbe(model.IqeModel):
+    """The model with each node's settings REQ and in-flight flag logged before every clk_ring edge."""
+
+    def __init__(self, taps=2, seed=None):
+        super().__init__(taps, seed)
+        self.settings_log = []
+
+    def ring_edge(self, byte_in, raw):
+        crossings = [self.master.crossing] + [node.settings_crossing for node in self.nodes]
+        self.settings_log.append([(crossing.request, crossing.in_flight) for crossing in crossings])
+        super().ring_edge(byte_in, raw)
+
+
+def status_dsp():
+    c = Case("status_dsp", 4000, seed=118)
+    addresses = [MASTER_STATUS] + [STATUS] * model.CHANNELS
+
+    # STATUS reads in a clk_dsp reset alone, as (node, edges after the node's first cross-reset
+    # edge). One edge after it the ACK synchronizer is clear but REQ is not yet, which must not
+    # show as XFER. Node 8 and node 0 are also read an edge later, and the other channel nodes
+    # go two a reset, as far as their frames fit. Every reset finds REQ at 1, set by the
+    # power-up transfer and, after each reset, by the resend at its end.
+    rounds = (((8, 1), (0, 1)), ((8, 2), (0, 2)), ((7, 1), (3, 1)), ((6, 1), (2, 1)), ((5, 1), (1, 1)), ((4, 1),))
+    settled = []
+    caught = []
+    for reads in rounds:
+        # no transfer in flight before the reset
+        for node, _ in reads:
+            settled.append((c.read(node, addresses[node]), node))
+        quiet = max(pass_edge(line, node) for line, node in settled[-len(reads):]) + 1
+
+        # the first edge to sample the reset low, as early as the reads allow
+        offsets = {read: cross_reset_edge(0, read[0]) + read[1] - pass_edge(0, read[0]) for read in reads}
+        first = max(c.cursor - min(offsets.values()), quiet)
+        start = 10 * first
+        assert first_low_ring_edge(start) == first
+        stop = start + 80
+        c.hold_reset(start, stop, ring=False)
+        for node, after in sorted(reads, key=offsets.get):
+            line = c.read(node, addresses[node], at=first + offsets[node, after])
+            edge = pass_edge(line, node)
+            assert edge == cross_reset_edge(first, node) + after
+            caught.append((line, node, first))
+            c.info.setdefault("status_read", []).append((node, first, edge, line + 12))
+        c.resume(ring_release(stop) + 2)
+
+    def check(c):
+        for line, node in settled:
+            assert c.reply(line) == (0x90, addresses[node], 0x00, 0x01), (c.name, line, node)
+        probe, _, _ = c.simulate(kind=SettingsProbe)
+        for line, node, first in caught:
+            assert probe.settings_log[cross_reset_edge(first, node)][node] == (1, 0), (c.name, node, first)
+            assert c.reply(line) == (0x90, addresses[node], 0x02, 0x01), (c.name, line, node)
+
+    c.check = check
+    return c.finish(10 * c.cursor + 40)
+
+
 def taps3():
     """Delay line and filter of a channel built with TAPS = 3."""
     c = Case("taps3", 4000, seed=112, taps=3)
@@ -1402,6 +1471,8 @@
 # sequences
 
 SHIFTED_KEYS = ("align_at", "step_at")
+# keys of a node and clk_ring edges
+RING_KEYS = ("status_read",)
 
 
 def joined(name, parts, cross_check=True):
@@ -1426,7 +1497,10 @@
         for key in SHIFTED_KEYS:
             if key in part.info:
                 c.info.setdefault(key, []).append(starts[-1] + part.info[key])
-        assert not set(part.info) - {"cycles", "taps", "offset_binary"} - set(SHIFTED_KEYS), part.name
+        for key in RING_KEYS:
+            for node, *edges in part.info.get(key, []):
+                c.info.setdefault(key, []).append((node, *(edge + starts[-1] // 10 for edge in edges)))
+        assert not set(part.info) - {"cycles", "taps", "offset_binary"} - set(SHIFTED_KEYS) - set(RING_KEYS), part.name
     c.build(cross_check)
 
     def check(c):
@@ -1453,15 +1527,15 @@
     return case
 
 
-# Bench runs, each named after what it tests. Release 2.2's scenarios share runs with the
-# release 1.1 scenarios closest to them, since the bench is held to twelve runs.
+# Bench runs, each named after what it tests. Release 2.2's and 2.3's scenarios share runs with
+# the release 1.1 scenarios closest to them, since the bench is held to twelve runs.
 RUNS = {
     "workload": (workload,),
     "delays": (delays,),
     "align": (align,),
     "disable": (disable,),
     "profiles": (profiles,),
-    "rst_dsp_fmt": (rst_dsp, fmt_dsp),
+    "rst_dsp_fmt_status": (rst_dsp, fmt_dsp, status_dsp),
     "rst_ring_fmt": (rst_ring, fmt_ring),
     "rst_both": (rst_both,),
     "rst_xfer": (rst_xfer,),
@@ -1489,8 +1563,8 @@
         begin = time.time()
         case = made(name, scenarios, cross_check=not args.quick)
         case.write_files()
-        print(f"{case.name:14s} {case.cycles:6d} cycles  {time.time() - begin:5.1f} s")
-    print(f"{'all':14s} {time.time() - total:13.1f} s")
+        print(f"{case.name:18s} {case.cycles:6d} cycles  {time.time() - begin:5.1f} s")
+    print(f"{'all':18s} {time.time() - total:13.1f} s")
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -151,6 +151,19 @@
     assert cases.close(cases.samples(case, load + 18, 0), source)
 
 
+def test_status_after_cross_reset():
+    # The first clk_ring edge to sample the low from dsp line 300 is edge 30, so node 0's crossing
+    # is reset from edge 33 and a channel's from 34. REQ is still 1 from the power-up transfer an
+    # edge later, and the reads at edges 34 (node 0) and 35 (node 8) show DSPRST alone.
+    case = cases.Case("probe", 1000, seed=1)
+    case.hold_reset(300, 380, ring=False)
+    channel = case.read(8, cases.STATUS, at=24)
+    master = case.read(0, cases.MASTER_STATUS, at=31)
+    case.finish(500).build(cross_check=False)
+    assert cases.pass_edge(channel, 8) == 35 and cases.pass_edge(master, 0) == 34
+    assert case.read_value(channel) == 0x02 and case.read_value(master) == 0x02
+
+
 def test_offset_binary_codes():
     # 0 gives 800, -2047 gives 001, +2047 gives FFF, 5 gives 805
     assert model.pack_pair((0, -2047, 2047, 5)) ^ model.SIGN_BITS == 0x805_FFF_001_800
