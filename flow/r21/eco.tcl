# Release 2.1's ECO on release 2.0's routed database: spare clusters, and revision A's hold trim

set spare_dir [file dirname [info script]]
source [file join $spare_dir .. r2 common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)
source [file join $spare_dir settings.tcl]
source [file join $spare_dir spares.tcl]

read_db $::env(START_DB)
read_corner_views
set ::clock_tree_built 1
read_tree_constraints

# timing before the edit
read_extracted
report_corners
file rename -force [file join $stage_dir timing.rpt] [file join $stage_dir timing_before.rpt]
file rename -force [file join $stage_dir metrics.json] [file join $stage_dir metrics_before.json]

# nets of the clock trees: those driven from a port or pin that carries a clock
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [sta::is_clock [get_pins [$iterm getName]]]} { set clocked 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[sta::is_clock [sta::get_port_pin [get_ports [$bterm getName]]]]} { set clocked 1 }
    }
    if {$clocked} { lappend nets $net }
  }
  if {![llength $nets]} { fail "no clock nets found" }
  return $nets
}

# Routed wiring of each net of a DEF, its segments sorted, so that only a changed shape counts
proc net_wiring {def} {
  set file [open $def]
  set wiring {}
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^- (\S+)} $line match name]} { set segments {} }
    if {[regexp {^(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)( ;)?$} $line match segment]} {
      lappend segments $segment
    }
    if {[string match "*;" $line] && $name ne ""} {
      dict set wiring $name [join [lsort $segments] |]
      set name ""
    }
  }
  close $file
  if {![dict size $wiring]} { fail "no nets read from $def" }
  return $wiring
}

# wiring and clock nets before the edit
set start_def [file join $stage_dir start.def]
write_def $start_def
set wiring_before [net_wiring $start_def]
file delete $start_def
set clock_nets [clock_nets]

global_route -start_incremental

# revision A's hold padding, whose nets are routed with the spares'
set edited_nets {}
if {$::env(DESIGN) eq "iqe_top_r2"} {
  source [file join $spare_dir hold.tcl]
  set edited_nets [trim_hold_buffers]
  puts "eco: [llength $edited_nets] nets of the hold padding to route again"
}

# spares
set registers [level_registers]
set clusters [plan_clusters $registers]
if {[llength $clusters] != $spare_clusters} {
  fail "[llength $clusters] tiles hold registers, where the plan has $spare_clusters"
}
set spares {}
foreach cluster $clusters {
  lappend spares {*}[add_cluster $cluster]
  lappend edited_nets spare_[dict get $cluster name]_lo spare_[dict get $cluster name]_hi
}
puts "eco: [llength $spares] spare cells in [llength $clusters] clusters"
place_spares $spares
connect_supplies
global_route -end_incremental

# The router moves sound wires to make way, clock wires too, with or without dont_touch on their nets.
# It leaves a special net's wires where they are, so each clock net lends its shapes to special wires
# of its own while the router runs, and gets its own wire back after.
proc hold_wires {nets} {
  set held {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire]
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $held
}

proc release_wires {held names} {
  foreach name $names {
    lassign [dict get $held $name] net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    set held [dict remove $held $name]
  }
  return $held
}

# nets named in a report of routing violations
proc violation_nets {report} {
  if {![file exists $report]} { fail "no $report" }
  set file [open $report]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  lmap net $nets { string range $net 4 end }
}

# Where the new nets cannot be routed past a held wire, the router leaves a short against it. Those
# clock nets are let go and the route runs again, so they alone may move.
set drc [file join $stage_dir drc.rpt]
set held [hold_wires $clock_nets]
set released {}
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -output_drc $drc -verbose 1
  set blocking {}
  foreach name [violation_nets $drc] {
    if {[dict exists $held $name]} { lappend blocking $name }
  }
  if {![llength $blocking]} break
  puts "eco: route $round left violations on held clock nets [join $blocking {, }], which are let go"
  set held [release_wires $held $blocking]
  lappend released {*}$blocking
}
release_wires $held [dict keys $held]
connect_supplies
check_supplies

# checked again with every clock wire back in its own net
detailed_route -check_only -output_drc $drc -verbose 1
if {![file exists $drc] || [file size $drc]} { fail "routing violations left, see $drc" }
set faults [wiring_faults]
if {$faults} { fail "$faults wiring faults after the ECO route" }
save_stage

# wires changed by the route: clock nets, then every other net that stood before, new nets aside
set wiring_after [net_wiring [file join $stage_dir $stage.def]]
set clock_names [lmap net $clock_nets { $net getName }]
set changed_clock {}
set changed_other {}
set removed {}
dict for {name wires} $wiring_before {
  if {![dict exists $wiring_after $name]} {
    lappend removed $name
  } elseif {[dict get $wiring_after $name] ne $wires} {
    if {$name in $clock_names} { lappend changed_clock $name } elseif {$name ni $edited_nets} { lappend changed_other $name }
  }
}
set edited_before 0
foreach name $edited_nets {
  if {[dict exists $wiring_before $name]} { incr edited_before }
}
set report [open [file join $stage_dir nets_rerouted.txt] w]
puts $report "clock nets rerouted: [llength $changed_clock] of [llength $clock_names]"
foreach name $changed_clock { puts $report "  $name" }
puts $report "clock nets let go for the router: [llength $released]"
foreach name $released { puts $report "  $name" }
puts $report "other nets rerouted: [llength $changed_other], besides [llength $edited_nets] nets of the edit ($edited_before of them standing before)"
foreach name $changed_other { puts $report "  $name" }
puts $report "nets removed: [llength $removed]"
foreach name $removed { puts $report "  $name" }
close $report
puts "eco: clock nets rerouted [llength $changed_clock] of [llength $clock_names], other nets rerouted [llength $changed_other]"

write_spare_reports $clusters $registers

read_extracted
report_corners
# worst slacks before and after, in ps
set texts {}
foreach name {timing_before.rpt timing.rpt} {
  set file [open [file join $stage_dir $name]]
  lappend texts [read $file]
  close $file
}
set summary [open [file join $stage_dir timing_summary.txt] w]
puts $summary "check corner before after"
foreach {side scene} {max slow max fast min slow min fast} {
  set figures {}
  foreach text $texts {
    if {![regexp "worst slack $side $scene (\\S+)" $text match slack]} { fail "no worst $side slack at $scene" }
    lappend figures $slack
  }
  puts $summary "[dict get {max setup min hold} $side] $scene [join $figures " "]"
}
close $summary
