r34: release 2.3 from a clean clone of 8d89ad5, and releases 2.0 to 2.2 after the reason texts
================================================================================================

A clean clone of commit 8d89ad5, the release commit of release 2.3's
layouts of r33 (later commits change documents, records, a comment of the
configuration and the stage's list of outputs), with an empty ``build/`` (a
link to an empty folder) and an empty ``HOME``, ran ``make signoff-2.3`` on
four threads. It rebuilds releases 2.0, 2.1, 2.2 and 2.3 to GDS, resynthesizes
release 2.3's sources, runs the three sign-offs of release 2.3 and the own
checks. CI (``.ci/run``) ran beside it on another clean clone of the same
commit and passed in 1,014 s.

Release 2.3
-----------

``make signoff-2.3`` took 80 min 28 s and exited 0::

   SIGNOFF PASS iqe_channel_r23: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqe_top_r23: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb_r23: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-2.3: PASS, every level of release 2.3 and every own check

The record check passes in each run against the rows that r33 recorded.
The own checks pass as in r33: scan shift through every chain at full length,
the four-state reset check on the RTL and both tops' routed netlists, flat
timing (setup +48.9 ps, hold +8.0 ps, B +9.0 ps), the floorplan checks, the
spare check with the used lists and the plan's figures, the pin diff (505
pins on kept edges unmoved) and the partition files' identity.

Every DEF, GDS, database, LEF, Liberty view and list of used spares of
releases 2.0 to 2.3 that the clone built (96 files) is byte for byte the
working build's, so release 2.3 is the layout that r33 judged.

With this run release 2.3 is signed off. Releases 1.0 and 1.1 were not
built or signed off again in this clone.

Releases 2.0 to 2.2 after the reason texts
------------------------------------------

Commit 750a9e8 changed comments in the constraints that every release's flow
reads and the reason text of the settings crossings in every sign-off
configuration. Built from the commit before it (beeb12c) in a clean clone,
releases 2.0, 2.1 and 2.2 gave 99 DEF, GDS, database, LEF and netlist files
byte for byte equal to those built from the new files. Release 2.2's three
sign-offs and own checks were run again on the working build with the new
configurations (``make signoff-2.2``, 58 min 41 s, exit 0)::

   SIGNOFF PASS iqe_channel_r22: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqe_top_r22: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS iqe_top_revb_r22: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-2.2: PASS, every level of release 2.2 and every own check

The record check passes in each against r29's rows. Releases 2.0 and 2.1
were not signed off again; their layouts are among the 99 files above.


Hand-off
--------

``make handoff-2.3`` was run again on the working build at commit d184828,
from the three recorded runs of r33: both folders (34 files each) name that
commit with no uncommitted change in their manifests and read back against
them. The abstract steps found both tops' LEF and the partition's equal to
release 2.2's.
