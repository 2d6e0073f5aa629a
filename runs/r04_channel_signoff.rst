r04: partition to GDS and its sign-off
======================================

The partition went through the new stages (clock tree, routing, ECO,
finish, GDS) and three whole sign-off runs. The last one, on the flow of
commit 48ee2ee, ended in ``SIGNOFF PASS iqe_channel: 27 passed``.

Before sign-off, detailed routing stopped with DRT-0073: 195 pins of the
register file had no access point, because the macro stood off the M4 pin
tracks. Both memories now stand on multiples of 2.16 um. The finish stage
first read a hold slack of -7.4 ps because it had not timed the extracted
wires at all; it now reads the SPEF for each corner and the constraints
again after it, which gave +10.5 ps.

The first sign-off failed three checks:

* drc: 120 markers of M4.S.2 and 30 of M4.W.5, all at the memories' pin
  edges. The GDS merge had drawn the memories' LEF pins, supply bars
  included, into their black-box cells, so sign-off judged them as drawn
  metal. The black-box cells are now left empty.
* clocks: ``clock slew 65.4 ps at TT on 9 pins (limit 60)``. The register
  file's two 25 fF clock pins hung on one leaf net with 18 flops. Each
  memory now gets its own buffer beside that leaf's buffer, and the tree is
  built to 16 sinks and 20 um a cluster and 35 ps at SS; the register clock
  slew fell to 19 ps.
* record: runs/signoff.csv had no row yet. The last run was made with
  ``--record``.

=====================================  ============  ============
Figure                                 First run     Last run
=====================================  ============  ============
Setup slack, func SS (ps)              +39           +49.0
Hold slack, func FF (ps)               +11.5         +10.0
Clock slew at TT (ps)                  65.4          19.0
DRC markers beyond a stock block's     150           0
=====================================  ============  ============

Other figures of the last run: 18,732 placed cells (15,908 synthesized),
0% SLVT, utilization 60.2%, router violations 0, IR drop 0.47% (limit
1.25%), clock skew 7 ps, port skew 3.6 ps, power 23.75 mW in the workload,
lines, branches and mutants 100%, control mutants 85%. Shift mode: setup
+851 ps at SS, hold +10.0 ps at FF. DRC ran on 36 of the die's 90 windows,
as the command draws them; the others were not checked.
