r32: release 2.2's design at 0.8 ns, the trial of the 1.25 GHz grade
=====================================================================

Before any RTL of the grade, release 2.2's sources were synthesized at
0.8 ns with the grade's constraints and laid out on release 2.0's outlines
and floorplans with release 2.0's scripts (``make trial``,
``scripts/release30.mk``): scan flops, clock gates, 5% OCV and 30 ps of
setup uncertainty in, timed at SS in mode func. The first plan expected most
paths to need about 150 ps more than they had at 1.0 ns, and the shaping loop
to miss by about 150 ps. That expectation rested on netlists synthesized for
1.0 ns. Synthesized for 0.8 ns, the design meets 0.8 ns at every level, after
placement and after routing, so the grade adds no register stage
(specification, Release 3.0). The trial was carried through the tree,
routing and ECO with release 2.0's scripts to check that the margin holds,
and its power and IR drop were measured at 1.25 GHz on today's grids and on
two changed ones.

Slack
-----

Setup at SS, func, 0.8 ns, in ps. "Flow" is the router's timer on its own
extraction, "sign-off" the sign-off command's timing (``--only
slack,clocks``, every mode and corner, in ``make trial-signoff``) on the
routed layouts; the tops are timed over the routed partition's views.

==========================================  ============  ============  ============
Reading                                     Partition     Top, A        Top, B
==========================================  ============  ============  ============
Synthesized cells                           17,383        12,541        as A
Placed, ideal clocks (worst, TNS)           +47.1, 0      +48.4, 0      +68.4, 0
Routed, flow (worst, TNS)                   +21.1, 0      +23.3, 0      +28.6, 0
Routed, flow: hold at FF                    +11.9         +9.1          +9.6
Routed, sign-off: setup, hold               +26.8, +11.7  +28.0, +9.1   +32.2, +9.6
Routed cells                                20,299        23,832        23,506
Router violations after detailed routing    0             0             0
==========================================  ============  ============  ============

The sign-off runs::

   iqe_channel_1250mhz_slack
   PASS  slack        36 of 36 items passed, 67 s
           note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed, 181 s
   figures: period_ns=0.8 setup_slack_ns=0.026782 hold_slack_ns=0.011723

   iqe_top_1250mhz_slack
   PASS  slack        36 of 36 items passed, 102 s
           note: timed by the project's Liberty views as given, not flat: iqe_channel
   PASS  clocks       16 of 16 items passed, 296 s
   figures: period_ns=0.8 setup_slack_ns=0.028022 hold_slack_ns=0.009103

   iqe_top_revb_1250mhz_slack
   PASS  slack        36 of 36 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 295 s
   figures: period_ns=0.8 setup_slack_ns=0.032185 hold_slack_ns=0.009553

Release 2.0 at 1.0 ns read +57.9 ps at the partition's placement and +49.9
ps at sign-off; in the router's timer its partition lost 12.9 ps from
placement to routing and its tops 24.9 and 33.6 ps. The trial's partition
loses 26.0 ps, mostly as clock skew between the profile store's gated
registers and the filter (below), and its tops 25.1 and 39.8 ps, but every
level keeps more than 20 ps in the router's timer and 26.8 to 32.2 ps in
the sign-off's.

Early sign-off
--------------

``signoff run --early`` with the grade's configurations on the placed DEFs
(``signoff/iqe_channel_1250mhz.toml``, ``iqe_top_1250mhz.toml``,
``iqe_top_revb_1250mhz.toml``; the top's partition views are the placed
trial's)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 4 s
   PASS  constrained  19 of 19 items passed, 50 s
   PASS  exceptions   3 of 3 items passed, 50 s
   PASS  sdc          23 of 23 items passed, 50 s
   figures: timed_endpoints=12738 exceptions=13 excepted_endpoints=616 max_delays_ns=0.8
   SIGNOFF PARTIAL iqe_channel_1250mhz (not signed off): 5 passed

   PASS  constrained  19 of 19 items passed, 44 s
           note: timed by set_max_delay alone, with no port budget: rst_dsp_n, rst_ring_n
   figures: timed_endpoints=23208 exceptions=13 excepted_endpoints=304 max_delays_ns=0.8
   SIGNOFF PARTIAL iqe_top_1250mhz (not signed off): 5 passed

Revision B's run gave the same five passes (two lock items, since no limits
file carries its name). PARTIAL is the best verdict of an early run.

Paths by unit
-------------

``make trial-units`` puts every clk_dsp setup endpoint of the placed trial
into exactly one class by its register or port in the RTL (4,632 in the
partition, 9,182 at each top) and reports the worst path of each class,
split into the launch, the port's external delay, the cells, the wires, the
setup time and the uncertainty, which add up to the 800 ps. The classifier
fails on an endpoint in no class or in two, and was seen to. Placement
parasitics, ideal clocks; the full tables are in
``build/1250mhz/trial/iqe_top/units/tables.rst``.

Partition, the tightest classes and the ports (ps):

===========================================  =====  ======  ========  =====  =====  =====  =====
Class (start to end)                         Depth  Launch  External  Cells  Wires  Setup  Slack
===========================================  =====  ======  ========  =====  =====  =====  =====
Filter partial products (history to low_pp)  21/16  53.7    \-        636.7  3.4    29.1   47.1
Filter adder trees (high_pp to group)        17/17  77.0    \-        604.9  3.4    37.3   47.4
Filter rounding (group to rounded)           17/16  73.7    \-        622.2  1.5    23.0   49.6
Filter saturation                            4/2    72.3    \-        200.3  12.9   39.7   444.8
Rotator partial products (cos to pp)         20/15  54.5    \-        635.4  2.2    30.7   47.2
Rotator rounding                             17/17  81.6    \-        608.8  3.3    28.2   48.2
Rotator saturation                           7/6    102.6   \-        258.3  2.9    28.4   377.8
Delay line staging and read address          8/7    97.7    \-        322.3  5.7    37.6   306.7
Delay line memory read and pair              4/3    99.9    \-        281.2  21.7   47.1   320.1
Profile store memory read to shadow          0/0    239.8   \-        0.0    22.7   28.9   478.7
Profile store swap (shadow to active)        1/1    106.6   \-        62.5   10.7   40.0   550.3
Sample inputs (in_tvalid)                    3/2    3.1     400.0     109.0  10.3   28.7   219.0
Angle inputs (pn_sin0)                       1/0    4.8     400.0     33.8   3.1    36.3   292.1
Profile select inputs (prof_load)            2/1    3.2     400.0     71.7   7.3    28.7   259.0
Sample outputs (out_tdata)                   2/0    76.0    400.0     49.0   0.6    0.0    244.4
===========================================  =====  ======  ========  =====  =====  =====  =====

Top, revision A (ps):

====================================  =====  ======  ========  =====  =====  =====  =====
Class (start to end)                  Depth  Launch  External  Cells  Wires  Setup  Slack
====================================  =====  ======  ========  =====  =====  =====  =====
Shaping loop (y to y)                 22/18  57.7    \-        612.5  14.8   36.5   48.4
Feed-forward term (shape to u)        23/17  55.2    \-        613.0  12.6   36.0   53.3
Sample-0 term (shape to ya)           20/15  53.9    \-        601.0  17.2   36.5   61.4
Offset adds (ya to da)                17/12  71.5    \-        596.2  6.5    36.7   59.1
Phase accumulator (acc to acc)        15/13  73.4    \-        591.8  8.2    31.6   65.0
Phase words (da6 to theta)            15/14  78.8    \-        589.5  6.0    31.9   63.7
Quarter-wave table (theta to table)   16/10  52.9    \-        602.3  19.4   37.3   58.2
Sign of cos and sin                   12/10  63.9    \-        457.8  12.0   28.7   207.5
Noise sums (lfsr to nb)               19/15  53.2    \-        612.4  7.3    31.3   65.8
Broadcast B3 (B2 to far channel)      9/0    71.5    \-        333.7  39.1   36.7   289.0
Input pipeline stage 2                13/0   51.3    \-        458.3  44.4   37.5   178.4
Output pipeline stage 2 (from reset)  13/1   56.9    \-        503.8  59.5   36.5   113.3
Sample inputs (s_axis5_tvalid)        2/1    16.9    360.0     49.8   2.4    28.4   312.6
Sequencer inputs (prof_strobe)        2/1    3.3     440.0     93.3   7.7    37.0   188.7
DAC outputs (dac6_valid)              3/0    52.9    400.0     105.8  10.8   0.0    200.5
====================================  =====  ======  ========  =====  =====  =====  =====

Uncertainty is 30 ps in every row. Depth counts all cells, then those that
are neither buffers nor inverters. Several top classes (pipelines, LFSRs,
gain) take their worst path from the reset register ``u_reset.top_dsp_n``;
from any other start their worst is 300 ps or more. Revision B reads the
generator 7 to 33 ps better (loop +71.8 ps).

Endpoint slack by unit, count of endpoints in each bin:

===============  ===================  ===  ====  =====  ======  =======  ======  ======
Level            Unit                 < 0  0-25  25-50  50-100  100-200  >= 200  Worst
===============  ===================  ===  ====  =====  ======  =======  ======  ======
Partition        Filter               0    0     24     306     175      423     47.1
Partition        Rotator              0    0     9      109     103      195     47.2
Partition        Delay line           0    0     0      0       0        265     306.7
Partition        Profile store        0    0     0      0       0        529     325.7
Partition        Ports and channel    0    0     0      0       0        229     219.0
Top, A           Generator            0    0     2      96      152      591     48.4
Top, A           Output pipelines     0    0     0      0       128      1048    113.3
Top, A           Load pipelines       0    0     0      0       1        143     111.5
Top, A           Input pipelines      0    0     0      0       4        783     178.4
Top, A           Ports                0    0     0      0       3        850     188.7
Top, A           Broadcast            0    0     0      0       0        528     289.0
Top, B           Generator            0    0     0      57      138      646     68.4
===============  ===================  ===  ====  =====  ======  =======  ======  ======

After routing the order changes at the top: the sample inputs come first
(+23.3 ps, ``s_axis6_tdata[44]``), because their paths carry about 290 ps of
hold cells at SS, then the sequencer inputs (+31.8 ps, 141 to 166 ps of hold
cells, holding at FF by 26 to 30 ps where 8 ps is needed), then the
generator (``na`` +31.9, the loop +38.1, the accumulator +50.1). In the
partition the filter (+21.1) and the rotator (+24.4) stay first. This is the
padding that r23 found in release 2.0, and the plan sets the grade's hold
repair by it.

The shaping loop and the accumulator
------------------------------------

``make loop-trial`` synthesizes and places ``iqe_pn_gen`` alone at 0.8 ns,
as release 2.2 has it and in a trial form (``eco/1250mhz/loop_trial.patch``:
Kogge-Stone carries for both final adds, U in the first carry-save level,
the shift select as pairs of terms per bit, the reset folded into the last
stage). The equivalence check proves the trial form equal to release 2.2's
generator, and finds a copy with one carry inverted different::

   loop-proof: equal
   loop-proof-wrong: different
   r22: loop 40.4 ps (18 cells), accumulator 58.6 ps (21 cells), worst 38.8 ps, 5336 cells, 710.66 um2, 0 SLVT
   trial: loop 49.0 ps (18 cells), accumulator 415.1 ps (8 cells), worst 47.2 ps, 6453 cells, 807.67 um2, 0 SLVT
   trial-slvt: loop 178.9 ps (18 cells), accumulator 415.1 ps (8 cells), worst 47.2 ps, 6453 cells, 807.67 um2, 1626 SLVT

Synthesis shapes every path to just meet the clock it is given, so both
forms were also built for 0.5 to 1.0 ns. Release 2.2's loop closes down to
about 590 ps, the trial form's to about 560 ps, and the trial accumulator to
about 410 ps. At 1.0 ns the loop alone ends at 868 ps, the figure from which
the first plan's -150 ps came. In the top, release 2.2's loop reads +48.4 ps
placed and +38.1 ps routed. The trial form was not built into the top.

Power and IR drop at 1.25 GHz
-----------------------------

The sign-off command's power and IR checks (``--only power,ir``, with
``routing`` and ``lvs`` at the partitions, in the runs of ``make
trial-signoff``) on the routed trial, with the workload of the grade's bench at 0.8 ns
(``tests/cases_1250mhz/release22``) and the memories at 3.75 and 6.25 mW.
The top counts each partition with its own run's power. Today's grids are
release 2.0's (partition M5 straps 0.12 um every 5.4 um; top M6 pairs
0.288 um every 1.8 um).

=====================================  ==============  ==============  ==============  ==============
Grid                                   Partition       Top A           Top B           Top A routing,
                                       (29.98 mW)      (260.3 mW)      (260.0 mW)      setup, hold
=====================================  ==============  ==============  ==============  ==============
Today's                                0.589%          1.425%          1.425%          0, +23.3, +9.1
Partition's M5 straps 0.216 um         0.434%          0.953%          \-              0, +42.0, +5.9
Top's M6 pairs every 1.35 um           0.589%          1.214%          1.214%          0, +15.0, +9.1
Both                                   0.434%          0.816%          \-              0, +33.3, +8.1
=====================================  ==============  ==============  ==============  ==============

The top's figures are VSS, its worse rail (today's grid: VDD 1.232%). The
worst point at both tops is on ``u_channel_3``'s M5 supply pin at
(292.2, 164.4) um, where r19 found it, and every partition's worst point is
a feed point on its M5 pins; the top's own cells reach 6.2 mV at most. The
grid refused 0.24 um on M5 (widths step by 0.096 um from 0.024 um), so the
wider straps are 0.216 um. The partition with them was laid out again from
its floorplan: it routes with no overflow and no violation at +25.1 ps, but
61 of its signal pins moved by one to four tracks, so its abstract is not
release 2.0's. With the top's M6 pairs every 1.35 um, revision B routed with
no violation, where r19 at 1.0 GHz left 156 at the notch's inner corner (the
sign-off's routing check passes on both tops). The tops' setup varies by up
to 30 ps between these layouts, which differ only in the grid: the
generator's paths move with the placement, so any one layout's top figure is
one draw.

Release 2.2 at 1.0 GHz read 23.7 mW and 0.472% at the partition and 206.1 mW
and 1.128% at the top (r29). Today's top grid therefore misses the 1.25% at
1.25 GHz, as the design review's row G4 expected, and the wider partition
straps bring both levels within it.

``make trial-signoff`` makes every sign-off run of this record with the
committed configurations, one after another, and checks each verdict: today's
grid must fail the tops on IR alone, and every other run must end PARTIAL.
From the built layouts it took 44 min 56 s and gave every figure above
again::

   trial-signoff: PASS, every run ended as it must

Not done
--------

The trial has no spare cells, and no flat timing or clock balance across
the hierarchy was run on it; the tops' sign-off timing takes the partition's
views as given. The hold padding at the
tops' inputs was not trimmed to see how much setup it gives back. The
partition's clock reached the profile store's gated registers 38 ps after
the filter's, which is most of what it lost from placement to routing; why
the tree left them late was not looked into. The loop's trial form was timed
alone, without tree, routing or hold repair. Paths into the memories rest on
their typical-only views and are estimates.
