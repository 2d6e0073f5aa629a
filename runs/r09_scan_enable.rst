r09: scan_en timed at sign-off
==============================

Both sign-off modes held ``scan_en`` by case analysis, 0 in ``func`` and 1
in ``shift``, so its way from the north-edge pin to about 24,000 scan muxes
and clock-gate test enables in nine hardened blocks was timed by nothing
that signs off. Only the flow timed it, within one 1 ns clk_dsp cycle at
each level, which the two levels together could not meet, and the route
stage's gate skipped the partitions' test pins for that reason.

Mode ``shift`` now holds only ``test_mode`` and leaves ``scan_en`` free,
with the specification's 4 ns at the top's pin. The rest of the 10 ns
shift cycle is split in doc/specification.rst: 2.5 ns for the top from its
pin to the partitions' ports, and 3.5 ns for each partition, whose input
delay on ``scan_en`` in shift is 6.5 ns, also as a port budget in its own
sign-off configuration. The flow's constraints give both test controls the
same input delays, with ``set_max_delay 10000`` from them in place of the
1 ns clock, and the gate's skip list is gone. With ``scan_en`` free, mode
``shift`` also times every capture path at 10 ns, so the crossings are
listed for that mode too, and the sign-off's record gained the endpoints
(timed endpoints 19,110 to 23,203 at the top; one exception, the case
analysis on ``scan_en``, fewer).

A first try gave the test controls an input delay on both clocks. In the
flow, where clk_dsp runs at 1 ns, the clk_ring reference reached the
clk_dsp flops with a 1 ns requirement (``slack -5776.069`` from
``scan_en`` to ``u_rotator.high_pp[0][0][1][15]/SE``), and the placer spent
34% SLVT on it. clk_dsp alone is the reference now, which serves the
clk_ring chain's muxes as well since both clocks run at 10 ns in shift. A
second try took the nine extra nanoseconds off the flow's maximum delay,
which left its minimum above its maximum; the timer then used -2,500 ps for
hold too (``-2545.4 slack (VIOLATED)`` at the delay-line memory's
``wen_in``), so the bound became a ``set_max_delay``.

Worst ``scan_en`` endpoints
---------------------------

Before: the layouts of 9c8f871 with their own flow constraints (one 1 ns
cycle at each level, input delay 0). After: the released layouts (r13),
in the sign-off's shift sessions and in flat timing.

Before, in the flow at one 1 ns cycle for each level:

===========  ===========  ============  ==========================================
Level        Check        Slack (ps)    Worst endpoint
===========  ===========  ============  ==========================================
iqe_channel  setup, SS    +358.4        ``u_filter.low_pp[1][1][1][17]/SE``
iqe_channel  hold, FF     +44.5         ``u_profile_store.active1[82]/SE``
iqe_top      setup, SS    +108.6        ``u_channel_0/scan_en``
iqe_top      hold, FF     +38.3         ``u_reset.channel_cross_dsp_n[2]/SE``
flat         not timed
===========  ===========  ============  ==========================================

After, in mode ``shift`` at 10 ns:

===========  ===========  ============  ==========================================
Level        Check        Slack (ps)    Worst endpoint
===========  ===========  ============  ==========================================
iqe_channel  setup, SS    +2,793.3      ``u_filter.high_pp[1][1][0][7]/SE``
iqe_channel  hold, FF     +30.4         ``u_rotator.low_pp[1][1][0][12]/SE``
iqe_top      setup, SS    +4,082.5      ``u_channel_6/scan_en``
iqe_top      hold, FF     +60.0         ``u_pn_gen.u_lfsr_6.state[19]/SE``
flat         setup, SS    +4,108.8      ``u_channel_6/u_filter.high_pp[1][1][0][7]/SE``
flat         hold, FF     +49.0         ``u_pn_gen.u_lfsr_6.state[19]/SE``
revision B   setup, SS    +4,577.5      ``u_channel_1/scan_en``
revision B   hold, FF     +64.8         ``u_out_pipe_3.stage1_data[23]/SE``
B, flat      setup, SS    +4,605.5      ``u_channel_1/u_filter.high_pp[1][1][0][7]/SE``
B, flat      hold, FF     +52.1         ``u_out_pipe_3.stage1_data[23]/SE``
===========  ===========  ============  ==========================================

The rows iqe_top and flat are revision A's. The partition's figures count
from its 6.5 ns input delay, the tops' and flat ones from the 4 ns at the
top's pin. The partition's share of 3.5 ns is used to about 0.7 ns, so both shares
keep several nanoseconds in hand. Flat timing now writes the worst
``scan_en`` endpoints of each corner into ``shift_CORNER_scan_en.rpt``.
