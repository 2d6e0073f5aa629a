r13: release 1.0, make signoff from a clean clone
=================================================

``make signoff`` was run in a fresh clone of commit 77327c6, beside the
specification's locked limits, with an empty build folder, on four
threads (36 min 50 s). It built every level from the RTL to GDS, ran the
three whole sign-offs one after the other, then the project's own checks,
the floorplan checks of both tops and the pin diff::

   SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each
   flat: PASS, 4 sessions with no negative slack
   check_floorplan: PASS: 31 checks
   pin_diff: PASS: 505 pins on kept edges have the same layer, place and shape
   pin_diff: PASS: 7 partition files are byte-identical in every report and on disk
   signoff: PASS, both levels and every own check

The lock and record checks passed at every level: the limits are the
locked ones, and every figure repeated the one recorded in
runs/signoff.csv from the closing runs. The rebuilt DEF and GDS of the
partition and of both tops, and the partition's LEF and Liberty, are byte
for byte those of the recorded runs. The scan and reset checks passed for
both revisions, the scan check at full length through the partitions'
routed netlists.

``make handoff`` on that build wrote both folders, 32 files each, and read
each back against its manifest (9 min 27 s). Every signal pin of the
three abstracts reaches the outline (897 of 897 for each top, 189 of 189
for the partition), and the resolved constraints matched the signed-off
ones within 0.001 ps in all 18 sessions (widest difference 0.0009 ps).

Worst paths
-----------

Setup at SS and hold at FF, from the sign-off's reports, for each level
and mode:

===============  =====  ======  =========  =======================================  ====================================
Level            Mode   Check   Slack      Start                                    End
===============  =====  ======  =========  =======================================  ====================================
iqe_channel      func   setup   +47.7 ps   ``u_rotator.high_pp[0][0][1][4]``        ``u_rotator.rounded[0][1][14]``
iqe_channel      func   hold    +11.8 ps   ``u_filter.high_pp[1][0][3][0]``         ``u_filter.low_pp[1][0][3][3]``
iqe_channel      shift  setup   +852.5 ps  ``u_ring_node.profile_data[20]``         ``u_profile_store.hold_data[20]``
iqe_channel      shift  hold    +11.8 ps   ``u_filter.high_pp[1][0][3][0]``         ``u_filter.low_pp[1][0][3][3]``
iqe_top          func   setup   +22.8 ps   ``u_pn_gen.shape[12]``                   ``u_pn_gen.ya[27]``
iqe_top          func   hold    +8.7 ps    ``u_out_pipe_1.stage3_data[9]``          ``u_out_pipe_1.stage3_data[8]``
iqe_top          shift  setup   +699.5 ps  ``u_ring_master.shape[0]``               ``u_pn_gen.shape[13]``
iqe_top          shift  hold    +8.7 ps    ``u_out_pipe_1.stage3_data[9]``          ``u_out_pipe_1.stage3_data[8]``
iqe_top_revb     func   setup   +67.9 ps   ``prof_index[1]``                        ``u_load_pipe_7.stage1_index[1]``
iqe_top_revb     func   hold    +9.7 ps    ``u_pn_gen.theta[1][1]``                 ``u_pn_gen.theta[1][0]``
iqe_top_revb     shift  setup   +704.2 ps  ``u_ring_master.shape[0]``               ``u_pn_gen.shape[3]``
iqe_top_revb     shift  hold    +9.7 ps    ``u_pn_gen.theta[1][1]``                 ``u_pn_gen.theta[1][0]``
===============  =====  ======  =========  =======================================  ====================================

In the partition, functional setup is limited by the rotator, where the
registered partial products are summed through a chain of full adders
ahead of rounding and saturation. The top's functional setup is the
phase-noise generator's shaping loop, from the shaping register through
the four-operand carry-save add to the accumulator, the one single-cycle
loop of the plan. In revision B the worst setup path is a sequencer input
(``prof_index``) against its 550 ps budget; its shaping loop has more slack
in that placement. Every hold limit is a scan path between neighbours in a
chain (``QN`` to ``SI``), whose hold check the timer keeps in both modes.
Shift setup is a crossing at every level, bounded to 1 ns by the
constraints.

CI
--

``.ci/run`` on a clean clone of 9badb70, with an empty HOME and no other
environment than PATH, passed in 6 min 29 s, with the sign-off's coverage
check now beside lock, design, bench and mutants at both levels. CI took
5 min 43 s on the landing before coverage and the other changes of this
closure came in. The later commits change documents and records only.
