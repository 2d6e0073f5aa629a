Hand-off folder
===============

Chip integration receives one folder for each outline revision of the
top, ``build/handoff/A`` and ``build/handoff/B``. Each holds the top and
the partition as the sign-off judged them, so the chip can place the top
as a hard block, time it and merge its GDS. The partition's files are the
same in both folders, since both revisions hold the same partition.

``make handoff`` writes the abstracts of the top (``make top-abstract``,
and ``make top-revb-abstract`` once revision B is finished) and then runs
``scripts/handoff.py``, which only copies. It writes revision B once
``build/iqe_top_revb/finish`` exists. A revision is refused if a file is
missing, if a level's sign-off run did not end in ``SIGNOFF PASS``, or if
any built file that the run read (DEF, GDS, the partition's abstract) has
changed since. The sign-off runs of revision A are ``build/signoff/iqe_channel``
and ``build/signoff/iqe_top``, and that of revision B's top is
``build/signoff/iqe_top_revb``.

Contents
--------

``LEVEL`` is ``iqe_top`` or ``iqe_channel``, and ``CORNER`` is ``ss``
(0.63 V, 100 C), ``tt`` or ``ff``.

==============================  =====================================  ================================================
File                            Source                                 Contents
==============================  =====================================  ================================================
``gds/iqe_top.gds``             ``build/TOP/final/final.gds``          The top, merged with the cells and the partition
``gds/iqe_channel.gds``         ``build/iqe_channel/final/final.gds``  The partition alone
``lef/LEVEL.lef``               ``build/LEVEL/abstract/``              Abstract with signal and supply pins
``lib/LEVEL_CORNER.lib``        ``build/LEVEL/abstract/``              Timing view of one corner
``netlist/LEVEL.v``             sign-off run, ``layout/final.v``       Final netlist without fillers and taps
``spef/LEVEL_CORNER.spef``      sign-off run, ``parasitics/``          Parasitics that the sign-off timed
``sdc/LEVEL_func.sdc``          ``constraints/``                       Sign-off constraints, functional mode
``sdc/LEVEL_shift.sdc``         ``constraints/``                       Sign-off constraints, scan shift mode
``sdc/LEVEL_common.sdc``        ``constraints/``                       Shared part, sourced by both modes
``pins/LEVEL.csv``              final DEF of the level                 Pin order, see below
``runs/README.rst``             ``runs/``                              Runs table
``runs/signoff.csv``            ``runs/``                              Sign-off figures of every level
``doc/integration.rst``         ``doc/``                               Integration notes
``doc/handoff.rst``             ``doc/``                               This description
``MANIFEST``                                                           SHA-256 of every file, and the commit
==============================  =====================================  ================================================

``TOP`` is ``iqe_top`` for revision A and ``iqe_top_revb`` for revision B.
The cell is named ``iqe_top`` in both.

The sign-off extracts the parasitics once with one set of rules, so the
three SPEF files of a level are the same file under each corner's name.
The SDC files source ``/opt/signoff/sdc.tcl``, which counts the port
budgets from the mean clock arrival of the layout. A chip that times the
top from its Liberty views does not need them.

Abstracts
---------

Both levels' views are written from the finished database by
``flow/abstract.tcl``, one corner to a session, since with several corners
loaded every view gets the slow corner's clock-to-output. The constraints
are read without their driving cell, so the chip's own driver counts on
top of the views. The LEF blocks each layer that the level uses over the
whole die, M1 to M5 for the partition and M1 to M7 for the top. The top's
notch and the layers from M8 up are left free to the chip.

Note that the DAC pins stand 0.1 um inside the notch's edges, so the
obstruction on their layer (M5 on the notch's north edge, M4 on its west
edge) lies between the notch and each pin. The chip's router must reach
them across that strip, which in the layout is empty.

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

For example, ``dac0_data[0],output,notch_north,1,M5,305.772,115.972`` is
the westernmost pin on the notch's north edge of revision A.

Checking a folder
-----------------

The files can be checked against the manifest with::

   cd build/handoff/A && grep -v '^#' MANIFEST | sha256sum -c
