r11: revision B's clock tree, found at its cause
================================================

r07 closed revision B with a clock cluster diameter of 16 um (revision A
uses 20), found by trying 12, 15 and 18 um. It read 27.5 ps of port skew
against 30 ps, 52 ps of clock skew against revision A's 37 ps, and a flat
setup slack of +24.0 ps against +45.0 ps at the top's own sign-off.

The gap between flat and the top's own timing
---------------------------------------------

The worst flat path of revision B at e3fe6ca is a DAC lane, not a path
inside a partition::

   Startpoint: u_out_pipe_6.stage3_data[18]$_DFF_P_     465.1 clock network delay
     _12819_/Y (INVx4)  597.0    max_length20854/Y 660.1    load_slew21034/Y 728.3
     834.8 data arrival time
     -500.0  858.8 output external delay
     24.0 slack (MET)

The register stands at (277.3, 65.1) and its pin at (280.5, 62.8), but its
inverter was placed at (188.4, 74.5), in the channel between u_channel_6
and u_channel_5. Timing the same netlist and parasitics with the
partitions as their Liberty views moves only the reference of the output
delay, and gives +42.4 ps. The port budgets count from the mean clock
arrival at the registers; in flat timing that mean takes in the 18,072
partition registers, which revision B's tree clocked 22 to 28 ps ahead of
the top's own (revision A's about 14 ps), so the mean fell from 421.6 to
402.5 ps. The gap is therefore two things: this lane sat at its margin,
and flat timing counts the lanes' budget from a reference 19 ps earlier.

The cause
---------

Between u_channel_5's 2 um halo and the notch, the south row's DAC
registers (``u_out_pipe_5`` to ``u_out_pipe_7``) have 2.5 um of rows in
revision B, against 4.9 um in revision A, where the halo falls in the strip
without rows. Their placement regions took all of it, and a region admits
no other cell, so neither the tree's leaf buffers nor the lanes' inverters
could stand beside them: 44 of about 147 lane cells sat more than 20 um
from their register (8 in revision A). These registers then set the
latency of the whole tree. Disconnecting groups of registers before the
tree was built showed it (mean arrival at FF, r07's layout, 20 um
clusters):

=======================================  ==============  ==============
Registers disconnected                   Revision B      Revision A
=======================================  ==============  ==============
none                                     330.7 ps        280.3 ps
the 147 south-row DAC registers          292.9 ps        277.5 ps
all 392 DAC registers                    284.0 ps        not run
=======================================  ==============  ==============

A smaller cluster diameter only regrouped the sinks around the same
obstacle.

The fix
-------

The south row's DAC regions now stop for 5 rows after every 15
(``south_dac_region_rows`` in flow/iqe_top_revb.tcl), which leaves room for
leaf buffers and inverters between the bands, and revision B builds its
tree with revision A's 20 um clusters. That setting is the only one of
revision B's that is not its outline. Revision A's layout is byte-identical
with the region option in the script. After the tree, revision B's mean
arrival at FF was 281.9 ps against revision A's 280.4 ps, and the south DAC
registers sat 0.2 ps from the mean.

A second cause showed on the way. At global route the design repair of the
nets over the partitions either finds no room and is taken back
(``RSZ-9988``), or goes through in full (``Inserted 6878 buffers in 6386
nets``). When it went through, the leaf buffers beside the north DAC
registers were pushed aside and those registers' clock came 40.7 ps after
the mean, which failed the port skew limit (53.5 ps). Whether it goes
through moved with small changes elsewhere, so the top now leaves that
repair to the ECO, which runs it on the extracted wires
(``route_repair_design`` in flow/iqe_top.tcl).

With the partition's layout of this closure, flat timing also read a hold
miss of -1.9 ps in revision A at ``s_axis4_tvalid`` to
``u_in_pipe_4.stage1_valid``, the mirror of the setup gap: the earlier
flat reference makes input data arrive earlier. The top's flow constraints
now repair input hold against a reference 15 ps earlier (``input_min``),
which leaves the sign-off constraints as they are.

Figures
-------

Sign-off timing of each top on the partition of this closure; flat
timing with every partition copy's parasitics. Before: revision B with
16 um clusters and no bands, on the partition of this closure, in the
trial runs that found the cause. After: both revisions as released (r13).

=========================  ==============  ==============  ==============
Figure                     B before        B after         A after
=========================  ==============  ==============  ==============
Setup at SS, top (ps)      +60.5           +67.9           +22.8
Hold at FF, top (ps)       +7.2            +9.7            +8.7
Port skew (ps)             22.6            23.5            20.1
Clock skew (ps)            37.2            40.5            37.3
Flat setup at SS (ps)      +8.7            +47.6           +22.4
Flat hold at FF (ps)       +7.2            +9.7            +8.6
=========================  ==============  ==============  ==============

Not tried: leaving gaps along the north DAC regions, which sit in the 8 um
spine over the notch and may set the tree next, and moving the regions'
edges onto whole rows (one such trial tipped revision A over at route).
The west-edge sample registers sit 5 to 13 ps after the mean at FF in
both revisions, because their leaf buffers stand about 20 um away; that
costs hold at every sample input and was left as it is.
