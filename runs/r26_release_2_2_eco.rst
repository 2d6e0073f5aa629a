r26: release 2.2, FMT and REVISION joined from release 2.1's spares
===================================================================

Release 2.2 makes CTRL's FMT bit and the master's REVISION register from
release 2.1's spare cells, in metal and vias alone, at the partition and both
tops. One stage per level (``flow/r22/eco.tcl``) starts from release 2.1's
finished database, moves the pins that ``flow/r22/plan.tcl`` lists, routes
the nets whose pins changed while every other net's wires are held as
special wires, and writes the level's final views and ``used_spares.csv``.
The layouts here come from commit 87d96cf's stage scripts, unchanged since,
built in the working build.

Plan against layout
-------------------

==========================================  ================  ================  ================
Figure                                      Partition         Top, revision A   Top, revision B
==========================================  ================  ================  ================
Spares used, plan / layout                  16 / 16           11 / 11           11 / 11
Clusters touched                            c03 c04 c09 c14   c16 c17 c18       c11 c12 c13
                                            c15
Pins moved                                  55                35                35
Nets of the edit (new, tie nets)            38 (16, 9)        28 (11, 6)        28 (11, 6)
Clock nets joined                           2                 1                 1
Other nets rerouted                         0                 0                 0
Clock nets rerouted outside the edit        0 of 220          0 of 456          0 of 456
Layers changed, plan / layout               M1-M5, V1-V4      M1-M6, V1-V5      M1-M6, V1-V5
Cells added, removed, resized or moved      0                 0                 0
Routing markers, start / after              0 / 0             784 / 784         784 / 784
Worst setup at SS, before / after (flow)    +44.12 / +44.13   +42.16 / +42.15   +37.12 / +37.12
Worst hold at FF, before / after (flow)     +10.91 / +10.91   +8.38 / +8.38     +8.94 / +8.94
==========================================  ================  ================  ================

The flow's timer reads the partition and revision A about 5 ps and revision
B about 12 ps more pessimistic in setup than sign-off (r24), so these are
the router's own figures, for the change alone. The new paths' slacks are in
the specification's table; the worst is +34.7 ps of hold at FF from a
rotator sign bit through its XOR, and every new path has 680 ps of setup or
more. The stage checks that no cell changed master or place, fill included.

Each used spare's distance to what it joins is at most 22.9 um in the
partition (``spare_c09_inv``, FMTD to the sign bits' clusters), 33.7 um in
revision A and 31.9 um in revision B (the read flag to bit 5's cluster). The
routing markers at the tops are release 2.1's own: the notch pins are drawn
out to the die's edge after the last route, and the router reads each
against the notch's obstruction. The stage takes them from the start and
fails on any other.

.. image:: r26_eco_iqe_channel.png
   :width: 350
   :alt: release 2.2 partition: the five used clusters labelled, the new nets in yellow from c14 and c15 by the ring node down through c09 to c03 and c04 beside the output registers

.. image:: r26_eco_iqe_top.png
   :width: 600
   :alt: release 2.2 top, revision A, around the ring master: clusters c16, c17 and c18 labelled and the new nets along the spine

.. image:: r26_eco_iqe_top_revb.png
   :width: 600
   :alt: release 2.2 top, revision B: clusters c11, c12 and c13 and the new nets along the spine

The pictures (``make r22-pictures``) mark the used spares in red, the new
nets in yellow and the other edited nets in cyan, with every cluster boxed.

What the trial runs changed
---------------------------

The stage ran eight times on the working build before the layouts above.

1. A tie net whose pins all moved keeps its tie cell alone (``spare_c15_hi``),
   which the first run refused as a one-pin net. Tie nets may now keep only
   their tie cell.
2. The router left three loops on M1 in the tie nets of c09, c14 and c15,
   from what was left of their old wires. A tie net of the edit is now drawn
   anew whole.
3. The plan first joined FMT's and FMTD's reset terms to the QN nets of the
   boundary reset registers, which sit at the partition's south-west corner
   with one load each. The router then drew 40 to 50 um of new wire across
   the partition for each. The plan now takes their buffered copies beside
   the ring node and the settings copy (``net555``, ``net199``).
4. With the detailed router's top layer at M3, eight edited nets that run
   on M4 or M5 in release 2.1 (the two joined clock nets, ``net681`` and the
   rotator's sign-bit nets among them) were drawn anew from nothing, so M4
   and M5 changed anyway (``tools/logs/r26_eco_route.txt``). With the top
   layer at M5 they keep their wires, but the new wires still took M4 and
   M5, and closing M5 to the global route did not keep the detailed router
   off it. The partition's plan therefore names M1 to M5.
5. At the tops, the first run stopped on 784 routing markers, all on the
   ``dac*`` pins drawn out into the notch; the check now compares with the
   start's markers.
6. With the top layer at M5, revision B's edited nets that climb to M6 and
   M7 were drawn anew, which changed M6, M7, V5 and V6. With the top layer
   at M7 and no global-routing room on M6 and M7, the router still took M6
   for one long run in each revision: ``_08196_`` from the master to bit 1's
   cluster in revision A, and the read flag to bit 5's cluster in revision
   B, where ``_08200_`` also gained a via onto its own M6 wire. The tops'
   plan therefore names M1 to M6 and V1 to V5, and freezes V6 and M7. The
   comment in ``flow/r22/plan.tcl`` names the read flag for both revisions;
   in revision A the M6 wire is ``_08196_``'s, as a wiring comparison of the
   two DEFs shows.

Not done: a plan that keeps M5 in the partition. It would need taps and
clocks whose nets have no wire above M3 (the settings gate's clock has one
M5 wire, so FMTD cannot join it without M5), or new wires drawn by hand.
