r27: release 2.2, the three sign-offs and the project's checks
==============================================================

The layouts of r26 (commit 87d96cf's stage scripts) were judged by three
whole sign-off runs, recorded with ``--record`` at commit 6dd7523's
configurations and bench, and by ``make checks-2.2``. The rows went into
``runs/signoff.csv`` with commit b7f8d39, which is the commit that the
clean clone of r28 starts from.

Sign-offs
---------

::

   SIGNOFF PASS iqe_channel_r22: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS iqe_top_r22: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS iqe_top_revb_r22: 30 passed; not applicable: antenna, rebuilt, faults, record

The first partition run (before the bench was cut to twelve runs) failed
``design`` alone, with ``bench/runs: 16 runs (at most 12)``, and passed
every other check. The bench now joins each new scenario to an old run of
the same kind (rst_dsp_fmt, rst_ring_fmt, ring_revision, floor_fmt), with
both resets between them and the model playing the whole run.

=========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                     Partition 2.1    Partition 2.2    Top A 2.1        Top A 2.2        Top B 2.1        Top B 2.2
=========================  ===============  ===============  ===============  ===============  ===============  ===============
Setup, func SS (ps)        +49.0            +49.0            +52.6            +52.6            +49.3            +49.3
Hold, func FF (ps)         +10.7            +10.7            +8.0             +8.0             +8.8             +9.0
Setup, shift SS (ps)       +839.6           +839.1           +740.8           +740.8           +728.1           +728.1
Static IR drop             0.472%           0.472%           1.127%           1.128%           1.127%           1.128%
Port skew (ps)             7.3              7.3              21.2             21.2             21.7             20.7
Power (mW)                 23.73            23.73            206.10           206.13           206.02           206.04
Wire length (um)           92,881           93,031           345,757          345,972          340,303          340,480
cells_added (goal)         260 (260)        0 (0)            470 (470)        0 (0)            440 (440)        0 (0)
=========================  ===============  ===============  ===============  ===============  ===============  ===============

``frozen`` passes at every level with ports, pins, pin order, outline,
base layers and clock tree kept, and at the tops with V6 and M7 held
(``clock_tree: frozen.except allows 2 changes`` at the partition, one at
each top: the used registers' clocks). ``equiv`` and ``rtl`` pass against
the resynthesized patched sources, so the spare registers' next-state
functions match the RTL patch's. ``faults`` passes: with release 2.1's
output put back into the patched channel (``tests/faults/release_2_1_format.patch``)
the bench fails. ``crossings`` takes FMT's spare register as a qualified
crossing like ENABLE's. The partition's LEF is byte-identical to release
2.1's, and the tops read release 2.2's partition files, byte-identical in
all three runs.

Own checks
----------

``make checks-2.2`` (2 min 31 s on the working build) passes::

   scan: PASS, 4 chains of iqe_channel at full length (the longest 755 flops), 96 bits each
   reset: PASS, rtl
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each
   reset: PASS, layout_iqe_top
   flat: PASS, 4 sessions with no negative slack, every copy's clocks within 10 ps of the top's; 238 spare registers with a tied clock apart; 17 used spare registers timed
   check_floorplan: PASS: 34 checks
   spares: PASS
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each
   reset: PASS, layout_iqe_top_revb
   flat: PASS, 4 sessions with no negative slack, every copy's clocks within 10 ps of the top's; 235 spare registers with a tied clock apart; 17 used spare registers timed
   check_floorplan: PASS: 34 checks
   spares: PASS
   check_floorplan: PASS: 33 checks
   spares: PASS
   pin_diff: PASS: 505 pins on kept edges have the same layer, place and shape
   pin_diff: PASS: 6 files under build/r22/iqe_channel are byte-identical in every report and on disk

The scan check names the used registers as functional registers without
scan (``spare_c09_reg``, ``spare_c14_reg`` in each copy, ``spare_c18_reg``
in revision A and ``spare_c13_reg`` in B) and shifts every chain at full
length. Flat timing times the 17 used registers (two in each of the eight
copies and one of the top) and bounds FMT's crossing in every copy as
ENABLE's. Flat results:

===================  ===================  ===================
Flat figure          Revision A           Revision B
===================  ===================  ===================
func SS setup        +49.0 ps             +49.0 ps
func FF hold         +8.0 ps              +9.0 ps
shift SS setup       +740.7 ps            +728.1 ps
shift FF hold        +8.0 ps              +9.0 ps
Clock balance        8.0 ps (2.1: 8.0)    8.4 ps (2.1: 8.9)
===================  ===================  ===================

The spare check holds each kind to the plan's figures and passes at every
level, with release 2.1's whole-cluster figure printed beside them. Run on
a copy of release 2.1's partition DEF edited by a small script (kept outside
the repository), it fails as it must::

   == unused spare with an input moved off its tie net
   spares: FAIL: 1 problems
     spare_c20_nor2 is not in the used list, but its connections differ from the plan's: A is on _18225_, which no tie cell of c20 drives
   == changed spare (output connected) not in the list
   spares: FAIL: 1 problems
     spare_c20_buf is not in the used list, but its connections differ from the plan's: Y is an output on net eco_extra, not open
   == listed spare with its output open
   spares: FAIL: 1 problems
     spare_c15_nand2/Y is in the used list on eco_fmtd_n, but still open
   == listed input still on its tie net
   spares: FAIL: 1 problems
     spare_c04_xor2/B is in the used list on eco_fmtd, but still on its tie net spare_c04_lo

The flat timing, scan and floorplan checks were each seen to fail without
the lists of used spares (``FLAT ERROR: 17 spare registers have a clock pin
that is not tied in func mode``; ``scan: FAIL: 2 spare registers with a
clock that is not tied or on a chain: spare_c09_reg, spare_c14_reg``;
``FAIL scan/spares: ... clock not tied: spare_c09_reg, spare_c14_reg``), and
flat timing failed hold at FF by -5.2 ps when FMT's crossing was left
unbounded.

The new case on both releases
-----------------------------

``floor_fmt`` (floor, then fmt) fails on release 2.1's RTL with the 2.2
bench and passes on release 2.2's; ``rst_dsp_fmt``, ``rst_ring_fmt``,
``ring_revision`` and ``workload`` behave the same way::

   2.1 RTL: floor_fmt BENCH FAIL, 200 errors; first: dsp cycle 1052 channel 1: expected 1 800800800800, observed 1 000000000000
   2.2 RTL: floor_fmt BENCH PASS

On the routed netlists, the sign-off's gate simulation of release 2.2 passes
every run at both levels from three random starts and from all ones
(``gatesim 24 of 24``). For release 2.1, copies of the two 2.2
configurations pointed at release 2.1's synthesized and routed netlists
(kept outside the repository) were run with ``--only gatesim``. The
partition's fails on every run that holds a release 2.2 scenario and passes
the seven others; the top's, whose partitions come from the patched RTL,
fails only on REVISION::

   iqe_channel on 2.1's netlists: FAIL  gatesim      14 of 24 items passed
     fail synth/test=floor_fmt ... final/test=floor_fmt: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
       ERROR dsp cycle 1052 channel 1: expected 1 800800800800, observed 1 000000000000
     (the same for workload, rst_dsp_fmt, rst_ring_fmt and ring_revision, synth and final)
   iqe_top on 2.1's netlists: FAIL  gatesim      22 of 24 items passed
     fail synth/test=ring_revision ... final/test=ring_revision: BENCH FAIL, after: ERROR ring cycle 94: expected 1 22, observed 1 00

Setup of paths that the change does not touch
---------------------------------------------

Every endpoint's worst setup slack at SS was compared between the 2.1 and
2.2 sign-offs (their ``sta.tsv`` tables). An endpoint counts as touched
when its worst path, traced in the flow's timer on the 2.2 database, passes
through a net of the edit, or when it is a partition pin whose timing arcs
the partition's change moved.

==========================================  ===========  ===========  ===========
Setup endpoints, func SS                    Partition    Top A        Top B
==========================================  ===========  ===========  ===========
Timed                                       5,143        9,521        9,521
Moved by more than 2 ps                     204          112          64
Through a net of the edit                   203          17           16
Partition ring inputs (arcs moved)          \-           32           37
Neither                                     1            63           11
==========================================  ===========  ===========  ===========

The one in the partition is ``u_ring_node.profile_data[17]``'s scan input
(-2.1 ps, clk_ring). At the tops the others moved -7.9 to +2.3 ps (A) and
-4.6 to -2.2 ps (B); they are input and output pipeline registers in the
spine, the master's settings and ``ring_out``, the nearest to failing with
+495 ps.

To find the cause, the worst path of each of these top endpoints was
reported in the router's timer on each release's database with the
sign-off's own parasitics (``SS.spef``), which gives the sign-off's slacks
again (for ``u_out_pipe_6.stage1_data[2]``, +658.05 and +655.75 ps against
the sign-off's +658.07 and +655.78). On every path compared, 63 in all, a
net outside the edit carries more capacitance in release 2.2 while its own
wires are unchanged: a data net in 36 paths, only clock-tree nets in 27.
Two examples::

   u_in_pipe_4.stage2_data[12]/D  rebuffer1528/Y   7.81 fF -> 10.05 fF   path -7.6 ps
   u_out_pipe_6.stage1_data[2]/D  rebuffer4885/Y   9.23 fF ->  9.81 fF   path -2.3 ps

The change's new wires in the spine (the REVISION read flag and its taps,
55 um along the channel) add coupling capacitance to the wires beside
them, which the sign-off's extraction counts. These paths carry no net of
the change, but the change's wires touch them physically. The 2 ps target
is therefore not met for 75 endpoints if coupling does not count as a
touch, and the row stands in tb/pending with that reading. Each level's worst setup moved by 0.6 ps or less.

Three attempts were made as trials outside the release, at revision A's
top, each the same stage with one change, and compared with release 2.1 in
the router's own timer and extraction (which reads 24 of the 63 endpoints
as moved by more than 2 ps in release 2.2):

1. A spacing rule of twice the minimum on M2 to M6
   (``create_ndr -spacing {M2:M6 *2}``) on the eleven new nets. It cures the
   one endpoint beside a new net's long run (``u_in_pipe_4.stage2_data[12]``,
   -7.3 to -0.1 ps), but the others lie beside the new branches of edited
   nets, which keep their old wires and so cannot take the rule.
2. The rule on every edited net but the clock and tie nets, each drawn anew
   whole. The moves vanish, but the router took M7 for new wires, outside
   the plan's layers.
3. As 2, with the router's top layer at M6. The layers stay within the
   plan's (M1 to M6, V1 to V5), no other net is rerouted, and the worst
   setup is +42.14 ps in the router's timer (release 2.2: +42.15 ps).

==============================================  ==============  ========  ========  ========
Endpoints, router's timer, revision A           Release 2.2     Trial 1   Trial 2   Trial 3
==============================================  ==============  ========  ========  ========
Of the 63: moved more than 2 ps                 24              23        0         0
Of the 63: largest move                         -7.3 ps         -3.3 ps   -1.8 ps   -0.5 ps
All moved more than 2 ps, off the change        24              \-        \-        0
==============================================  ==============  ========  ========  ========

Trial 3 meets the target at revision A in the router's timer, with 58
moved endpoints that all carry a net of the change or are partition pins.
At revision B the same stage changed M7. Four of its edited nets
(``_08200_``, ``_08233_``, ``net10331``, ``net5800``) have wire on M6 or
M7: with the router's top layer at M6 they are drawn anew without their M7
wires, and with it at M7 and those four kept as they were, the new wires
of the others took M7. Revision B needs taps whose nets stay below M6, or
M7 in its plan. At the partition, where all layers are in the plan, the
same rule leaves one endpoint off the change moved by more than 2 ps in the
router's timer (``u_delay_line.out_pair[28]``, +3.6 ps, a gain), against
none for release 2.2 in that timer (the sign-off reads one, -2.1 ps).
None of these trials went through the sign-off, and none is in release
2.2, whose clean clone was already running; they are the next step for
the target.
