# Clock trees of both clocks, the memories hung on the register tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)

load_stage place
read_corner_views
read_tree_constraints
set_layout_dont_use
set_dont_use [slvt_cells]
set_routing_layers -signal $signal_layers

# Memory clock pins leave the net before the tree is built, since the builder would put them on a
# tree of their own, well ahead of the registers they talk to. After it, each memory gets a buffer
# of its own beside the leaf buffer of the nearest register that shared its clock: hung on a leaf
# net directly, its 25 fF pins took that leaf past the slew limit.
set block [ord::get_db_block]
set detached {}
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set key [list [$inst getName] [$net getName]]
    if {![dict exists $detached $key]} {
      set sinks {}
      foreach other [$net getITerms] {
        if {[string match SDFH* [[[$other getInst] getMaster] getName]]} { lappend sinks $other }
      }
      if {![llength $sinks]} { fail "no register shares the clock of [$inst getName]/[[$iterm getMTerm] getName]" }
      dict set detached $key $sinks
    }
    dict lappend memory_pins $key $iterm
    $iterm disconnect
  }
}
puts "clock tree: [dict size $detached] memory clocks detached"

# trees of both clocks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tree_limits $clock_max_skew $clock_max_slew]

proc distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found ox oy
  expr {abs($x - $ox) + abs($y - $oy)}
}

# memories back on the tree
set index 0
dict for {key sinks} $detached {
  set pins [dict get $memory_pins $key]
  set anchor [lindex $pins 0]
  set nearest [lindex $sinks 0]
  foreach sink $sinks {
    if {[distance $anchor $sink] < [distance $anchor $nearest]} { set nearest $sink }
  }
  set leaf [$nearest getNet]
  set driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq ""} { fail "leaf net [$leaf getName] has no driver" }
  set input [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  lassign [$anchor getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: [llength $pins] pins of [lindex $key 0] on [$buffer getName], beside [$driver getName] on [$input getName]"
  incr index
}
connect_supplies
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_tree_constraints
report_clock_skew -digits 1 > [file join $stage_dir skew_tree.rpt]

# repair at both corners, setup first
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [slvt_cells]
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
  set_dont_use [slvt_cells]
}
repair_hold $hold_margin
connect_supplies
detailed_placement
check_placement -verbose -report_file_name [file join $stage_dir placement.rpt]

estimate_parasitics -placement
read_tree_constraints
check_supplies
set share [report_corners]
if {$share > $slvt_share_max} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

save_stage
