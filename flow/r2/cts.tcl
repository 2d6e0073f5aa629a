# Clock trees of release 2.0: the shared stage, then, at a level with hardened blocks, the blocks'
# clock pins balanced on placement estimates, a little early. The ECO balances them again on
# extracted wires, where it can add buffers more finely than it can take the clock earlier.

# The tree stage is release 1.x's. In release 2.0 the tree of each clock in clock_buffer_clocks is
# built again on its own, with a cell at least every clock_buffer_distance um, so that a partition
# far out on the spine is reached through cells, whose delay scales between the corners as that
# of the top's own branches does, and not through a long wire, which scales less (r17).
rename clock_tree_synthesis build_clock_trees
proc clock_tree_synthesis {args} {
  build_clock_trees {*}$args
  if {[info exists ::clock_buffer_distance]} {
    foreach clock $::clock_buffer_clocks {
      build_clock_trees {*}$args -clk_nets $clock -distance_between_buffers $::clock_buffer_distance
    }
  }
}
source [file join [file dirname [info script]] tree.tcl]

if {[info exists blocks]} {
  source [file join [file dirname [info script]] balance.tcl]
  if {[balance_blocks 1 $balance_tree_aims]} {
    detailed_placement
    connect_supplies
    read_tree_constraints
    repair_hold $hold_margin
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
    read_tree_constraints
    report_corners
    save_stage
  }
}
