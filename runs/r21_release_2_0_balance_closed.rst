r21: release 2.0, revision B's clock balance closed
===================================================

r19 and r20 left one own check of release 2.0 open: in revision B the
clk_dsp registers of u_channel_3 came 10.2 ps before the top's own at SS
(5.0 ps at FF), against 10 ps. Every other partition and clock of both
revisions was within 8.9 ps.

Cause
-----

u_channel_3's clk_dsp pin has no balance buffer. It hangs alone on the
leaf ``clkbuf_leaf_6_clk_dsp``, a BUFx8 5.9 um from the pin. The routed
pass of the ECO (r19) may give such a tree buffer another cell, but only
one of the feeder cells (BUFx6f, BUFx8, BUFx12f, BUFx16f), and BUFx8 was
already the slowest of them. Its tries on r19's routed database::

   balance: try u_channel_3 clk_dsp {clkbuf_leaf_6_clk_dsp to BUFx6f_ASAP7_75t_L}: -11.5/-3.9 ps
   balance: try u_channel_3 clk_dsp {clkbuf_leaf_6_clk_dsp to BUFx12f_ASAP7_75t_L}: -11.9/-3.7 ps
   balance: try u_channel_3 clk_dsp {clkbuf_leaf_6_clk_dsp to BUFx16f_ASAP7_75t_L}: -8.8/-1.7 ps

The balance buffers' own cells (BUFx3 to BUFx12f) were not offered there,
although the leaf does a balance buffer's work: it drives the pin alone, a
few um away. A buffer added at the pin came 15 to 22 ps late.

The balance also reads the partitions some 2 ps later against the top than
flat timing does (r19: -7.9 ps where flat reads -10.2 ps). Reading the
sign-off's parasitics into the flow's timer on the same database gives the
flat figures exactly: the top's own clk_dsp registers move from 408.7 to
411.2 ps mean at SS and u_channel_3's pin by 0.9 ps. The two extractions use
the same rules file but differ by net (total capacitance about 13% lower and
resistance about 2% higher in the sign-off's, on the clock nets). The cut
resistances, which the sign-off sets before it extracts, were checked and
are already the same in the flow's database. This offset is not corrected;
the balance keeps its aim of 0 ps.

Tries
-----

Each try rebuilt both tops from the clock tree, with the partition's files
unchanged, and was judged by flat timing on the sign-off's parasitics
(func, SS and FF).

=====  ====================================================  ==========================================
Try    Change                                                Flat result (worst offset)
=====  ====================================================  ==========================================
16     A tree buffer whose only load is a partition's pin    B: PASS, clk_dsp 2.9 ps, clk_ring 9.1 ps.
       may take the balance buffers' cells too, in every     A: FAIL, clk_ring -16.3 ps SS
       pass                                                  (u_channel_3), +15.7 ps FF (u_channel_4)
17     As 16, only where the buffer stands within 10 um of   B: as 16. A: FAIL, clk_ring +15.3 ps SS,
       the pin                                               +17.0 ps FF (u_channel_4)
18     As 17, in the routed pass only                        A: PASS, 8.0 ps, layout unchanged.
                                                             B: PASS, 8.9 ps
=====  ====================================================  ==========================================

In try 16 the first ECO pass of revision A gave u_channel_0's clk_ring
feeder, 56 um from its pin, a BUFx3, which brought the pin 55 ps of slew
(33 ps with r19's BUFx8); the partition's insertion figures hold for about
12 ps. In try 17 the new cells changed the choices of the tree stage
(BUFx3 on four clk_dsp leaves at the aim of -9 ps), and with them those of
the first ECO pass. That pass put in and took out buffers on clk_ring, and
after routing the second pass read u_channel_3 at +18.1/+17.0 ps and
u_channel_4 at +14.7/+19.7 ps (SS/FF), where the first had left them at
-0.2/+8.3 and -3.7/+9.5 ps. r19 had seen the same effect, up to 9 ps, and
had limited the routed pass to sizes for it. Try 18 leaves the tree stage
and the first ECO pass as they were, so revision A's DEF is byte for byte
r19's, and in revision B only the routed pass changes:

==========================  ======================  ======================
Partition, clk_dsp (B)      r19, routed reading     Try 18, routed reading
==========================  ======================  ======================
u_channel_1                 -3.0 / -0.2 ps          +0.1 / +1.1 ps (leaf BUFx8 to BUFx4)
u_channel_3                 -7.1 / -2.0 ps          -3.9 / -0.4 ps (leaf BUFx8 to BUFx4)
==========================  ======================  ======================

The BUFx4 leaves give the pins 18.6 to 19.0 ps of slew, as a BUFx3 or BUFx4
balance buffer does.

Flat offsets of try 18, func (ps); revision A's are r19's:

=========  ======  ========  =================================================
Revision   Corner  Clock     Offsets of u_channel_0 .. 7
=========  ======  ========  =================================================
B          SS      clk_dsp   +2.3 -0.1 -3.1 -5.8 -0.1 -2.2 -1.3 +4.1
B          SS      clk_ring  -4.0 -3.2 -0.5 -0.0 +1.6 -4.5 +0.9 -2.6
B          FF      clk_dsp   +4.2 -0.4 -3.4 -2.9 +3.7 -3.1 -1.3 +5.8
B          FF      clk_ring  -3.9 -5.9 -1.7 +6.9 +8.9 -1.7 +0.1 -5.2
=========  ======  ========  =================================================

Mode shift reads the same offsets. Flat slack of revision B: setup +49.2 ps
(func, SS), +728.1 ps (shift, SS); hold +8.8 ps at FF in both modes, without
the input margin of release 1.x.

Sign-offs and own checks
------------------------

Revision B's whole run with ``--record`` on try 18's layout::

   SIGNOFF PASS iqe_top_revb_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS +49.3 ps, hold at FF +8.8 ps, port skew 21.7 ps, static drop
0.975% (VDD) and 1.127% (VSS), DRC 0 on the sign-off windows, LVS 0,
206.0 mW, 340,050 um of wire: r19's figures to the last digit shown, but for
0.2 um2 of cell area. Revision A's run of r19 stands, since its layout did
not change.

``make checks-2.0`` on these runs passed every own check of release 2.0:
scan shift through every chain at full length (4 chains of the partition,
36 of each top), the four-state reset check on the RTL, the synthesized
netlists and both tops' routed netlists, flat timing in both modes with the
clock-balance figure in both revisions (no negative slack, every copy within
10 ps of the top at SS and FF, on both clocks), the floorplan checks at
release 2.0's figures (31 and 32 checks), the pin diff (505 pins on kept
edges unmoved) and the partition files' identity (7 files byte-identical in
all three runs).

tb/pending is empty.

Release 1.1 against release 2.0
-------------------------------

r19's table stands, with revision B's clock balance now within 8.9 ps
(clk_ring at FF, u_channel_4) and within 5.8 ps on clk_dsp.
