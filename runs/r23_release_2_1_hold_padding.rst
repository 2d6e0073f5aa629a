r23: why revision A's sequencer inputs carried hold padding that sign-off does not need
======================================================================================

Release 2.0's revision A top signed off at +37.4 ps of setup (r22), against
+58.1 ps in r18. Its worst paths run from the sequencer's ``prof_index``
pins to ``u_load_pipe_N.stage1_index``, the load pipelines' first register,
and carry up to seven hold cells. Sign-off reads the 64 index ends at +30.8
ps of hold or more at FF, where 8 ps is needed. We looked for the cause in
the flow's hold repair, then trimmed the padding in release 2.1's ECO.

The cells
---------

The seven cells between ``prof_index[5]`` and
``u_load_pipe_3.stage1_index[5]``, with their delays as sign-off reads them:

===========  ====  ==========  ========  ========
Cell         Kind  Put in at   SS (ps)   FF (ps)
===========  ====  ==========  ========  ========
hold20138    HB1   route       21.4      9.1
hold18716    HB1   route       21.3      9.2
hold18395    HB1   route       24.7      10.4
hold17802    HB4   tree        73.8      27.6
hold17803    HB1   tree        27.3      11.2
hold17703    HB4   tree        78.6      30.6
hold17704    HB1   tree        32.8      14.0
Total                          279.9     112.1
===========  ====  ==========  ========  ========

Without them sign-off would read this end at about -22 ps of hold, so it
needs about 30 ps of the 112 ps at FF.

Cause
-----

We ran release 2.0's tree and route stages again from its own databases,
with a probe before and after each hold repair. The tree stage's rerun wrote
cts.def and timing.rpt byte for byte as the build did. Hold at FF and setup
at SS in ps, as each reading saw them:

============================  =============  =============  =============  =============  =============
Reading                       p3 index[5]    p5 index[5]    p5 index[1]    p5 index[7]    worst of 72
============================  =============  =============  =============  =============  =============
tree, before hold repair      -24.5 / 286.3  -29.3 / 279.9  -32.9 / 288.4  -15.5 / 251.8  -34.9 / 214.5
tree, after                   +70.7 / 84.4   +14.9 / 192.9  +19.0 / 181.1  +36.7 / 143.3  +14.9 / 84.4
route, before hold repair     +62.4 / 83.1   +7.7 / 188.9   +11.6 / 177.6  +29.5 / 139.8  +6.2 / 83.1
route, after                  +86.0 / 25.8   +46.0 / 100.0  +68.5 / 39.6   +63.5 / 62.7   +22.5 / 25.8
ECO, final, flow extraction   +91.6 / 35.6   +63.2 / 99.2   +87.6 / 35.0   +91.3 / 37.2   +31.5 / 35.0
sign-off (r22)                +90.5 / 37.4   +61.7 / 101.4  +85.1 / 39.2   +88.7 / 41.9   +30.8 / 37.4
============================  =============  =============  =============  =============  =============

The flow read the need right at every stage. The excess came from two
repairs that padded past it:

* The tree stage (``repair_hold`` in flow/r2/tree.tcl) found the 72
  sequencer ends failing by 10 to 35 ps on placement estimates. On
  ``prof_index[5]`` it first padded the branch that feeds only pipelines 3
  and 4 (``hold17703``, ``hold17704``) and then the trunk that all eight
  share (``hold17802``, ``hold17803``), so those two ends got both and read
  +70.7 ps where the stage aimed at 0.
* The route stage found no failing end at all, but the repair, run at a
  margin of exactly 0 (``hold_margin`` in flow/iqe_top.tcl), still pads every
  end that it judges to meet hold too narrowly: 1,480 ends with 2,188 cells
  over the whole top (tools/logs/r23_hold_repair.txt has its lines). It
  stops only at the 25 ps of setup margin (``hold_setup_margin``) that bounds
  it, and three more HB1 went onto the ``prof_index[5]`` trunk. Its own
  summary before and after::

     route: 21182 cells, 0.0% SLVT, setup 19.07 ps (SS) 242.48 ps (FF), TNS 0.0 ps, hold 9.28 ps (SS) -7.19 ps (FF), TNS -17.5 ps
     global route: setup 18.6 ps, hold 9.9 ps after repair
     route: 23378 cells, 0.0% SLVT, setup 34.71 ps (SS) 221.14 ps (FF), TNS 0.0 ps, hold 15.00 ps (SS) 3.67 ps (FF), TNS 0.0 ps

  The ends' setup fell to +25.8 ps in the flow's reading, which took the
  top's worst setup to +37.4 ps in sign-off.

Ruled out:

* The reference of the input delays. The flow counts them from the register
  nearest the mean arrival at both corners; at the tree stage's repair that
  was ``u_in_pipe_4.stage2_data[0]``, at 253.4 ps against a mean of 253.3 ps
  at FF over 3,966 registers. Launch took its early arrival and capture the
  late one, as sign-off does.
* The extraction. On the final ECO database the flow reads these ends 0.7 to
  2.6 ps more optimistic in hold and 1.0 to 5.2 ps more pessimistic in setup
  than sign-off, and its clock means 2.3 ps (FF) and 2.6 ps (SS) earlier.
* The corner: hold was repaired at FF in every stage.
* The placement estimates: before its repair the tree stage read these ends
  within about 4 ps of what sign-off implies for them unpadded.

A later relayout avoids it
--------------------------

Release 2.0's stage scripts stay as they are. We tried its route stage again
from its own tree-stage database with a hold margin of -0.1 ps, which ends
the padding of ends that already meet hold, with the ECO and finish
unchanged, and judged it with sign-off's parasitics and timing groups:

=================================================  ============  ====================
Figure                                             Release 2.0   Route margin -0.1 ps
=================================================  ============  ====================
Hold cells put in at the route stage               2,196         8
Hold cells in the final top                        3,791         2,235
Sign-off setup, func SS, 64 index ends (ps)        +37.4         +83.5
Sign-off hold, func FF, 64 index ends (ps)         +30.8         +23.0
Sign-off setup, func SS, top (ps)                  +37.4         +53.2
Sign-off hold, func FF, top (ps)                   +7.98         +6.49
=================================================  ============  ====================

The top's worst hold then fell by 1.5 ps, which still passes, so a relayout
that lowers the margin must check the ECO's own hold margin too. This comes
from one run.

Release 2.1's trim
------------------

``flow/r21/hold.tcl`` reads the flow's extraction and takes the worst
sequencer end under 50 ps of setup first. For each hold cell above it, it
tries every smaller hold cell that fits the cell's place, and the removal,
and times each trial. A change is kept only if every end of that pin keeps
15 ps of hold at FF, and of the changes that bring the end to 50 ps the one
nearest the end wins, a smaller cell before a removal. The aim and the floor
stand clear of 45 ps and 8 ps by the flow's error on these paths. It made
five changes (build/r21/iqe_top/eco/hold_trim.rpt):

===========  ======  ========  =====================================
Cell         Before  After     Ends below it
===========  ======  ========  =====================================
hold18994    HB1     removed   u_load_pipe_5.stage1_index[1]
hold17703    HB4     HB3       u_load_pipe_3 and 4, stage1_index[5]
hold19173    HB1     removed   u_load_pipe_5.stage1_index[7]
hold18725    HB2     HB1       stage1_index[2], all eight pipes
hold17685    HB3     HB2       stage1_index[1], all eight pipes
===========  ======  ========  =====================================

The trim stops at its aim, so most of the padding that sign-off does not
need stays in (``u_load_pipe_3`` index[5] still holds by about 84 ps). A
higher aim would take out more, for more changed cells and nets.

Results
-------

From the whole sign-off of ``signoff/iqe_top_r21.toml`` (recorded rows in
runs/signoff.csv, commit 4c39e50) and flat timing on its parasitics with
release 2.1's partition (``make checks-2.1``, with the 64 ends reported
apart by ``--endpoints``):

===============================================  ==============  ===========
Figure (ps)                                      Release 2.0     Release 2.1
===============================================  ==============  ===========
Sign-off setup, func SS, top                     +37.4           +52.6
Sign-off setup, func SS, 64 index ends           +37.4           +55.0
Sign-off hold, FF, 64 index ends, func / shift   +30.8 / +30.8   +30.6 / +30.6
Sign-off hold, FF, top, func / shift             +8.0 / +8.0     +8.0 / +8.0
Flat setup, func SS, overall                     +36.4           +49.0
Flat setup, func SS, 64 index ends               +36.4           +51.1
Flat hold, FF, 64 index ends, func / shift       +32.2 / +32.2   +32.3 / +32.3
Flat hold, FF, overall                           +8.0            +8.0
===============================================  ==============  ===========

Revision A now reaches the +45 ps that release 2.1 asks for, in its own
sign-off and flat, and the trimmed ends hold by more than 30 ps in both.
The top's worst setup path is now the generator's accumulator
(``u_pn_gen.y[32]`` to ``y[31]``, +52.6 ps), and its worst hold, at
``u_ring_master.freq2``'s scan input, is release 2.0's. The [frozen] check
reports the two removed cells under placement, which the configuration
lists, and the three smaller cells as sizes (cells_removed 2, cells_resized
3). The router rerouted the eight nets of the edit and the two that went
with the removed cells; the clock nets that it moved are counted with the
spares' in r24.

Not checked: per-end figures in flat timing other than the worst of the 64
ends; the relayout with a margin below zero beyond the one run above.
