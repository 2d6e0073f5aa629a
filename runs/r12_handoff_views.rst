r12: hand-off views that a chip reads on its own
================================================

Reading the hand-off folder as chip integration would found three faults:
the DAC pins could not be reached through the top's abstract, the SDC
sourced the sign-off command's Tcl procedures from a path of this machine,
and the three SPEF files of a level were one file under three names.

DAC pins
--------

r05 moved the DAC pins 0.1 um inside the notch's edges after the router
took a pin on the notch edge for obstructed. On a small L-shaped test die
with four pins on each edge, the cause showed: the router and its own
checker take the whole notch for an obstruction on every layer. Pins on
the notch edges drew one short and one end-of-line marker each, pins on the
outer edges none, which is r05's 784 markers for 392 pins.

=============================================  ====================================
Test die                                       Router markers
=============================================  ====================================
pins touching the notch's edges                16, two for each notch pin
the same, edge spacing rule off or counted     16
pins 0.036 or 0.05 um inside                   8 spacing (the notch counts as wide
                                               metal, 0.072 um)
pins 0.072 or 0.1 um inside                    0
routed 0.1 um inside, then drawn out           16 in the router's checker, 0 in
to the edge                                    the sign-off's
=============================================  ====================================

The sign-off's checker caught a short between two overlapping pins in a
control, so its zero stands. The finish stage now draws every signal pin
that stands within the inset of an edge of the outline out to that edge on
its own layer, after the router's last check (392 shapes in each
revision). A first version also drew out 60 supply strap ends that stop
0.072 um above the notch; supply pins are now left alone.

``scripts/check_lef_access.py`` checks every signal pin of a LEF for a way
to the outline on its own layer, as wide as the pin with the layer's
widest spacing on both sides, that no obstruction overlaps. ``make
handoff`` runs it on the three abstracts:

=============================  ==============================  ==============
Abstract                       Layouts of 48ee2ee, e3fe6ca     Release 1.0
=============================  ==============================  ==============
``iqe_top``, revision A        505 of 897, exit 1              897 of 897
``iqe_top``, revision B        505 of 897, exit 1              897 of 897
``iqe_channel``                189 of 189                      189 of 189
=============================  ==============================  ==============

A failing line of the old abstract::

   iqe_top: dac0_data[0] (M5 305.760 115.930 305.784 116.014: toward the south edge at 115.830
   the obstruction 0.000 115.830 466.992 223.830 stands in the way)

In a trial chip with the top as a block and 18 DAC pins of both notch
edges wired to chip pins, the router left 18 shorts into the top's
obstruction with the old LEF, and none with a trial LEF in which the
obstruction was cut back around each pin. That cut was dropped once the
pins themselves reached the edge; the release's LEF was not routed to in
such a trial.

Constraints and parasitics
--------------------------

``scripts/handoff_sdc.py`` writes one SDC for each level, mode and corner,
in a timer session on the database, parasitics and views that the sign-off
timed. Each port delay is the budget plus the clock arrival at the
sign-off's reference register, late for ``-max`` and early for ``-min``.
The mean arrival would not do: at SS in revision A of 48ee2ee the
reference register arrived at 408.4 ps early and 468.7 ps late against a
mean of 439 ps, which would have moved the port slacks by about 30 ps. The
same session times both files and compares the worst setup and hold slack
of every port group; every group agreed within 0.001 ps on the layouts of
48ee2ee and e3fe6ca. The check failed as it should with one delay raised by
50 ps (``in_tdata (input, setup) 282.901 ps signed off, 233.644 ps
resolved``), and a guard on the delays and reference registers that the
sign-off read failed with one partition budget changed from 500 to 480 ps
(157 delays differ), though no worst slack moved. On the release's
layouts (``make handoff`` on 77327c6)::

   sdc iqe_top_func_ss: setup 22.764 / 22.764 ps, hold 27.234 / 27.234 ps (signed off / resolved), 80 group checks, widest difference 0.0005 ps
   sdc iqe_top in build/iqe_top/sdc: the resolved files of 6 sessions match the signed-off ones within 0.1 ps

The sign-off extracts each level once, in its SS job with ASAP7's single
set of rules, and its TT and FF files are byte copies. The folder now
holds that one file as ``spef/LEVEL_ss.spef``, and ``scripts/handoff.py``
refuses a run whose other corner files are not copies of an extraction.

Each folder is read back against its manifest at the end of ``make
handoff``.
