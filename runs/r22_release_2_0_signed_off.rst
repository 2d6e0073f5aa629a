r22: every release from a clean clone of da34ebc, release 2.0 signed off
=========================================================================

A clean clone of commit da34ebc (r21's layouts, tb/pending empty) with an
empty ``build/`` (a link to an empty folder) and an empty ``HOME`` ran
``make signoff`` on four threads and then ``make handoff``. CI
(``.ci/run``) ran beside it on a clone of 4a88bb1, which adds r21's
record, documents and recorded rows and the make rules' dependency on
flow/r2/corners.tcl: it passed in 11 min 38 s. A rebuild of the three
release 2.0 levels in the working build from the clock tree, with that
dependency, gave every DEF and GDS byte for byte as before.

Sign-offs
---------

``make signoff`` took 134 min 44 s (r20: 110 min 36 s, with less running
beside it) and exited 0::

   SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS, both levels and every own check
   SIGNOFF PASS iqe_channel_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqe_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-1.1: PASS, every level of release 1.1 and every own check
   SIGNOFF PASS iqe_channel_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqe_top_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-2.0: PASS, every level of release 2.0 and every own check
   signoff: PASS, releases 1.0, 1.1 and 2.0

All nine sign-offs end in ``SIGNOFF PASS``, the record check of each
passing against runs/signoff.csv, and every own check of every release
passes. For release 2.0 in both revisions these are scan shift through every
chain at full length (4 chains of the partition, the longest 755 flops; 36
of each top, the longest 816), the four-state reset check on the RTL, the
synthesized netlists and the routed netlists, flat timing in both modes
with no negative slack, the clock-balance figure (every partition within
10 ps of the top's own registers at SS and FF, on both clocks; worst 8.0 ps
in revision A and 8.9 ps in revision B), the floorplan checks at release
2.0's figures, the pin diff (505 pins on kept edges unmoved) and the
partition files' identity (7 files byte-identical in all three runs). The
flat balance tables are those of r21 to the last digit.

Every DEF and GDS of the three releases (16 files) came out byte for byte as
in the working build, whose release 1.0 and 1.1 layouts r20's clone had
matched, and releases 1.0 and 1.1 give the figures that r13 and r14
recorded (their record checks passed in all six runs).

Hand-off
--------

``make handoff`` on that build took 31 min 13 s and exited 0. It wrote
``build/handoff/{1.0,1.1,2.0}/{A,B}``, 32 files each, and read every folder
back against its manifest. Every signal pin of the abstracts reaches the
outline (189 of the partition's, 897 of each top's), and the resolved
constraints of every level, mode and corner match the signed-off timing
within 0.1 ps (widest difference 0.0009 ps). Release 2.0's manifests name
the partition's and each top's run, all ``PASS``::

   # judged by build/signoff/iqe_channel_r2/report.json, PASS, and build/signoff/iqe_top_r2/report.json, PASS
   # judged by build/signoff/iqe_channel_r2/report.json, PASS, and build/signoff/iqe_top_revb_r2/report.json, PASS

The folders carry the documents of da34ebc, which still call release 2.0
unsigned. ``make handoff-2.0`` on main (f279e66, 3 min 40 s, exit 0) wrote
both folders again with the current documents; apart from those, the runs
table and the recorded rows, every file but the SPEF equals the clone's
byte for byte (the SPEF files differ in their date line).

Release 2.0 therefore meets every item of its job: the three sign-offs
pass with their goals, the own checks pass in both revisions, the
clean-clone ``make signoff`` passes everywhere, ``make handoff`` writes both
folders, and releases 1.0 and 1.1 rebuild byte for byte.

Not looked into
---------------

Revision A's setup slack at the top, +37.4 ps (+58.1 ps in r18), is worst
at the sequencer inputs to the load pipelines' first register. Those paths
carry about 290 ps at SS of hold buffers (seven of HB1xp67 and HB4xp67 on
``prof_index[5]`` to ``u_load_pipe_3.stage1_index[5]``), and flat timing
on their 64 endpoints gives +36.4 ps of setup at SS and +32.2 ps of hold at
FF, so the flow's hold repair put in about 30 ps more than the sign-off
needs there. Why was not looked into; no check fails on it.
