# Worst clk_dsp setup path of each request in requests.tsv, taken apart, at SS on placement parasitics

source [file join [file dirname [info script]] .. r2 common.tcl]

load_stage place
read_timing_views SS
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set period [sta::time_sta_ui [[lindex [get_clocks clk_dsp] 0] period]]

# One side of a request, as a list of items KIND:NAME with exact names. A bus item takes the port and
# all its bits. Every item must name something.
proc request_objects {side items} {
  set objects {}
  foreach item $items {
    if {![regexp {^(pin|port|cell|bus):(.+)$} $item -> kind name]} { fail "unreadable $side item $item" }
    switch $kind {
      pin { set found [get_pins -quiet $name] }
      port { set found [get_ports -quiet $name] }
      cell { set found [get_cells -quiet $name] }
      bus {
        set found {}
        foreach port [get_ports -quiet "${name}*"] {
          if {[regexp {^(\w+)(\[[0-9]+\])?$} [get_full_name $port] -> base] && $base eq $name} { lappend found $port }
        }
      }
    }
    if {![llength $found]} { fail "$side item $item names nothing" }
    if {$kind ne "bus" && [llength $found] != 1} { fail "$side item $item names [llength $found] objects" }
    lappend objects {*}$found
  }
  return $objects
}

# Cells between a path's start and its end, all of them and without buffers and inverters, as in
# timing.tcl. The first point is the register, memory, partition output or port that starts the path.
proc path_depth {points} {
  set cells 0
  set logic 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set inst [$pin instance]
    incr cells
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} { incr logic }
  }
  list $cells $logic
}

proc start_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [$pin instance]
  if {[get_property $inst is_memory]} { return memory }
  if {[get_property $inst is_macro]} { return partition }
  return register
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  return [get_full_name [$pin instance]]
}

proc csv_field {value} {
  if {[regexp {[",]} $value]} { return "\"[string map {\" \"\"} $value]\"" }
  return $value
}

set file [open [file join $stage_dir requests.tsv]]
set requests {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 3] ni {one any}} { fail "requests.tsv: unreadable line $line" }
  lappend requests $fields
}
close $file
if {![llength $requests]} { fail "requests.tsv holds no request" }

set rows {}
set blocks {}
foreach request $requests {
  lassign $request name from to need
  set options {}
  if {$from ne "-"} { lappend options -from [request_objects from [split $from " "]] }
  if {$to ne "-"} { lappend options -to [request_objects to [split $to " "]] }
  set path_ends [find_timing_paths -path_delay max {*}$options -path_group clk_dsp -group_path_count 1 \
    -endpoint_path_count 1]
  # A request marked any may find no path: its class then has none but from the reset.
  if {![llength $path_ends] && $need eq "any"} {
    lappend rows [concat [list $name - - -] [lrepeat 11 {}]]
    lappend blocks "Request: $name\nNo clk_dsp path."
    continue
  }
  if {[llength $path_ends] != 1} { fail "request $name: [llength $path_ends] clk_dsp paths, not one" }
  set path_end [lindex $path_ends 0]

  with_output_to_variable report {
    report_checks -path_delay max {*}$options -path_group clk_dsp -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew cap fanout input_pins nets} -digits 3
  }
  set report [string trim $report]
  set slack [sta::time_sta_ui [$path_end slack]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {![regexp -line {^Endpoint: (\S+)} $report -> shown_end]
      || ($shown_end ne $endpoint && $shown_end ne [file dirname $endpoint])} {
    fail "request $name: the path report does not end at $endpoint"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> shown]
      || abs($shown - $slack) > 0.001} {
    fail "request $name: the path report does not give the slack of the search ($slack ps)"
  }

  # Arrivals at the pins of the path: a step onto an output pin is a cell, any other a wire.
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set previous [get_property [lindex $points 0] arrival]
  set start_arrival $previous
  set cell_delay 0.0
  set wire_delay 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
  }

  # The input delay is read off the report, and an output delay is the margin of its check.
  set kind [start_kind $first]
  set input_delay 0.0
  if {$kind eq "port"} {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+input external delay$} $report -> input_delay]} {
      fail "request $name: the path starts at a port, but its report gives no input external delay"
    }
  }
  set launch [expr {$start_arrival - $input_delay - [sta::time_sta_ui [$path_end source_clk_latency]]}]
  set margin [sta::time_sta_ui [$path_end margin]]
  set external $input_delay
  set setup $margin
  if {[$path_end is_output_delay]} {
    set external [expr {$external + $margin}]
    set setup 0.0
  }
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set uncertainty [expr {[sta::time_sta_ui [$path_end target_clk_arrival]] + [sta::time_sta_ui [$path_end check_crpr]]
    - $margin - $required}]
  lassign [path_depth $points] cells logic

  lappend rows [list $name [point_name $first] $endpoint $kind $slack \
    [sta::time_sta_ui [$path_end data_arrival_time]] $required $launch $external $cell_delay $wire_delay $setup \
    $uncertainty $cells $logic]
  lappend blocks "Request: $name\nLogic depth: $cells cells, $logic without buffers and inverters\n\n$report"
}

set file [open [file join $stage_dir paths.csv] w]
puts $file "request,startpoint,endpoint,start_kind,slack_ps,arrival_ps,required_ps,launch_ps,external_ps,cells_ps,wires_ps,setup_ps,uncertainty_ps,depth,depth_logic,period_ps"
foreach row $rows {
  set numbers [lmap value [lrange $row 4 12] { expr {$value eq "" ? "" : [format %.3f $value]} }]
  puts $file [join [concat [lmap field [lrange $row 0 3] { csv_field $field }] $numbers [lrange $row 13 14] [list [format %.3f $period]]] ,]
}
close $file

set file [open [file join $stage_dir paths.rpt] w]
puts $file [format "unit paths: %s, SS, clk_dsp %.0f ps, placement parasitics, ideal clocks, %d requests" \
  [file tail $build_dir] $period [llength $rows]]
foreach block $blocks { puts $file "\n$block\n" }
close $file
set slacks [lmap row $rows { if {[lindex $row 4] eq ""} continue; lindex $row 4 }]
puts [format "unit paths: %d requests, %d without a path, worst slack %.1f ps" [llength $rows] \
  [expr {[llength $rows] - [llength $slacks]}] [tcl::mathfunc::min {*}$slacks]]
