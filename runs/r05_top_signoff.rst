r05: top to GDS and its sign-off
================================

The top went through the same stages with the routed partition as a macro
(LEF, a Liberty view for each corner written in a session of its own, and
its GDS). Two whole sign-off runs; the second, on the flow of commit
48ee2ee, ended in ``SIGNOFF PASS iqe_top: 29 passed``.

The first detailed route left 983 violations. 784 were DAC pins that
touched the notch, which the router takes for an obstruction; the pins now
stand 0.1 um inside the die. 199 were M6 shorts and end-of-line errors at
partition pins: pins 0.096 um apart and off the top's M5 tracks, which the
router reached from M6. The partition's pins are now at least four tracks
apart, and the partitions are placed so that their pins land on the top's
tracks. In the same runs the generator's placement region ran out of room
for hold buffers, so the regions were made larger. The next route had no
violation.

The first sign-off failed on the static drop and on the missing record row:

    drop/VDD  4.0583 % (at most 1.25), 28.4 mV at u_channel_2 (232.944, 170.91)
    drop/VSS  4.0386 % (at most 1.25), 28.3 mV at u_channel_2 (232.752, 170.908)

The partitions' current enters through the vias where the top's M6 straps
cross their M5 straps, and M6 straps of 0.288 um every 10.8 um were too
sparse. The strap sizes were tried at placement with only the drop check:

=============================  =========  =========
M6 straps                      VDD        VSS
=============================  =========  =========
0.288 um every 10.8 um         4.06%      4.04%
0.288 um every 5.4 um          1.44%      1.65%
0.544 um every 5.4 um          pass       1.56%
0.544 um every 2.7 um          0.98%      1.16%
=============================  =========  =========

The last setting was kept, with M7 at 0.544 um every 5.4 um, and routing
stayed clean. The drop of 1.16% leaves little margin below the top's 1.25%
share.

=====================================  ============  ============
Figure                                 First run     Last run
=====================================  ============  ============
IR drop, VDD                           4.06%         0.98%
IR drop, VSS                           4.04%         1.16%
=====================================  ============  ============

Timing passed in both runs; the first run's slacks were not kept. Figures
of the last run: setup +49.8 ps at SS and hold +7.2 ps at FF in func,
setup +713 ps and hold +7.2 ps in shift, 23,910 placed cells in the top and 139,393
over all levels, 0% SLVT, utilization 63.5%, router violations 0, clock
skew 37 ps, port skew 19 ps, clock latency 439 ps at SS, power 207.6 mW.
Global routing had no real overflow (531 gcell edges over the adjusted
capacity, all with free tracks). DRC ran on 217 of the die's 1,081 windows
as the command draws them; the others were not checked.

The flow's SDC gives ``scan_en`` a whole clk_dsp cycle from the top's pin
to the partitions' flops, which the two levels together barely meet (the
first clock-tree run missed it by 83 ps at the partitions' ``scan_en``
pins). The final layout meets it, and sign-off times ``scan_en`` only in
shift mode, but the flow's check before detailed routing leaves those pins
out. That budget should be split between the levels.
