r01: first synthesis and the choice of TAPS
===========================================

Both levels were synthesized at full size from commit fc71a2f, with the
flow's SDC, LVT cells at the slow corner, registers kept and flops mapped to
DFFHQN so that each has a scan twin. The partition was synthesized twice
with identical settings, once with ``iqe_pkg::TAPS`` = 2 and once with a
copy of the package at TAPS = 3 (``make channel-taps3``).

==============================  ========  =========  ===========  ==========
Build                           Cells     Flops      Area (um2)   Estimate
==============================  ========  =========  ===========  ==========
iqe_channel, TAPS = 2           15,910    2,438      3,928        27,000
iqe_channel, TAPS = 3           15,753    2,915      4,007        27,000
iqe_top, own logic              12,144    4,085      \-           14,000
==============================  ========  =========  ===========  ==========

The area column counts cells and both memories (1,685 um2). At TAPS = 3 the
coefficients shrink to 10 bits, so twelve narrower multipliers cost about
as many cells as eight wider ones, and the extra pipeline registers add
area. TAPS = 2 is the nearer to 27,000 cells, by 157 cells, is smaller, and
keeps the latency at 18 cycles, so TAPS stays at 2.

Both counts lie far below the estimate: the partition comes to 59% of the
planned 27,000 cells. The planned size is corrected to about 16,000 cells
per partition, not padded. The plan's 27,000 was an estimate made before
any RTL existed, at about 0.13 um2 a cell; the synthesized cells average
0.14 um2, so the difference is in the amount of logic, not in cell size.
The top's own logic, at 12,144 cells, is within 13% of its estimate. The
whole design holds about 8 x 16,500 + 18,700 = 150,700 placed cells, against
the requirements' figure of about 230,000.

The outline was derived again from this area: the partition's core is 80.1
x 91.8 um at 53.8% (the plan's first estimate was 92 x 105 um), and the top
follows as 466.5 x 223.8 um.
