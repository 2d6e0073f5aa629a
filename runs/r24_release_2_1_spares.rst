r24: release 2.1, spare cells at both levels and the three sign-offs
===================================================================

Release 2.1 adds spare-cell clusters to release 2.0's routed layouts, as an
ECO stage on each level's database before fill (``flow/r21/eco.tcl``), and
at revision A's top also trims the hold padding of r23. Release 2.0's finish
step then fills the rows and extends the notch pins once. The layouts here
come from the stage scripts of commit ae39929 and the hold trim of commit
5c73da4, unchanged since, built in the working build and judged by three
whole sign-off runs, recorded with ``--record`` (commit 4c39e50).

Plan against layout
-------------------

==========================================  ================  ================  ================
Figure                                      Partition         Top, revision A   Top, revision B
==========================================  ================  ================  ================
Clusters, plan / placed                     26 / 26           47 / 47           44 / 44
Spare and tie cells, plan / sign-off        260 / 260         470 / 470         440 / 440
Register to cluster, derived                11.6 um           19.7 um           26.1 um
Register to cluster, held / measured        14 / 12.3 um      28 / 20.2 um      28 / 27.4 um
Widest cluster (box diagonal)               6.9 um            9.0 um            13.2 um
Clusters in a pipeline region               0                 21                19
==========================================  ================  ================  ================

``scripts/check_spares.py`` reads the three final DEFs and passes: every
cluster complete with one of each of the ten cells, every spare input on its
cluster's tie net at the plan's level, every output open, and in revision B
no spare in the keep-out box at the notch's inner corner. Revision B's one
cluster whose point fell in that box (c17) stands on its west side, and it
and its neighbour east of the box set the worst distance, 0.6 um inside the
held 28 um. The legalizer spread one cluster of revision B over 13.2 um
(``spare_c40_reg`` 10.4 um from its point), where the rows beside the
pipeline band are full.

The plan first counted 46 clusters in revision A, from a point 0.3 um into
each register. Two registers of ``u_out_pipe_6`` straddle x = 270 um, and
their centres fall into a tile of their own, so the plan now counts from
the registers' centres (47 clusters); the other two levels did not change.

.. image:: r24_spares_iqe_channel.png
   :width: 300
   :alt: release 2.1 partition, the 26 spare clusters boxed and named over the logic between the two memories

.. image:: r24_spares_iqe_top.png
   :width: 600
   :alt: release 2.1 top, revision A, 47 spare clusters in the spine, the channels, the west strip and along the north edge

.. image:: r24_spares_iqe_top_revb.png
   :width: 600
   :alt: release 2.1 top, revision B, 44 spare clusters, none in the spine at the notch's inner corner

Routing and the clock wires
---------------------------

The router moves sound wires to make way for new ones, clock wires too, and
dont_touch on the clock nets changed nothing in a trial. The stage therefore
lends every clock net's shapes to special wires of that net while the
router runs, and gives each its own wire back after. A clock net that the
router leaves a violation against is let go and the route runs again, so
that it alone may move. From each stage's nets_rerouted.txt:

==================================  ==============  =================  ==============
Nets                                Partition       Top, revision A    Top, revision B
==================================  ==============  =================  ==============
Clock nets rerouted                 1 of 220        3 of 456           0 of 456
Other nets of release 2.0 rerouted  28              57                 39
Nets of the edit                    52 (tie nets)   102 (8 standing)   88 (tie nets)
Sign-off's nets_rerouted            81              162                127
==================================  ==============  =================  ==============

The clock nets that moved are ``clknet_3_4__f__02632_`` in the partition and
the clk_dsp leaf nets 85, 152 and 242 at revision A's top, each with a short
new piece beside a spare's pin. The hold on the other wires is a guard
against needless moves: in a trial without it the same clock nets moved.
Every stage and finish ended with no routing violation and no wiring fault.

Sign-offs
---------

All three whole runs end in ``SIGNOFF PASS`` (29, 30 and 30 passed), with
their [frozen] tables and goals passing. [frozen] reports no change in
ports, pins, pin order, outline, placement, clock tree or logic beyond the
listed exceptions: the spare registers (26, 47, 44, under logic and
clock_tree) and revision A's two removed hold cells (placement).

=====================================  ===================  ===================  ===================
Figure, release 2.0 / 2.1              Partition            Top, revision A      Top, revision B
=====================================  ===================  ===================  ===================
Setup, func SS (ps)                    +49.9 / +49.0        +37.4 / +52.6        +49.3 / +49.3
Hold, FF, func and shift (ps)          +10.7 / +10.7        +8.0 / +8.0          +8.8 / +8.8
Port skew, clk_dsp, SS (ps)            6.1 / 6.2            19.7 / 19.7          12.4 / 12.4
Static drop, VDD / VSS                 0.47% / 0.47%        0.97% / 1.13%        0.97% / 1.13%
Power (mW, TT, workload)               23.7 / 23.7          206.1 / 206.1        206.0 / 206.0
cells added / removed / resized        260 / 0 / 0          470 / 2 / 3          440 / 0 / 0
DRC, LVS                               pass                 pass                 pass
=====================================  ===================  ===================  ===================

The drop, power and port-skew figures are release 2.0's to the digit shown.
Setup stays within 2 ps of release 2.0's at the partition (-0.9 ps) and in
revision B (+0.0 ps), and revision A's rises by 15.2 ps (r23). The
partition's LEF comes out byte for byte as release 2.0's (the make rule
compares it), and so do both tops' LEFs.

Own checks
----------

``make checks-2.1`` on these runs passes in both revisions:

=====================================  ============================  ============================
Check                                  Revision A                    Revision B
=====================================  ============================  ============================
Flat setup, func SS (2.0)              +49.0 ps (+36.4)              +49.0 ps (+49.2)
Flat hold, FF, func and shift          +8.0 ps                       +8.8 ps
Clock balance, both clocks and modes   8.0 ps (8.0)                  8.9 ps (8.9), clk_dsp 5.8
Spare registers apart                  255 (47 and 8 x 26)           252 (44 and 8 x 26)
Scan shift                             36 chains at full length      36 chains at full length
Reset, floorplan, spares               pass                          pass
=====================================  ============================  ============================

The partition's four chains shift at full length with its 26 spare
registers listed apart, its floorplan check passes on the final DEF, the
pin diff finds the 505 pins of the kept edges unmoved, and the six
partition files are byte-identical in all three runs.

Not checked
-----------

DRC ran on the sign-off's windows only, as in every release. The spare
check cannot yet tell a spare that a later fix has used; it will fail on
such a layout until the fix renames the cell or the check learns of it.
A clock pin tied through a partition port counts as tied in flat timing by
constant propagation alone.
