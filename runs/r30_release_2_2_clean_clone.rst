r30: every release from a clean clone of 896c697
================================================

A clean clone of commit 896c697, the release commit of release 2.2's
layouts of r29 (later commits change only documents and records), with an
empty ``build/`` (a link to an empty folder) and an empty ``HOME``, ran
``make signoff`` on four threads. CI (``.ci/run``) passed beside it on a
clean clone of the same commit in 718 s.

Sign-offs
---------

``make signoff`` took 213 min 22 s (r28: 231 min 41 s) and exited 0::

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
   SIGNOFF PASS iqe_channel_r21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqe_top_r21: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb_r21: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-2.1: PASS, every level of release 2.1 and every own check
   SIGNOFF PASS iqe_channel_r22: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqe_top_r22: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb_r22: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-2.2: PASS, every level of release 2.2 and every own check
   signoff: PASS, releases 1.0, 1.1, 2.0, 2.1 and 2.2

All fifteen sign-offs end in ``SIGNOFF PASS``. The record check passes in
each of them (18 of 18 items), release 2.2's runs against the rows that r29
recorded. Every own check of every release passes; for release 2.2 these
are scan shift through every chain at full length with the used spare
registers named as functional registers without scan, the four-state reset
check on the RTL and the routed netlists, flat timing in both modes with
the used spare registers timed and the clock balance, the floorplan checks,
the spare check with the lists of used spares, the pin diff (505 pins on
kept edges unmoved) and the partition files' identity.

Every DEF and GDS of the five releases (28 files) and the partition LEF of
releases 2.1 and 2.2 came out byte for byte as in the working build (30 of
30 files compared), so releases 1.0 to 2.1 rebuild as before and release
2.2 is the layout that r29 judged. ``make handoff-2.2`` was run on the
working build (r29), not in the clone.

With this run every target of release 2.2 is met: release 2.2 is signed off.
