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
each other. Both enter on the north edge. The top's trees reach their
registers 439 ps after the clock pin at the slow corner, which the Liberty
views carry. The block was closed with a BUFx2 cell driving every port, the clocks
included, and its Liberty views were written without a driving cell, so the
chip's own driver counts on top of them.

``rst_dsp_n`` and ``rst_ring_n`` are asynchronous and active low, and are
synchronized inside. Each must stay low for at least 8 clk_ring cycles (80
ns) with both clocks running. A reset of one domain alone is allowed at any
time; doc/interface.rst says what each does.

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
The static drop of 1.16% on the worst rail was measured with every M7 pin
shape held at the supply, at the workload's 207.6 mW, with 3 mW for each
profile memory and 5 mW for each delay-line memory. The chip's grid must
therefore feed every M7 strap from above; the 2.5% budget per rail leaves
1.34% for the chip's own grid and bumps down to these pins.

The memories have only a typical timing view, so every path through them
carries a 10% derate and every figure that rests on them is an estimate.

Test
----

``scan_in[35:0]`` and ``scan_out[35:0]`` are 36 chains: bits 4c to 4c+3
are the four chains of partition c (751, 751 and 755 flops on clk_dsp, 181
on clk_ring), and bits 32 to 35 the top's own (three of 1,322 flops on
clk_dsp, one of 119 on clk_ring). Chains shift at 10 ns with ``scan_en``
and ``test_mode`` at 1. ASAP7's scan flop has only an inverted output, so
a chain inverts where its flop count is odd; the chain tables in the build
give each chain's order. ``test_mode`` holds the memories' enables low.
