Hand-off folder
===============

Chip integration receives one folder for each release and outline
revision of the top, ``build/handoff/RELEASE/A`` and
``build/handoff/RELEASE/B`` for releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3. Each holds the top
and the partition as the sign-off judged them, so the chip can place the
top as a hard block, time it and merge its GDS. The partition's files are
the same in both folders of a release, since both revisions hold the same
partition. What each release after 1.0 changes is given at the end of this page.

``make handoff`` writes every release (``make handoff-1.0`` to ``make
handoff-2.3`` write one). For release 1.0 it writes the abstracts of the
top (``make top-abstract``, and ``make top-revb-abstract`` once revision B
is finished), checks that every pin of each abstract can be reached,
writes the constraints of each mode and corner and checks them against
the sign-off, and then runs ``scripts/handoff.py``, which only copies. It
writes revision B once ``build/iqe_top_revb/finish`` exists. A revision is
refused if a file is missing, if a level's sign-off run did not end in
``SIGNOFF PASS`` (or in ``SIGNOFF OPEN`` with every open item on a row
that blames the command itself, which the manifest's head then names), or
if any built file that the run read (DEF, GDS, the partition's abstract)
has changed since. The sign-off runs of revision A
are ``build/signoff/iqe_channel`` and ``build/signoff/iqe_top``, and that
of revision B's top is ``build/signoff/iqe_top_revb``; release 1.1's runs
have the same names with ``_eco``, release 2.0's with ``_r2``, release
2.1's with ``_r21``, release 2.2's with ``_r22`` and release 2.3's with ``_r23``. Each folder is finally read back
against its manifest.

Contents
--------

``LEVEL`` is ``iqe_top`` or ``iqe_channel``, ``MODE`` is ``func`` or
``shift``, and ``CORNER`` is ``ss`` (0.63 V, 100 C), ``tt`` or ``ff``.

================================  =====================================  ================================================
File                              Source                                 Contents
================================  =====================================  ================================================
``gds/iqe_top.gds``               ``build/TOP/final/final.gds``          The top, merged with the cells and the partition
``gds/iqe_channel.gds``           ``build/iqe_channel/final/final.gds``  The partition alone
``lef/LEVEL.lef``                 ``build/LEVEL/abstract/``              Abstract with signal and supply pins
``lib/LEVEL_CORNER.lib``          ``build/LEVEL/abstract/``              Timing view of one corner
``netlist/LEVEL.v``               sign-off run, ``layout/final.v``       Final netlist without fillers and taps
``spef/LEVEL_ss.spef``            sign-off run, ``parasitics/SS.spef``   Parasitics that the sign-off extracted
``sdc/LEVEL_MODE_CORNER.sdc``     ``build/LEVEL/sdc/``                   Sign-off constraints with the port delays as numbers
``pins/LEVEL.csv``                final DEF of the level                 Pin order, see below
``runs/README.rst``               ``runs/``                              Runs table
``runs/signoff.csv``              ``runs/``                              Sign-off figures of every level
``doc/integration.rst``           ``doc/``                               Integration notes
``doc/handoff.rst``               ``doc/``                               This description
``MANIFEST``                                                             SHA-256 of every file, and the commit
================================  =====================================  ================================================

``TOP`` is ``iqe_top`` for revision A and ``iqe_top_revb`` for revision B,
and the top's ``build/LEVEL`` folder is ``build/TOP``. The cell is named
``iqe_top`` in both. In release 1.1 the partition's files come from
``build/eco/iqe_channel`` and its run ``iqe_channel_eco``, and each top's
GDS, Liberty and constraints from ``build/eco/TOP`` and its run
``TOP_eco``. The top's LEF there is a copy of release 1.0's, and its
netlist, DEF and pin table are release 1.0's, since its layout did not
change. Its Liberty is written by ``eco/top_views.tcl``, which times the
release 1.0 database over the changed partition's views in the same way
as ``flow/abstract.tcl``.

Abstracts
---------

Both levels' views are written from the finished database by
``flow/abstract.tcl``, one corner to a session, since with several corners
loaded every view gets the slow corner's clock-to-output. The constraints
are read without their driving cell, so the chip's own driver counts on
top of the views. The LEF blocks each layer that the level uses over the
whole die, M1 to M5 for the partition and M1 to M7 for the top. The top's
notch and the layers from M8 up are left free to the chip.

Every signal pin must reach the outline on its own layer, so that the
chip's router can get to it from outside. The DAC pins are placed and
routed 0.1 um inside the notch's edges, because the router takes the
notch for an obstruction and a pin that touches it breaks the short and
end-of-line rules (r05). The sign-off's own checker sees no fault in a
pin on the notch's edge, so the gap is a workaround for the router alone,
and the finish stage draws each such pin out to the edge once routing is
checked. In the LEF these pins then touch the notch as the other pins
touch the outer edges.

``scripts/check_lef_access.py`` checks each LEF that goes out. Every
signal pin must have a way to the outline on its own layer, as wide as
the pin with the layer's widest spacing on both sides, that no obstruction
overlaps. The outline is the DEF's L for the top and the LEF's rectangle
for the partition. A pin on the outline passes as it is, like the
partition's pins, which lie under the obstruction but on the edge.
``make handoff`` stops if any pin fails. On the abstracts of the layouts
of commits 48ee2ee (A) and e3fe6ca (B), whose DAC pins stood inside the
notch, the check failed on exactly the 392 DAC pins, and it passes on the
layouts of release 1.0:

============================  ===============================  =========================
Abstract                      48ee2ee and e3fe6ca              Release 1.0
============================  ===============================  =========================
``iqe_top``, revision A       505 of 897 pins reach the edge   897 of 897
``iqe_top``, revision B       505 of 897 pins reach the edge   897 of 897
``iqe_channel``               189 of 189                       189 of 189
============================  ===============================  =========================

In a chip-level trial with the router, the top placed as a block and 18
DAC pins of both notch edges wired to chip pins, the old LEF left 18
shorts with the top's obstruction. A trial LEF with the obstruction cut
back around each DAC pin left none. The drawn-out pins, which replaced
that cut, were not routed to in such a trial.

Constraints
-----------

The sign-off constraints count each port budget from the mean clock
arrival of the layout, through ``/opt/signoff/sdc.tcl``, which a chip's
timer does not have. ``scripts/handoff_sdc.py`` therefore writes one file
for each level, mode and corner, in which every port delay is a number
from the clock edge at the block's clock pin. It runs one timer session
for each mode and corner in OpenROAD, the sign-off's own timer, because
the layout tool's timer came out 0.3 ps away from the sign-off on the
partition's worst setup path, more than the check below allows. Each
session reads the database, the SPEF and the Liberty views that the
sign-off timed at that corner, sources the original SDC as the sign-off
does, and writes the constraints back with ``write_sdc``.

The sign-off's ``sdc.tcl`` picks a reference register whose clock
arrival is nearest the mean, and the timer counts a port delay from that
register's arrival on the same side of the check, late for ``-max`` and
early for ``-min``. The session adds that arrival to every input delay and
takes it off every output delay. The head of each file names the
reference register and both arrivals. For example, at SS in revision A of
release 1.0:

=============  ============  ==============  ==========  ==========  =====================
Ports          Clock         Budget          Early       Late        Written, -min, -max
=============  ============  ==============  ==========  ==========  =====================
``s_axis*``    ``clk_dsp``   0, 450 ps in    396.641 ps  456.016 ps  396.641, 906.016 ps
``dac*``       ``clk_dsp``   0, 500 ps out   396.641 ps  456.016 ps  -396.641, 43.984 ps
``ring_in*``   ``clk_ring``  0, 4000 ps in   378.436 ps  432.855 ps  378.436, 4432.855 ps
=============  ============  ==============  ==========  ==========  =====================

Note that the mean arrival itself (426 ps for ``clk_dsp`` at SS) would
not do, since the timer takes the late or early arrival of the reference
register, and the port slacks would move by some 30 ps.

The same session then reads the new file as a second mode, with the same
views and parasitics, and times both. For each port group (a bus or a
single port) the worst setup and hold slack must agree within 0.1 ps,
else ``make handoff`` stops. It also stops if the original file, as this
session reads it, sets any port delay or reference register other than
those in the sign-off run's ``timing/MODE/CORNER/sta.tsv``, or gives a
worst setup or hold slack more than 0.1 ps from the run's. The figures
of each session are in ``build/LEVEL/sdc/LEVEL_compare.txt``. Units are
ps and fF, as in ``constraints/``.

Parasitics
----------

The sign-off extracts each level once, with ASAP7's single set of rules,
in the job of its SS corner, and times all three corners with that file.
Its ``TT.spef`` and ``FF.spef`` are byte-for-byte copies of ``SS.spef``,
so the folder holds the one extraction, ``spef/LEVEL_ss.spef``.
``scripts/handoff.py`` hands over every SPEF that an extraction job of the
run wrote, and refuses a run whose other corners' files are not copies of
one of these.

Pin order
---------

``pins/LEVEL.csv`` lists every signal pin of the level's final DEF, one a
row. Supply pins are straps over the whole level and are only in the LEF.

==============  ===========================================================
Column          Meaning
==============  ===========================================================
``pin``         Port name, with its bit
``direction``   ``input`` or ``output``
``edge``        ``north``, ``south``, ``east``, ``west``, or
                ``notch_north`` and ``notch_west`` for the notch's edges
``order``       Place along the edge from 1, west to east on the north and
                south edges, north to south on the east and west edges
``layer``       Metal layer of the pin
``x_um, y_um``  Centre of the pin shape, from the level's origin
==============  ===========================================================

For example, ``clk_dsp,input,north,71,M5,290.604,223.788`` is the 71st
pin from the west on the north edge. A pin with more than one shape, such
as a DAC pin drawn out to the notch's edge, is given by the centre of all
of them.

Checking a folder
-----------------

``make handoff`` reads each folder back against its manifest. The same
check by hand::

   cd build/handoff/1.1/A && grep -v '^#' MANIFEST | sha256sum -c

What release 1.1 changes
------------------------

Compared file by file with release 1.0's folder of the same revision:

==========================================  ====================================================
Files                                       Release 1.1
==========================================  ====================================================
``lef/*``, ``pins/*``                       the same bytes
``netlist/iqe_top.v``, ``sdc/iqe_top_*``    the same bytes
``spef/iqe_top_ss.spef``                    the same but for its date line
``gds/*``                                   changed: the partition's 16 new cells and their wires
``netlist/iqe_channel.v``                   changed, as above
``spef/iqe_channel_ss.spef``                changed, as above
``lib/*``                                   table entries move by 1.8 ps at most
``sdc/iqe_channel_*``                       port delays move by 0.44 ps at most, with the
                                            partition's reference register
``runs/*``, ``doc/*``, ``MANIFEST``         the records and notes of the release
==========================================  ====================================================

The manifest's head names the sign-off runs and their verdicts. Every run
of release 1.1 ends in ``SIGNOFF PASS`` since commit 97f6dd7 (r15); the
tops' runs of r14 had ended in ``SIGNOFF OPEN`` on a ``[frozen]`` table that
did not belong in their configurations.

What release 2.0 changes
------------------------

``make handoff-2.0`` writes the folders ``build/handoff/2.0/A`` and ``B``
once the three sign-off runs of release 2.0 end in ``SIGNOFF PASS``, as they
do since r19. Its folders hold new files throughout: every level's GDS,
LEF, Liberty, netlist, SPEF and constraints change with the new outlines,
and the pin tables give every pin a new coordinate in the same order along
the same edges (doc/integration.rst, Release 2.0). The top's M7 supply pins
keep release 1.x's width and pitch; its M6 straps below them are new.

Release 2.0 is signed off at every level and in every own check (r21,
r22), and its folders' manifests name the three sign-off runs, all
``PASS``.

What release 2.1 changes
------------------------

``make handoff-2.1`` writes ``build/handoff/2.1/A`` and ``B`` from
``build/r21`` and the runs ``iqe_channel_r21``, ``iqe_top_r21`` and
``iqe_top_revb_r21``. Each folder holds one more table,
``spares/LEVEL.csv``: every spare cell of the level (instance, cell,
cluster, the lower-left corner in um and the orientation), read from the
level's final DEF. The partition's table is in the partition's own frame;
each of its eight instances holds the same spares. Compared with release
2.0's folder of the same revision:

==========================================  ====================================================
Files                                       Release 2.1
==========================================  ====================================================
``lef/*``, ``pins/*``                       the same bytes
``gds/*``, ``netlist/*``, ``spef/*``        changed: the spares, their tie nets and, at revision
                                            A's top, the trimmed hold cells
``lib/*``, ``sdc/*``                        written again from the new layouts
                                            (doc/integration.rst, Release 2.1)
``spares/*``                                new
``runs/*``, ``doc/*``, ``MANIFEST``         the records and notes of the release
==========================================  ====================================================

What release 2.2 changes
------------------------

``make handoff-2.2`` writes ``build/handoff/2.2/A`` and ``B`` from
``build/r22`` and the runs ``iqe_channel_r22``, ``iqe_top_r22`` and
``iqe_top_revb_r22``. Release 2.2 is a metal-only change, so the step writes
each top's abstract again and stops unless its LEF equals release 2.1's of
the same revision byte for byte, as the partition's abstract step does for
the partition. The partition's resolved constraints are written from its
sign-off files, ``constraints/r22/iqe_channel_func.sdc`` and
``iqe_channel_shift.sdc``. These source release 2.1's files and bound FMT's
crossing from the spare register that holds it, so every resolved file of
the partition names ``spare_c14_reg``.

The spare tables keep release 2.1's six columns, with the same rows and
values, and gain three:

============  =================================================================
Column        Meaning
============  =================================================================
``used``      ``yes`` for a spare that release 2.2 joined, else ``no``
``pins``      Pins of the spare that the change joined to signal nets
``function``  What the spare does now, from the level's ``used_spares.csv``
============  =================================================================

For example::

   spare_c14_reg,SDFHx1_ASAP7_75t_L,c14,44.118,46.440,N,yes,CLK SE SI D QN,"FMT, clk_ring, loaded by a CTRL write; crossing=settings"

A pin that is not listed stays on its cluster's tie net, or open for an
output. ``scripts/handoff.py`` reads the nets of every spare pin from the
final DEF and refuses a revision if the DEF and ``used_spares.csv`` do not
name exactly the same joined pins on the same nets. Compared with release
2.1's folder of the same revision:

==========================================  ====================================================
Files                                       Release 2.2
==========================================  ====================================================
``lef/*``, ``pins/*``                       the same bytes
``gds/*``                                   changed on M1 to M5 and V1 to V4 in the partition,
                                            and on M1 to M6 and V1 to V5 at the top
``netlist/*``, ``spef/*``                   changed: the joined spares' nets, with no cell added
``lib/*``, ``sdc/*``                        written again from the new layouts
                                            (doc/integration.rst, Release 2.2)
``spares/*``                                three more columns, as above
``runs/*``, ``doc/*``, ``MANIFEST``         the records and notes of the release
==========================================  ====================================================

From the three passing runs of r29, ``make handoff-2.2`` writes both
folders and reads them back against their manifests. Their LEF and pin
tables are release 2.1's, byte for byte.

What release 2.3 changes
------------------------

``make handoff-2.3`` writes ``build/handoff/2.3/A`` and ``B`` from
``build/r23`` and the runs ``iqe_channel_r23``, ``iqe_top_r23`` and
``iqe_top_revb_r23``, as ``make handoff-2.2`` does for release 2.2. Each
top's abstract and the partition's must have LEF equal to release 2.2's of
the same revision, byte for byte. The partition's resolved constraints come
from release 2.2's sign-off files. The spare tables have release 2.2's
columns, and the spares that release 2.3 joined (one in the partition, two
at each top) are marked used beside release 2.2's. Against release 2.2's
folder of the same revision, ``lef/*`` keeps its bytes (the abstract steps
compare it with release 2.2's), no pin changes (the sign-off's [frozen]
pins, ports and pin order), ``gds/*``, ``netlist/*`` and ``spef/*`` change on the joined spares' nets
(masks M1 to M4 and V1 to V3 at both levels), and ``lib/*`` and ``sdc/*``
are written again from the new layouts (doc/integration.rst, Release 2.3).
