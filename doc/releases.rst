Release history
===============

Menai-IQE is released from main. Each release is the layout of one commit,
signed off by a ``make signoff`` in a clean clone of the commit named
below (``make signoff-2.3`` for release 2.3, r34), and stays buildable after later releases (``make signoff-1.0`` to
``make signoff-2.3``, ``make handoff-1.0`` to ``make handoff-2.3``). Each
release's targets, results and notes are kept here as they stood when it
was signed off, every figure with the run that measured it. The records are
in runs/, and README.rst carries the newest release's figures.

=======  ==============  ===================  ============================================
Release  Layouts         Signed off           Change
=======  ==============  ===================  ============================================
1.0      77327c6         77327c6 (r13)        First release
1.1      b7ca35d         97f6dd7 (r15)        The rotator clamps to -2047 .. +2047, an ECO of 1.0's partition
2.0      da34ebc         da34ebc (r22)        1.1's design laid out again on a smaller partition and L
2.1      cdbd396         cdbd396 (r25)        Spare-cell clusters and revision A's hold trim, an ECO of 2.0's layouts
2.2      896c697         896c697 (r30)        FMT and REVISION in metal through 2.1's spares
2.3      8d89ad5         8d89ad5 (r34)        STATUS.XFER mended in metal through 2.1's spares (README.rst)
=======  ==============  ===================  ============================================

Release 3.0, the 1.25 GHz grade, is planned and not yet laid out. Its
bench, cases, trial and plan are in the specification (Release 3.0) and in
r31 and r32.

Release 1.0
-----------

Release 1.0's layouts are those of commit 77327c6, since later commits
change only documents and records. A ``make signoff`` from a clean clone of
77327c6 rebuilt every level to GDS and gave ``SIGNOFF PASS`` for the
partition and for the top in both outline revisions, and the project's own
checks passed on those layouts: flat timing across both levels, scan shift
through every chain at its full length, four-state reset, the floorplan and
scan targets, and the pin diff of the two revisions (r13). ``make handoff``
on that build wrote both hand-off folders (doc/handoff.rst,
doc/integration.rst). The RTL is frozen at commit 9901c70. Revision B
widens the notch by 20 um; it reuses the partition's files as they are and
moves no pin on a kept edge.

Closed since the first sign-off (r09 to r12): ``scan_en`` is timed at
sign-off in mode ``shift``, with its budget split between the levels; the
clk_dsp scan chains are balanced at 816 flops, and the top's shift check
runs through the partitions' routed netlists; revision B's tree is built
with revision A's settings, its longer latency found at its cause; the DAC
pins reach the notch's edges in the layout and the abstract; and the
hand-off constraints and parasitics stand on their own.

Open at release 1.0, none of which fails a check:

- The static IR drop of the whole block is 1.63% of the 2.5% per rail (the
  top's 1.16% against its share of 1.25%, plus the partition's 0.47%).
- DRC ran only on the windows that the sign-off command draws.
- Mutant survivors are argued unobservable in r03 (one at the top's
  ``reading`` by reasoning alone, since its proof did not close), three of
  the partition's control mutants among them.
- Revision A's setup slack fell from +49.8 to +22.8 ps at the top, on the
  phase-noise generator's shaping loop, once the scan slices and the hold
  repair for them came in (r10).
- The partitions' registers are clocked 12 to 20 ps ahead of the top's, so
  flat timing counts the port budgets from an earlier mean than the top's
  own sign-off does (r11). The top's flow allows for it at the inputs.
- In revision B the north DAC regions, in the 8 um spine over the notch,
  may set the tree's latency after the next change; that was not tried
  (r11).

Each figure is from release 1.0 (r13, commit 77327c6) unless a run is
named. Figures from the memories rest on their typical-only models with a
10% derate, and are estimates in that part.

=====================================  ===============================  ==========================================  ===============
Target                                 Specification                    Measured, revision A                        Run
=====================================  ===============================  ==========================================  ===============
clk_dsp setup at SS, 0.63 V, 100 C     1.0 GHz, 5% OCV, 30 ps           +47.7 ps partition, +22.8 ps top,           r13
                                                                        +22.4 ps flat across both levels
Hold at FF, 8 ps uncertainty           no negative slack                +11.8 ps partition, +8.7 ps top, +8.6 flat  r13
Scan shift, 10 ns                      no negative slack                setup +699.5 ps, hold +8.6 ps (flat)        r13
``scan_en`` in shift                   4 ns at the pin                  setup +4.08 ns, hold +60 ps                 r09, r13
Longest scan chain                     balanced chains                  816 flops (balanced 815.6)                  r10
Port budgets, skew at port registers   the locked limits                pass; port skew 6.8 ps and 20.1 ps          r13
Throughput                             16 GS/s                          16.000 GS/s (bench ``workload``)            r13
Latency, input to output port          21 cycles at most                18 cycles, equal on all eight channels      r13
Outline                                L, about 2:1, notch about 1/5    2.09:1, notch 18.4% of the box              r05, r13
Die area, at RTL freeze                7,750 and 104,600 um2 at most    7,742.7 and 104,526.8 um2                   r13
Partition utilization at floorplan     54%                              53.8%                                       r02
Channels between partitions            12 um at most                    9.9 to 10.0 um                              r02
Layers                                 partition M1-M5, top M1-M7       pass (no net above M5 or M7)                r13
SLVT share of cells                    28% at most                      0% at both levels                           r13
Static IR drop, per level              1.25% of 2.5%                    0.47% partition, 1.16% top                  r13
DRC, LVS                               no error beyond a stock block's  0 at both levels                            r13
Coverage, mutants                      90%; 85% and 70%                 100%; 30 of 30 and 17 of 20 partition,      r03, r13
                                                                        29 of 30 and 18 of 20 top
Partition size (estimate)              about 27,000 cells               15,908 synthesized, 18,609 placed           r01, r13
Top size (estimate)                    about 14,000 cells               12,172 synthesized, 23,156 placed           r01, r13
=====================================  ===============================  ==========================================  ===============

Revision B, against the same targets (r11, r13): setup +67.9 ps at SS
(+47.6 ps flat across both levels), hold +9.7 ps at FF (+9.7 ps flat),
notch 20.6% of the box, IR drop 1.16%, port skew 23.5 ps against 30 ps,
DRC 0, SLVT 0%, ``scan_en`` setup +4.58 ns, and 505 pins on kept edges
unmoved.

The cell counts fall short of the estimates; the planned size was corrected
to the synthesized one, as r01 explains, so the whole design holds 139,384
cells rather than about 230,000.

Its own targets are ``make channel-gds`` (the partition, synthesis to GDS,
with its abstract), ``make top-gds`` and ``make top-revb-gds`` (the top in
each revision), ``make channel-taps3`` (synthesis of the partition at TAPS
= 3, for the count), ``make channel-equivalence`` (the placed partition
netlist against the RTL) and ``make pictures`` (layout pictures of each
level).

Release 1.1
-----------

Release 1.1's layouts are those of commit b7ca35d, since later commits
change only documents, records and a report of the ECO stage, and the ECO
stage rebuilt after that change gives the same database. It makes one
change to release 1.0: every channel's rotator clamps its results to -2047
.. +2047 instead of -2048 .. +2047, so that the chip's DAC lane can negate
Q in 12 bits (doc/interface.rst, Rotator; design review E1). The change is
an ECO. Release 1.0's RTL, scripts and databases stay as they are, eco/
holds the change as patches that make applies to a copy of the sources, and
eco/layout.tcl adds 16 cells, four beside each group of result registers,
to the partition's routed release 1.0 database and routes only the nets
that it touched. The tops keep their release 1.0 layouts and take the
changed partition's GDS and views; the partition's LEF and pins did not
move (r14).

A ``make signoff`` in a clean clone of commit b7ca35d rebuilt every level
of both releases to GDS in 74 min 38 s on four threads, byte for byte the
layouts recorded in runs/ (r14). Release 1.0's three sign-offs gave
``SIGNOFF PASS`` again on its rebuilt layouts. In release 1.1 the
partition gave ``SIGNOFF PASS`` (31 passed, its ``[frozen]`` table, goals
and planted fault among them). Both tops gave ``SIGNOFF OPEN``: 30 checks
passed and the ``[frozen]`` table stands open on a 'tool:' row, since the
sign-off command refuses to judge a layout that is byte for byte its
start, and release 1.1 leaves each top exactly so. The tops of release 1.1
are therefore not signed off by the command, and ``make signoff`` ends in
``FAIL`` for those two items alone. Every own check passed on both releases
and both revisions: flat timing, scan shift through every chain, the
four-state reset check, the floorplan checks, the pin diff and the
partition-file identity, and the check that stands in for the tops'
``[frozen]`` tables. ``make handoff`` on that build wrote the four
folders, 1.0 and 1.1 for each revision, and read each back against its
manifest (19 min 36 s; doc/handoff.rst, doc/integration.rst).

Commit 97f6dd7 takes the ``[frozen]`` tables out of both tops' release 1.1
configurations, since each top signs off release 1.0's own DEF over the
changed partition's views and there is nothing to compare. A clean clone
of 97f6dd7 then gave ``SIGNOFF PASS`` for all six configurations of both
releases, with every own check passing and every layout byte for byte as in
r14's clean clone, and ``make handoff`` wrote and read back the four folders
(r15). The tops' figures are those that r14 recorded.

Release 1.0's open items stand for release 1.1, which leaves the same
mutant survivors. Open from release 1.x, none of which fails a check: DRC
ran only on the windows that the sign-off command draws; the mutant
survivors are argued in r03 (one, ``reading``, by reasoning alone);
revision A's setup slack at the top of release 1.x is +22.8 ps (r10);
release 1.x's partitions are clocked 12 to 36 ps ahead of the top's own
registers (r11, r17), which its flow allows for at the inputs.

Each figure is from release 1.1 (r14, the clean-clone run of commit
b7ca35d) unless a run is named. Figures from the memories rest on their
typical-only models with a 10% derate, and are estimates in that part.

=====================================  ===============================  ==========================================  ===============
Target                                 Specification                    Measured, revision A                        Run
=====================================  ===============================  ==========================================  ===============
clk_dsp setup at SS, 0.63 V, 100 C     1.0 GHz, 5% OCV, 30 ps           +48.2 ps partition, +22.8 ps top,           r14
                                                                        +22.4 ps flat across both levels
Hold at FF, 8 ps uncertainty           no negative slack                +11.8 ps partition, +8.7 ps top, +8.6 flat  r14
Scan shift, 10 ns                      no negative slack                setup +699.5 ps, hold +8.6 ps (flat)        r14
``scan_en`` in shift                   4 ns at the pin                  setup +4.11 ns (flat), hold +60 ps          r09, r14
Rotator output range                   -2047 to +2047 (release 1.1)     bench ``floor`` and the -2048 check pass    r14
ECO size, release 1.1                  at most 40 cells added           16 added, 0 moved or removed, 65 nets       r14
Longest scan chain                     balanced chains                  816 flops (balanced 815.6)                  r10
Port budgets, skew at port registers   the locked limits                pass; port skew 6.8 ps and 20.1 ps          r14
Throughput                             16 GS/s                          16.000 GS/s (bench ``workload``)            r14
Latency, input to output port          21 cycles at most                18 cycles, equal on all eight channels      r14
Outline                                L, about 2:1, notch about 1/5    2.09:1, notch 18.4% of the box              r05, r13
Die area, at RTL freeze                7,750 and 104,600 um2 at most    7,742.7 and 104,526.8 um2                   r14
Partition utilization at floorplan     54%                              53.8%                                       r02
Channels between partitions            12 um at most                    9.9 to 10.0 um                              r02
Layers                                 partition M1-M5, top M1-M7       pass (no net above M5 or M7)                r14
SLVT share of cells                    28% at most                      0% at both levels                           r14
Static IR drop, per level              1.25% of 2.5%                    0.47% partition, 1.16% top                  r14
DRC, LVS                               no error beyond a stock block's  0 at both levels                            r14
Coverage, mutants                      90%; 85% and 70%                 100%; 30 of 30 and 17 of 20 partition,      r03, r14
                                                                        29 of 30 and 18 of 20 top
Partition size (estimate)              about 27,000 cells               15,928 synthesized, 18,625 placed           r01, r14
Top size (estimate)                    about 14,000 cells               12,172 synthesized, 23,156 placed           r01, r13
=====================================  ===============================  ==========================================  ===============

Revision B, against the same targets (r11, r14): setup +67.9 ps at SS
(+48.1 ps flat across both levels), hold +9.7 ps at FF (+9.7 ps flat),
notch 20.6% of the box, IR drop 1.16%, port skew 23.5 ps against 30 ps,
DRC 0, SLVT 0%, ``scan_en`` setup +4.61 ns (flat), and 505 pins on kept
edges unmoved.

The top's layout is release 1.0's, so its synthesized count is that of the
netlist it was laid out from; the top's reference resynthesized from
release 1.1's sources holds 12,188 cells. The cell counts fall short of the
estimates; the planned size was corrected to the synthesized one, as r01
explains, so the whole design holds 139,560 cells rather than about
230,000.

Its own targets are ``make eco-source`` (release 1.1's sources, the patches
of eco/ applied to a copy in ``build/eco/src``), ``make eco-gds`` (the ECO
on release 1.0's routed database, to GDS) and ``make eco-picture`` (the
partition's rows that the ECO changed).

Release 2.0
-----------

Release 2.0 lays out release 1.1's design again on a partition of 85% of
the area and a smaller L, with the top's clock tree built to the
partitions' own insertion delay (r16 to r22).

Figures from the sign-off runs of r19 (revision A, commit ae024cd's layout,
unchanged since) and r21 (revision B, commit 364ddfe's), which the clean
clone of r22 repeated; revision A, with revision B where it differs.
Figures from the memories rest on their typical-only models with a 10%
derate, and are estimates in that part.

====================================  =========================================================  ================================================================================  ========
Target                                Specification, release 2.0 goal                            Measured                                                                          Run
====================================  =========================================================  ================================================================================  ========
clk_dsp setup at SS, 0.63 V, 100 C    1.0 GHz, 5% OCV, 30 ps                                     +49.9 ps partition, +37.4 ps top (B: +49.3), +36.4 ps flat (B: +49.2)             r16, r19
Hold at FF, 8 ps uncertainty          no negative slack                                          +10.7 ps partition, +8.0 ps top (B: +8.8), +8.0 ps flat (B: +8.8)                 r16, r19
Input hold margin of 1.x's flow       taken out once flat hold passes                            taken out; flat hold at FF as above                                               r19
Clock balance, flat                   10 ps at SS and FF, both clocks, both modes and revisions  A: 8.0 ps; B: 8.9 ps (clk_dsp 5.8 ps)                                             r19, r21
Partition die area                    6,580 um2 at most                                          6,573.5 um2 (73.33 x 89.64 um)                                                    r16
Top's bounding box                    92,000 um2 at most                                         90,731 um2 (421.6 x 215.2 um)                                                     r18
Outline                               L, about 2:1, notch about 1/5                              1.96:1, notch 17.9% (20.3% in B)                                                  r18
Partition utilization at floorplan    64% (release 2.0's figure)                                 63.7%                                                                             r16
Channels between partitions           12 um at most                                              9.6 to 10.0 um                                                                    r18
Revision B                            notch 20 um wider, same partition files, kept pins         505 pins on kept edges unmoved; partition files byte-identical in all three runs  r19
Scan shift, 10 ns                     no negative slack                                          setup +741.7 ps, hold +8.0 ps, flat (B: +728.1, +8.8)                             r19
Port budgets, skew at port registers  the locked limits                                          pass; port skew 21.2 ps (B: 21.7)                                                 r19
Throughput, latency                   16 GS/s; 21 cycles at most                                 16.000 GS/s; 18 cycles                                                            r19
Layers                                partition M1-M5, top M1-M7                                 pass                                                                              r19
SLVT share of cells                   28% at most                                                0% at both levels                                                                 r19
Static IR drop, per level             1.25% of 2.5%                                              0.47% partition; 1.13% top (VSS), 0.97% (VDD)                                     r16, r19
DRC, LVS                              no error beyond a stock block's                            0 at both levels                                                                  r19
====================================  =========================================================  ================================================================================  ========

Release 2.0 is signed off: its three sign-off runs end in ``SIGNOFF PASS``
and every own check passes in both revisions (r22), and ``make handoff``
writes both of its folders. Open in release 2.0, none of which fails a check:

- The balance in the flow reads the partitions about 2 ps later against the
  top's own registers than flat timing on the sign-off's parasitics does,
  since the two extractions differ slightly (r21). The balance still aims
  at zero, and the flat figures above are the sign-off's.
- Revision A's setup slack at the top of release 2.0 is +37.4 ps, from hold
  padding at the sequencer inputs that its tree and route stages put in
  beyond the need (r23). Release 2.1 takes part of it out (+52.6 ps); most
  of that padding stays, and release 2.0's stage scripts are unchanged.

Its own targets are ``make r2-gds`` (the partition and both tops to GDS, in
``build/r2``), ``make r2-maps`` (congestion and density maps of the
partition) and ``make r2-pictures`` (pictures of the finished layouts).

Release 2.1
-----------

Release 2.1 adds spare-cell clusters to release 2.0's routed layouts at
both levels, and takes out the hold padding at revision A's sequencer
inputs that sign-off does not need (r23, r24).

Release 2.1 is signed off: its three sign-offs end in ``SIGNOFF PASS`` and
every own check passes in both revisions, from a clean clone too (r25), and
``make handoff`` writes both of its folders with the spare lists.

Release 2.1 keeps every figure of release 2.0 except these (r24), with
spare cells on both levels (1.4% of the partition's cells, 2.0% and 1.9% of
the tops'):

====================================  ==========================  ==========================================================================  ========
Target                                Specification               Measured, release 2.1                                                        Run
====================================  ==========================  ==========================================================================  ========
clk_dsp setup at SS                   as in 2.0; 2.1: A +45 ps    +49.0 ps partition, +52.6 ps top (B: +49.3), +49.0 ps flat (B: +49.0)        r24
Spares, register to cluster           14 um, 28 um (the plan)     12.3 um partition; 20.2 um top (B: 27.4)                                     r24
====================================  ==========================  ==========================================================================  ========

Open in release 2.1, none of which fails a check:

- Release 2.1's spare check cannot yet tell a spare that a later fix has
  used, and revision B's worst register-to-cluster distance is 0.6 um inside
  its held 28 um (r24).

Release 2.2
-----------

Release 2.2 adds CTRL.FMT (offset binary output samples) and the REVISION
register, made in metal through release 2.1's spare cells (r26, r27, r29).
It is signed off: its three sign-offs and every own check pass from a clean
clone of its release commit 896c697 with the fourteen sign-offs of the
releases before it (r30), and no path off the change moves by more than
2 ps against release 2.1, since the nets of the change are routed with
extra spacing (r29). STATUS.XFER reads 1 in the first clk_ring cycle of a
crossing's reset when REQ was 1, which release 2.3 mends.

Each figure is release 2.2's and names the run that measured it (r29 for
the sign-offs and own checks of release 2.2). Revision A, with revision B
where it differs. Figures from the memories rest on their typical-only
models with a 10% derate, and are estimates in that part.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, goal
     - Measured
     - Run
   * - FMT and REVISION
     - offset binary on valid words; REVISION reads 0x22
     - all twelve bench runs pass on RTL and both levels' netlists; the new case fails on release 2.1
     - r27, r29
   * - Metal-only change
     - no cell added, removed, resized or moved; M7 and V6 kept at the tops
     - cells_added 0 at every level; [frozen] passes; partition M1-M5, tops M1-M6 changed
     - r26, r29
   * - clk_dsp setup at SS, 0.63 V, 100 C
     - 1.0 GHz, 5% OCV, 30 ps; 2.2: +45 ps, within 2 ps of 2.1 off the change
     - +49.0 ps partition, +52.6 ps top (B: +49.3), +48.9 ps flat (B: +48.9); no endpoint off the change moved by more than 2 ps
     - r29
   * - Hold at FF, 8 ps uncertainty
     - no negative slack
     - +10.7 ps partition, +8.0 ps top (B: +9.0), +8.0 ps flat (B: +9.0)
     - r29
   * - Clock balance, flat
     - 10 ps at SS and FF, both clocks, both modes and revisions
     - A: 8.0 ps; B: 9.0 ps
     - r29
   * - Spares left, register to cluster
     - each kind's figure from the plan (13 to 42 um)
     - pass at every level; 16 of 260 spares used in the partition, 11 of 470 (B: 440) at the tops
     - r29
   * - Partition die area
     - 6,580 um2 at most
     - 6,573.5 um2 (73.33 x 89.64 um)
     - r16
   * - Top's bounding box
     - 92,000 um2 at most
     - 90,731 um2 (421.6 x 215.2 um)
     - r18
   * - Outline
     - L, about 2:1, notch about 1/5
     - 1.96:1, notch 17.9% (20.3% in B)
     - r18
   * - Partition utilization at floorplan
     - 64% (release 2.0's figure)
     - 63.7%
     - r16
   * - Channels between partitions
     - 12 um at most
     - 9.6 to 10.0 um
     - r18
   * - Revision B
     - notch 20 um wider, same partition files, kept pins
     - 505 pins on kept edges unmoved; partition files byte-identical in all three runs
     - r29
   * - Scan shift, 10 ns
     - every chain at full length; no negative slack
     - 4 and 36 chains shifted; setup +740.8 ps, hold +8.0 ps, flat (B: +728.1, +9.0)
     - r29
   * - Port budgets, skew at port registers
     - the locked limits
     - pass; port skew 21.2 ps (B: 21.7)
     - r29
   * - Throughput, latency
     - 16 GS/s; 21 cycles at most
     - 16.000 GS/s; 18 cycles, with FMT on half the channels
     - r29
   * - Layers
     - partition M1-M5, top M1-M7
     - pass
     - r29
   * - SLVT share of cells
     - 28% at most
     - 0% at both levels
     - r29
   * - Static IR drop, per level
     - 1.25% of 2.5%
     - 0.47% partition; 1.13% top
     - r29
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 at both levels
     - r29

Open in release 2.2, none of which fails a check:

- The partition's change reaches all five of its metals, since several of
  its edited nets and both joined clock nets run on M4 and M5; the tops keep
  M7 and V6 (r26, r29).
- Revision B's flat clock balance moved from 8.4 ps (r27) to 9.0 ps
  (release 2.1: 8.9 ps) at ``u_channel_4``'s clk_ring at FF, within its
  10 ps limit; why it moved was not looked into (r29).

Its own targets are ``make r22-gds`` (the partition and both tops to GDS,
in ``build/r22``) and ``make r22-pictures`` (pictures of the layouts with the
used spares and new wires marked).
