r08: make signoff from a clean clone
====================================

``make signoff`` was run in a fresh clone of commit 4df0ba0, with an empty
build folder, on four threads (35 min 36 s). It built every level from the
RTL to GDS, ran the three whole sign-offs one after the other, then the
project's own checks and the pin diff.

    SIGNOFF PASS iqe_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iqe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS iqe_top_revb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    pin_diff: PASS: 505 pins on kept edges have the same layer, place and shape
    pin_diff: PASS: 7 partition files are byte-identical in every report and on disk
    signoff: PASS, both levels and every own check

The rebuilt DEF and GDS of the partition and of both tops are byte for byte
those of the signed-off layouts (r04, r05, r07), and every figure lay
within the record's 2% of runs/signoff.csv. The lock check reads as not
applicable only because the clone stood where the specification's locked
files are not beside it; ``signoff lock`` passes in the project's own
checkout. The scan, reset and flat-timing checks passed for both
revisions, with the same slacks as in r06 and r07.
