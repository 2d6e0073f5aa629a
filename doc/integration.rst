Integration notes
=================

Menai-IQE is handed to chip integration as one hardened top, ``iqe_top``,
in two outline revisions that differ only in the width of the notch for
the DAC lane interface. Both hold the same eight copies of the hardened
partition ``iqe_channel``, whose databases and GDS are shared by the two
revisions. The chip takes whichever revision is approved with the deskew
stage of the DAC lane interface.

Outline and pins
----------------

================================  ==========================  ==========================
Item                              Revision A                  Revision B
================================  ==========================  ==========================
Bounding box                      467.0 x 223.8 um            the same
Notch (south-east corner)         166.3 x 115.8 um            186.3 x 115.8 um
Sample inputs                     west edge, channel order    the same coordinates
Sequencer, ring, clocks, resets,  north edge                  the same coordinates
test
DAC lanes 0 to 4                  notch's north edge          notch's north edge
DAC lanes 5 to 7                  notch's west edge           notch's west edge, 20 um further west
================================  ==========================  ==========================

No pin stands on the outer south or east edges. Pins on the kept edges
have the same layer, shape and position in both revisions, which
scripts/pin_diff.py checks on the two final DEFs. The pin order of each
edge is in the hand-off folder (doc/handoff.rst).

Signal pins are on M4 (west edge, the notch's west edge) and M5 (north
edge, the notch's north edge). The top routes on M1 to M7 and leaves M8
and above to the chip.

Clocks and resets
-----------------

``clk_dsp`` runs at 1.0 GHz and ``clk_ring`` at 100 MHz, asynchronous to
each other. Both enter on the north edge. The chip's tree must balance
against the mean arrival at the top's registers, which the Liberty views
carry. In release 1.0 (r13) it is:

=========  ==========  ==============  ==============
Clock      Corner      Revision A      Revision B
=========  ==========  ==============  ==============
clk_dsp    SS          426 ps          427 ps
clk_dsp    FF          262 ps          262 ps
clk_ring   SS          406 ps          376 ps
clk_ring   FF          248 ps          232 ps
=========  ==========  ==============  ==============

The partitions' registers arrive about 12 ps ahead of the top's in
revision A (flat timing, r11), so a chip that times the block flat sees a
mean that much earlier. The block was closed with a BUFx2 cell driving
every port, the clocks included, and its Liberty views were written
without a driving cell, so the chip's own driver counts on top of them.

``rst_dsp_n`` and ``rst_ring_n`` are asynchronous and active low, and are
synchronized inside. Each must stay low for at least 8 clk_ring cycles (80
ns) with both clocks running. A reset of one domain alone is allowed at any
time; doc/interface.rst says what each does. clk_ring may stop, between
frames or inside one, while neither reset is low.

Port budgets
------------

The block was closed against these external delays, counted from the mean
clock arrival at its registers, with a BUFx2 driver and 4 fF on every port:

========================  ===========  ============================
Ports                     Clock        Budget outside the block
========================  ===========  ============================
``s_axis*``               clk_dsp      450 ps input delay
``dac*``                  clk_dsp      500 ps output delay
``prof_*``                clk_dsp      550 ps input delay
``ring_*``                clk_ring     4 ns input and output delay
every port in shift       both         4 ns
========================  ===========  ============================

Power
-----

VDD and VSS are pins on the top's M7 straps (0.544 um every 5.4 um), over
M6 straps of 0.544 um every 2.7 um, which drop onto the partitions' M5 pins.
The static drop on the worst rail was measured at each level with every
pin shape of its top layer held at the supply, at the workload's power,
with 3 mW for each profile memory and 5 mW for each delay-line memory. The
levels' drops add, since a partition's grid hangs from the top's:

===============================  ==============  =====================
Level                            Worst rail      Power of the level
===============================  ==============  =====================
``iqe_channel`` (from its M5)    0.47%           23.7 mW
``iqe_top`` (from its M7)        1.16%           206.4 mW, all levels
The block, from its M7 pins      1.63%           of the 2.5% per rail
===============================  ==============  =====================

These are the figures of release 1.0 (r13), the same in both revisions.
The chip's grid must feed every M7 strap from above, and has the remaining
0.87% for its own grid and bumps down to these pins.

The memories have only a typical timing view, so every path through them
carries a 10% derate and every figure that rests on them is an estimate.

Test
----

``scan_in[35:0]`` and ``scan_out[35:0]`` are 36 chains, each in one clock
domain. Bits 4c to 4c+2 first pass a slice of the top's clk_dsp flops that
stand near partition c, then that partition's clk_dsp chains; bit 4c+3 is
the partition's clk_ring chain alone. Bits 32 to 35 are the top's own.

==============  ========  =================  ===============  =======
Chains          Clock     Top flops          Partition flops  Total
==============  ========  =================  ===============  =======
4c, 4c+1        clk_dsp   65                 751              816
4c+2            clk_dsp   61                 755              816
4c+3            clk_ring  none               181              181
32, 33, 34      clk_dsp   814, 812, 812      none             the same
35              clk_ring  119                none             119
==============  ========  =================  ===============  =======

The 22,022 clk_dsp flops over 27 chains balance at 815.6, so every pattern
takes 816 shift cycles. The chain tables in the build (``chains.json`` of
each level's scan stage) give the first and last flop of every slice and
chain, and ``make check-scan`` shifts every chain end to end through the
routed netlists of both levels.

Chains shift at 10 ns with ``scan_en`` and ``test_mode`` at 1. ASAP7's scan
flop has only an inverted output, so a chain inverts where its flop count
is odd. ``test_mode`` holds the memories' enables low.

``scan_en`` is timed in mode ``shift``. It must reach the block's pin no
later than 4 ns after the shift clock's edge at the block's registers, and
hold until the edge. Inside, the top takes up to 2.5 ns to bring it to the
partitions and each partition up to 3.5 ns. In release 1.0 the worst
setup slack from the pin is +4.08 ns (revision A) and +4.58 ns (revision
B) at SS, and the worst hold slack +60 ps and +65 ps at FF (r09, r13).

Release 1.1
-----------

Release 1.1 changes the rotator's floor from -2048 to -2047, so that no
DAC output sample is -2048 and the DAC lane can negate Q in 12 bits. It is
an ECO of the partition alone, and for the chip it is a drop-in
replacement of release 1.0:

==================================  ==========================================================
Item                                Release 1.1 against release 1.0
==================================  ==========================================================
Outline, pins, pin order            unchanged at both levels (LEF and pin tables byte for byte)
Top's netlist and layout            unchanged; the top's GDS changes only inside the partitions
Top's resolved constraints          unchanged
Partition's GDS, netlist, SPEF      changed: 16 cells added beside the rotator's result registers
Liberty views                       table entries move by 1.8 ps at most (partition) and
                                    1.6 ps at most (top), at the partition's south-edge outputs
Partition's resolved port delays    0.44 ps at most
Latency, throughput, ports          unchanged
Setup and hold at the top           unchanged: +22.8 ps and +8.7 ps (A), +67.9 ps and +9.7 ps (B)
==================================  ==========================================================

The figures above this section are release 1.0's. Release 1.1's sign-offs
and flat timing gave the same slacks, port skews and IR drops within 0.5 ps
and 0.01% (r14). The whole design holds 139,560 cells in release 1.1: 16
more in each partition, and 16 more in the top's resynthesized reference
netlist, which the equivalence check holds to the unchanged top. Release
1.1 is signed off at every level: the partition and both tops end in
``SIGNOFF PASS`` (r15).

Release 2.0
-----------

Release 2.0 is the same design, release 1.1's RTL and function, laid out
again on a smaller partition and a smaller L. For the chip it is a new
hard block: the outline, every pin coordinate, the LEF and the timing views
change, while the ports, their order along each edge, their layers, the
port budgets, latency and throughput stay as in release 1.1.

==================================  ============================  ============================
Item                                Release 1.1                   Release 2.0
==================================  ============================  ============================
Partition (``iqe_channel``)         82.40 x 93.96 um              73.33 x 89.64 um
Top's bounding box                  467.0 x 223.8 um              421.6 x 215.2 um
Notch, revision A                   166.3 x 115.8 um              148.2 x 109.6 um
Notch, revision B                   186.3 x 115.8 um              168.2 x 109.6 um
Sample inputs (M4)                  west edge, 392 pins           west edge, over 205 um
DAC lanes 0 to 4 (M5)               notch's north edge            notch's north edge, over 138 um
                                                                  (158 um in revision B)
DAC lanes 5 to 7 (M4)               notch's west edge             notch's west edge, over 101 um
Sequencer, ring, clocks, test (M5)  north edge                    north edge, over 411 um
==================================  ============================  ============================

Between the two revisions of release 2.0 the pins of the kept edges do not
move (505 pins, scripts/pin_diff.py), as in release 1.x. Between release
1.1 and release 2.0 every pin moves, since every edge is shorter; the
pin tables of the hand-off give the new coordinates.

The clock latency that the chip's tree must balance against is the mean
arrival at the top's own registers:

=========  ==========  ==============  ==============
Clock      Corner      Revision A      Revision B
=========  ==========  ==============  ==============
clk_dsp    SS          395 ps          411 ps
clk_dsp    FF          241 ps          253 ps
clk_ring   SS          391 ps          389 ps
clk_ring   FF          235 ps          240 ps
=========  ==========  ==============  ==============

Unlike release 1.x, the partitions' registers arrive with the top's own:
within 8.0 ps at both corners and on both clocks in revision A, and within
8.9 ps in revision B (r19, r21). A chip that times the block flat therefore
sees about the same mean. The power at the sign-off's workload is 206.1 mW,
as in release 1.1. The top's static drop is 1.13% (VSS) of its 1.25%.
With the partition's 0.47% the block drops 1.60% of the 2.5%, which leaves
the chip 0.90% (release 1.1: 1.63%, leaving 0.87%). The top's M6 supply straps are
0.288 um wide, a pair every 1.8 um, and its M7 straps, the supply pins,
0.544 um every 5.4 um.

Release 2.0 is signed off at every level and in every own check, in both
revisions (r21, r22), and ``make handoff`` writes both revisions' folders.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells at both levels, made as an ECO
on its routed layouts, and with part of revision A's hold padding at the
sequencer inputs taken out. For the chip it is a drop-in replacement of
release 2.0: the outline, every pin, both levels' LEF and the function
stay as they are.

==================================  ==========================================================
Item                                Release 2.1 against release 2.0
==================================  ==========================================================
Outline, pins, pin order, LEF       unchanged at both levels (byte for byte)
Placement of existing cells         unchanged; revision A's top loses two hold cells and
                                    makes three smaller
Clock trees                         the same cells and sinks; four clock nets took a short new
                                    piece of wire beside a spare (r24)
Spare cells                         26 clusters in each partition, 47 at revision A's top and
                                    44 at revision B's, ten cells each; listed in the hand-off
GDS, netlists, SPEF                 changed, with the spares and their tie nets
Partition's Liberty views           written again; at equal table points they move by 0.9 ps
                                    at most
Top's Liberty views                 revision A's ``prof_*`` setup and hold entries move by up
                                    to 26 ps (SS) with the trimmed padding, the rest by 1 ps at
                                    most; revision B's by 0.9 ps at most
Setup at SS, top                    +52.6 ps (A, was +37.4), +49.3 ps (B)
Hold at FF, power, static drop      unchanged: +8.0 and +8.8 ps, 206.1 mW, 1.13% at the top
==================================  ==========================================================

A cluster holds one each of SDFHx1, NAND2x1, NOR2x1, INVx1, BUFx2, AOI21x1,
OAI21x1 and XOR2x1, with TIEHIx1 and TIELOx1 holding every input
(specification, Release 2.1). A metal fix cuts a spare's input off its
tie net and joins it to the signal, and takes the spare's open output to
the load. The spare register's clock, scan enable and scan input are tied
low, so a fix that uses it must bring a clock leaf to its pin, and
the scan chains do not pass through it. Every register of a level has a
complete cluster within 14 um in the partition and 28 um at the tops. The
spares add no switching power; their leakage is within the rounding of the
power figure.

Release 2.1 is signed off: its three sign-offs end in ``SIGNOFF PASS``,
with every own check passing in both revisions (r24), and a clean clone of
its release commit repeats them (r25).

Release 2.2
-----------

Release 2.2 adds two functions to release 2.1 in the metal layers alone,
made from its spare cells: CTRL bit 1 (FMT) in every channel, which gives
offset binary output samples, and the ring master's read-only REVISION
register at 0x08, which reads 0x22. For the chip it is a drop-in
replacement of release 2.1. The outline, every pin, both levels' LEF and
the place and master of every cell stay as they are, and only the masks
from M1 to M6 change.

==================================  ==========================================================
Item                                Release 2.2 against release 2.1
==================================  ==========================================================
Outline, pins, pin order, LEF       unchanged at both levels (byte for byte)
Cells                               none added, removed, moved or resized, fill included
Masks that change                   M1 to M5 and V1 to V4 in the partition; M1 to M6 and
                                    V1 to V5 at the top
Masks kept                          the base layers at both levels, and V6 and M7 at the top
Spares used                         16 of the 260 spare and tie cells in each partition
                                    (5 of its 26 clusters); 11 at each top, of 470 in
                                    revision A and 440 in revision B (3 clusters)
Nets rerouted                       the change's own: 38 in the partition, 28 at each top,
                                    most drawn anew with extra spacing; no other net (r29)
Clock trees                         the same cells; the spare registers that hold FMT, its
                                    clk_dsp copy and the top's REVISION read flag are new
                                    sinks on existing clock nets
GDS, netlists, SPEF                 changed on the masks above
Liberty views                       written again; at SS the setup entries of ``ring_in_*``
                                    rise by up to 43 ps in the partition and 65 ps (A) or
                                    44 ps (B) at the top, and clk_ring's minimum period by
                                    up to 19 ps in the partition and 32 ps (A) or 36 ps
                                    (B) at the top. Their hold entries move too (up to
                                    26 ps in the partition). Every entry of every other
                                    pin moves by 0.5 ps at most, at SS, TT and FF (r29)
Partition's resolved constraints    also bound FMT's crossing into clk_dsp (below)
Setup at SS, hold at FF, top        +52.6 and +8.0 ps (A, as in release 2.1), +49.3 and
                                    +9.0 ps (B, hold was +8.8) (r29)
Power, static drop                  unchanged: 206.1 mW, 1.13% at the top (r29)
==================================  ==========================================================

The base layers are every layer that the cells draw, so nothing below M1
changes. Inside the top's GDS the partitions change on their own masks, and
the top's own wiring reaches M6 and V5 in one net of revision A and two of
revision B. The ring inputs' setup entries grow because FMT and the REVISION
read flag now take ``ring_in_data`` through new gates. These ports have a
4 ns budget in the 10 ns clk_ring cycle, and every new path keeps more than
5 ns of setup (specification, Release 2.2).

What software sees
~~~~~~~~~~~~~~~~~~

=====================  =======  ===============================  =================================================
Register               Address  Releases 1.0 to 2.1              Release 2.2
=====================  =======  ===============================  =================================================
CTRL, bit 1 (FMT),     0x01     not held, reads 0, a write of    RW, reset 0; 1 gives offset binary output
channel nodes 1 to 8            it is ignored                    samples, 0 two's complement
REVISION, master       0x08     not listed, reads 0x00           R, reads 0x22 (major 2 in bits 7:4, minor 2 in
(node 0)                                                         bits 3:0); a write is ignored
=====================  =======  ===============================  =================================================

Software tells a release 2.2 part from an earlier one by reading REVISION.
FMT travels with the channel settings, so a CTRL write changes ENABLE and
the format at the same clk_dsp edge, and a clk_ring reset returns FMT to
0. With FMT at 0 the output is as in release 2.1, so a chip that keeps
two's complement needs no change in its software. doc/interface.rst gives
the sample format, the transfer timing and the resets.

FMT's register runs on clk_ring and its copy on clk_dsp, and the path
between them is a crossing bounded as ENABLE's is, at 1 ns without clock
latency. The partition's resolved constraints carry the bound from
``spare_c14_reg``, the spare register that holds FMT, so a chip that times
the block flat must keep that instance name. The used spare registers are
on no scan chain, so the chains keep their flops, order and lengths.
Scan covers none of the faults in these registers and in the gates that
feed only them (specification, Release 2.2).

Spares left
~~~~~~~~~~~

The spares that release 2.2 used are in the partition's clusters c03, c04,
c09, c14 and c15, in revision A's c16, c17 and c18, and in revision B's
c11, c12 and c13. The other 21 clusters of the partition and 44 (A) and 41
(B) of the top are complete as release 2.1 left them. Each level's spare
table in the hand-off marks the used spares with their joined pins and
function, and still lists every unused one, so a later fix starts from it.
Every unused input stays on its cluster's tie net. NOR2 is the kind that
the partition used most (5 of 26), and an unused spare of every kind is
still left in at least 21 of its clusters, and in at least 44 (A) or 41
(B) of the top's.

Release 2.2 is signed off: its three sign-offs end in ``SIGNOFF PASS`` and
every own check passes in both revisions (r29), also from a clean clone of
its release commit 896c697 (r30). No path off the change moves by more
than 2 ps against release 2.1 (r29). Both tops' abstracts, written from its
layouts, have LEF equal to release 2.1's.

Release 2.3
-----------

Release 2.3 mends STATUS.XFER at every node in the metal layers alone, from
release 2.1's spare cells on release 2.2's layouts. In release 2.2 a STATUS
read whose data byte passes a channel node in the first clk_ring cycle of
the crossing's reset (edge e + 5 after a reset, e + 4 at node 0) returned
XFER = 1 when the node's settings REQ was 1, although no transfer was in
flight or pending. Release 2.3 returns 0 there, and nothing else that
software sees changes. REVISION still reads 0x22. For the chip it is a
drop-in replacement of release 2.2.

==================================  ==========================================================
Item                                Release 2.3 against release 2.2
==================================  ==========================================================
Outline, pins, pin order, LEF       unchanged at both levels (byte for byte)
Cells                               none added, removed, moved or resized, fill included
Masks that change                   M1 to M4 and V1 to V3 at both levels
Masks kept                          the base layers, V4 and M5 in the partition, and V4 to
                                    M7 at the top
Spares used                         one more in each partition (an OAI21 of cluster c14) and
                                    two more at each top (an XOR2 and an OAI21 of c17 in
                                    revision A, c12 in revision B)
Nets rerouted                       the change's own: 5 in the partition, 7 at each top; no
                                    other net, and no clock net (r33)
Clock trees                         unchanged, no new sink
Liberty views                       written again; at the top every entry moves by 1.14 ps
                                    (A) or 1.05 ps (B) at most, on ``ring_in_data`` setup
                                    arcs at SS; in the partition by 0.2 ps at most, on
                                    clk_ring's minimum period (r33)
Setup at SS, hold at FF, top        +52.6 and +8.0 ps (A), +49.3 and +9.0 ps (B), as in
                                    release 2.2 (r33)
Power, static drop                  unchanged: 206.1 mW, 1.13% at the top (r33)
==================================  ==========================================================

The spares that release 2.3 used leave each kind's reach from the registers
as in release 2.2 in the partition. At the tops the OAI21's reach grows to
42 um, and in revision A the XOR2's to 28 um, which revision B already
held; the spare check holds these figures (specification, Release 2.3).
