# Finish: filler cells in every gap of the rows, taps kept, supplies joined, final views written

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)

load_stage $finish_from
read_corner_views
set ::clock_tree_built 1
read_tree_constraints

filler_placement $filler_cells
connect_supplies
check_placement -verbose -report_file_name [file join $stage_dir placement.rpt]
check_supplies

set faults [wiring_faults]
if {$faults} { fail "$faults wiring faults in the routed design" }
detailed_route -check_only -output_drc [file join $stage_dir drc.rpt] -verbose 1

# The router takes the notch for an obstruction, so pins on the notch's edges were placed and
# routed just inside it. After its last check, each such pin shape is drawn out to the edge on its
# own layer, so that the chip reaches these pins from the notch as it reaches the outer ones.
proc extend_pins_to_outline {reach} {
  set block [ord::get_db_block]
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] { lappend points $point }
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $y0 != $y1} { lappend edges [list x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
    if {$y0 == $y1 && $x0 != $x1} { lappend edges [list y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] }
  }
  set extended 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        foreach edge $edges {
          lassign $edge axis at low high
          set shape {}
          if {$axis eq "x" && $bottom >= $low && $top <= $high} {
            if {$at > $right && $at - $right <= $reach} { set shape [list $right $bottom $at $top] }
            if {$at < $left && $left - $at <= $reach} { set shape [list $at $bottom $left $top] }
          } elseif {$axis eq "y" && $left >= $low && $right <= $high} {
            if {$at > $top && $at - $top <= $reach} { set shape [list $left $top $right $at] }
            if {$at < $bottom && $bottom - $at <= $reach} { set shape [list $left $at $right $bottom] }
          }
          if {[llength $shape]} {
            odb::dbBox_create $bpin $layer {*}$shape
            incr extended
          }
        }
      }
    }
  }
  puts "finish: $extended pin shapes drawn out to the die's edge"
}
if {[info exists notch_pin_inset]} {
  extend_pins_to_outline [dbu $notch_pin_inset]
}

save_stage
write_sdc [file join $stage_dir $design.sdc]

read_extracted
report_corners
