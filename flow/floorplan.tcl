# Floorplan: die, rows, tracks, macros, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views SS
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_layout_dont_use

set block [ord::get_db_block]
set site_width [microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]]
set row_height [microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getHeight]]

# area of the synthesized netlist, standard cells and macros apart
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

# ports of pin groups, a group being a port or a bus without its index, bits in ascending order
proc ports_of_groups {groups} {
  global placed_ports
  set by_group {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^(.*?)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
    if {$bit eq ""} { set bit 0 }
    dict lappend by_group $base [list $bit [$bterm getName]]
    if {$base ne [$bterm getName]} { dict lappend by_group [$bterm getName] [list 0 [$bterm getName]] }
  }
  set ports {}
  foreach group $groups {
    if {![dict exists $by_group $group]} { fail "pin group $group matches no port" }
    foreach entry [lsort -integer -index 0 [dict get $by_group $group]] {
      set port [lindex $entry 1]
      if {[dict exists $placed_ports $port]} { fail "port $port is in two pin groups" }
      dict set placed_ports $port 1
      lappend ports $port
    }
  }
  return $ports
}

proc check_all_ports_placed {} {
  global placed_ports
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![dict exists $placed_ports [$bterm getName]]} { fail "port [$bterm getName] is in no pin group" }
  }
}

# whether a position along an edge lies under a strap pair of the pins' layer, which crosses the edge
proc under_strap {layer position} {
  global grid_straps core_margin
  foreach strap $grid_straps {
    lassign $strap strap_layer width spacing pitch offset
    if {$strap_layer ne $layer} continue
    set span [expr {2 * $width + $spacing}]
    set phase [expr {fmod($position - $core_margin - $offset, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    if {$phase > $pitch - 0.2 || $phase < $span + 0.2} { return 1 }
  }
  return 0
}

# Ports spread evenly over a stretch of one edge, each on a free track of its layer at least
# pin_min_tracks tracks from the last. The edge is {x y} with "-" for the coordinate that runs
# from start to finish, and inward points into the die, which also serves the notch's inner edges.
proc place_pin_row {ports layer edge inward start finish} {
  set track_offset 0.012
  set track_pitch 0.048
  set depth 0.084
  set count [llength $ports]
  if {!$count} return
  set step [expr {$count > 1 ? ($finish - $start) / ($count - 1) : 0}]
  set direction [expr {$finish >= $start ? 1 : -1}]
  lassign $edge edge_x edge_y
  lassign $inward inward_x inward_y
  set size [expr {$edge_x eq "-" ? [list 0.024 $depth] : [list $depth 0.024]}]
  set taken ""
  set index 0
  foreach port $ports {
    set position [expr {$start + $index * $step}]
    set track [expr {round(($position - $track_offset) / $track_pitch)}]
    if {$taken ne "" && ($track - $taken) * $direction < $::pin_min_tracks} {
      set track [expr {$taken + $::pin_min_tracks * $direction}]
    }
    while {[under_strap $layer [expr {$track_offset + $track * $track_pitch}]]} { incr track $direction }
    set taken $track
    set along [expr {$track_offset + $track * $track_pitch}]
    if {$edge_x eq "-"} {
      set location [list $along [expr {$edge_y + $inward_y * $depth / 2}]]
    } else {
      set location [list [expr {$edge_x + $inward_x * $depth / 2}] $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "placed $count pins on $layer from $start to $finish along $edge"
}

set placed_ports {}

proc place_fixed {inst x y orient} {
  global macro_halo
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc instance_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "expected one instance of $master, found [llength $found]" }
  return [lindex $found 0]
}


# rows leave out a box, which then holds no cell and no tap
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set left [dbu $x1]
  set right [dbu $x2]
  set bottom [dbu $y1]
  set top [dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    set keep_west [expr {max(0, ($left - $x) / $spacing)}]
    set east_start [expr {min($count, ($right - $x + $spacing - 1) / $spacing)}]
    set arguments [list [$row getSite] [$row getOrient] [$row getDirection]]
    set name [$row getName]
    odb::dbRow_destroy $row
    lassign $arguments site orient direction
    if {$keep_west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $keep_west $spacing
    }
    if {$east_start < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $spacing}] $y $orient $direction \
        [expr {$count - $east_start}] $spacing
    }
  }
}

proc make_outline {args} {
  initialize_floorplan -site asap7sc7p5t {*}$args
  source [file join $::platform openRoad make_tracks.tcl]
}

# the level's own outline, macros and pins
source [file join $flow_dir floorplan_$design.tcl]

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

connect_supplies
check_macros

# utilization as the plan counts it: cells and macros of the netlist over the core
set measured [expr {($cell_area + $macro_area) / $core_area}]
set free_share [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "floorplan: core %.1f um2, utilization %.1f%%, cells over the core outside macros %.1f%%" \
  $core_area [expr {100 * $measured}] [expr {100 * $free_share}]]
set target [expr {[info exists utilization] ? $utilization : "null"}]

set file [open [file join $stage_dir floorplan.json] w]
puts $file [format {{"design": "%s", "cell_area_um2": %.2f, "macro_area_um2": %.2f, "core_area_um2": %.2f, "utilization": %.4f, "cell_utilization": %.4f, "target_utilization": %s, "macro_halo_um": %.2f, "top_layer": "%s"}} \
  $design $cell_area $macro_area $core_area $measured $free_share $target $macro_halo $top_layer]
close $file

save_stage
