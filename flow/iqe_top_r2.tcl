# Layout settings of the top in release 2.0: release 1.x's, over release 2.0's smaller partition

source [file join [file dirname [info script]] iqe_top.tcl]

# The stages name the design after this file. The netlist, its parasitics and its SDC keep the top's name.
set design iqe_top

# The north row's DAC lanes run in the spine over the notch, whose north edge is 18 um shorter than
# in release 1.x for the same 245 pins. With 8 um there, revision B's ECO left 2,645 routing
# violations at the notch's inner corner (r18), so release 2.0 gives that spine 10 um.
set spine_over_notch 10.0

# The static drop check feeds each partition's current into the middle of each of its M5 supply
# pins, and from there it runs along the 0.12 um strap to the nearest M6 crossing. With release
# 1.x's M6 pairs (0.544 um every 2.7 um) that stretch gave about 7 of the 9.5 mV at u_channel_3,
# 1.36% against 1.25% (r18). Narrower pairs at a finer pitch shorten it: every 1.35 um the drop
# fell to 0.96%, but those took half of M6, and revision B's ECO left 156 routing violations at
# the notch's inner corner (r19). Every 1.8 um they take 37% of M6, less than release 1.x's 44%.
set grid_straps [list \
  [list M5 $strap_width $strap_spacing $strap_pitch $strap_offset] \
  [list M6 0.288 0.096 1.8 0.7] \
  [list M7 0.544 0.096 5.4 2.0]]

# Longest wire between two cells of the clk_ring tree, in um. The spine carried it up to 95 um
# between cells, and the partitions at its far ends came 10 to 15 ps late at FF (r17, r19).
# clk_dsp's tree keeps release 1.x's settings.
set clock_buffer_clocks {clk_ring}
set clock_buffer_distance 60

# Clock balance across the levels: buffers at the partitions' clock pins, chosen one at a time from
# these cells, while they bring the partitions' registers nearer the top's own in mean arrival at
# SS and FF. BUFx2 is left out: it brought 25 to 32 ps of slew to a pin, where the partition's
# insertion figures hold for about 12.
set balance_buffers {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_max_buffers 4
# A partition's pin can also give the tree buffer above it another size: on any clock where that
# buffer clocks only partitions, and on clk_ring also where it clocks the top's own registers,
# which are few enough there to read their mean again for each try. In revision B several
# partitions hang below one such buffer, and their long wires left them 10 to 15 ps late at FF,
# which the buffer steps at the pins could not take back (r17, r19).
set balance_feeder_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_feeder_clocks {clk_ring}
# Only the buffer next above the pin. Buffers further up also clock the top's own clk_ring
# registers; with two of them resized, revision B's global route read -65.4 ps of setup before
# repair, worst at a reset crossing into clk_dsp, and -20.6 ps after it, below the floor (r19).
set balance_feeder_levels 1
# After the partitions, the ECO may move the top's own clk_ring registers: their leaf buffers take
# other cells, a few ps apart, while that brings the worst partition nearer. A partition whose pin
# hangs on a long spine wire can be late by more than the pin's own changes can take back (r19).
set balance_own_clocks {clk_ring}
set balance_own_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_own_rounds 8
# A change is made only if it brings the worse corner this much nearer its aim, in ps. A late
# partition's best move is often to lose its buffer for a smaller one, which can gain less than 1 ps
# on the worse corner while it gains several on the other.
set balance_gain 0.2
# The tree's estimates put the partitions 3 to 20 ps earlier than the extracted wires of the routed
# top do, at both corners (r17). The tree's balance aims this much early, so that the ECO mostly
# adds delay, which it can do in steps of about 15 ps, where it can only take out its own buffers.
set balance_tree_aims {-9.0 -9.0}
