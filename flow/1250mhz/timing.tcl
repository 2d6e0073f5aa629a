# Timing of a level in one sign-off mode: setup at SS of the placed level on placement parasitics,
# or of the finished level on the flow's own extraction, a session at SS for setup or at FF for hold

source [file join [file dirname [info script]] .. r2 common.tcl]

set mode $::env(MODE)
set routed [expr {[info exists ::env(TIMING_STAGE)] && $::env(TIMING_STAGE) eq "finish"}]
set corner [expr {$routed ? $::env(CORNER) : "SS"}]

# One corner to a session, as sign-off times them. The SPEF is the one the finish stage wrote. The
# port budgets count from the tree's mean arrival only where the tree is said to be built; without
# that they count from the port, and hold at the inputs read some 90 ps short.
if {$routed} {
  load_stage finish
  read_timing_views $corner
  read_spef [file join $build_dir finish $design.spef]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set wires "extracted parasitics, propagated clocks"
} else {
  load_stage place
  read_timing_views SS
  read_constraints
  set_routing_layers -signal $signal_layers
  estimate_parasitics -placement
  set wires "placement parasitics, ideal clocks"
}

set side [expr {$corner eq "FF" ? "min" : "max"}]
set side_name [expr {$side eq "min" ? "hold" : "setup"}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set period [sta::time_sta_ui [[lindex [get_clocks clk_dsp] 0] period]]
set heading [format "timing: %s, mode %s, %s, clk_dsp %.0f ps, %s" [file tail $build_dir] $mode $corner $period $wires]
set slack_lines [list [format "worst %s slack: %.1f ps" $side_name $wns] [format "total negative slack: %.1f ps" $tns]]

# name of a path's start or end as the path report gives it: the port, or the instance of a pin
proc point_name {pin} {
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  return [get_full_name [$pin instance]]
}

# Cells between a path's start and its end, all of them and without buffers and inverters. The
# first point is the register, memory or partition output that starts the path, unless a port does.
proc path_depth {path_end} {
  set cells 0
  set logic 0
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set starts $first
    set first 0
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    if {$starts} continue
    set inst [$pin instance]
    incr cells
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} { incr logic }
  }
  list $cells $logic
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} { return output }
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate]} { return clock_gate }
  if {[get_property $inst is_memory]} { return memory }
  if {[get_property $inst is_macro]} { return partition }
  if {[get_property $inst is_sequential]} { return register }
  return other
}

# path group as the path report names it
proc path_group {path_end} {
  if {[$path_end is_path_delay]} { return "path delay" }
  if {[$path_end is_gated_clock]} { return "gated clock" }
  clock_name [get_property $path_end endpoint_clock]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "" }
  get_name $clock
}

proc csv_field {value} {
  if {[regexp {[",]} $value]} { return "\"[string map {\" \"\"} $value]\"" }
  return $value
}

# Cells that hold repair put in (hold*), and delay cells wherever they stand, since repair also gives
# a port's buffer a delay cell's master.
proc hold_cells {path_end} {
  set cells {}
  set before 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      set inst [$pin instance]
      if {[string match hold* [get_full_name $inst]] || [string match HB* [get_property $inst ref_name]]} {
        lappend cells [list [get_full_name $inst] [get_property $inst ref_name] [expr {$arrival - $before}]]
      }
    }
    set before $arrival
  }
  return $cells
}

proc hold_cell_fields {cells} {
  set total 0.0
  foreach cell $cells { set total [expr {$total + [lindex $cell 2]}] }
  list [llength $cells] [format %.1f $total] [join [lmap cell $cells { format "%s %s %.1f" {*}$cell }] "; "]
}

# Endpoints of each unit, the first name of an endpoint's hierarchy, worst first. Registers of the
# level itself count as one unit, and so do the ports.
proc unit_lines {rows} {
  set units {}
  foreach row $rows {
    lassign $row endpoint startpoint slack
    set instance [file dirname $endpoint]
    if {$instance eq "."} {
      set unit "(ports)"
    } elseif {[string first . $instance] < 0} {
      set unit "(level)"
    } else {
      set unit [lindex [split $instance .] 0]
    }
    if {![dict exists $units $unit]} { dict set units $unit [list $slack 0 0 $endpoint] }
    lassign [dict get $units $unit] worst count failing where
    dict set units $unit [list $worst [incr count] [expr {$failing + ($slack < 0)}] $where]
  }
  set lines {}
  dict for {unit figures} $units {
    lassign $figures worst count failing where
    lappend lines [format "%-18s %8.1f ps  %5d endpoints  %4d failing  worst at %s" $unit $worst $count $failing $where]
  }
  return $lines
}

# paths from the sequencer's inputs, the worst of each endpoint, with the hold cells on it
proc sequencer_rows {side} {
  set rows {}
  foreach path_end [find_timing_paths -from [get_ports prof_*] -path_delay $side -group_path_count 10000 \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [get_property $path_end endpoint]] [point_name [get_property $path_end startpoint]] \
      [format %.1f [sta::time_sta_ui [$path_end slack]]] {*}[hold_cell_fields [hold_cells $path_end]]]
  }
  if {![llength $rows]} { fail "no path from the prof_* inputs" }
  return $rows
}

proc write_sequencer_rows {path rows slack_name} {
  set file [open $path w]
  puts $file "endpoint,startpoint,${slack_name}_ps,hold_cells,hold_cell_delay_ps,cells"
  foreach row $rows { puts $file [join [lmap value $row { csv_field $value }] ,] }
  close $file
}

proc write_endpoint_rows {path rows} {
  set file [open $path w]
  puts $file "endpoint,startpoint,slack_ps,arrival_ps,required_ps,depth,depth_logic,kind,group,start_clock,end_clock"
  foreach row $rows {
    lassign $row endpoint startpoint slack arrival required cells logic kind group start_clock end_clock
    puts $file [join [list [csv_field $endpoint] [csv_field $startpoint] [format %.1f $slack] [format %.1f $arrival] \
      [format %.1f $required] $cells $logic $kind [csv_field $group] $start_clock $end_clock] ,]
  }
  close $file
}

# the other modes' worst setup slack alone, and each path group's
if {$mode ne "func" && $side eq "max"} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    lappend groups [format {%s %.1f ps} [path_group $path_end] [sta::time_sta_ui [$path_end slack]]]
  }
  lappend slack_lines "worst slack by path group: [join $groups {, }]"
  set file [open [file join $stage_dir $mode.txt] w]
  puts $file [join [concat [list $heading] $slack_lines] \n]
  close $file
  puts [join [concat [list $heading] $slack_lines] \n]
  exit
}

# every endpoint's worst path on the session's side, one row an endpoint, worst first
set endpoint_total [sta::endpoint_count]
set path_ends [find_timing_paths -path_delay $side -group_path_count [expr {2 * $endpoint_total + 100}] \
  -endpoint_path_count 1 -sort_by_slack]
set rows {}
set seen {}
set group_worst {}
foreach path_end $path_ends {
  set end_pin [get_property $path_end endpoint]
  set endpoint [get_full_name $end_pin]
  set group [path_group $path_end]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $group_worst $group]} { dict set group_worst $group $slack }
  if {[dict exists $seen $endpoint]} continue
  dict set seen $endpoint 1
  lassign [path_depth $path_end] cells logic
  lappend rows [list $endpoint [point_name [get_property $path_end startpoint]] $slack \
    [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end data_required_time]] \
    $cells $logic [endpoint_kind $end_pin] $group [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]]]
}

set failing 0
foreach row $rows { if {[lindex $row 2] < 0} { incr failing } }
set count_line [format "endpoints: %d with a %s path, %d failing (of %d endpoints in the graph)" \
  [llength $rows] $side_name $failing $endpoint_total]
set group_line "worst slack by path group: [join [lmap {group slack} $group_worst { format {%s %.1f ps} $group $slack }] {, }]"

# Hold in either mode: the figures, each unit's worst, the 50 worst paths, every endpoint's worst
# path and, in func, the sequencer's inputs with their hold cells at this corner
if {$side eq "min"} {
  set lines [list $heading {*}$slack_lines $count_line $group_line "worst hold slack by unit:" {*}[unit_lines $rows]]
  set file [open [file join $stage_dir hold_$mode.txt] w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  with_output_to_variable report {
    report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout input_pins nets} -digits 1
  }
  set file [open [file join $stage_dir hold_paths_$mode.rpt] w]
  puts $file "$heading\n$report"
  close $file
  write_endpoint_rows [file join $stage_dir hold_endpoints_$mode.csv] $rows
  if {$mode eq "func"} {
    write_sequencer_rows [file join $stage_dir sequencer_hold.csv] [sequencer_rows min] hold_slack
  }
  exit
}

write_endpoint_rows [file join $stage_dir endpoints.csv] $rows

# The 300 worst endpoints' paths in full, each with its depth, which the path report lacks. The
# report and the search above sort alike, and every block is checked against its row.
set path_count 300
with_output_to_variable report {
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins nets} -digits 1
}
set starts [lmap block [regexp -all -inline -indices -line {^Startpoint: } $report] { lindex $block 0 }]
set kept [expr {min($path_count, [llength $rows])}]
if {[llength $starts] < $kept} { fail "the path report holds [llength $starts] paths, not $kept" }
set file [open [file join $stage_dir paths.rpt] w]
puts $file $heading
for {set index 0} {$index < $kept} {incr index} {
  set from [lindex $starts $index]
  set to [expr {$index + 1 < [llength $starts] ? [lindex $starts $index+1] - 1 : "end"}]
  set text [string trimright [string range $report $from $to]]
  set row [lindex $rows $index]
  set endpoint [lindex $row 0]
  if {![regexp -line {^Endpoint: (\S+)} $text -> shown]} { fail "path report block [expr {$index + 1}] has no endpoint" }
  if {$shown ne $endpoint && $shown ne [file dirname $endpoint] && ![string match "$shown/*" $endpoint]} {
    fail "path report block [expr {$index + 1}] ends at $shown, the search at $endpoint"
  }
  set depth [format "Logic depth: %d cells, %d without buffers and inverters" [lindex $row 5] [lindex $row 6]]
  regsub -line {^(Path Type: .*)$} $text "\\1\n$depth" text
  puts $file "\n$text\n"
}
close $file

# cells, areas and utilization of the placed level
set block [ord::get_db_block]
set counts {cells 0 taps 0 registers 0 clock_gates 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name]} continue
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts registers
  }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}

# core area as the floorplan counted it, the L's notch and revision B's strip left out
set file [open [file join $build_dir floorplan floorplan.json]]
set floorplan [read $file]
close $file
if {![regexp {"core_area_um2": ([0-9.]+)} $floorplan -> core_area]} { fail "no core area in floorplan.json" }
with_output_to_variable design_area { report_design_area }

set lines [list $heading {*}$slack_lines $count_line $group_line]
lappend lines [format "cells: %d (%d registers, %d clock gates, %d SLVT, %.1f%%), %d taps" [dict get $counts cells] \
  [dict get $counts registers] [dict get $counts clock_gates] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] [dict get $counts taps]]
lappend lines [format "area: %.1f um2 of cells, %.1f um2 of macros, core %.1f um2" $cell_area $macro_area $core_area]
lappend lines [format "utilization: %.1f%% of the core with macros, %.1f%% of the core outside macros" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
lappend lines "report_design_area: [string trim $design_area]"
set file [open [file join $stage_dir summary.txt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# each unit's worst setup, and the sequencer's inputs with the hold cells on their paths at SS
if {$routed} {
  set file [open [file join $stage_dir units.txt] w]
  puts $file [join [list $heading "worst setup slack by unit:" {*}[unit_lines $rows]] \n]
  close $file
  write_sequencer_rows [file join $stage_dir sequencer_setup.csv] [sequencer_rows max] setup_slack
}
