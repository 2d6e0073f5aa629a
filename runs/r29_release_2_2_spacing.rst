r29: release 2.2 drawn again with spaced wires; no path off the change moves by more than 2 ps
==============================================================================================

Release 2.2's first layouts (r26, r27) missed one target of its own: setup
at SS within 2 ps of release 2.1 on every path that the change does not
touch. 75 endpoints off the change moved by 2.1 to 7.9 ps, because the
change's new wires lay at minimum spacing beside other nets and added
coupling capacitance to them. The third trial of r27 (every edited net but
the clock and tie nets drawn anew with twice the spacing) cured revision A
in the router's timer but changed M7 at revision B. This record takes that
fix into the release stage, follows it through the sign-off's timing, and
closes the target. Commits: e972e15 (the spacing rule, revision B's M7
blockage), e0e56f5 (M6 at four times the spacing, ``net199`` kept); the
layouts here are those of e0e56f5, built in the working build.

The stage
---------

``flow/r22/eco.tcl`` now does, after the edit and before the detailed
route:

- Edited nets whose wire reaches a layer outside the plan's keep their wire
  (revision B's ``_08200_``, with two M7 jogs), as do the nets that the plan
  names in ``eco_kept_nets`` (the partition's ``net199``). Their shapes on
  the kept layers are read before the incremental global route, which takes
  parts of an edited net's wire off.
- Every other edited net but the joined clock nets and the tie nets loses
  its wire and takes a non-default rule ``r22_apart``: twice the minimum
  spacing on M2 to M5 (one free track), four times on the tops' M6 (two
  free tracks).
- Revision A's router stops at M6. Revision B's reaches M7, which is
  blocked over the whole die (24 blockages in bands) but for windows 0.2 um
  round ``_08200_``'s M7 and V6 shapes; the blockages go once the route is
  done.

Everything else is as in r26: every net outside the edit is held as special
wire while the router runs, the cells are checked unmoved, the routing
markers are compared with the start's, and the layers with the plan's.

==========================================  ================  ================  ================
Figure                                      Partition         Top, revision A   Top, revision B
==========================================  ================  ================  ================
Spares used, plan / layout                  16 / 16           11 / 11           11 / 11
Nets of the edit                            38                28                28
Drawn anew with the spacing rule            26                21                20
Kept with their wire                        ``net199``        none              ``_08200_``
Other nets rerouted                         0                 0                 0
Clock nets rerouted outside the edit        0 of 220          0 of 456          0 of 456
Layers changed, plan / layout               M1-M5, V1-V4      M1-M6, V1-V5      M1-M6, V1-V5
Cells added, removed, resized or moved      0                 0                 0
Routing markers, start / after              0 / 0             784 / 784         784 / 784
Worst setup at SS, before / after (flow)    +44.12 / +44.12   +42.16 / +42.14   +37.12 / +37.12
Worst hold at FF, before / after (flow)     +10.91 / +10.91   +8.38 / +8.38     +8.94 / +8.94
==========================================  ================  ================  ================

The counts of nets drawn anew are the nets of the edit less the tie nets
(9, 6, 6), the joined clock nets (2, 1, 1) and the kept ones. The stage
takes 13 s at the partition and 30 to 45 s at a top on four threads. The
new paths' figures in the specification's table were taken again from this
stage's ``new_paths.rpt``, which the stage now writes anew at each run
(before, a rerun appended to it). The pictures (``make r22-pictures``)
mark the used spares and the edited nets:

.. image:: r29_eco_iqe_top.png
   :width: 600
   :alt: revision A's spine around the ring master, with the new wires of the REVISION read flag running west to clusters c17 and c16

``r29_eco_iqe_channel.png`` and ``r29_eco_iqe_top_revb.png`` show the
partition and revision B.

How the rule was set
--------------------

The first form of the stage (commit e972e15: twice the spacing on every
layer, ``net199`` drawn anew) was run through the partition's whole
sign-off (run with ``--record``; its rows were discarded) and through revision
A's whole sign-off as far as its timing, which was stopped once its timing
tables were written. Off the change, against release 2.1:

- Partition: one endpoint, ``u_delay_line.out_pair[28]``, gained 3.5 ps.
  The net on its path driven by ``_31449_`` fell from 7.98 to 7.47 fF:
  ``net199``, a clk_dsp reset net that only gains the input of FMTD's gate,
  had run beside it on M4 for about 8 um at one pitch in release 2.1, and
  drawn anew it ran elsewhere.
- Revision A: eleven endpoints, ``u_reset.channel_dsp_n[0,1,7]`` and
  ``channel_cross_dsp_n[0..7]``, slowed by 2.3 to 2.5 ps. The buffer
  ``max_length9629`` drives a reset net (``net9625``) whose M6 wire runs
  beside the REVISION read flag's M6 wire for about 30 um at two pitches
  (one free track); its load rose from 10.24 to 11.08 fF.

A rule of three times the spacing on M6 gave the same wires (a spacing of
0.096 um still fits on two 0.064 um pitches), so the tops' M6 takes four
times (0.128 um, three pitches), and ``net199`` keeps its wire. Each
change was judged before the release runs by ``signoff run --only timing``
on copies of the three configurations whose ``def`` pointed at a scratch
build of the stage (kept outside the repository, and identical in DEF to
the release build that followed): no endpoint off the change moved by more
than 2 ps at any level.

Sign-offs
---------

Three whole runs with ``--record`` on the layouts of e0e56f5::

   SIGNOFF PASS iqe_channel_r22: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS iqe_top_r22: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS iqe_top_revb_r22: 30 passed; not applicable: antenna, rebuilt, faults, record

They took 488, 895 and 907 s.

=========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                     Partition 2.1    Partition 2.2    Top A 2.1        Top A 2.2        Top B 2.1        Top B 2.2
=========================  ===============  ===============  ===============  ===============  ===============  ===============
Setup, func SS (ps)        +49.0            +49.0            +52.6            +52.6            +49.3            +49.3
Hold, func FF (ps)         +10.7            +10.7            +8.0             +8.0             +8.8             +9.0
Setup, shift SS (ps)       +839.6           +839.2           +740.8           +740.9           +728.1           +728.1
Static IR drop             0.472%           0.472%           1.127%           1.128%           1.127%           1.128%
Port skew (ps)             7.3              7.3              21.2             21.2             21.7             21.7
Power (mW)                 23.73            23.73            206.10           206.12           206.02           206.04
Wire length (um)           92,881           93,086           345,757          346,038          340,303          340,530
Nets rerouted (sign-off)   81               38               162              28               127              28
cells_added (goal)         260 (260)        0 (0)            470 (470)        0 (0)            440 (440)        0 (0)
=========================  ===============  ===============  ===============  ===============  ===============  ===============

``frozen`` passes at every level with the same keep list and exceptions as
in r27 (V6 and M7 held at the tops), and the sign-off's own count of
rerouted nets is now the nets of the edit alone. The partition's LEF and
both tops' LEFs are byte-identical to release 2.1's (the stage rules compare
them), and the tops read release 2.2's partition files.

Setup of paths that the change does not touch
---------------------------------------------

As in r27: every endpoint's worst setup slack at func SS was compared
between the release 2.1 and 2.2 sign-offs (their ``sta.tsv`` tables), and
each endpoint that moved by more than 2 ps was traced in the flow's timer on
the 2.2 database. It counts as touched when its worst path passes through a
net of the edit, or when it is a partition pin whose worst path inside the
partition does (the partition's timing view takes that path as the pin's
arc).

==========================================  ===========  ===========  ===========
Setup endpoints, func SS                    Partition    Top A        Top B
==========================================  ===========  ===========  ===========
Timed                                       5,143        9,521        9,521
Moved by more than 2 ps                     211          49           48
Through a net of the edit                   211          17           16
Partition ring inputs                       \-           32           32
Neither                                     0            0            0
==========================================  ===========  ===========  ===========

All of them moved the slow way. In the partition, 182 of the 211 pass
through ``net199`` (whose new branch to FMTD's gate adds load to it), and
the largest moves are on the read-back and ENABLE's register (-40.8 and
-16.9 ps). At the tops the 17 and 16 are the ring master's registers behind
the REVISION taps (-63.6 ps at most) and the 32 are each copy's
``ring_in_data[0]``, ``[1]``, ``[4]`` and ``ring_in_valid`` (-3.8 to
-43.3 ps). In the partition's flow timer, the worst max path from each of
these four inputs passes through a net of the edit (``_03127_`` and the
read-back nets for three, ``net681``, FMT's scan input, for
``ring_in_data[1]``). The worst setup at each level is unchanged from
release 2.1 to 0.1 ps.

Not compared here: the shift mode's endpoints one by one (their counts of
moved endpoints equal func's), hold endpoint by endpoint (the target asks
only that hold meets the specification, which it does), and flat timing
endpoint by endpoint (flat setup and hold are in the own checks below).

Own checks
----------

``make checks-2.2`` on these runs took 2 min 32 s and passed::

   scan: PASS, 4 chains of iqe_channel at full length (the longest 755 flops), 96 bits each
   reset: PASS, rtl
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each
   reset: PASS, layout_iqe_top
   flat: PASS, 4 sessions with no negative slack, every copy's clocks within 10 ps of the top's; 238 spare registers with a tied clock apart; 17 used spare registers timed
   check_floorplan: PASS: 34 checks
   spares: PASS
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each
   reset: PASS, layout_iqe_top_revb
   flat: PASS, 4 sessions with no negative slack, every copy's clocks within 10 ps of the top's; 235 spare registers with a tied clock apart; 17 used spare registers timed
   check_floorplan: PASS: 34 checks
   spares: PASS
   check_floorplan: PASS: 33 checks
   spares: PASS
   pin_diff: PASS: 505 pins on kept edges have the same layer, place and shape
   pin_diff: PASS: 6 files under build/r22/iqe_channel are byte-identical in every report and on disk
   checks-2.2: PASS

===================  ==========================  ==========================
Flat figure          Revision A (r27)            Revision B (r27)
===================  ==========================  ==========================
func SS setup        +48.9 ps (+49.0)            +48.9 ps (+49.0)
func FF hold         +8.0 ps (+8.0)              +9.0 ps (+9.0)
shift SS setup       +740.8 ps (+740.7)          +728.1 ps (+728.1)
shift FF hold        +8.0 ps (+8.0)              +9.0 ps (+9.0)
Clock balance        8.0 ps (8.0)                9.0 ps (8.4)
===================  ==========================  ==========================

Revision B's balance is set by ``u_channel_4``'s clk_ring at FF, +9.0 ps
against the top's registers (release 2.1: 8.9 ps), within the 10 ps limit;
why it moved by 0.6 ps from r27 was not looked into. The spare check's
per-kind figures are unchanged, since no cell moved.

Hand-off
--------

``make handoff-2.2`` on these runs took 11 min 24 s and wrote 34 files in
each of ``build/handoff/2.2/A`` and ``B``, every file matching its
manifest. The tops' abstracts were written again and their LEFs equal
release 2.1's of the same revision (the rule compares them); every signal
pin of the three LEFs reaches the outline; the resolved constraints of each
level match the signed-off slacks within 0.1 ps; the spare tables mark 16
used spares in the partition and 11 at each top.
