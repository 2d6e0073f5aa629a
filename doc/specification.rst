Menai-IQE specification
=======================

Menai-IQE emulates the frequency-dependent IQ imbalance and the LO phase
noise of an eight-channel vector signal generator. Each channel takes two
complex samples per clock, delays them by a programmable number of samples,
filters them with a widely linear 2x2 filter whose coefficients come from a
profile store, rotates them by a phase-noise angle that all channels share,
and hands 12-bit samples to the DAC lane interface. The block runs at 1.0 GHz
on ASAP7 and carries 16 GS/s in total.

This page is the plan: levels, clocks, budgets and floorplan, with the main
sizes derived. What is seen at the ports and registers, with every exact
timing, is in the interface specification (doc/interface.rst). The review
of the plan is in doc/design_review.rst.

Levels and names
----------------

=========================  ==============================================
Item                       Name
=========================  ==============================================
Partition                  ``iqe_channel``, placed eight times as ``u_channel_0`` to ``u_channel_7``
Top                        ``iqe_top``
Clocks                     ``clk_dsp`` 1.0 ns, ``clk_ring`` 10 ns, asynchronous
Modes                      ``func``, ``shift`` (both clocks at 10 ns)
Resets                     ``rst_dsp_n``, ``rst_ring_n``, active low, asynchronous at the top
Filter size                ``iqe_pkg::TAPS``, taps per real FIR (2 or 3)
Sign-off configurations    signoff/iqe_channel.toml, signoff/iqe_top.toml, signoff/iqe_top_revb.toml (release 1.0); the same names with ``_eco`` (release 1.1), ``_r2`` (release 2.0), ``_r21`` (release 2.1), ``_r22`` (release 2.2) and ``_r23`` (release 2.3)
=========================  ==============================================

Data path
---------

A channel is a straight pipeline with no stall. The pair word is 48 bits,
and a valid bit travels beside it.

==================  ===================  =============================================
Unit                Module               Work
==================  ===================  =============================================
Delay line          iqe_delay_line       0 to 255 samples in a 128x64 two-port register file
Filter              iqe_wl_filter        Four real FIRs, 8 x TAPS multipliers, block-parallel over both samples
Profile store       iqe_profile_store    256 profiles of 128 bits in a 256x128 single-port memory
Rotator             iqe_rotator          Complex multiply by cos and sin, rounding, saturation to 12 bits
Ring node           iqe_ring_node        The channel's registers on the ring
Phase noise (top)   iqe_pn_gen           LFSR noise, shaping, frequency offset, phase accumulator, cos and sin
Pipelines (top)     iqe_in_pipe,         Three registers from the pins to each partition and three back
                    iqe_out_pipe
Ring master (top)   iqe_ring_master      Node 0: the generator's settings, and the ring's ports
==================  ===================  =============================================

The delay line stores the valid bit as bit 48 of each memory word, so a gap
in the input stream leaves the line with its own pair. The fill count forces
the output to zero words until the line holds what the delay reads, so a
word written before a reset or a disable is never delivered.

The filter has 16 multipliers of 12 by 16 bits at TAPS = 2. Every output
sums products of I and Q from both samples, so each of the four adder trees
pulls products from all four FIRs. Each multiplier is split into registered
partial products, and each adder stage holds one carry-propagate add. The
profile store keeps a shadow set and two copies of the active set, one for
each sample's multipliers, so that the coefficient wires stay short.

The generator's shaping loop is the look-ahead form of a first-order filter
with pole 1 - 2^-K per sample. Two samples a cycle need the squared pole,
``1 - 2^(1-K) + 2^-2K``, which is a four-operand carry-save add and one
carry-propagate add of 40 bits in the loop, about 0.73 ns at the slow
corner. The accumulator advances by both samples' phase in one 32-bit add.

Latency
-------

========================================  ======================  ===========
Stage                                     Registers               Cycles
========================================  ======================  ===========
Input pipeline                            I1 to I3                3
Port register                             P1                      1
Delay line (at delay 0)                   P2 to P4                3
Filter                                    P5 to P8 (P9)           4 (5)
Rotator                                   P9 to P11               3
Output register                           P12                     1
Output pipeline                           O1 to O3                3
Total at delay 0                                                  18 (19)
========================================  ======================  ===========

Figures in parentheses are for TAPS = 3. The limit is 21 cycles, so three
cycles remain for a later change. Every channel has the same count. The
strobe passes three registers at the top like the samples, and the cos and
sin broadcast passes three registers to every channel, so a profile swap and
a phase step reach all eight DAC ports in the same cycle.

Clocks and crossings
--------------------

The two clocks are asynchronous. Each raw reset is synchronized into its own
clock, and the AND of both raw resets into each clock, so that either reset
clears both ends of every crossing. The partition gets four registered
synchronous resets, because ASAP7 scan flops have no asynchronous reset.

All crossings go from clk_ring to clk_dsp through one toggle handshake
(``iqe_xfer``): the data is kept in clk_ring registers while REQ crosses a
two-register synchronizer, and the clk_dsp side copies it when the
synchronized REQ changes, three clk_dsp edges after REQ toggles (five for
the transfer at the end of a crossing's reset), before the next clk_ring
edge can change the data. There are two such transfers in each channel and
one in the ring master. The data paths of a transfer are bounded by
set_max_delay of 1.0 ns with no hold check, well under the three clk_dsp
cycles from REQ to the copy.

Clock gates (``iqe_clock_gate`` over the kit's ICG) serve the channel's data
path, the coefficient sets, the clk_dsp copies of the settings, the holding
register of a profile write and the ring node's write buffer. Each gate's
enable is ORed with its domain's reset. The output register and its valid
bit run on the free clock.

Port budgets
------------

The top's budgets are the specification's: 450 ps on the sample inputs, 500
ps on the DAC outputs, 550 ps on the sequencer inputs and 4 ns on the ring
ports, all counted from the mean clock arrival.

Every partition input goes straight to a register at its boundary, and
every output comes straight from one. A path between a top register and a
partition register therefore crosses one boundary, and we split its 1.0 ns
in half: 500 ps of input and output delay on each clk_dsp port of the
partition, leaving each side 470 ps after uncertainty for its clock-to-output
or setup and its share of the wire. The longest such wire runs from a B3
broadcast register or an I3 register in the spine to the partition's pins,
about 30 um, which a buffered M5 route covers in well under 100 ps. Ring
ports get 4 ns of the 10 ns ring clock, and every port gets 4 ns in shift.

``scan_en`` is the one shift-mode path that spans both levels. It reaches
the top's pin 4 ns into the 10 ns shift cycle, which leaves 5.97 ns after
uncertainty to reach about 24,000 scan muxes and clock-gate test enables in
the top and the eight partitions. The top gets 2.5 ns from its pin to the
partitions' ports, and each partition 3.5 ns from its port to its flops, so
the partition's input delay on ``scan_en`` in shift is 6.5 ns. A buffered
tree of this size takes well under 1 ns at SS, so both shares are generous.
The split lets each level's own sign-off hold its share, and the top's
sign-off and the flat timing hold the sum. The flow's constraints use the
same input delays. They have only the 1 ns functional clock, so a
set_max_delay of 10 ns from the test controls stands in for the shift
period, and ``test_mode`` gets the same budget.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized to 54% utilization, counting standard cells and
both memories over the core area on the synthesized netlist at the
floorplan. Scan, the clock tree and repair add 20% to 40% afterwards. The
plan's first estimate was 27,000 cells of about 0.13 um2 and the memories
(1,404 and 281 um2), 9,620 um2 at 54%, about 92 um wide and 105 um tall. The
first synthesis gave 15,910 cells at TAPS = 2, 2,277 um2 with the memories'
1,685 um2, so the floorplan script makes the core 80.1 x 91.8 um (53.8%) on
an 82.3 x 94.0 um die, at the plan's aspect ratio. The counts for both TAPS
values and the choice are in runs/.

All pins stand on the edge that faces the top's spine (south in the
partition's own frame): inputs on its west part, outputs on its east part,
``ring_in`` at the west end and ``ring_out`` at the east end. The edge holds
189 signal pins, one for every nine M5 tracks (48 nm pitch) along 82 um. The
profile memory stands on one side edge with its pins facing the logic, the
delay-line memory near the input pins, the filter between the coefficient
registers and the adder trees, and the rotator between the filter and the
output pins. Partitions route M1 to M5, with supply pins on M5.

Top
~~~

The top is an L: the bounding box with its south-east corner notched for
the DAC lane interface. Five partitions stand in the north row
(``u_channel_0`` to ``u_channel_4``, west to east, R0) and three in the
south row (``u_channel_5`` to ``u_channel_7``, east to west, R180), so every
partition's pin edge faces the spine of top logic between the rows, and the
ring snakes through the channels in order. The notch lies under channels 3
and 4.

=============================  ======================  ==============================
Dimension                      Revision A              Derivation
=============================  ======================  ==============================
Bounding box                   467.0 x 223.8 um, 2.09  Five partitions and four channels wide, two partitions and the spine tall, with margins
Channels between partitions    10 um                   12 um at most
Spine                          24 um, 8 um over notch  Between the rows; over the notch, between its top and the north row
Notch                          166.3 x 115.8, 18.4%    From the strip east of u_channel_5 to the east edge, and up to 8 um below the north row
Strip east of u_channel_5      26 um                   20 um for revision B and 6 um for the output stage
=============================  ======================  ==============================

The plan's first estimate, from the 92 x 105 um partition, was a box of 515
x 246 um with a notch of 183 x 127 um; the floorplan script derives every
dimension above from the partition's die and the channel, spine and strip
widths.

Channels 0 to 4 drive their DAC pins on the notch's north edge and channels
5 to 7 on its west edge, so the 384 output bits converge on the inner
corner. The sample inputs enter on the west edge in channel order, and
everything else on the north edge. The spine holds the generator near its
middle, the input and broadcast registers, and the output pipeline. The top
routes M1 to M7 and crosses the partitions on M6 and M7 only.

Revision B widens the notch by a strip 20 um wide along its west edge, to
186.3 x 115.8 um (20.6% of the box). The partitions do not move and their
databases and GDS are reused as they are; only the top is floorplanned,
placed and routed again. Pins on the north and west edges and on the outer
south and east segments keep their coordinates, so revision A puts no pin
on the outer south edge within 20 um of the notch.

Power, layers and Vt
--------------------

The partition's grid runs on M1 to M5 with supply pins on M5. The top adds
M6 and M7 straps over the whole L and drops onto the partitions' M5 pins.
The 2.5% static drop per rail is shared as 1.25% to each level, with 3 mW
for each profile memory and 5 mW for each delay-line memory. LVT is the
base flavour, and SLVT goes only onto paths that need it after placement,
at most 28% of the cells at each level, counted by scripts/count_vt.py.

Test
----

Every flop is a scan flop. The partition has four chains (three on clk_dsp,
one on clk_ring) and the top four of its own, each in one clock domain, of
about 2,000 flops at most, and none ends on a synchronizer's first stage.
The longest chain sets the shift cycles of every pattern, so the top's scan
stage puts a slice of its own clk_dsp flops, the ones placed nearest each
partition, in front of that partition's clk_dsp chains. The 22,022 clk_dsp
flops then come out at 816 or fewer in each of the 27 clk_dsp chains.
``scan_en`` drives the shift enable of every scan flop and the test enable
of every clock gate. ``test_mode`` holds the memories' enables low. The
sign-off mode ``shift`` runs both clocks at 10 ns, holds ``test_mode`` at 1
by case analysis and leaves ``scan_en`` free. Both of its values are then
timed against the shift clocks, the shift and capture paths as well as its
own arrival at every scan mux and clock gate. ``func`` holds both at 0.

Releases
--------

Release 1.0 is the design laid out from the frozen RTL. Release 1.1 makes
one change, as an ECO of the released partition: the rotator's four results
are clamped to -2047 to +2047 instead of -2048 to +2047 (interface
specification, Rotator). The chip's DAC lane makes the inverted spectrum by
negating Q, and -(-2048) does not fit in 12 bits, so in release 1.0 an
output of -2048 on Q came out of the lane as -2048 again, a full-scale
error of the wrong sign.

=======================  =============================  =============================
Item                     Release 1.0                    Release 1.1
=======================  =============================  =============================
RTL                      rtl/ (frozen)                  rtl/ with eco/rtl.patch
Model, cases, bench      model/, tests/cases/, tb/      the same with eco/model.patch and eco/bench.patch
Bench runs               11                             12 (``floor`` added)
Partition layout         the flow of flow/              release 1.0's routed database and eco/layout.tcl
Tops' layouts            the flow of flow/              release 1.0's, unchanged
Cells in the partition   18,609                         18,625 (4 for each result)
Latency, ports, pins     \-                             unchanged
=======================  =============================  =============================

The new bit 0 of each result is the old bit 0, or 1 where the old result is
exactly -2048 (bit 11 set and bits 10 to 1 clear). Bit 0 is clear in that
case, so setting it gives -2047 and nothing else moves. We built this by
hand from four cells a result, beside the result registers, because the
resynthesized RTL grows the result registers' fan-in cone from 64 to 120
cells and the whole partition by 20. The equivalence check proves the
changed layout against the resynthesized netlist, so the hand-made logic is
held to the RTL.

Release 2.0: floorplan and clocking
-----------------------------------

Release 2.0 lays out release 1.1's design again on a smaller outline. The
RTL, bench and cases are release 1.1's, and every limit of the
specification holds. The partition's die is held to 6,580 um2, 85% of
release 1.x's 7,742.7 um2, and the top's bounding box to 92,000 um2, which
follows from it. The 54% starting utilization of release 1.x is left on
purpose, since this release exists to recover that area: 3,966 um2 of cells
and memories need a 7,344 um2 core at 54%, more than the whole die.

Partition
~~~~~~~~~

The profile memory (16.72 x 84.0 um) sets the partition's height. It stands
on the core's east edge with its pins facing west, as in release 1.x, on the
second 2.16 um memory step above the core's bottom. The four rows below it,
clear of its 2 um halo, carry M1 and M2 rails under the M5 straps that cross
the memory. The partition has no layer above M5, so without those rows the
straps over the memory, and the memory's own supply bars, would be cut off
from the rest of the grid (the first floorplan at one step failed the grid
check for that reason). The core is then 87.48 um tall (324 rows), the die
89.64 um. The width is the largest whole number of sites that keeps the die
within 6,580 um2: a core of 71.17 um (1,318 sites) on a 73.33 x 89.64 um die,
6,573.5 um2.

=================================  =====================  =====================
Figure                             Release 1.x            Release 2.0
=================================  =====================  =====================
Die                                82.40 x 93.96 um       73.33 x 89.64 um
Die area                           7,742.7 um2            6,573.5 um2
Core                               80.24 x 91.80 um       71.17 x 87.48 um
Cells and memories at floorplan    3,962 um2              3,966 um2
Utilization at floorplan           53.8%                  63.7%
Cells over the core outside        40.1%                  50.2%
memories, at floorplan
=================================  =====================  =====================

We chose the outline from release 1.x's routed partition. Its global route
had no overflow, and its picture shows the cells packed in the middle of
the core at the placer's density of 0.62, with empty rows in the north-west
and along the south edge. The adder trees of the filter pull wires from all
four FIRs, so routing demand is highest there. Release 1.x routed 92,300 um
of signal wire in a 7,366 um2 core, 12.5 um per um2. The same netlist in
release 2.0's 6,226 um2 core asks 14.8 um per um2. M2 to M5 offer about 88
um of track per um2 (M2 five tracks a row, M3 at 36 nm, M4 and M5 at 48
nm), about 68 after the router's reserve of 30% on M2 and 20% above. The
memories block M1 to M4 over 27% of the core, so the average demand comes
to about 27% of the supply that is left, against 22% before. The adder
trees can ask two to three times the average, which still fits at the
placer's density of 0.62, kept from release 1.x, and the smaller core is
now filled evenly. The global route stops the flow on any overflow, so the
first placement and global route are judged before detailed routing. Scan,
the tree and repair add about 19% to the cells (release 1.x: 2,281 to 2,708
um2), which brings the finished partition to about 71% of its core with the
memories.

The delay-line memory stays on the west edge just above the input pins,
mirrored so that its pins face the port registers and the filter. The
partition's 189 signal pins stand in one row on the edge that faces the
top's spine, in release 1.x's order, now over 65.2 um: 0.35 um apart, seven
M5 tracks, where at least four are needed.

The grid keeps release 1.x's M5 straps (0.12 um wide, a pair every 5.4 um).
The partition's power is unchanged (23.7 mW in release 1.x's sign-off), and
13 strap pairs carry it instead of 15, each 5% shorter, so the drop along
them grows by about 10%, from 0.47% to about 0.52% against the partition's
1.25%.

Top
~~~

The top's floorplan script is release 1.x's, which derives the L from the
partition's die and the channel, spine and strip widths. Release 2.0 keeps
every width but one: the spine over the notch is 10 um instead of 8. The
north row's 245 DAC pins stand on a notch edge 18 um shorter than in
release 1.x, and their output registers and lanes fill that spine; with 8 um,
revision B's routing did not close at the notch's inner corner (r18). With
the smaller partition the script gives:

=============================  ======================  ======================
Dimension                      Release 1.x             Release 2.0
=============================  ======================  ======================
Bounding box                   467.0 x 223.8 um, 2.09  421.6 x 215.2 um, 1.96
Box area                       104,526.8 um2           90,730 um2
Notch, revision A              166.3 x 115.8, 18.4%    148.2 x 109.6, 17.9%
Notch, revision B              186.3 x 115.8, 20.6%    168.2 x 109.6, 20.3%
Channels between partitions    10 um                   10 um
Spine                          24 um, 8 um over notch  24 um, 10 um over notch
=============================  ======================  ======================

A partition of 6,580 um2 at this height gives a box of about 90,900 um2, so
the top's goal of 92,000 um2 leaves about 1,100 um2. Each 0.1 um of partition
width adds about 108 um2 to the box (five partitions across, 215 um tall),
and each 0.1 um of height about 84 (two rows, 422 um wide), so at this height
a partition above about 6,670 um2 cannot meet it. The edges are shorter
(392 sample pins on 205 um of west edge, 245 DAC pins of the north row on
138 um of the notch's north edge, 147 of the south row on 102 um of its west
edge), and every pin still stands at least two tracks from the next. The L is
45 um narrower, so the cos and sin broadcast from the generator in the
middle of the spine has shorter routes to the outer partitions, within the
same stages.

The top's grid keeps release 1.x's M7 straps (0.544 um, a pair every
5.4 um over the whole L), which are the top's supply pins. Its M6 straps are
narrower and denser than release 1.x's: 0.288 um, a pair every 1.8 um,
which takes 37% of the M6 tracks instead of 44%. The reason lies in how the
drop is read at the top. Each partition's current enters the middle of each
of its M5 supply pins (0.12 um wide) and runs along that strap to the
nearest M6 crossing, at about 3.9 ohm per um. With release 1.x's pairs
(0.544 um every 2.7 um) the current of one strap (2.5 mA) ran up to 1.4 um
each way, which gave about 7 of the 9.5 mV at u_channel_3, 1.36% on VDD
against the top's 1.25% (r18). Every 1.8 um the run is at most 0.76 um, and
the sign-off reads 0.97% (VDD) and 1.13% (VSS) in both revisions (r19).
Pairs every 1.35 um read 0.96% but took half of M6, and revision B's ECO
then left routing violations at the notch's inner corner. Denser M7 straps,
the first plan, would only have shortened the M6 run to the M7 strap, which
the analysis takes as ideal.

Clocking across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree drives each partition's clock pins, and the partition's own
tree takes the clock on to its registers. The tree builder balances a
partition's pin by the insertion delay that the partition's Liberty gives,
and that figure (between 167 and 226 ps for clk_dsp at SS) lies well above
the mean arrival at the partition's registers (180.8 ps). In release 1.x
the partitions' registers therefore came 11 to 36 ps ahead of the top's own
on clk_dsp (flat timing), and the top's flow constraints carried a 15 ps
margin on input hold to cover the port budgets' earlier reference.

Release 2.0 builds the top's tree to the partitions' own figure. After the
partition is finished, a short step measures the mean clock arrival over its
registers from each clock port, at SS and FF, with 12 ps of slew at the
ports, which is what the top's tree brings there (``build/r2/iqe_channel/
insertion``). At the top, a partition's offset at a corner is the arrival at
its clock pin plus that mean, less the mean arrival at the top's own
registers. After the top's tree is built, ``flow/r2/balance.tcl`` changes
each partition's clock pins in turn, u_channel_0 first. It tries a buffer
beside the pin (BUFx3, BUFx4, BUFx6f or BUFx12f, about 15 to 25 ps at SS
each), the removal of a buffer that it put in, another cell for that buffer,
another cell for the tree buffer next above the pin, and, on placement
estimates only, a move of the pin or its buffer one stage up the tree, alone
or with a new buffer. Each change is made and taken back, and the one that
brings the worse corner nearest its aim is made, legalized and fixed in
place. Another cell for a tree buffer above the pin is tried where that
buffer clocks only partitions, and on clk_ring also where it clocks the
top's own registers, whose mean is then read again; it must leave the
partitions balanced before it no further from their aims than this one. The
tree stage aims 9 ps early, since the routed wires put the partitions 3 to
20 ps later than the tree's estimates.

The ECO balances again on the extracted wires, aiming at zero, in two
passes. The first tries every change but the moves. After it, the top's own
clk_ring registers may move instead: their leaf buffers take other cells
(BUFx4 to BUFx12f), one at a time, while that brings the worst partition
nearer its aim. A buffer put in or taken out leaves nets whose extracted
wires the timer lacks, and the routed result then differed by up to 9 ps
from what the balance had read (r19). So the ECO's changes are routed, the
layout is extracted again, and a second pass gives the standing buffers
other cells only, which changes no net. In that pass a tree buffer that
drives a partition's pin alone, within 10 um of it, may also take the
balance buffers' cells, since it does a balance buffer's work (r21). The
balance reads the partitions about 2 ps later against the top's own
registers than flat timing does, because the flow's extraction and the
sign-off's differ slightly; the aim stays at zero. The target is 10 ps, measured flat
on the final layout (scripts/flat_timing.py ``--balance``) at SS and FF, for
clk_dsp and clk_ring, in both modes and both revisions.

clk_ring's tree is built a second time on its own, with a cell at least every
60 um. Without it the spine carried clk_ring up to 95 um between two cells,
and a partition at the far end of such a wire came up to 13 ps later at FF,
relative to the top's own registers, than at SS, because a wire's delay
falls less between the corners than a cell's. No buffer step at its pin
could then bring both corners within 10 ps (r17). clk_dsp's tree keeps
release 1.x's settings.

With the partitions balanced, the top's flow constraints of release 2.0
(constraints/r2/iqe_top_flow.sdc) set every input hold delay to 0 on the
sample, sequencer, ring and scan inputs, without release 1.x's 15 ps margin.
The sign-off constraints are the same for both releases.

Release 2.1: spare cells and revision A's hold padding
------------------------------------------------------

Release 2.1 is an ECO on release 2.0's routed databases, at the partition and
at both tops. It adds spare cells, so that a functional fix found after the
base masks are made can be made in the metal and via layers alone, and it
takes out hold padding that revision A's top does not need. Function,
outline, pins, the place of every existing cell and the clock trees stay as
release 2.0 left them. Each ECO starts from the level's database before fill
and notch-pin extension (``build/r2/LEVEL/eco/eco.odb``), and release 2.0's
finish step then fills the rows and extends the notch pins once.

Spare cells
~~~~~~~~~~~

Spares come in clusters of ten cells, one of each of the following, all LVT:

=======================  ============================  =========================
Cell                     Kind                          Inputs held by
=======================  ============================  =========================
SDFHx1_ASAP7_75t_L       register, the levels' own     TIELO (D, SI, SE, CLK)
NAND2x1_ASAP7_75t_L      2-input NAND                  TIEHI
NOR2x1_ASAP7_75t_L       2-input NOR                   TIELO
INVx1_ASAP7_75t_L        inverter                      TIELO
BUFx2_ASAP7_75t_L        buffer                        TIELO
AOI21x1_ASAP7_75t_L      AND-OR-invert                 TIEHI
OAI21x1_ASAP7_75t_L      OR-AND-invert                 TIELO
XOR2x1_ASAP7_75t_L       XOR                           TIELO
TIEHIx1_ASAP7_75t_L      tie high                      \-
TIELOx1_ASAP7_75t_L      tie low                       \-
=======================  ============================  =========================

A cluster takes 4.27 um of row (1.15 um2). Its two tie cells hold every
spare input, and every spare output is left open, so a fix cuts an input
off its tie net and joins it to the signal, and a tie cell is at hand for an
input that the fix leaves unused. The register is a scan flop like every
other register, but its clock and scan enable are tied low, so it is on no
chain and no clock tree. XOR2x1 is used because the flow keeps the weaker
XOR2xp5 out of the layout. Every spare is named
``spare_CLUSTER_KIND`` (for example ``spare_c07_nand2``), and each tie net
``spare_CLUSTER_lo`` or ``spare_CLUSTER_hi``.

Clusters stand on a regular grid over each level's own logic. The grid's
tiles cover the level, and every tile that holds at least one of the level's
own registers gets one cluster, placed at the free sites nearest the mean
position of those registers. A cluster therefore sits in the middle of the
logic that it serves, never under a memory or in an empty corner. Spares go
only into space that filler cells hold in release 2.0, so no existing cell
moves. The tops' pipeline registers stand in placement regions, which the
legalizer keeps other cells out of, so a cluster whose point lies within
1 um of such a region joins it. Left outside, a cluster beside a full
pipeline band spread over 10 um and more.

==============================  ==================  ==================  ==================
Figure                          Partition           Top, revision A     Top, revision B
==============================  ==================  ==================  ==================
Tiles                           6 x 5 over the      30 x 30 um from     as revision A
                                core, 11.86 x
                                17.50 um            the die's corner
Tiles with registers            26                  47                  44
Spare and tie cells             260                 470                 440
Share of the level's cells      1.4% of 18,733      2.0% of 23,914      1.9% of 23,551
Free area taken                 30 of 1,470 um2     54 of 9,498 um2     51 um2
Register to cluster, derived    11.6 um             19.7 um             26.1 um
Register to cluster, held       14 um               28 um               28 um
==============================  ==================  ==================  ==================

The counts and distances come from release 2.0's final layouts: the
registers' centres, the tiles they fall in, and the distance from every
register to the nearest tile's mean. The held figure allows for the
cluster's own spread of about 2 um after legalization, since a register is
measured to the farthest cell of its nearest complete cluster. The partition's
tiles are smaller than the top's because a fix there is most likely in the
filter or rotator, whose registers are packed densely. At the top the
registers lie in the spine, in the input pipelines along the west edge, in
the load pipelines and ring logic by the north edge and in the channels
between partitions, and a 30 um tile puts a cluster into each of them.

Revision B's spine at the notch's inner corner closed its routing narrowly
(r18, r19), so no cluster stands between x = 233.5 and 283.5 um in the spine
(y = 95.6 to 119.6 um). The one tile whose mean falls there takes its cluster
to the box's west side at the same height, which sets revision B's derived
distance of 26.1 um. Revision B has its own clusters, since its spine and
pipelines moved.

The sign-off accepts a register whose clock pin is tied. The project's flat
timing, scan and floorplan checks list the ``spare_`` registers with a tied
clock apart, by name and count, and still fail on any other register that is
unclocked or off a chain. ``scripts/check_spares.py`` reads each final DEF
and reports every cluster's count and mix, the largest register-to-cluster
distance against the held figure, and any spare input that is not on a tie
net.

Revision A's hold padding
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 revision A's worst setup path ran from the sequencer's
``prof_index`` pins to the load pipelines' first register, at +37.4 ps,
with up to seven hold cells (about 280 ps at SS) in each path. Sign-off
read those ends at +30.8 ps of hold or more at FF, where 8 ps is needed.
The flow read the need right, but two of its hold repairs padded beyond it
(r23). The tree stage found these ends failing by 10 to 35 ps, padded the
branch to pipelines 3 and 4 first and then the trunk that all eight share,
so those two got both. The route stage then found no failing end, but a
repair at a margin of exactly zero still pads every end that it judges
narrow, up to the 25 ps of setup margin that bounds it, and it added three
more cells on the same trunk.

Release 2.1 takes out or makes smaller only the cells that sign-off does
not need. ``flow/r21/hold.tcl`` works on the extracted routes, worst end
first. For each hold cell above that end it tries every smaller hold cell
that fits the same place, and the cell's removal, times each trial, and
keeps the change nearest the end that brings it to 50 ps of setup at SS
while every end of the same pin keeps 15 ps of hold at FF. The flow reads
these ends up to 2.6 ps more optimistic in hold and up to 5 ps more
pessimistic in setup than sign-off, so its aim and floor stand clear of
the required 45 ps and 8 ps. It made five changes: two HB1 cells taken out
and three cells one size smaller.

A later relayout avoids the excess by giving the tree and route stages'
hold repair a margin just below zero (for example -0.1 ps), which ends the
padding of ends that already meet hold, and by running such a trim after
the ECO's own repair. Tried on release 2.0's route stage, this put in 8
hold cells instead of 2,196 and left these ends at +83.5 ps of setup, but
the top's worst hold at FF fell from +8.0 to +6.5 ps, so the ECO's hold
margin must then be checked as well.

Release 2.2: output format and revision register in metal
---------------------------------------------------------

Release 2.2 adds two functions after the base masks: CTRL bit 1 FMT, which
turns a channel's output samples into offset binary for the DAC lane, and the
ring master's read-only REVISION register at 0x08, which reads 0x22. The
interface specification gives both. They are made from release 2.1's spare
cells alone, joined in metal and vias, at the partition and at both tops.
Every cell of release 2.1 keeps its master and place, fill included, and no
pin, port or clock tree cell changes. Each level's change is one stage,
``flow/r22/eco.tcl``, on release 2.1's finished database of that level and
revision (after fill and notch-pin extension). It reads the rows of
``flow/r22/plan.tcl``, each of which moves one pin onto a net, routes the
nets whose pins changed while every other net's wires are held, and writes
the level's final views and the list of used spares (``used_spares.csv``).

FMT in the partition
~~~~~~~~~~~~~~~~~~~~

The RTL patch (``eco/r22/rtl.patch``) adds the register ``format`` beside
``enable`` in the ring node and its copy beside ``enable`` on the settings
gate's clock, and inverts bits 11, 23, 35 and 47 of the output register's
next value while the copy is 1. Since ``out_tdata`` already takes zero when
the pair is not delivered, the inversion is made on the rotator's sign bits
ahead of the AND that the output register's next value holds, so invalid
words stay zero.

Each used register has no reset pin, so its reset comes through D, and the
scan multiplexer serves as a load enable where one is needed. Names are
those of release 2.1's netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Register
     - Next state, reset first
     - Cells
   * - FMT (clk_ring)
     - 0 if ring reset; ``in_data[1]`` if a CTRL write is accepted; else FMT
     - ``spare_c14_reg`` on ``clknet_leaf_6_clk_ring`` (``u_ring_node.enable``'s
       leaf). SE = load and out of reset, ``spare_c14_nor2`` from ``_18224_``
       (neither load nor reset) and ``net555`` (ring reset). SI = ``net681``
       (``ring_in_data[1]`` after its input buffers). D = FMT and out of reset,
       ``spare_c14_aoi21`` as a NOR of QN and ``net555``
   * - FMTD (clk_dsp, settings gate's clock)
     - 0 if clk_dsp reset; else FMT, at each edge of the settings gate's clock
     - ``spare_c09_reg`` on ``clknet_0__02636_``, the settings gate's clock.
       D = FMT and out of reset, ``spare_c09_nor2`` from FMT's QN and
       ``net199`` (clk_dsp reset). SE and SI stay on their tie net

SE is the load term ANDed with the register's own reset, so nothing is taken
during a reset, and D then holds the register's value ANDed with the reset.
FMT is loaded by the same term that loads ENABLE: the net ``_18222_`` (load
or ring reset) that already drives ``u_ring_node.enable`` and its inverse
``_18224_``. The copy takes FMT at the same edges as ENABLE's copy, so a CTRL
write changes EN and FMTD at the same d3.

The read-back puts FMT on bit 1 of a CTRL read. Bit 1 of the ring node's
output register takes ``D_old | (read_at_data & select_ctrl & FMT & out of
reset)``, where ``_02899_`` is the read at the data byte of a targeted frame
and ``_02906_`` is address 0x01. ``spare_c15_nand2`` and ``spare_c15_nor2``
(B on its tie net, as an inverter) make the AND of the two, ``spare_c15_aoi21``
adds FMT and ORs in the old next value, and ``spare_c15_inv`` restores the
sense. The net that drove ``u_ring_node.out_data[1]``'s D now drives
``spare_c15_aoi21``'s B, and D takes ``spare_c15_inv``'s output. Since
CTRL's bit 1 read 0 before, the old next value is 0 in that case, and the
function equals the RTL's in every state.

The four sign bits each pass one XOR with FMTD between the rotator's result
register (QN) and the NOR2 that forms the output register's next value with
the delivered valid. ``spare_c09_inv`` gives FMTD's true sense.

============  =============================  ==================================================
Output bit    NOR2 whose A input is cut      XOR made of
============  =============================  ==================================================
11 (I0)       ``_19426_``                    ``spare_c03_xor2``
23 (Q0)       ``_19438_``                    ``spare_c03_nor2`` and ``spare_c03_aoi21`` (the AOI's
                                             OR input takes the NOR of the two inputs)
35 (I1)       ``_19450_``                    ``spare_c04_xor2``
47 (Q1)       ``_19462_``                    ``spare_c04_nor2`` and ``spare_c04_aoi21``
============  =============================  ==================================================

The partition uses 16 spares of 5 clusters (c03, c04, c09, c14, c15): two
registers, five NOR2, one NAND2, four AOI21, two XOR2 and two inverters.
Every other input of these cells stays on its cluster's tie net, which frees
the tie connections of every joined pin listed in ``used_spares.csv``. The
clusters hold more than this, so no new cell is needed.

REVISION at the tops
~~~~~~~~~~~~~~~~~~~~

The master keeps only ``hit`` (address bits 7:3 zero) and ``index``, so it
cannot tell 0x08 from 0x10 or 0x18 in the data cycle. One spare register
therefore decodes the whole address byte of a read frame and marks the data
byte that follows it:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Register
     - Next state, reset first
     - Cells
   * - REVISION read (clk_ring)
     - 0 if ring reset; else 1 when the address byte of a read frame to node 0
       is 0x08 (valid, count 1, target, RD), else 0
     - ``spare_<A>_reg`` on the leaf net of ``u_ring_master.count[0]``.
       SE = address byte, RD and out of reset (``spare_<A>_nor2`` of
       ``_09374_`` and the NAND of reset and RD, ``spare_<A>_oai21`` with A2
       tied). SI = the byte is 0x08 for this node (``spare_<B>_nor2``,
       ``spare_<A>_nand2``, ``spare_<A>_aoi21`` as a NOR with ``_12132_``).
       D stays on its tie net (0)

Bits 1 and 5 of ``node_out_data`` take ``D_old | (REVISION read & valid &
out of reset)``, with ``_08200_`` the valid byte out of reset, through one
AOI21 and one inverter each. A read of 0x08 has ``hit`` low, so the old next
value of the data byte is zero there, and the byte reads 0x22. The RTL patch
writes the register and the OR the same way, so the two agree in every
state. Revision A uses clusters c18 (A, beside the master's frame
registers), c17 (B, beside bit 1) and c16 (bit 5); revision B, whose master
stands elsewhere, uses c13, c12 and c11. Each top uses 11 spares of 3
clusters: one register, two NOR2, one NAND2, one OAI21, three AOI21 and three
inverters.

Layers
~~~~~~

The router keeps what it can of an edited net's wires, but it redraws the
whole of a net that has wire above its top routing layer. The partition's
joined clock nets and several of its edited nets (``net681``, the rotator's
sign-bit nets, ``_02906_``) run on M4 and M5, so its change reaches M1 to M5
and V1 to V4, and no partition layer is frozen. The tops' change may use M1
to M6 and V1 to V5, and their [frozen] tables hold V6 and M7: the global
route gets no room on M6 and M7, and revision A's router stops at M6. One
edited net of revision B, ``_08200_`` (tapped on its own M6 wire by the
REVISION read flag on its way to bit 5's cluster), has two short M7 jogs.
That net keeps its wire, so revision B's router reaches M7, and the stage
blocks M7 over the whole top but for windows 0.2 um round those jogs while
the router runs. The stage stops if any other layer changes. Every level
keeps its base layers, which the [frozen] tables hold with ``base_layers``.

Spacing of the new wires
~~~~~~~~~~~~~~~~~~~~~~~~

This part of the plan was added after release 2.2's first recorded runs
(records r26 and r27). There the change's new wires lay at minimum spacing
beside nets outside the edit, whose coupling capacitance grew by up to
2.2 fF, and 75 endpoints whose paths carry no net of the change moved by
more than 2 ps against release 2.1. The stage now draws every edited net
anew, whole, with a non-default spacing rule: twice the minimum on M2 to M5
(one free track), and four times the minimum on the tops' M6 (two free
tracks), since with one free track the REVISION read flag's 30 um run
beside a reset net of revision A still slowed that net's eleven
synchronizer inputs by 2.5 ps. These edited nets keep their wires:
the clock nets that the plan joins, revision B's ``_08200_`` with its M7
jogs, and the partition's ``net199``, a clk_dsp reset net that only gains
the input of FMTD's gate. The tie nets are redrawn whole at minimum
spacing, as before. Drawn anew, ``net199``'s long M4 runs moved
away from the data nets beside them, and one path off the change
(``u_delay_line.out_pair[28]``) gained 3.5 ps; kept, its new branch moves
no path off the change by more than 2 ps. Wires change, cells and pins do
not, and the nets outside the edit keep their wires as before.

Distances
~~~~~~~~~

Each used spare's distance to the nearest pin of each net that it joins,
taken from the finished layouts, is at most:

=====================  ===========================================================
Level                  Largest distance from a used spare to what it joins
=====================  ===========================================================
Partition              22.9 um (``spare_c09_inv``, FMTD to the sign bits' clusters);
                       every other spare 18.8 um or less
Top, revision A        33.7 um (``spare_c16_aoi21``, the read flag to bit 5); the
                       register's cluster c18 joins within 9.3 um
Top, revision B        31.9 um (``spare_c11_aoi21``); cluster c13 within 6.6 um
=====================  ===========================================================

With these spares used, the distance from a register to the nearest cluster
that still holds an unused spare of each kind grows where a cluster gives up
its last one. ``scripts/check_spares.py --plan`` measures it on release
2.1's layouts with the list counted as used, and the check holds each kind
to that figure rounded up to the next whole micrometre (revision B's
30.0 um lies just above 30 um, so it is held to 31):

=====  =====================  =====================  =====================
Kind   Partition (held)       Revision A (held)      Revision B (held)
=====  =====================  =====================  =====================
reg    12.9 um (13)           31.5 um (32)           30.0 um (31)
nand2  12.3 um (13)           31.5 um (32)           30.0 um (31)
nor2   18.1 um (19)           41.7 um (42)           41.2 um (42)
inv    12.9 um (13)           41.7 um (42)           41.2 um (42)
buf    12.3 um (13)           20.2 um (21)           27.4 um (28)
aoi21  18.1 um (19)           41.7 um (42)           41.2 um (42)
oai21  12.3 um (13)           31.5 um (32)           30.0 um (31)
xor2   18.1 um (19)           20.2 um (21)           27.4 um (28)
=====  =====================  =====================  =====================

Release 2.1 held 14 um and 28 um for whole clusters; those figures are now
printed for information. At the tops the reach of six kinds grows past 28 um, because clusters c16
to c18 (c11 to c13 in revision B) were the nearest ones for some of the input
pipelines' registers.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

FMT's path into its copy is a crossing, bounded as ENABLE's is by
``constraints/r22/iqe_channel_format.sdc``, which names the spare register.
Every other new path is timed as usual. The ECO stage reports each
at both corners (``new_paths.rpt``); the figures below are those of the
partition's and revision A's stages, in the router's own extraction, with
the spacing rule above (r29).

=========================================================  ==============  ==============
Path                                                       Setup, SS       Hold, FF
=========================================================  ==============  ==============
Rotator sign bit to ``out_tdata`` through the XOR          above 700 ps    +33.6 ps
FMTD to ``out_tdata``                                      +686.3 ps       +64.9 ps
FMT to FMTD (crossing, 1 ns bound)                         +852.5 ps       not checked
Ring node registers and ports to FMT and CTRL's bit 1       above 5 ns      +46.1 ps
``ring_in_data`` (minimum delay 0) to the REVISION read    above 5 ns      +92.4 ps
Master's registers to the REVISION read                    above 5 ns      +44.1 ps
REVISION read to ``node_out_data``                         above 9 ns      +54.5 ps
=========================================================  ==============  ==============

No new path needs a hold delay, so no spare buffer is used.

Scan
~~~~

The used spare registers stay off the chains. Their SE and SI now carry
function, so the scan and floorplan checks list them by name as functional
registers without scan, and still fail on any other flop off a chain or any
unused spare with a live clock. Scan therefore tests none of the faults in
these registers and in the gates that feed them only: stuck-at faults on FMT,
FMTD and the REVISION read register, on their SE, SI and D logic, and on the
read-back gates. The XORs on the sign bits and the AOI21 on the read data lie
between scanned registers and are tested through them, except for the FMTD
input, which is constant in scan. The bench covers these functions.

Release 2.3: XFER after a crossing's reset, in metal
----------------------------------------------------

Release 2.3 mends one fault of STATUS.XFER at every node. At the first
clk_ring edge of a crossing's reset the ACK synchronizer and ``started``
clear, while REQ is cleared one edge later (interface specification,
Register transfers between clocks), so ``in_flight`` (REQ against the
synchronized ACK) is 1 for that one edge when REQ was 1. A STATUS read whose
data byte passes a channel node at e + 5 (node 0 at e + 4) then returned
0x06 where the interface specification requires 0x02. The RTL patch
(``eco/r23/rtl.patch``) makes ``busy`` in ``iqe_xfer`` ``(in_flight &
started) | pending``. ``pending`` is set only with ``started``, so ``idle``
and the transfer's own ``fire`` term are unchanged, and only XFER differs:
the channel's settings transfer and the ring master's. BUSY already reads
the profile transfer's ``idle``, which requires ``started``. REVISION keeps
0x22, since the change adds no register function.

The change is made as release 2.2's was, from release 2.1's spare cells, on
release 2.2's finished database of each level and revision. It runs
``flow/r22/eco.tcl`` with the rows of ``flow/r23/plan.tcl``. Synthesis folded
``busy`` into the STATUS term of each node's read data, where an AO21 (AO221
at the master) takes ``~in_flight`` with ``~pending``. That input moves onto
``~(in_flight & started)``:

===============  ==============================================  ==================
Level            Cells, and the input that moves                 Layers changed
===============  ==============================================  ==================
Partition        ``spare_c14_oai21``, A2 left on the tie-low     M1 to M4, V1 to V3
                 net, so a NAND of ``_03132_`` (``in_flight``)
                 and ``_18235_`` (``started``); drives A2 of
                 ``_18979_``
Top, revision A  ``spare_c17_xor2`` makes ``in_flight`` from     M1 to M4, V1 to V3
                 REQ's and the ACK synchronizer's QN, and
                 ``spare_c17_oai21`` as above NANDs it with
                 ``_12140_`` (``started``); drives B2 of
                 ``_16199_``
Top, revision B  the same from ``spare_c12_xor2`` and            M1 to M4, V1 to V3
                 ``spare_c12_oai21``
===============  ==============================================  ==================

The router draws the new wires on M2 to M3 in the partition and M2 to M4 at
the tops, with the spacing rule of release 2.2 (twice the minimum). Revision
A's M4 takes four times the minimum, since its long runs to c17 lie beside
nets of ``u_in_pipe_4``, where twice the minimum slowed one input pipeline
path by 3.3 ps. The
partition's M4 and V3 change only because the cluster's tie-low net, drawn
anew whole, loses its M4 wire. The [frozen] tables hold V4 and M5 in the
partition and V4 to M7 at the tops, with every cell, pin, port and clock
tree. No register is added, so no clock sink and no scan chain changes.

The cells were chosen for the reach that they leave. In the partition the
cluster's OAI21 serves where its NAND2 would have left some profile store
registers 17.9 um from the next unused NAND2. At the tops the master's own
cluster (c18, c13 in revision B) holds no NAND2, NOR2, INV or OAI21 any more,
and a NOR2 with an INV from c19 (c14) would have left the master's registers
50 um from the next of either kind. The cluster beside ``node_out_data`` bit
1 (c17, c12) is about 28 um west of the read term, the largest distance from
a used spare to what it joins (28.6 um in A, 28.5 um in B; 6.5 um in the
partition). ``scripts/check_spares.py --plan`` on release 2.2's layouts
gives the reach that changes, and the check holds these figures:

=====  ======================  ======================
Kind   Revision A (held)       Revision B (held)
=====  ======================  ======================
oai21  41.7 um (42)            41.2 um (42)
xor2   27.9 um (28)            27.7 um (28)
=====  ======================  ======================

Every other kind and the whole partition keep release 2.2's held figures.

The new paths are clk_ring paths from the transfer's registers to the node's
read-data register, with setup above 9 ns at SS and hold of +86.0 ps in the
partition, +101.8 ps in revision A and +113.0 ps in revision B at FF (the
stage's ``new_paths.rpt``). The targets are release 2.2's, and paths off the
change keep their setup within 2 ps of release 2.2. The XOR2 and the OAI21
lie between scanned registers and are tested through them, but for the
OAI21's tied A2.

The bench run ``rst_dsp_fmt_status`` plays ``rst_dsp_fmt`` and then reads
STATUS at all nine nodes at exactly e + 5 (e + 4 at node 0) after a clk_dsp
reset alone with REQ at 1, and at nodes 8 and 0 one edge later. It fails on
release 2.2 and passes on release 2.3, and the sign-off plants release 2.2's
``busy`` as a fault that the bench must catch.

Release 3.0: the 1.25 GHz grade (planned)
-----------------------------------------

Release 3.0 is a faster grade of the same block for a new base-layer
tapeout: clk_dsp at 0.8 ns (1.25 GHz), 2.5 GS/s a channel and 20 GS/s in all,
with release 2.3's function (release 2.2's with XFER mended) and REVISION
reading 0x30. It is laid out anew at
both levels and in both outline revisions. This section is the grade's plan.
It was written from a trial that synthesized and laid out release 2.2's RTL,
unchanged, at 0.8 ns on release 2.0's floorplans (r32), before any RTL of the
grade. The grade's bench and cases exist (r31); its RTL and layouts do not
yet.

Everything in the targets of the specification holds but the clock: corners,
5% OCV, 30 ps of setup and 8 ps of hold uncertainty, ring and shift clocks at
10 ns, 21 cycles of latency at most, both revisions, layers, Vt and the 2.5%
IR drop per rail split 1.25% to each level. The grade's own limits are
``signoff/iqe_channel_1250mhz.limits.toml`` and
``signoff/iqe_top_1250mhz.limits.toml``.

=======================================  ==========================  ==========================
Item                                     Release 2.2                 Release 3.0
=======================================  ==========================  ==========================
clk_dsp                                  1.0 ns                      0.8 ns
Sample inputs, DAC outputs, sequencer    450, 500, 550 ps            360, 400, 440 ps
Partition's clk_dsp ports                500 ps                      400 ps
Crossings and asynchronous inputs        1.0 ns                      0.8 ns
Memory power for the IR drop             3 and 5 mW                  3.75 and 6.25 mW
Throughput                               16 GS/s                     20 GS/s
Latency at delay 0, TAPS = 2             18 cycles                   18 cycles
REVISION                                 0x22                        0x30
=======================================  ==========================  ==========================

The partition's budget follows the rule of release 1.0: a path from a top
register to a partition register crosses one boundary, so each side gets half
of the period. In the placed trial the partition used at most 151 ps of its
400 ps and the top at most 161 ps of its own.

Testbench, model and cases at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench and cases (``tb/``, ``tests/cases/``, ``eco/bench.patch``)
and release 2.2's patches stay as they are. The grade's bench, model and case
generator are release 2.2's with two more patches, ``eco/1250mhz/bench.patch``
and ``eco/1250mhz/model.patch``, applied to a build copy in
``build/1250mhz/src`` (``make grade-source``).

The bench makes clk_dsp at the run's ``+period_ns`` (P), with edge k at
P/2 + kP, and plays line k of ``dsp.hex`` at (k + 1)P, the falling edge.
clk_ring keeps its 10 ns period and its first edge at 5.25 ns, so at 0.8 ns
the clocks come back to the same phase every 25 clk_dsp cycles and no edge of
one falls on an edge of the other. An even clk_ring edge comes 50 ps after a
clk_dsp edge, an odd one 350 ps before the next. At 1 ns every clk_ring edge
comes 250 ps before a clk_dsp edge.

Each case gives its period in ``info.txt`` (``period_ns``), and a run whose
``+period_ns`` is more than 1% away from it fails. A case without the key is
one of release 2.2's, timed for 1 ns with a latency of 18 cycles. A case that
gives ``period_ns`` must also give ``latency`` if it is the workload run or
has a ``step_at`` event, because the step check compares each DAC sample with
the input of exactly that many cycles before. The bench plays
ceil(cycles x P / 10 ns) ring lines, reads the case folder from ``+cases``,
and prints the throughput as two samples per valid pair over the measured
cycles times P: 16.000 GS/s at 1 ns and 20.000 GS/s at 0.8 ns at full rate.
The step tolerance is an amplitude in LSB and stays 12.

The generator takes the period, the latency and the REVISION value
(``--period 0.8 --latency 18 --revision 0x30``) and writes a set into the
folder that ``--out`` names, never into ``tests/cases``. Each ``info.txt``
begins with a comment line naming the generator, its patches and options,
and gives ``period_ns`` and ``latency``. At 1 ns with the defaults its hex
files are release 2.2's, byte for byte. A latency above 18 is modelled as
registers added to the channel, ``--filter-stages`` of them in the filter
with the broadcast made as much deeper and the rest after the rotator, each
carrying data and valid. The grade adds none (below), so its set is made with
``--latency 18``.

A scenario counts ring traffic in clk_ring cycles and data in clk_dsp
cycles, and converts between them only where one follows the other. The
minimum reset length is given in clk_ring cycles (interface specification,
Resets, Minimum length), so resets keep their length in time and grow in
clk_dsp cycles:

=====================================  ==========  ===================================
Timing                                 At 1 ns     At 0.8 ns
=====================================  ==========  ===================================
Reset at power-up (9 clk_ring)         90 cycles   112 cycles
Reset in mid-run (8 clk_ring)          80 cycles   100 cycles
First clk_dsp edge after ring m        10m + 5     floor((10000m + 4850) / 800) + 1
Block of a run                         10 cycles   25 cycles
ENABLE's least spacing (4 clk_ring)    40 cycles   50 cycles
Copy of a transfer after REQ           3 edges     3 edges
=====================================  ==========  ===================================

``rst_xfer`` places a reset's first clk_dsp edge before d1, at d1, d2, d3, at
the memory write and after it, for either reset. At 1 ns each offset also
falls at one place against clk_ring. At 0.8 ns that holds only for a transfer
that starts at an odd clk_ring edge, so the scenario moves a frame by one
clk_ring cycle where needed, and the generator checks each reset's first
clk_ring edge and each outcome.

Two sets are committed, both from the same scenario code:
``tests/cases_1250mhz/release22`` (18 cycles, REVISION 0x22), which release
2.2's RTL and synthesized netlists pass at 0.8 ns, and
``tests/cases_1250mhz/grade`` (18 cycles, REVISION 0x30), the grade's own.
They differ only in the run that reads REVISION. ``make grade-cases`` writes
both again and fails on any difference, and ``make grade-bench`` runs them
with the bench's failure cases (r31).

The trial
~~~~~~~~~

Release 2.2's sources were synthesized at 0.8 ns with the grade's
constraints (``constraints/1250mhz``) and laid out with release 2.0's scripts
and floorplans (``make trial``, ``scripts/release30.mk``), scan flops, clock
gates, OCV and uncertainty in, at SS. Figures in ps:

==============================  ==========  ==========  ==========
Reading                         Partition   Top, A      Top, B
==============================  ==========  ==========  ==========
Placed, ideal clocks            +47.1       +48.4       +68.4
Routed, the flow's extraction   +21.1       +23.3       +28.6
Routed, sign-off timing         +26.8       +28.0       +32.2
Hold at FF, sign-off            +11.7       +9.1        +9.6
==============================  ==========  ==========  ==========

Paths that touch the memories rest on their typical-only views and are
estimates. r32 gives every unit's worst path and the endpoint slack by unit.
The tightest paths are the filter's and the rotator's partial products and
adder trees in the partition (about 20 cells, 47 ps placed, 21 to 27 ps
routed), and at the top the generator's loops (48 ps placed, 38 ps routed)
and the port inputs with their hold padding (23 ps routed, see Clock
trees, hold and spares).

Pipeline at 0.8 ns
~~~~~~~~~~~~~~~~~~

No unit gains a register stage. Every path of the trial meets 0.8 ns after
routing, at both levels, and the margin that a stage would buy is cheaper to
get from cells: none of the trial's cells is SLVT, against 28% allowed, and
on the shaping loop SLVT alone gave 130 ps (below). The latency therefore
stays as in the Latency section, 18 cycles at delay 0, and the grade's cases
carry 18. The broadcast, the profile swap and the markers keep their
alignment across the channels because nothing in their paths moves. The
three cycles under the bound of 21 stay free.

=====================  ==========================================  ========  ========
Unit                   Tightest paths (class of r32)               Placed    Routed
=====================  ==========================================  ========  ========
Filter                 partial products (history to low_pp)        +47.1     +21.1
Rotator                partial products (cos to high_pp)           +47.2     +24.4
Delay line             memory read and pair assembly               +320.1    +253.2
Profile store          shadow to active swap                       +325.7    +184.4
Generator              shaping loop (y to y)                       +48.4     +38.1
Broadcast              B3, to the far channels                     +289.0    +184.7
Input pipelines        sample input ports, 360 ps                  +312.6    +23.3
Output pipelines       DAC ports, 400 ps                           +200.5    +140.8
Load pipelines         sequencer inputs, 440 ps                    +188.7    +31.8
=====================  ==========================================  ========  ========

The routed column is the flow's reading of revision A and the partition. A
path that misses in part two is closed with cells, not with a stage, since
the latency is fixed in the grade's cases: first the flow's own SLVT pass on
the failing paths, then, for the generator, the trial form of the loop.

TAPS = 3 is not offered at this grade. It would give 19 cycles, but it adds
a third product to every tree of the filter, whose paths are already the
partition's tightest, and no trial was made at TAPS = 3.

Shaping loop and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both recursions stay bit-exact to release 2.2's, in release 2.2's RTL. The
loop's shifts need its state resolved, so carry-save state is not used, and
neither can take a register stage. The first estimate of about -150 ps at
0.8 ns took the loop as synthesis had built it for 1.0 ns (868 ps from
register to register). Built for 0.8 ns it is faster:

=========================================  ==============  ==============
Form, at 0.8 ns                            Loop (y to y)   Accumulator
=========================================  ==============  ==============
Release 2.2's, in the placed top           +48.4           +65.0
Release 2.2's, in the routed top           +38.1           +50.1
Release 2.2's, alone, placed               +40.4           +58.6
Trial form, alone, placed                  +49.0           +415.1
Trial form with SLVT on the loop (1,626)   +178.9          +415.1
=========================================  ==============  ==============

The trial form (``eco/1250mhz/loop_trial.patch``, ``make loop-trial``) writes
both final adds as Kogge-Stone carry trees, moves U into the first
carry-save level, keeps the shift select as pairs of terms per bit and folds
the reset into the last stage. The equivalence check proves it equal to
release 2.2's generator with every register compared, and finds a wrong copy
different. It gains 9 ps on the loop for 1,117 more cells, so the grade keeps
release 2.2's form, and SLVT on the loop is the first remedy if part two's
sign-off reads the loop below +20 ps.

Size and outline
~~~~~~~~~~~~~~~~

The grade adds no register. Synthesis for 0.8 ns builds faster adders, which
adds about a tenth to the cells:

=====================================  ==========  ==========  ==========  ==========
Figure                                 Partition               Top (own)
-------------------------------------  ----------------------  ----------------------
\                                      2.2         Trial       2.2         Trial
=====================================  ==========  ==========  ==========  ==========
Synthesized cells                      15,869      17,383      11,734      12,541
Registers                              2,440       2,440       4,086       4,086
Cells after routing                    18,993      20,299      24,382      23,832
Cell area after routing (um2)          2,743.9     2,859.8     3,259.2     3,194.0
Utilization with memories              71.6%       73.0%       \-          \-
=====================================  ==========  ==========  ==========  ==========

Release 2.2's figures include its spare cells (26 clusters in the partition),
which the trial leaves out; they take about 30 um2 more. The synthesized
counts stay well below twice the planned 27,000 and 14,000 cells; the top's
count after routing also holds its tree, hold and repair buffers. The
outline stays release
2.0's: a partition die of 6,580 um2 and a top bounding box of 90,731 um2
(92,000 um2 allowed), since the trial routed the partition at 73% with no
violation and nothing measured calls for more area. The grade's limits take
these as their die_area goals when part two starts.

Power grid
~~~~~~~~~~

The plan adds no register, so the trial's power is the grade's: 29.98 mW a
partition and 260.3 mW in all at 1.25 GHz, against 23.73 and 206.1 mW for
release 2.2 at 1.0 GHz. The sign-off's power and IR checks on the routed
trial, with the grade's workload and the memories at 3.75 and 6.25 mW, give
(r32):

=========================================  ==============  ==============
Grid                                       Partition       Top
=========================================  ==============  ==============
Today's (M5 0.12 um, M6 pairs every 1.8)   0.589%          1.425%
Partition's M5 straps 0.216 um             0.434%          0.953%
Top's M6 pairs every 1.35 um               0.589%          1.214%
Both                                       0.434%          0.816%
=========================================  ==============  ==============

Today's top grid misses the 1.25% share at the grade's current. Its worst
point is where r19 found it, on ``u_channel_3``'s M5 supply pin between the
feed and the nearest M6 pair, so the cure lies in the partition. The grade
takes the partition's M5 straps at 0.216 um, pitch and offset unchanged,
and keeps the top's grid. The grid allows M5 widths in steps of 0.096 um
from 0.024 um, so 0.216 um is the widest below twice today's. This leaves
0.30% of margin at the top and 0.82% in the partition. The wider straps take
M5 tracks: the partition laid out anew with them routed without a violation
at +25.1 ps, but 61 of its signal pins moved by one to four tracks, so the
grade's partition abstract is not release 2.0's and the top places its
partitions' pins from the new one. The outline and the top's ports do not
change.

The top's M6 pairs every 1.35 um alone would leave 0.036% of margin. The
trial routed revision B with them without a violation (at 1.0 GHz, r19 left
156 at the notch's inner corner), so they stay the second step if part
two's top reads above 1.15%, which both changes together bring to 0.82%.

Clock trees, hold and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 2.0, the top's to the partition's own
insertion figures, and the balance across the hierarchy is held to 10 ps by
the project's flat check in both revisions. Inside the routed trial
partition the clock reached the profile store's gated registers 38 ps after
the filter's, which is most of what the partition lost from placement to
routing: its worst path runs from ``active0`` into the filter's partial
products. Part two builds the partition's tree so that the gated registers'
leaves arrive with the others. The trial's top met hold at FF
(+9.1 ps) only with padding that sign-off does not need, the fault that r23
found in release 2.0: the sequencer inputs carry 141 to 166 ps of hold cells
at SS and hold at FF by 26 to 55 ps, where 8 ps is needed, and the sample
inputs carry up to 308 ps of hold cells at SS and hold by 74 to 79 ps,
which leaves the worst of them +23.3 ps of setup. The grade therefore
repairs the port inputs' hold once, after routing, against the sign-off's
own reference, and not at the tree stage, so that each input carries the
cells that sign-off needs and no more. The spare clusters
go in as in release 2.1, at the same grid and on the routed database before
fill.

Files and builds
~~~~~~~~~~~~~~~~

The grade sits beside releases 1.0 to 2.2 and changes no file that they
read, so they still rebuild byte for byte and ``make signoff`` gives their
fifteen sign-offs as before.

=========================  ============================================================
Item                       Place
=========================  ============================================================
RTL                        ``rtl_1250mhz/``, every module as a plain source file,
                           started from release 2.2's patched sources; REVISION
                           reads 0x30
Bench, model, generator    release 2.2's with ``eco/1250mhz/bench.patch`` and
                           ``eco/1250mhz/model.patch``
Cases                      ``tests/cases_1250mhz/grade``
Constraints                ``constraints/1250mhz/``
Layout settings            ``flow/1250mhz/``, each sourcing release 2.0's
Configurations             ``signoff/iqe_channel_1250mhz.toml``,
                           ``signoff/iqe_top_1250mhz.toml``,
                           ``signoff/iqe_top_revb_1250mhz.toml``
Make rules, build folder   ``scripts/release30.mk``, ``build/1250mhz/``
=========================  ============================================================

The RTL is kept as whole files rather than a patch, so that a reader sees
the grade's design in its sources. Today the configurations point at the
trial's release 2.2 sources and databases, and part two points them at the
grade's.
