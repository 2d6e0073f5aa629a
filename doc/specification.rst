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
Sign-off configurations    signoff/iqe_channel.toml, signoff/iqe_top.toml, signoff/iqe_top_revb.toml (release 1.0); the same names with ``_eco`` (release 1.1)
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
(``iqe_xfer``): the data stays in clk_ring registers while REQ crosses a
two-register synchronizer, and the clk_dsp side copies it when the
synchronized REQ changes. There are three such transfers in each channel
and one in the ring master. The data paths of a transfer are bounded by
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
