r07: revision B of the top
==========================

Revision B widens the notch by 20 um along its west edge. The top's
floorplan script takes a revision setting (flow/iqe_top_revb.tcl), which
moves the notch's west edge over the strip that revision A keeps free and
lets the DAC pins of channels 5 to 7 move with it. The RTL, the synthesized
netlist and the partition's files are revision A's; only the top was
floorplanned, placed and routed again. Rerunning revision A's floorplan
stage with the changed script gave a byte-identical DEF, so revision A's
results stand.

The first run stopped at global routing with a hold slack of -36 ps and
"No room was found in the rows for more hold cells" near the input ports.
With the clock clusters of 20 um that revision A uses, revision B's tree
came out about 50 ps longer at the fast corner (a mean arrival of 331 ps
against 280 ps), so every input port needed more hold delay than the rows
by the ports could hold. A cluster diameter of 16 um, for revision B only,
brought the latency back to revision A's (272 ps after the tree, 253 ps at
finish). The value was found by trial: 12, 15 and 18 um, buffer-only trees
and larger regions all failed at the tree, at routing or at the ECO, so a
later change to the top may need another pick.

The whole sign-off of ``signoff/iqe_top_revb.toml``, on commit e3fe6ca,
ended in ``SIGNOFF PASS iqe_top_revb: 29 passed``.

=====================================  ============  ============
Figure                                 Revision A    Revision B
=====================================  ============  ============
Notch                                  166.3 um      186.3 um
Notch, share of the box                18.4%         20.6%
Setup slack, func SS (ps)              +49.8         +45.0
Hold slack, func FF (ps)               +7.2          +7.6
IR drop, worst rail                    1.16%         1.16%
Placed cells                           23,910        22,954
Port skew (ps)                         19.1          27.5
Clock skew (ps)                        37            52
=====================================  ============  ============

DRC and router violations are 0 (217 of 1,081 windows checked, as the
command draws them). The port skew of 27.5 ps passes the limit of 30 ps
with little margin.

The pin diff of the two finished DEFs (``make pin-diff``):

    north        kept    113 pins compared, 0 differ
    west         kept    392 pins compared, 0 differ
    south        kept      0 pins compared, 0 differ
    east         kept      0 pins compared, 0 differ
    notch_north  inner   245 pins compared, 243 moved with the notch
    notch_west   inner   147 pins compared, 147 moved with the notch
    pin_diff: PASS: 505 pins on kept edges have the same layer, place and shape

On a copy of revision B's DEF with ``clk_dsp`` moved by 48 nm it failed as
it should: ``DIFF clk_dsp: north M5 (290.592 223.746 290.616 223.830) ->
north M5 (290.640 223.746 290.664 223.830)``. The same target shows that
the partition's LEF, Liberty views, GDS, DEF and netlist have the same
hashes in the partition's and both tops' sign-off reports and on disk.

The project's own checks on revision B (``make check-revb``): scan shift
through all 36 chains, the four-state reset check, and flat timing with
every partition copy's parasitics (setup +24.0 ps at SS and hold +6.8 ps at
FF in func; +720.9 ps and +6.8 ps in shift). Flat timing finds a path 21 ps
tighter than the top's own sign-off reads, which counts the partition only
by its Liberty view; it is still positive.
