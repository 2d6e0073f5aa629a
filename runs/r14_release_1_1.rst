r14: release 1.1, the rotator's floor as an ECO of the released partition
=========================================================================

Release 1.1 clamps the rotator's four results to -2047 .. +2047 instead of
-2048 .. +2047, so that the chip's DAC lane can negate Q in 12 bits (design
review E1). Release 1.0's RTL, scripts and databases stay as they were;
the change is a set of patches in eco/ and a scripted ECO on the
partition's routed release 1.0 database. The tops keep their layouts and
take the changed partition's views and GDS.

Patches and the new case
------------------------

``make eco-source`` applies eco/rtl.patch, eco/model.patch and
eco/bench.patch to a copy of rtl/, tb/, model/ and tests/ in
``build/eco/src``. The model clamps at ``ROTATED_MIN = -2047``. The
generator's new run ``floor`` (680 cycles, two channels at delay 0, one
with an identity profile and one with a gain of 1.5) drives each of the
four results to exactly -2048 before the clamp at zero phase, to about
-3079 with the gain, and to -2895, -2895, -2678 and -2678 under a
rotation of a sixteenth of a turn per sample, and also gives exact results
of -2047 and +2047. The patched bench reads its cases from the copy and
fails any valid DAC word that carries -2048 in any lane.

With the patched model, only ``dac.hex`` files change, and every change is
a valid -2048 becoming -2047: 14,462 samples in ``workload``, 1,218 in
``shaping``, 816 in ``profiles``, down to 2 in ``rst_xfer`` and none in
``ring``. The unpatched generator still writes the committed cases byte
for byte.

The new case fails on the release 1.0 RTL and passes on the patched one.
On the release 1.0 rotator with the patched bench, ``floor`` stops at the
bench's error limit with 200 errors, all four lanes of both channels, for
example::

   ERROR dsp cycle 512 channel 0: expected 1 0a58010a5801, observed 1 0a58000a5800, I0 expected -2047 observed -2048, I1 expected -2047 observed -2048
   ERROR dsp cycle 513 channel 0: expected 1 801f5b801f5b, observed 1 800f5b800f5b, Q0 expected -2047 observed -2048, Q1 expected -2047 observed -2048

The sign-off of the partition repeats this in every whole run: its
``[[fault]]`` puts release 1.0's floor back into the patched copy
(tests/faults/release_1_0_floor.patch), and the bench must fail
(``PASS faults 1 of 1``).

The simplest case, a lone input of -2048 with an identity profile at zero
phase, does not fail on release 1.0. The angle at zero phase is
(2047, 6), so -2048 x 2047 / 2048 rounds to -2047 there. It takes an input
such as (-2048, 171) for I, or (-171, -2048) for Q, to reach -2048; the
case holds both, and the plain input too.

The change in the layout
------------------------

Resynthesis of the patched RTL (``make eco-synth``) gives 15,930 cells
against release 1.0's 15,910, and grows the fan-in cone of the 48 result
registers from 64 to 120 cells. The result is -2048 exactly when bit 11
is set and bits 10 to 1 are clear, and bit 0 is then clear, so the new bit
0 is the old one ORed with that condition: an OR5 over bits 10 to 6, an
OR5 over bits 5 to 1, a NOR2 of the two and an AO21 with bit 11 and the
old bit 0, four cells a result and 16 in all. The [frozen] goal on
``cells_added`` is 40, twice the 20 cells of the resynthesis.

eco/layout.tcl reads the routed database that release 1.0's finish stage
started from, adds the cells on the registers' D nets, starts each on its
bit-0 register and legalizes them with every other cell locked. The 64
nets whose pins changed (the 48 D nets and the 16 new ones) lose their
wires and are routed again (6 violations in the first pass, 0 in the
second). The router also rerouted one scan enable net beside them
(``net416``, from a buffer to the ``SE`` pins of 32 result and rounded registers), so the
sign-off counts 65 nets. Release 1.0's finish and abstract stages then
ran unchanged. The stage takes 5 s.

=========================================  ======================  ===========================
Cell                                       Master                  Place (um, lower left)
=========================================  ======================  ===========================
``u_rotator.floor_0_0_upper_or5``          OR5x1                   46.494, 3.240
``u_rotator.floor_0_0_lower_or5``          OR5x1                   45.738, 2.970
``u_rotator.floor_0_0_clear_nor2``         NOR2x1                  46.170, 3.240
``u_rotator.floor_0_0_bit0_ao21``          AO21x1                  46.170, 2.970
``u_rotator.floor_0_1_*``                  the same four           44.172 to 45.036, 5.130 to 5.940
``u_rotator.floor_1_0_*``                  the same four           59.508 to 59.832, 5.130 to 5.670
``u_rotator.floor_1_1_*``                  the same four           60.534 to 61.776, 7.020 to 7.830
=========================================  ======================  ===========================

The picture runs/iqe_channel_eco_area.png shows the partition's south
rows from x = 40 to 66 um with the 16 cells highlighted.

[frozen] figures of the partition's run, against release 1.0's finished
DEF: cells_added 16, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 65; ports, pins, pin order, outline, clock tree and placement
unchanged. The partition's LEF came out byte for byte as release 1.0's.
Its Liberty views moved by at most 1.8 ps (SS), 1.2 ps (TT) and 0.9 ps
(FF) in any table entry, at the south edge's outputs next to the change.

Timing at the result registers
------------------------------

Worst slack over the 48 result registers of the partition (the ECO
stage's own extraction), and over the 384 of all eight copies in flat
timing across both levels (``make checks-1.1``, revision A, with the
sign-off's parasitics):

=========================  ==============  ==============  ==============  ==============
Where                      Setup SS, 1.0   Setup SS, 1.1   Hold FF, 1.0    Hold FF, 1.1
=========================  ==============  ==============  ==============  ==============
Partition, 48 registers    +691.3 ps       +583.7 ps       +19.8 ps        +23.7 ps
Flat, 384 registers        +694.3 ps       +586.5 ps       +19.9 ps        +23.1 ps
=========================  ==============  ==============  ==============  ==============

The new gates lengthen bit 0's path by about 107 ps, which the result
registers can spare, since the rotator's critical path ends at the
rounded registers one stage earlier. Hold gains a little from the extra
load on bit 11. No repair was needed.

Sign-off
--------

================  ==================  ======================================================
Configuration     Verdict             Figures
================  ==================  ======================================================
iqe_channel_eco   SIGNOFF PASS        30 passed; setup +48.2 ps, hold +11.8 ps, IR 0.47%
iqe_top_eco       SIGNOFF OPEN        29 passed, frozen open (tool); setup +22.8 ps,
                                      hold +8.7 ps, port skew 20.1 ps
iqe_top_revb_eco  SIGNOFF OPEN        29 passed, frozen open (tool); setup +67.9 ps,
                                      hold +9.7 ps, port skew 23.5 ps
================  ==================  ======================================================

These are the first whole runs, which wrote the figures with ``--record``
and so did not compare them; in the clean clone below the record check
passed as well (31 and 30 passed).

The tops' [frozen] tables cannot be judged. The command stops with
"frozen.start is the final layout itself" when the start is byte for byte
the final layout, and release 1.1 leaves each top's layout exactly as
release 1.0's: a fresh ``write_def`` of the top's release 1.0 database
gives the same file. The item stands open on a 'tool:' row in
tb/pending, and ``scripts/pin_diff.py --folder`` stands in. It holds each
top's finished DEF, as the release 1.1 run read it, to the one that its
release 1.0 run judged, and fails on a report whose hash differs (tried
on an edited copy of the report).

Both tops' sign-offs read the changed partition's LEF, Liberty and GDS and
its release 1.1 verdict (``levels``: "build/signoff/iqe_channel_eco/report.json
says PASS"). The tops' reference netlist is resynthesized from the patched
copy; the partition is a black box there, and with its new view the top
synthesized 16 cells more than in release 1.0 (12,188 against 12,172), which
equivalence proves equal to the unchanged layout. Mutants are 30 of 30 and
17 of 20 at the partition, with the same three control survivors as in
release 1.0 (r03), and coverage is 100% of lines and branches.

Own checks
----------

``make checks-1.1`` on these runs passed every part::

   scan: PASS, 4 chains of iqe_channel at full length (the longest 755 flops), 96 bits each
   reset: PASS, rtl
   reset: PASS, synth
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each
   reset: PASS, layout_iqe_top
   flat: PASS, 4 sessions with no negative slack
   check_floorplan: PASS: 31 checks
   pin_diff: PASS: 505 pins on kept edges have the same layer, place and shape
   pin_diff: PASS: 7 files under build/eco/iqe_channel are byte-identical in every report and on disk
   pin_diff: PASS: 1 files under build/iqe_top/finish are byte-identical in every report and on disk
   checks-1.1: PASS

(the lines of revision B, and the partition's floorplan check with 30
checks, are alike). The scan check shifts every chain through the changed
partition's routed netlist; the new cells are not on a chain. The reset
check runs on the patched RTL, on the resynthesized netlists of both
levels and on both revisions' routed netlists. Flat timing across both
levels:

============  ======  ===============  ===============  ==========================
Revision      Mode    Setup SS         Hold FF          Release 1.0 (r13)
============  ======  ===============  ===============  ==========================
A             func    +22.4 ps         +8.6 ps          +22.4 ps, +8.6 ps
A             shift   +699.5 ps        +8.6 ps          +699.5 ps, +8.6 ps
B             func    +48.1 ps         +9.7 ps          +47.6 ps, +9.7 ps
B             shift   +704.1 ps        +9.7 ps          \-
============  ======  ===============  ===============  ==========================

``scan_en`` reaches every scan mux with +4.11 ns (A) and +4.61 ns (B) of
setup slack at SS in flat timing. The flat timing script's new report of the result
registers (``--endpoints``) stops its session on a pattern that matches no
pin, which was tried with a made-up register name.

Worst paths
-----------

Setup at SS and hold at FF, from the sign-off's reports of release 1.1:

================  =====  ======  =========  =======================================  ====================================
Level             Mode   Check   Slack      Start                                    End
================  =====  ======  =========  =======================================  ====================================
iqe_channel_eco   func   setup   +48.2 ps   ``u_rotator.high_pp[0][0][1][4]``        ``u_rotator.rounded[0][1][14]``
iqe_channel_eco   func   hold    +11.8 ps   ``u_filter.high_pp[1][0][3][0]``         ``u_filter.low_pp[1][0][3][3]``
iqe_channel_eco   shift  setup   +852.5 ps  ``u_ring_node.profile_data[20]``         ``u_profile_store.hold_data[20]``
iqe_channel_eco   shift  hold    +11.8 ps   ``u_filter.high_pp[1][0][3][0]``         ``u_filter.low_pp[1][0][3][3]``
iqe_top_eco       func   setup   +22.8 ps   ``u_pn_gen.shape[12]``                   ``u_pn_gen.ya[27]``
iqe_top_eco       func   hold    +8.7 ps    ``u_out_pipe_1.stage3_data[9]``          ``u_out_pipe_1.stage3_data[8]``
iqe_top_eco       shift  setup   +699.5 ps  ``u_ring_master.shape[0]``               ``u_pn_gen.shape[13]``
iqe_top_eco       shift  hold    +8.7 ps    ``u_out_pipe_1.stage3_data[9]``          ``u_out_pipe_1.stage3_data[8]``
iqe_top_revb_eco  func   setup   +67.9 ps   ``prof_index[1]``                        ``u_load_pipe_7.stage1_index[1]``
iqe_top_revb_eco  func   hold    +9.7 ps    ``u_pn_gen.theta[1][1]``                 ``u_pn_gen.theta[1][0]``
iqe_top_revb_eco  shift  setup   +704.2 ps  ``u_ring_master.shape[0]``               ``u_pn_gen.shape[3]``
iqe_top_revb_eco  shift  hold    +9.7 ps    ``u_pn_gen.theta[1][1]``                 ``u_pn_gen.theta[1][0]``
================  =====  ======  =========  =======================================  ====================================

Every path is the one of release 1.0 (r13). The partition's worst setup
path gained 0.5 ps from the extraction around the change, and none of the
paths through the new cells comes near these.

Found on the way
----------------

- The first netlist gave each new net the name of its cell, which Verilog
  keeps apart but Yosys refuses ("a signal with the same name was already
  created"), so rtl, structure and crossings could not run. Cells now
  carry their gate's name after the net's.
- The tops' [frozen] tables, as above.
- A lone -2048 at zero phase does not fail on release 1.0, as above.

Clean clone
-----------

``make signoff`` was run in a fresh clone of commit b7ca35d, beside the
specification's locked limits, with an empty build folder, on four
threads. It built every level of release 1.0 from the RTL to GDS, ran its
three sign-offs and own checks, then built release 1.1 on those databases
and ran its three sign-offs and own checks (74 min 38 s in all)::

   SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS, both levels and every own check
   SIGNOFF PASS iqe_channel_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN iqe_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN iqe_top_revb_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   pin_diff: PASS: 7 files under build/eco/iqe_channel are byte-identical in every report and on disk
   pin_diff: PASS: 1 files under build/iqe_top/finish are byte-identical in every report and on disk
   pin_diff: PASS: 1 files under build/iqe_top_revb/finish are byte-identical in every report and on disk
   signoff-1.1: FAIL: iqe_top_eco(OPEN) iqe_top_revb_eco(OPEN)

The lock and record checks passed in all six runs, the record against the
figures that the runs above wrote with ``--record``. Every own check of
release 1.1 passed, on both revisions, as listed above; the make target
fails only on the two tops' verdicts. The DEF and GDS of every level of
both releases, and the changed partition's LEF and Liberty, came out byte
for byte as in the runs above.

``make handoff`` on that build wrote both releases' folders for both
revisions, 32 files each, and read each back against its manifest (19 min
36 s). Every signal pin of the six abstracts reaches the outline (897 of
897 for each top, 189 of 189 for the partition), and the resolved
constraints matched the signed-off ones in all 36 sessions (widest
difference 0.0009 ps). The manifests of release 1.1 name the tops' runs as
``OPEN (frozen open on 'tool:' rows)``.

CI
--

``.ci/run`` on a clean clone of 8e673a4, with an empty HOME and no other
environment than PATH, passed in 6 min 50 s, with release 1.1's patches
applied to a clean copy and the changed partition's lock, design and bench
checks (12 runs) beside the checks of release 1.0.
