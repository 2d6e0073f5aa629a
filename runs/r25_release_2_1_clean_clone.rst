r25: every release from a clean clone of cdbd396, release 2.1 signed off
=======================================================================

A clean clone of commit cdbd396, the release commit of release 2.1 (r24's
layouts; later commits change only documents and records), with an empty
``build/`` (a link to an empty folder) and an empty ``HOME``, ran ``make
signoff`` on four threads. CI (``.ci/run``) passed beside it on a clean
clone of 48bf292 in 13 min 18 s, with the new ``signoff validate`` of
release 2.1's three configurations.

Sign-offs
---------

``make signoff`` took 177 min 56 s (r22: 134 min 44 s for three releases) and exited 0::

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
   signoff: PASS, releases 1.0, 1.1, 2.0 and 2.1

All twelve sign-offs end in ``SIGNOFF PASS``, and the record check passes
in each of them, release 2.1's runs included, against the rows that r24
recorded. Every own check of every release passes; for release 2.1 these
are scan shift through every chain at full length with the spare registers
listed apart (26 in the partition, 47 and 44 at the tops), the four-state
reset check on the routed netlists, flat timing in both modes with the
clock-balance figure (8.0 ps in revision A, 8.9 ps in revision B), the
floorplan checks on the final DEFs, the spare check of each level, the pin
diff (505 pins on kept edges unmoved) and the partition files' identity.

Every DEF and GDS of the four releases (22 files) and release 2.1's
partition LEF came out byte for byte as in the working build, so releases
1.0, 1.1 and 2.0 rebuild as before and release 2.1 is the layout that r24
judged.

Hand-off
--------

``make handoff-2.1`` on the working build (11 min 4 s, exit 0) wrote
``build/handoff/2.1/A`` and ``B``, 34 files each, and read both back
against their manifests. Besides release 2.0's 32 files each folder holds
``spares/iqe_channel.csv`` (260 cells) and ``spares/iqe_top.csv`` (470 in
revision A, 440 in revision B). Every signal pin of the three abstracts
reaches the outline, and the resolved constraints match the signed-off
timing within 0.1 ps. Against release 2.0's folders the LEF files and pin
tables are the same bytes. The manifests name the three runs, all
``PASS``.
