r06: the project's own checks on the routed design
==================================================

``make check-flat-timing check-scan check-reset`` on the layouts of commit
48ee2ee, after both whole sign-offs had passed.

Flat timing read the top's final netlist and the partition's, linked them,
and read the top's parasitics and each of the eight partition copies' with
``read_spef -path``:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      48.7        25.3
func    FF      226.2       7.2
shift   SS      712.8       25.3
shift   FF      849.9       7.2
======  ======  ==========  =========

The scan check traced all 36 top chains and the partition's four against
the flow's chain tables and shifted 96 bits through each, at 10 ns with
``scan_en`` and ``test_mode`` at 1: the partition's chains of 751, 751, 755
and 181 flops and the top's of 1,322 (three) and 119 flops, with every bit
right.

Correction: at the top, that check stood a stub with one flop in for each
partition, so the 32 chains through the partitions were shifted through
the top's wiring and the stub, not through a partition's routed netlist.
Only the top's four own chains were shifted at their full length there.
Since r10 the top's check links the partition's routed netlist and shifts
every chain end to end.

The four-state reset check held both resets for 8 clk_ring cycles
from an all-X start and read 5,408 DAC samples and 64 ring samples on the
RTL, the synthesized netlists and the routed netlists: none unknown, none
non-zero.

Each check was first seen to fail on a broken copy of its input. Scan, with
one flop's shift enable tied low: ``CHAIN 1 length 751 inverts 1 checked 96
wrong 50``, ``SCAN FAIL: 1 of 4 chains``. Reset, with the reset term taken
out of ``u_out_pipe_0.stage3_valid`` in the synthesized top: ``reset: dac0
is x000000000000 after edge 4 of its clock (unknown)``. Flat timing, with
one net into ``u_channel_7`` given 20 kOhm: ``func SS: negative slack,
setup -5705.6 ps``.

No SDC limits the slew on clock paths, so the project has no clock-slew
script of its own; the sign-off command's clocks check (60 ps at TT on
ASAP7) passed at both levels.
