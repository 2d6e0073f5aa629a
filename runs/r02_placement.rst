r02: first placement of both levels
===================================

From commit fc71a2f, ``make channel-place top-place`` in a clean clone
(36 s on four threads). Each level was floorplanned from its synthesized
area, its flops swapped for scan flops, chains stitched by location after a
first global placement, and placed with design and timing repair on LVT.
SLVT was allowed only if LVT repair left a negative slack, which did not
happen.

=============  ===========  ========  ============  ==========  ==========
Level          WNS (ps)     TNS       Cells         SLVT        Core (um)
=============  ===========  ========  ============  ==========  ==========
iqe_channel    +56.4        0         16,549        0%          80.1 x 91.8
iqe_top        +89.1        0         18,656        0%          L, 466.5 x 223.8 box
=============  ===========  ========  ============  ==========  ==========

Timing is with ideal clocks and placement parasitics. The partition's
worst paths are the filter's high partial-product group sums and the
rotator's partial products, all between +56 and +64 ps, so the filter and
the rotator are balanced. An earlier run of the same flow on the RTL before
the output reset fix read +49.9 ps at the rotator's rounding sum; that
path now has +58 ps.

The top's worst functional path was the generator's ``YA`` add (+44 ps in
an earlier run). The worst path overall there is ``scan_en`` into the
partitions, which the flow's SDC times with no budget inside the 1 ns
cycle so that shift paths get hold repair; it is not a functional path.

Floorplan figures: partition utilization 53.8% at the floorplan (2,277 um2
of cells and 1,685 um2 of memories over 7,366 um2); four chains of 751, 751,
755 (clk_dsp) and 181 (clk_ring) flops. Top: ratio 2.08, notch 166.1 x
115.8 um (18.4% of the box), channels 9.9 to 10.0 um, spine 24.0 um and 8.1
um over the notch, three clk_dsp chains of 1,322 flops and one clk_ring
chain of 119. scripts/check_floorplan.py passes on both, and the
equivalence check proves the placed partition equal to its RTL.
