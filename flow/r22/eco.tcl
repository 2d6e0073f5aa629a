# A metal change on the previous release's finished database: spare cells joined, other cells kept

set eco_dir [file dirname [info script]]
source [file join $eco_dir .. r2 common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)
# ECO_PLAN names a later release's plan; release 2.2's is beside this script
source [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : [file join $eco_dir plan.tcl]}]
if {![info exists eco_prefix]} { set eco_prefix r22 }
source [file join $eco_dir wires.tcl]

read_db $::env(START_DB)
read_corner_views
set ::clock_tree_built 1
read_tree_constraints
set block [ord::get_db_block]

# timing before the change
read_extracted
report_corners
foreach name {timing.rpt metrics.json} {
  file rename -force [file join $stage_dir $name] [file join $stage_dir before_$name]
}

# The tops' notch pins are drawn out to the die's edge after the start's last route, so the router
# reads each against the notch's obstruction. Those markers are the start's, and the change may add none.
set drc_before [file join $stage_dir drc_before.rpt]
detailed_route -check_only -output_drc $drc_before -verbose 1
set markers_before [violation_markers $drc_before]
puts "eco: [llength $markers_before] routing markers in the start's layout"

# cells, places and wiring before the change
set start_def [file join $stage_dir start.def]
write_def $start_def
set wiring_before [net_wiring $start_def]
file delete $start_def
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set clock_names [lmap net [clock_nets] { $net getName }]

# pins of every net before the change
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}

# the plan's rows, with each @INSTANCE/PIN read before any pin moves
proc plan_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "plan: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "plan: $name has no pin $pin" }
  return $iterm
}
set rows {}
foreach {name pin target} $eco_joins {
  if {[string index $target 0] eq "@"} {
    regexp {^@(.*)/(\w+)$} $target match source_name source_pin
    set net [[plan_pin $source_name $source_pin] getNet]
    if {$net eq "NULL"} { fail "plan: $target is on no net" }
    set target [$net getName]
  }
  lappend rows [list $name $pin $target]
}

foreach layer $eco_closed_layers {
  set_global_routing_layer_adjustment $layer 1.0
}
global_route -start_incremental

set edited {}
foreach row $rows {
  lassign $row name pin target
  set iterm [plan_pin $name $pin]
  set old [$iterm getNet]
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    if {![string match ${eco_prefix}_* $target]} { fail "plan: no net $target" }
    set net [odb::dbNet_create $block $target]
  }
  if {$old ne "NULL"} {
    if {![dict exists $edited [$old getName]]} { dict set edited [$old getName] [net_pins $old] }
    $iterm disconnect
  }
  if {![dict exists $edited $target]} { dict set edited $target [net_pins $net] }
  $iterm connect $net
}

# A spare's tie net loses the pins that moved and is routed again with the rest of the edit. A tie
# net may be left with its tie cell alone.
set edited_nets [lsort [dict keys $edited]]
puts "eco: [llength $rows] pins moved, [llength $edited_nets] nets edited"
foreach name $edited_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && ![regexp {^spare_c\d+_(lo|hi)$} $name]} {
    fail "net $name is left with one pin"
  }
}

# Edited nets that the plan names, and those with wire on a layer outside the plan's, keep their
# wires. The shapes on those layers are taken here, since the incremental global route takes parts of
# an edited net's wire off.
set kept_nets {}
set kept_shapes {}
foreach name $eco_kept_nets {
  if {$name ni $edited_nets} { fail "plan: $name keeps its wire but is not edited" }
  puts "eco: $name keeps its wire, by the plan"
  lappend kept_nets $name
}
foreach name $edited_nets {
  if {$name in $clock_names || [regexp {^spare_c\d+_(lo|hi)$} $name]} continue
  set frozen [wire_boxes [$block findNet $name] $eco_mask_layers]
  if {[llength $frozen]} {
    puts "eco: $name keeps its wire, which has [llength $frozen] shapes on kept layers"
    lappend kept_nets $name
    lappend kept_shapes {*}$frozen
  }
}

global_route -end_incremental

# Every net outside the edit keeps its wires, held as special wires while the router runs. The new
# wiring keeps to the plan's layers.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $edited_nets} continue
  lappend held_nets $net
}
set held [hold_wires $held_nets]
puts "eco: [dict size $held] nets held"

# A tie net keeps only its tie cell and the spares still on it, so its old wire is redrawn whole.
foreach name $edited_nets {
  set net [$block findNet $name]
  if {[regexp {^spare_c\d+_(lo|hi)$} $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The change's wires keep the plan's spacing from other wires, so that the nets beside them take no
# more coupling capacitance than in the start's layout. Each edited net but the clock and tie nets is drawn
# anew with that rule, but for those that keep their wires.
lassign $eco_route_layers bottom top
create_ndr -name ${eco_prefix}_apart -spacing $eco_spacing_layers
foreach name $edited_nets {
  if {$name in $clock_names || $name in $kept_nets || [regexp {^spare_c\d+_(lo|hi)$} $name]} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  assign_ndr -ndr ${eco_prefix}_apart -net $name
}

# A kept layer within the router's reach is blocked while it runs, but for the kept wires on it.
set blocks [block_layers [lmap layer [route_layers $bottom $top] { expr {$layer in $eco_mask_layers ? [continue] : $layer} }] \
  $kept_shapes]
puts "eco: [llength $blocks] blockages on kept layers"

set drc [file join $stage_dir drc.rpt]
detailed_route -output_drc $drc -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top
foreach obstruction $blocks { odb::dbObstruction_destroy $obstruction }
release_wires $held [dict keys $held]
connect_supplies
check_supplies

detailed_route -check_only -output_drc $drc -verbose 1
set added [lmap marker [violation_markers $drc] { expr {$marker in $markers_before ? [continue] : $marker} }]
if {[llength $added]} { fail "[llength $added] routing violations added by the change, see $drc" }
set faults [wiring_faults]
if {$faults} { fail "$faults wiring faults after the change" }

# no cell added, removed, resized or moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} { fail "cell $name was added" }
  if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name changed master or place"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $places_before]} { fail "cells changed" }

save_stage
write_sdc [file join $stage_dir $design.sdc]

# wires changed: clock nets apart, every other net of the start outside the edit, and the layers
set wiring_after [net_wiring [file join $stage_dir $stage.def]]
set changed_clock {}
set changed_other {}
set layers {}
set vias {}
dict for {name wires} $wiring_after {
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : ""}]
  if {$before eq $wires} continue
  set old_segments [split $before |]
  set new_segments [split $wires |]
  set differing [concat [lmap segment $old_segments { expr {$segment in $new_segments ? [continue] : $segment} }] \
    [lmap segment $new_segments { expr {$segment in $old_segments ? [continue] : $segment} }]]
  foreach segment $differing {
    regexp {^(\S+)} $segment match layer
    dict set layers $layer 1
    foreach {match via} [regexp -all -inline {\) ([A-Za-z]\S*)} $segment] {
      if {$via ni {RECT MASK VIRTUAL}} { dict set vias $via 1 }
    }
  }
  if {$name in $edited_nets} continue
  if {$name in $clock_names} { lappend changed_clock $name } else { lappend changed_other $name }
}
set report [open [file join $stage_dir nets_rerouted.txt] w]
puts $report "nets of the edit: [llength $edited_nets]"
foreach name $edited_nets { puts $report "  $name" }
puts $report "clock nets rerouted outside the edit: [llength $changed_clock] of [llength $clock_names]"
foreach name $changed_clock { puts $report "  $name" }
puts $report "other nets rerouted outside the edit: [llength $changed_other]"
foreach name $changed_other { puts $report "  $name" }
foreach via [dict keys $vias] {
  set definition [[ord::get_db_tech] findVia $via]
  if {$definition eq "NULL"} { set definition [$block findVia $via] }
  if {$definition eq "NULL"} { fail "no via $via" }
  foreach box [$definition getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
}
set layers [lsort [dict keys $layers]]
puts $report "layers whose shapes changed: $layers"
close $report
set outside [lmap layer $layers { expr {$layer in $eco_mask_layers ? [continue] : $layer} }]
if {[llength $outside]} { fail "the change reached layers outside the plan's: $outside" }
puts "eco: clock nets rerouted [llength $changed_clock], other nets rerouted [llength $changed_other], layers $layers"

# used spares, pin by pin, from the database
set list [open [file join $stage_dir used_spares.csv] w]
puts $list "instance,cell,pin,net,function"
foreach row $rows {
  lassign $row name pin
  if {![string match spare_* $name]} continue
  if {![dict exists $spare_functions $name]} { fail "plan: no function for $name" }
  set iterm [plan_pin $name $pin]
  set master [[[$iterm getInst] getMaster] getName]
  puts $list [join [list $name $master $pin [[$iterm getNet] getName] "\"[dict get $spare_functions $name]\""] ,]
}
close $list

read_extracted
report_corners

# the new paths at both corners
set report [file join $stage_dir new_paths.rpt]
file delete $report
set pins [lmap row $rows { expr {[string match spare_* [lindex $row 0]] && [lindex $row 1] in {Y QN} ? "[lindex $row 0]/[lindex $row 1]" : [continue]} }]
foreach {side scene} {max slow min fast} {
  foreach pin $pins {
    report_checks -path_delay $side -corner $scene -through [get_pins $pin] -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
  }
}
