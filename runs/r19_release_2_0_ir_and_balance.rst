r19: release 2.0, the top's grid and the clock balance
======================================================

r18 left release 2.0's tops open on two items: the top's static IR drop
(1.361% on VDD, 1.315% on VSS, against the top's 1.25%) and revision B's
clk_ring balance. The tops were rebuilt from the floorplan with the changes
below, each judged at SS and FF by the power and IR checks of the sign-off
command alone and by our flat timing on the sign-off's parasitics (func;
shift reads the same, r17). The partition's files did not change.

The top's IR drop
-----------------

The sign-off's drop analysis feeds each partition's current into the middle
of each of its M5 supply pins. The worst point of r18 lay on such a pin of
u_channel_3 (292.3, 164.4), and its currents show the path::

   M5,292.3150,163.0530,M5,292.3440,164.4300,1.278e-03
   M5,292.3150,165.7530,M5,292.3440,164.4300,1.262e-03
   M6,295.3200,165.7200,M7,295.3200,165.6920,1.262e-03

2.5 mA leave the feed point along the 0.12 um strap, 1.4 um up and down to
the nearest M6 crossings (pairs of 0.544 um every 2.7 um), at about
3.9 ohm per um: 5.3 ohm and 1.28 mA each way, about 7 of the 9.5 mV. The
rest lies in the vias and the M6 run to the M7 strap, which the analysis
takes as ideal, so denser M7 straps, the fix planned in r18, would not have
reached the cause. Narrower M6 pairs at a finer pitch shorten the stretch:

============================  ===========  ===========  ================  ====================================
M6 supply pairs               M6 taken     Drop, VDD    Drop, VSS         Routing of revision B
============================  ===========  ===========  ================  ====================================
0.544 um every 2.7 um (r18)   44%          1.361%       1.315%            clean
0.288 um every 1.35 um        50%          0.87%        0.96%             ECO left 156 violations at the
                                                                          notch's inner corner
0.288 um every 1.8 um         37%          0.97%        1.13%             clean
============================  ===========  ===========  ================  ====================================

The figures are those of revision A; revision B read the same at 1.8 um.
Release 2.0 keeps 1.8 um. Its 0.12% margin to the limit rests, as every
top figure, on each partition's own power (23.73 mW).

The clock balance
-----------------

Tries 9 to 15 follow r17's eight. Each is a build of both tops from the
floorplan with the grid of its row; flat offsets are the partitions' mean
register arrival less the top's own, at SS and FF.

=====  ====================================================  ==========================================
Try    Change                                                Flat result (worst offset)
=====  ====================================================  ==========================================
9      The tree buffer next above a partition's clk_ring     A: PASS, 7.9 ps. B: the ECO read
       pin may take another cell, the top's own mean read    u_channel_4 at +13.8 ps SS, +15.6 ps FF
       again (M6 every 1.35 um)                              and its routing did not close (above)
10     As 9, with every tree buffer up to the root           B: global route -65.4 ps before repair,
                                                             worst at a reset crossing into clk_dsp,
                                                             -20.6 ps after it; the flow stopped
11     As 9, M6 every 1.8 um                                 A: clk_ring +14.5 ps SS (u_channel_4),
                                                             clk_dsp +11.0 ps FF (u_channel_1); FAIL.
                                                             B: PASS, 10.0 ps
12     clk_ring's tree built again with a cell at least      A: PASS, 7.4 ps. B: clk_dsp -12.7 ps SS
       every 60 um; resizing also on clk_dsp where the       (u_channel_3); FAIL
       buffer clocks only partitions; the ECO moves the
       top's own clk_ring registers by their leaf sizes
13     As 12, and a second ECO pass on the routed            A: PASS, 7.3 ps. B: clk_dsp -15.9 ps SS
       extraction with every change                          (u_channel_0), -14.8 ps (u_channel_7);
                                                             FAIL
14     The second pass gives standing buffers other cells    A: PASS, 7.4 ps. B: clk_dsp -12.9 ps SS
       only                                                  (u_channel_3); FAIL
15     BUFx6f also among the cells of a tree buffer          A: PASS, 8.0 ps. B: clk_dsp -10.2 ps SS
                                                             (u_channel_3); FAIL
=====  ====================================================  ==========================================

Try 15 is commit ae024cd. What each step showed:

- clk_ring's spine carried the clock up to 82 um between two cells in
  revision A (clkbuf_4_2__f at x = 266.6 um to u_channel_4's leaf at
  348.6 um). A partition at the end of such a wire came 10 to 16 ps late at
  both corners, and no change at its pin made it earlier: a larger leaf,
  with its larger input on the long wire, made it later. Rebuilt with a cell
  every 60 um (73 buffers instead of 60, 9 to 14 levels instead of 6 to
  11), the partitions reach the ECO early, where buffers can bring them in,
  and clk_ring met the target in every try since, in both revisions.
- In try 13 the second pass took out the buffers that the first had put at
  u_channel_0 and u_channel_7 in revision B. The routed extraction had them
  7 to 8 ps later than the first pass had read, and after taking them out
  flat timing read them 9 ps earlier than the second pass had. A buffer put
  in or taken out leaves nets whose extracted wires the timer lacks. At
  these two pins, the westmost of each row, that error was large; in
  revision A it stayed within about 2 ps.
  The second pass therefore changes cell sizes only, which leaves every net
  as extracted.
- u_channel_3 of revision B has no buffer of the balance at its clk_dsp pin
  in tries 14 and 15, so the second pass can only resize its leaf, and none
  of BUFx6f, BUFx8, BUFx12f or BUFx16f brings it later (BUFx8 is the latest).
  The routed extraction reads it at -7.1 ps (SS) and -2.0 ps (FF); flat
  timing on the sign-off's parasitics reads -10.2 and -5.0. The next buffer
  step (+15 to 22 ps) would overshoot.

Flat offsets of try 15, func (ps):

=========  ======  ========  =================================================
Revision   Corner  Clock     Offsets of u_channel_0 .. 7
=========  ======  ========  =================================================
A          SS      clk_dsp   +1.4 +2.9 -3.4 +1.8 +2.6 -3.4 +3.7 +1.5
A          SS      clk_ring  +2.0 -7.4 -5.1 -4.6 +2.8 -6.5 -4.2 -4.7
A          FF      clk_dsp   +5.1 +4.4 -1.9 +1.4 +2.1 -1.9 +3.5 +5.3
A          FF      clk_ring  +3.6 -4.5 +1.6 -1.6 +8.0 -3.1 -0.6 -1.4
B          SS      clk_dsp   +2.2 -4.5 -3.1 **-10.2** +0.0 -2.2 -1.4 +4.0
B          SS      clk_ring  -4.0 -3.2 -0.5 -0.0 +1.6 -4.5 +0.9 -2.6
B          FF      clk_dsp   +4.2 -2.2 -3.4 -5.0 +3.8 -3.1 -1.4 +5.7
B          FF      clk_ring  -3.9 -5.9 -1.7 +6.9 +8.9 -1.7 +0.1 -5.2
=========  ======  ========  =================================================

Revision A meets the target on both clocks and corners. Revision B meets it
on clk_ring, where r18 missed by 3.2 ps, and misses it by 0.2 ps on clk_dsp
at SS at u_channel_3; the row stands in tb/pending. Flat hold at FF passes
without the 15 ps input margin: +8.0 ps in A and +8.8 ps in B. Flat setup
at SS is +36.4 ps in A and +49.2 ps in B.

Sign-offs
---------

Whole runs with ``--record`` on try 15's layouts (the partition's run of
r16 stands, since none of its files changed)::

   SIGNOFF PASS iqe_top_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iqe_top_revb_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================  ==================
Figure                             Revision A          Revision B
=================================  ==================  ==================
Setup at SS                        +37.4 ps            +49.3 ps
Hold at FF                         +8.0 ps             +8.8 ps
Port skew                          21.2 ps             21.7 ps
Static drop (worst rail, VSS)      1.127%              1.127%
DRC (sign-off windows), LVS        0, 0                0, 0
Power                              206.1 mW            206.0 mW
Wire length                        345,477 um          340,048 um
Placed cells                       23,914              23,552
=================================  ==================  ==================

Revision A's top setup fell from +58.1 ps (r18) to +37.4 ps. Its worst
paths are now the sequencer's inputs on the north edge to the first
register of the load pipelines (``prof_index[5]`` to
``u_load_pipe_3.stage1_index[5]``, +37.4 ps, with the specification's 550 ps
outside); why they lost 20 ps against r18 was not looked into. The 505 pins on kept edges are unmoved
between the revisions (scripts/pin_diff.py).

Release 1.1 against release 2.0
-------------------------------

Sign-off figures, release 1.1 from its clean clone (r15), release 2.0 from
these runs and the partition's (r16), revision A unless marked:

====================================  =======================  =======================
Figure                                Release 1.1              Release 2.0
====================================  =======================  =======================
Partition die / core                  7,742.7 / 7,366.4 um2    6,573.5 / 6,226.1 um2
Top's bounding box / core             104,526.8 / 103,039 um2  90,731.0 / 89,360 um2
Partition utilization (sign-off)      60.1%                    71.1%
Top's utilization (sign-off)          63.4%                    62.7%
Partition cell area                   2,710 um2                2,714 um2
Top's cell area, A / B                3,150 / 3,084 um2        3,205 / 3,182 um2
Setup at SS, partition / A / B        +48.2 / +22.8 / +67.9    +49.9 / +37.4 / +49.3
Hold at FF, partition / A / B         +11.8 / +8.7 / +9.7      +10.7 / +8.0 / +8.8
TNS, every level                      0                        0
Global route overflow                 0                        0
DRC (sign-off windows), LVS           0, 0                     0, 0
Wire length, partition                92,407 um                92,684 um
Wire length, top A / B                377,536 / 354,565 um     345,477 / 340,048 um
Power, partition / top A              23.74 / 206.4 mW         23.73 / 206.1 mW
IR drop, partition                    0.47%                    0.47%
IR drop, top (worst rail)             1.16%                    1.13%
Port skew, top A / B                  20.1 / 23.5 ps           21.2 / 21.7 ps
Clock balance, flat, worst            36.0 ps (B, clk_dsp)     A 8.0 ps; B 10.2 ps
                                                               (clk_dsp, SS; over)
====================================  =======================  =======================
