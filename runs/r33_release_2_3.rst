r33: release 2.3, STATUS.XFER masked by the started flag, in metal
==================================================================

Release 2.2 answered a STATUS read at a channel node whose data byte passes
at clk_ring edge e + 5 after a clk_dsp reset alone (node 0 at e + 4) with
0x06, DSPRST and XFER, when the node's settings REQ was 1 before the reset,
and 0x02 one edge later. The interface specification requires 0x02 at both
edges. ``iqe_xfer`` formed XFER as ``in_flight | pending``, with
``in_flight`` REQ against the synchronized ACK. The first edge of a
crossing's reset clears the ACK synchronizer and ``started`` but leaves REQ
for one more edge, by design, so ``in_flight`` read 1 for that edge. Release
2.3 masks it with ``started`` (``eco/r23/rtl.patch``) and makes the change in
metal from release 2.1's spares on release 2.2's finished layouts. The
layouts here are those of commit 8d89ad5, built in the working build.

The case
--------

The bench run ``rst_dsp_fmt_status`` plays release 2.2's ``rst_dsp_fmt``
whole, then six rounds of a clk_dsp reset alone with REQ at 1 on every node:
a STATUS read at node 8 at e + 5 and node 0 at e + 4, the same reads one edge
later, and the other seven channel nodes at e + 5. The generator computes e
and each node's edge from the reset chain, checks them against the model's
own REQ and in-flight state, and writes every targeted read into
``info.txt`` (``status_read=NODE E PASS_EDGE RING_CYCLE``). Its first 2,740
clk_dsp lines and 274 ring lines are release 2.2's ``rst_dsp_fmt`` byte for
byte, so the run still checks all that that run did. The bench keeps twelve
runs.

On release 2.2's RTL the run fails at the nine targeted reads and passes at
the two reads one edge later::

   ERROR ring cycle 308: expected 1 02, observed 1 06    (node 8, edge 307 = e + 5)
   ERROR ring cycle 315: expected 1 02, observed 1 06    (node 0, edge 306 = e + 4)
   ERROR ring cycle 365, 369, 393, 397, 420, 424, 444: expected 1 02, observed 1 06
   rst_dsp_fmt_status: 9 errors
   BENCH FAIL

With ``eco/r23/rtl.patch`` it passes, as do the other eleven runs, on the
simulator and on Verilator from three random start states. The model needed
no change: it already clears its crossing's in-flight flag at the first
cross-reset edge. A hand-worked model test (``test_status_after_cross_reset``)
was added with the case.

Choice of cells
---------------

Synthesis folded ``busy`` into each node's STATUS read term: an AO21 in the
partition (``_18979_``) and an AO221 at the master (``_16199_``) take the
inverted ``in_flight`` beside the inverted ``pending``. That input moves onto
NAND(``in_flight``, ``started``). The partition has both nets; the master
has only the inverted ``in_flight`` and the two senses of ``started``. The
stage was first run with the obvious cells, and the spare check's reach per
kind (``scripts/check_spares.py``, with release 2.2's held figures) judged
them:

=================================================  ==========================================================
Cells tried                                        Reach that grew past release 2.2's held figure
=================================================  ==========================================================
Partition: ``spare_c14_nand2``                     nand2 17.9 um (13): the profile store's registers
Partition: ``spare_c14_oai21``, A2 on tie-low      none
Tops: NOR2 and INV of c19 (B: c14)                 nor2 and inv 50.1 um (42), 49.8 um in B
Tops: XOR2 of c18 with NAND2 of c17 (B: c13, c12)  nand2 41.7 um (32), xor2 31.5 um (21)
Tops: XOR2 and NAND2 of c17 (B: c12)               nand2 41.7 um (32), xor2 27.9 um (21)
Tops: XOR2 and OAI21 of c17 (B: c12)               oai21 41.7 um (32), xor2 27.9 um (21); B: oai21 41.2 um (31)
=================================================  ==========================================================

The last three rows were trial stages in a scratch folder. The plan takes the
OAI21 in the partition, which leaves every reach as it was, and the XOR2 with
the OAI21 at the tops, which keeps the NAND2s and holds no kind above 42 um,
the largest held figure already. ``check_spares.py --plan`` on release 2.2's
layouts with release 2.3's list gives the same figures, which the spare
check now holds (oai21 42 um at both tops, xor2 28 um in revision A; revision
B already held its xor2 to 28 um and measures 27.7 um).

The first stage with the partition's OAI21 stopped::

   FLOW ERROR: the change reached layers outside the plan's: M4 V3

The cluster's tie-low net, drawn anew whole on M2 and M3, lost a stub of
M4 wire from release 2.2. The plan now lets the partition's change reach
M4 and V3, and the [frozen] table holds V4 and M5.

Paths off the change
--------------------

Every path's worst slack, by start and end point, was compared between
release 2.2's sign-off timing (``--only timing`` on the rebuilt release 2.2
layouts) and release 2.3's sign-off: setup at SS and hold at FF, in both
modes. A path counts as through the edit when it passes a net of the edit.

==========================================  ===============  ===============  ===============
Paths, func and shift                       Partition        Top A            Top B
==========================================  ===============  ===============  ===============
Setup pairs timed, func / shift             5,099 / 7,545    9,173 / 13,302   9,173 / 13,302
Setup moved by more than 2 ps               1                4                4
Of those, through a net of the edit         1                4                4
Largest setup move of any other path        below 1 ps       1.70 ps          1.54 ps
Hold moved by more than 1 ps (ps)           0                2 (+12, +13)     3 (+11 to +14)
Worst setup, 2.2 / 2.3                      +49.0 / +49.0    +52.6 / +52.6    +49.3 / +49.3
==========================================  ===============  ===============  ===============

The setup paths through the edit are the UP and REQ synchronizers' first
stages, whose input nets ``started`` and REQ's QN gain the new cells (-20.6
ps in the partition; -31.2 and -31.0 ps in A, -32.2 and -34.8 ps in B, with
more than 790 ps of slack under the crossing's 1 ns bound), and at the tops
the scan inputs of clk_ring registers whose scan data comes from REQ's or
the ACK synchronizer's QN, which now also run to c17 or c12 (-29.9 to -38.4
ps, with more than 9.8 ns of slack). The hold paths that moved are those
scan inputs, which gained slack. The same figures hold in both modes.

The first layouts used twice the minimum spacing on M2 to M4 at both tops.
Revision A then moved ``u_in_pipe_4.stage2_data[12]`` by 3.3 ps (to +746.6
ps) and ``spare_c18_reg``'s SI by 2.0 ps: the long runs of REQ's QN, ACK's
QN, ``started`` and the new output lie on M4 beside the input pipeline net
``_07266_``, one free track away, for up to 11.3 um. With four times the
spacing on M4 (two free tracks) revision A moves no other endpoint by more
than 1.7 ps. The same rule in revision B moved two REVISION decode paths by
2.0 and 2.3 ps, where twice the spacing moved none by more than 1.5 ps, so
revision B keeps twice the spacing.

The stage
---------

==========================================  ================  ================  ================
Figure                                      Partition         Top, revision A   Top, revision B
==========================================  ================  ================  ================
Spares used, plan / layout                  1 / 1             2 / 2             2 / 2
Clusters touched                            c14               c17               c12
Pins moved                                  4                 7                 7
Nets of the edit (new, tie nets)            5 (1, 1)          7 (2, 1)          7 (2, 1)
Other nets rerouted                         0                 0                 0
Clock nets rerouted outside the edit        0 of 220          0 of 456          0 of 456
Layers changed, plan / layout               M1-M4, V1-V3      M1-M4, V1-V3      M1-M4, V1-V3
Cells added, removed, resized or moved      0                 0                 0
Routing markers, start / after              0 / 0             784 / 784         784 / 784
Worst setup at SS, before / after (flow)    +44.12 / +44.12   +42.14 / +42.14   +37.12 / +37.12
Worst hold at FF, before / after (flow)     +10.91 / +10.91   +8.38 / +8.38     +8.94 / +8.94
Largest distance, spare to what it joins    6.5 um            28.6 um           28.5 um
==========================================  ================  ================  ================

The new paths run from the transfer's registers to the node's read-data
register in clk_ring: setup above 9.5 ns at SS, hold +86.0 ps (partition),
+101.8 ps (A) and +113.0 ps (B) at FF in the stage's own extraction. Each
stage takes 16 to 40 s on four threads.

Release 2.2's stage script now takes a later plan through ``ECO_PLAN`` and
names its new nets and spacing rule after the plan's prefix. Run again with
it, release 2.2's partition and both tops came out byte for byte as with the
script before the change (finish DEF, database and used list, compared
against the same stage run from commit 750a9e8's script).

Sign-offs
---------

Three whole sign-off runs, recorded with ``--record`` at commit 8d89ad5's
configurations::

   SIGNOFF PASS iqe_channel_r23: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS iqe_top_r23: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS iqe_top_revb_r23: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                     Partition 2.2    Partition 2.3    Top A 2.2        Top A 2.3        Top B 2.2        Top B 2.3
=========================  ===============  ===============  ===============  ===============  ===============  ===============
Setup, func SS (ps)        +49.0            +49.0            +52.6            +52.6            +49.3            +49.3
Hold, func FF (ps)         +10.7            +10.7            +8.0             +8.0             +9.0             +9.0
Setup, shift SS (ps)       +839.2           +839.2           +740.9           +740.9           +728.1           +728.1
Static IR drop             0.472%           0.472%           1.128%           1.128%           1.128%           1.128%
Port skew (ps)             7.3              7.3              21.2             21.2             21.7             21.6
Power (mW)                 23.73            23.73            206.12           206.12           206.04           206.04
Wire length (um)           93,086           93,103           346,038          346,159          340,530          340,650
Nets rerouted (sign-off)   38               5                28               7                28               7
cells_added (goal)         0 (0)            0 (0)            0 (0)            0 (0)            0 (0)            0 (0)
=========================  ===============  ===============  ===============  ===============  ===============  ===============

Release 2.2's columns are r29's.
``frozen`` passes at every level against release 2.2's finished DEF with
ports, pins, pin order, outline, base layers and clock tree kept, V4 and M5
held in the partition and V4 to M7 at the tops, and no exception listed.
``equiv`` and ``rtl`` pass against the resynthesized sources with
``eco/r23/rtl.patch``. ``faults`` passes at the partition: with release
2.2's ``busy`` put back into the patched transfer
(``tests/faults/release_2_2_xfer.patch``) the bench fails. ``gatesim``
passes the twelve runs on the synthesized and final netlists at every
level. The partition's LEF and both tops' LEF are byte-identical to
release 2.2's (the abstract rules compare them), and the tops read release
2.3's partition files, byte-identical in all three runs. The Liberty views
move by 0.2 ps at most in the partition and 1.14 ps (A) and 1.05 ps (B) at
the tops, on ``ring_in_data`` arcs.

Own checks
----------

``make checks-2.3`` passes (exit 0) on the three runs above:

- scan shift through every chain at full length (4 chains of the partition,
  36 of each top), with the used spare registers named as functional
  registers without scan;
- the four-state reset check on the RTL and both tops' routed netlists;
- flat timing in both modes at SS and FF with the 17 used spare registers
  timed: setup +48.9 ps, hold +8.0 ps (B: +9.0 ps), shift setup +740.8 ps
  (B: +728.1 ps), clock balance 8.0 ps (B: 8.9 ps, at ``u_channel_4``'s
  clk_ring at FF; release 2.2: 9.0 ps);
- the floorplan checks of both levels and revisions;
- the spare check with the lists of used spares and the plan's figures;
- the pin diff (505 pins on kept edges unmoved) and the partition files'
  identity across the three reports.

The spare check was seen to fail on this release's layouts with release
2.2's held figures, as it must::

   oai21: register u_in_pipe_3.stage2_data[17]$_DFF_P_ is 41.7 um from the farthest cell of the nearest cluster with an unused oai21 (c19), more than 32 um
   xor2: register u_out_pipe_6.stage1_data[19]$_DFF_P_ is 27.9 um from the farthest cell of the nearest cluster with an unused xor2 (c18), more than 21 um

``make handoff-2.3`` writes both folders (34 files each) from these runs and
reads them back against their manifests; both tops' abstracts have LEF equal
to release 2.2's, and the spare tables mark 17 used spares in the partition
and 13 at each top.

Not run or open
---------------

- The three sign-offs were recorded in the working build; r34 runs them
  again from a clean clone.
- The bench reads STATUS at one phase of the reset against clk_ring
  (dsp line 10e) and with REQ at 1 only; the profile crossing's BUSY, a
  separate flag, is not read at that edge.
- A failing compare names the ring cycle, not the node; ``info.txt`` maps
  one to the other.
- REVISION still reads 0x22, so software cannot tell release 2.3 from 2.2
  by a register.
