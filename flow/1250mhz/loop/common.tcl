# Set-up of the generator's standalone layout: views, and the reports of both recursions

set platform $::env(PLATFORM)
set stage_dir $::env(STAGE_DIR)
set form $::env(FORM)
file mkdir $stage_dir

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# LVT and SLVT at the slow corner, and the RVT cell that drives the ports
proc read_views {} {
  set lib_dir [file join $::platform lib NLDM]
  set lef_dir [file join $::platform lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  read_lef [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]
  read_lef [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]] 0]
    }
  }
  read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]] 0]
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source [file join $::platform setRC.tcl]
}

proc save_stage {name} {
  write_db [file join $::stage_dir $name.odb]
  write_def [file join $::stage_dir $name.def]
  write_verilog [file join $::stage_dir $name.v]
}

# registers whose name starts with one of the bases, as y[12]$_SDFF_PP0_ starts with y
proc registers_of {bases} {
  set cells {}
  foreach cell [get_cells *] {
    if {[regexp {^([A-Za-z_][A-Za-z_0-9]*)\[\d+\]} [get_full_name $cell] -> base] && $base in $bases} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} { fail "no register named [join $bases {, }]" }
  return $cells
}

# Worst path from the registers to the registers: slack in ps, cells on the path and the full
# report appended to the file
proc recursion_path {name bases file} {
  set registers [registers_of $bases]
  set ends [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {![llength $ends]} { fail "$name: no path from [join $bases {, }] to itself" }
  set end [lindex $ends 0]
  set instances {}
  foreach point [get_property $end points] {
    set instance [get_full_name [get_cell -of_objects [get_property $point pin]]]
    if {[lindex $instances end] ne $instance} { lappend instances $instance }
  }
  set depth [expr {[llength $instances] - 2}]
  set slack [get_property $end slack]
  set channel [open $file a]
  puts $channel [format "%s: worst setup slack %.1f ps, %d cells between the registers" $name $slack $depth]
  close $channel
  report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $file
  return [list $slack $depth]
}

# cells without taps, their area, and how many are SLVT
proc cell_counts {} {
  set counts {cells 0 area 0.0 slvt 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
  }
  return $counts
}

proc write_reports {form dir} {
  set file [file join $dir paths.rpt]
  close [open $file w]
  lassign [recursion_path loop {y} $file] loop_slack loop_depth
  lassign [recursion_path accumulator {acc} $file] acc_slack acc_depth
  set counts [cell_counts]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > [file join $dir worst.rpt]
  report_design_area > [file join $dir area.rpt]
  report_cell_usage -verbose > [file join $dir cells.rpt]

  set line [format "%s: loop %.1f ps (%d cells), accumulator %.1f ps (%d cells), worst %.1f ps, %d cells, %.2f um2, %d SLVT" \
    $form $loop_slack $loop_depth $acc_slack $acc_depth $worst [dict get $counts cells] [dict get $counts area] \
    [dict get $counts slvt]]
  puts $line
  set channel [open [file join $dir summary.txt] w]
  puts $channel $line
  close $channel
}
