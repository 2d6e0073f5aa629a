r28: every release from a clean clone of b7f8d39
================================================

A clean clone of commit b7f8d39, the release commit of release 2.2 (r26's
layouts; later commits change only documents and records), with an empty
``build/`` (a link to an empty folder) and an empty ``HOME``, ran ``make
signoff`` on four threads. CI (``.ci/run``) passed beside it on a clean
clone of 9024d24 in 14 min 47 s, with release 2.2's patched bench and design
checks at both levels.

Sign-offs
---------

``make signoff`` took 231 min 41 s (r25: 177 min 56 s for four releases) and exited 0::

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

All fifteen sign-offs end in ``SIGNOFF PASS``, and the record check passes
in each of them (18 of 18 items), release 2.2's runs included, against the
rows that r27 recorded. Every own check of every release passes; for
release 2.2 these are scan shift through every chain at full length with
the used spare registers named as functional registers without scan, the
four-state reset check on the RTL and the routed netlists, flat timing in
both modes with the used spare registers timed and the clock balance, the
floorplan checks on the final DEFs, the spare check with the lists of used
spares, the pin diff (505 pins on kept edges unmoved) and the partition
files' identity.

Every DEF and GDS of the five releases (28 files) and the partition LEF of
releases 2.1 and 2.2 came out byte for byte as in the working build, so
releases 1.0 to 2.1 rebuild as before and release 2.2 is the layout that
r26 built and r27 judged.

Release 2.2 stays not signed off for its own target on paths off the
change (r27, tb/pending), which this run does not judge.
