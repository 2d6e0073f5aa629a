Runs
====

One row for each run that decided something, newest last. Figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the flow's
uncertainty; hold is at the fast corner once a clock tree exists. A dash is
a figure that the stage reached does not have yet. The RTL is frozen at
commit 9901c70; a later change to it needs a reason from a report, a review
or a failing test, recorded here. Release 1.1 changes it only through
eco/rtl.patch, for the failing case of design review row E1 (r14), and
release 2.0 lays out release 1.1's sources again (r16 to r22), and
release 2.1 is an ECO on release 2.0's routed layouts (r23 to r25), and
release 2.2 a metal-only change on release 2.1's (r26 to r30), and
release 2.3 one on release 2.2's (r33, r34). Release 3.0,
the 1.25 GHz grade, has its bench and cases (r31) and a trial of release
2.2's RTL at 0.8 ns (r32), and no RTL of its own yet. Each row names the
commit it was made from and its record; a row marked "trial" came from a
work tree that was never committed, and its record says what it held.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - fc71a2f
     - iqe_channel
     - synthesis, TAPS = 2
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,910
     - 3,928 (cells and memories)
     - r01_synthesis.rst
   * - r01
     - fc71a2f
     - iqe_channel
     - synthesis, TAPS = 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,753
     - 4,007 (cells and memories)
     - r01_synthesis.rst
   * - r01
     - fc71a2f
     - iqe_top
     - synthesis, own logic
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,144
     - \-
     - r01_synthesis.rst
   * - r02
     - fc71a2f
     - iqe_channel
     - placement (scan, repair)
     - +56.4
     - 0
     - \-
     - \-
     - \-
     - 16,549
     - 4,231 on a 7,366 core
     - r02_placement.rst
   * - r02
     - fc71a2f
     - iqe_top
     - placement (scan, repair)
     - +89.1
     - 0
     - \-
     - \-
     - \-
     - 18,656
     - 65,006 on an 83,774 core
     - r02_placement.rst
   * - r03
     - b1969a0
     - both
     - mutants, coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r03_mutants.rst
   * - r04
     - 48ee2ee
     - iqe_channel
     - GDS, SIGNOFF PASS
     - +49.0
     - 0
     - +10.0
     - 0
     - 0
     - 18,732
     - 2,719 cells, 7,743 die
     - r04_channel_signoff.rst
   * - r05
     - 48ee2ee
     - iqe_top
     - GDS, SIGNOFF PASS
     - +49.8
     - 0
     - +7.2
     - 0
     - 0
     - 23,910
     - 3,259 cells, 104,527 die
     - r05_top_signoff.rst
   * - r06
     - 48ee2ee
     - both
     - flat timing, scan, reset
     - +48.7 (flat)
     - 0
     - +7.2 (flat)
     - \-
     - \-
     - \-
     - \-
     - r06_own_checks.rst
   * - r07
     - e3fe6ca
     - iqe_top_revb
     - GDS, SIGNOFF PASS
     - +45.0 (+24.0 flat)
     - 0
     - +7.6 (+6.8 flat)
     - 0
     - 0
     - 22,954
     - 3,196 cells, 104,527 die
     - r07_revision_b.rst
   * - r08
     - 4df0ba0
     - all levels
     - make signoff, clean clone
     - as r04, r05, r07
     - 0
     - as r04, r05, r07
     - 0
     - 0
     - \-
     - \-
     - r08_release_run.rst
   * - r09
     - 4c4ea4b
     - iqe_channel
     - sign-off, scan_en timed in shift
     - +2,793 (scan_en)
     - 0
     - +30.4 (scan_en)
     - 0
     - 0
     - 18,609
     - 2,708 cells, 7,743 die
     - r09_scan_enable.rst
   * - r09
     - 4c4ea4b
     - iqe_top
     - sign-off, scan_en timed in shift
     - +4,083 (scan_en)
     - 0
     - +60.0 (scan_en)
     - 0
     - 0
     - 23,156
     - 3,150 cells, 104,527 die
     - r09_scan_enable.rst
   * - r10
     - fffcfc3
     - iqe_top
     - placement, balanced chains
     - +82.4
     - 0
     - +11.4 (ideal clocks)
     - \-
     - \-
     - \-
     - \-
     - r10_scan_chains.rst
   * - r11
     - trial
     - iqe_top_revb
     - sign-off timing, 16 um clusters
     - +60.5 (+8.7 flat)
     - 0
     - +7.2 (+7.2 flat)
     - 0
     - \-
     - \-
     - \-
     - r11_revision_b_clock.rst
   * - r11
     - 4c4ea4b
     - iqe_top_revb
     - GDS, bands and 20 um clusters
     - +67.9 (+47.6 flat)
     - 0
     - +9.7 (+9.7 flat)
     - 0
     - 0
     - 22,335
     - 3,084 cells, 104,527 die
     - r11_revision_b_clock.rst
   * - r12
     - be58c18
     - both tops
     - hand-off views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r12_handoff_views.rst
   * - r13
     - 77327c6
     - all levels
     - make signoff, clean clone, release 1.0
     - +47.7, +22.8, +67.9
     - 0
     - +11.8, +8.7, +9.7
     - 0
     - 0
     - \-
     - \-
     - r13_release_1_0.rst
   * - r14
     - e9849f3
     - iqe_channel
     - release 1.1: ECO on release 1.0's routed database, sign-off
     - +48.2
     - 0
     - +11.8
     - 0
     - 0
     - 18,625
     - 2,710 cells, 7,743 die
     - r14_release_1_1.rst
   * - r14
     - e9849f3
     - both tops
     - release 1.1: release 1.0's layouts over the changed partition, sign-off
     - +22.8, +67.9
     - 0
     - +8.7, +9.7
     - 0
     - 0
     - 23,156, 22,335
     - \-
     - r14_release_1_1.rst
   * - r14
     - b7ca35d
     - all levels
     - make signoff, clean clone, releases 1.0 and 1.1
     - +48.2, +22.8, +67.9 (1.1)
     - 0
     - +11.8, +8.7, +9.7 (1.1)
     - 0
     - 0
     - \-
     - \-
     - r14_release_1_1.rst
   * - r15
     - 97f6dd7
     - all levels
     - make signoff, clean clone, releases 1.0 and 1.1; the tops of 1.1 without ``[frozen]``
     - +48.2, +22.8, +67.9 (1.1)
     - 0
     - +11.8, +8.7, +9.7 (1.1)
     - 0
     - 0
     - \-
     - \-
     - r15_release_1_1_signed_off.rst
   * - r16
     - cf3f0c4
     - iqe_channel
     - release 2.0: partition to GDS, sign-off
     - +49.9
     - 0
     - +10.7
     - 0
     - 0
     - 18,733
     - 2,714 cells, 6,574 die
     - r16_release_2_0_partition.rst
   * - r17
     - cf3f0c4
     - both tops
     - release 2.0: tops to GDS, flat timing and clock balance (try 6)
     - +49.9, +49.9 (flat)
     - 0
     - +9.6, +9.5 (flat)
     - 0
     - 0
     - \-
     - \-
     - r17_release_2_0_clock_balance.rst
   * - r18
     - 24fa52d
     - all levels
     - make signoff, clean clone, releases 1.0, 1.1 and 2.0; release 2.0 fails the top's IR drop and B's clk_ring balance
     - +49.9, +58.1, +57.5 (2.0)
     - 0
     - +10.7, +9.5, +9.5 (2.0)
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r18_release_2_0.rst
   * - r19
     - ae024cd
     - both tops
     - release 2.0: top grid (M6 every 1.8 um), clk_ring tree and balance (tries 9 to 15), whole sign-offs of both tops
     - +37.4, +49.3 (tops); +36.4, +49.2 (flat)
     - 0
     - +8.0, +8.8 (tops); +8.0, +8.8 (flat)
     - 0
     - 0
     - 23,914 / 23,552
     - 90,731 box
     - r19_release_2_0_ir_and_balance.rst
   * - r20
     - d445415
     - all levels
     - make signoff and make handoff, clean clone, releases 1.0, 1.1 and 2.0; nine SIGNOFF PASS, release 2.0 misses revision B's clock balance by 0.2 ps
     - +49.9, +37.4, +49.3 (2.0)
     - 0
     - +10.7, +8.0, +8.8 (2.0)
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r20_release_2_0_clean_clone.rst
   * - r21
     - 364ddfe
     - both tops
     - release 2.0: balance tries 16 to 18, leaf buffers alone at a pin may take the balance buffers' cells on the routed top; revision B's whole sign-off; own checks of 2.0 pass
     - +37.4, +49.3 (tops); +36.4, +49.2 (flat)
     - 0
     - +8.0, +8.8 (tops); +8.0, +8.8 (flat)
     - 0
     - 0
     - 23,914 / 23,552
     - 90,731 box
     - r21_release_2_0_balance_closed.rst
   * - r22
     - da34ebc
     - all levels
     - make signoff and make handoff, clean clone, releases 1.0, 1.1 and 2.0; nine SIGNOFF PASS and every own check passing: release 2.0 signed off
     - +49.9, +37.4, +49.3 (2.0)
     - 0
     - +10.7, +8.0, +8.8 (2.0)
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r22_release_2_0_signed_off.rst
   * - r23
     - 5c73da4
     - iqe_top (A)
     - release 2.1: cause of revision A's hold padding at the sequencer inputs found in the tree and route stages' repair; five hold cells trimmed in the ECO; whole sign-off
     - +52.6 (top), +49.0 (flat); 64 index ends +55.0
     - 0
     - +8.0 (top, flat); 64 index ends +30.6
     - 0
     - 0
     - 24,382
     - 90,731 box
     - r23_release_2_1_hold_padding.rst
   * - r24
     - 4c39e50
     - all levels
     - release 2.1: spare clusters (26, 47, 44) on release 2.0's routed layouts, clock wires held; three whole sign-offs SIGNOFF PASS; make checks-2.1 passes
     - +49.0, +52.6, +49.3; +49.0, +49.0 (flat)
     - 0
     - +10.7, +8.0, +8.8
     - 0
     - 0
     - 18,993 / 24,382 / 23,991
     - 6,574 die, 90,731 box
     - r24_release_2_1_spares.rst
   * - r25
     - cdbd396
     - all levels
     - make signoff, clean clone, releases 1.0, 1.1, 2.0 and 2.1: twelve SIGNOFF PASS, every own check passing, 22 DEF and GDS files byte-identical to the working build; make handoff-2.1: release 2.1 signed off
     - +49.0, +52.6, +49.3 (2.1)
     - 0
     - +10.7, +8.0, +8.8 (2.1)
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r25_release_2_1_clean_clone.rst
   * - r26
     - 87d96cf
     - all levels
     - release 2.2: FMT and REVISION joined from 16, 11 and 11 spares in metal, every other net held; 0 nets rerouted outside the edit; layers M1-M5 (partition), M1-M6 (tops)
     - +44.1, +42.2, +37.1 (flow)
     - 0
     - +10.9, +8.4, +8.9 (flow)
     - 0
     - 0 added
     - 18,993 / 24,382 / 23,991
     - 6,574 die, 90,731 box
     - r26_release_2_2_eco.rst
   * - r27
     - b7f8d39
     - all levels
     - release 2.2: three whole sign-offs SIGNOFF PASS (recorded), make checks-2.2 passes; 75 untouched endpoints moved more than 2 ps (tb/pending)
     - +49.0, +52.6, +49.3; +49.0, +49.0 (flat)
     - 0
     - +10.7, +8.0, +9.0
     - 0
     - 0
     - 18,993 / 24,382 / 23,991
     - 6,574 die, 90,731 box
     - r27_release_2_2_signoff.rst
   * - r28
     - b7f8d39
     - all levels
     - make signoff, clean clone, releases 1.0 to 2.2: fifteen SIGNOFF PASS, every own check passing, 28 DEF and GDS files and two LEFs byte-identical to the working build
     - +49.0, +52.6, +49.3 (2.2)
     - 0
     - +10.7, +8.0, +9.0 (2.2)
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r28_release_2_2_clean_clone.rst
   * - r29
     - 896c697
     - all levels
     - release 2.2 drawn again: edited nets routed anew with extra spacing (M6 four times at the tops), two nets keep their wires; three whole sign-offs SIGNOFF PASS (recorded), make checks-2.2 and make handoff-2.2 pass; no endpoint off the change moved more than 2 ps
     - +49.0, +52.6, +49.3; +48.9, +48.9 (flat)
     - 0
     - +10.7, +8.0, +9.0
     - 0
     - 0
     - 18,993 / 24,382 / 23,991
     - 6,574 die, 90,731 box
     - r29_release_2_2_spacing.rst
   * - r30
     - 896c697
     - all levels
     - make signoff, clean clone, releases 1.0 to 2.2: fifteen SIGNOFF PASS, every own check passing, 28 DEF and GDS files and two LEFs byte-identical to the working build; release 2.2 signed off
     - +49.0, +52.6, +49.3 (2.2)
     - 0
     - +10.7, +8.0, +9.0 (2.2)
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r30_release_2_2_clean_clone.rst
   * - r31
     - f57510a
     - iqe_top, iqe_channel
     - release 3.0's bench, model and case sets at 0.8 ns: release 2.2's RTL and synthesized netlists pass the 18-cycle set (throughput 20.000, latency 18); the grade's bench at 1.0 ns gives release 2.2's figures; the failure cases fail
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r31_grade_bench.rst
   * - r32
     - 47aeb51
     - all levels
     - trial, release 2.2's RTL at 0.8 ns on release 2.0's floorplans: placed, routed, sign-off timing at every level, power and IR at 1.25 GHz on today's grid and three variants; early sign-off PARTIAL with every check passing at each level
     - +47.1, +48.4, +68.4 placed; +21.1, +23.3, +28.6 routed (flow); +26.8, +28.0, +32.2 sign-off
     - 0
     - +11.7, +9.1, +9.6 (sign-off)
     - 0
     - 0
     - 20,299 / 23,832 / 23,506
     - 6,574 die, 90,731 box
     - r32_trial_1250mhz.rst
   * - r33
     - 8d89ad5
     - all levels
     - release 2.3, STATUS.XFER masked by started in metal: one spare at the partition, two at each top; three whole sign-offs SIGNOFF PASS (recorded), make checks-2.3 passes; no endpoint off the change moved by more than 1.7 ps against release 2.2
     - +49.0, +52.6, +49.3; +48.9, +48.9 (flat)
     - 0
     - +10.7, +8.0, +9.0
     - 0
     - 0
     - 18,993 / 24,382 / 23,991
     - 6,574 die, 90,731 box
     - r33_release_2_3.rst
   * - r34
     - 8d89ad5
     - all levels
     - make signoff-2.3, clean clone: releases 2.0 to 2.3 rebuilt (96 files byte-identical to the working build), three SIGNOFF PASS, every own check passing; release 2.3 signed off. Releases 2.0 to 2.2 rebuilt from the commit before the reason texts: 99 files byte-identical
     - +49.0, +52.6, +49.3
     - 0
     - +10.7, +8.0, +9.0
     - 0
     - 0
     - \-
     - 6,574 die, 90,731 box
     - r34_release_2_3_clean_clone.rst
