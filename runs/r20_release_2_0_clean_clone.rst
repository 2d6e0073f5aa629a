r20: every release from a clean clone of d445415, and the hand-off
==================================================================

A clean clone of commit d445415 (r19's layouts, with their recorded
sign-off rows) with an empty ``build/`` (a link to an empty folder) and an
empty ``HOME`` ran ``make signoff`` on four threads and then ``make
handoff``. CI (``.ci/run``) ran beside it on a clone of a later commit that
changes only documents, records and comments (15 min 16 s, passed).

Sign-offs
---------

``make signoff`` took 110 min 36 s and exited with status 2 on one own
check of release 2.0::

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
     func SS clk_dsp u_channel_3: mean clock arrival -10.2 ps from the top's, more than 10 ps
     shift SS clk_dsp u_channel_3: mean clock arrival -10.2 ps from the top's, more than 10 ps
   signoff-2.0: FAIL: checks-top-revb

All nine sign-offs end in ``SIGNOFF PASS``, the record check of each
passing against the rows in runs/signoff.csv. Every own check of releases
1.0 and 1.1 passed. Of release 2.0's, every one passed but revision B's
flat clock balance, which misses by 0.2 ps at u_channel_3 on clk_dsp at SS
(r19; the row stands in tb/pending): scan shift through every chain at full
length (4 chains of the partition, the longest 755 flops; 36 of each top,
the longest 816), the four-state reset check on the RTL, the synthesized
netlists and both tops' routed netlists, flat timing in both modes with no
negative slack in either revision, the floorplan checks at release 2.0's
figures (31 and 32 checks), the pin diff (505 pins on kept edges unmoved)
and the partition files' identity (7 files byte-identical in all three
runs).

Every DEF and GDS of the three releases came out byte for byte as in the
working build behind r19, and releases 1.0 and 1.1 give the figures that
r13 and r14 recorded (their record checks passed in all six runs).

Hand-off
--------

``make handoff`` on that build took 29 min 4 s and exited 0. It wrote
``build/handoff/{1.0,1.1,2.0}/{A,B}``, 32 files each, and read every folder
back against its manifest. Every signal pin of the abstracts reaches the
outline (189 of the partition's, 897 of each top's, in release 2.0 as
before), and the resolved constraints of every level, mode and corner match
the signed-off timing within 0.1 ps (widest difference 0.0009 ps). Release
2.0's manifests name the partition's and each top's run, all ``PASS``::

   # judged by build/signoff/iqe_channel_r2/report.json, PASS, and build/signoff/iqe_top_revb_r2/report.json, PASS

Release 2.0's resolved constraints of the top, revision A, at SS: setup
+37.442 ps and hold +26.258 ps in func, setup +741.695 ps in shift; at FF
hold +7.979 ps in both modes.

The folders carry doc/handoff.rst and doc/integration.rst as they stood at
d445415, whose release 2.0 sections still describe r18. The later commits
bring them up to date: ``make handoff-2.0`` on main at 6ef4e33 wrote both
folders again, and they differ from the clone's only in those documents,
runs/README.rst and the date line of the two SPEF files.

Later commits
-------------

Commits after d445415 change documents, records, tools/README.rst and the
comments of two flow files (flow/iqe_top_r2.tcl, flow/r2/balance.tcl). A
build of main reruns the stages that read those two files, and gave both
tops' DEF and GDS byte for byte as this clone did.
