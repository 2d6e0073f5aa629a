# Slow and fast corners in one session, for the stages from the clock tree on

# SS times setup and FF hold, each with its own copy of every view
proc read_corner_views {} {
  global lib_dir macros
  define_corners slow fast
  foreach {scene corner} {slow SS fast FF} {
    set files {}
    foreach vt {LVT SLVT} { lappend files {*}[cell_libraries $vt $corner] }
    lappend files [lindex [glob [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
    foreach macro $macros { lappend files [file join $lib_dir $macro.lib] }
    lappend files {*}[block_views lib $corner]
    foreach file $files { read_liberty -corner $scene $file }
  }
}

# Constraints, with the estimate of clock wires on the clock layer, which the platform's values
# (51 ohm/um) would put at almost three times the resistance of M5. Once the tree stands, port
# budgets count from the register nearest the mean arrival, so they are read again whenever the
# parasitics change, as sign-off reads them after its own extraction.
proc read_tree_constraints {} {
  global clock_layer
  read_constraints
  set_wire_rc -clock -layer $clock_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extracted parasitics reach the timer through a SPEF file, one copy for each corner
proc read_extracted {} {
  global stage_dir design platform
  set spef [file join $stage_dir $design.spef]
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $spef
  foreach scene {slow fast} { read_spef -corner $scene $spef }
  read_tree_constraints
}

proc slvt_cells {} {
  return {*_ASAP7_75t_SL}
}

# worst slack of one corner and side, from the ends of its paths, or "" where nothing is timed
proc corner_slack {scene side} {
  with_output_to_variable text { report_checks -path_delay $side -corner $scene -group_path_count 1 -format end }
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Setup and hold slack of each corner, the clock trees and the cells, into the stage's folder
proc report_corners {} {
  global stage_dir design
  set slacks {}
  foreach scene {slow fast} {
    foreach side {max min} {
      dict set slacks $scene $side [corner_slack $scene $side]
    }
  }
  set reports [file join $stage_dir timing.rpt]
  set file [open $reports w]
  dict for {scene sides} $slacks {
    dict for {side slack} $sides { puts $file "worst slack $side $scene $slack" }
  }
  close $file
  report_tns -digits 1 >> $reports
  report_clock_skew -digits 1 >> $reports
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $reports
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $reports
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
  report_design_area > [file join $stage_dir area.rpt]
  report_cell_usage -verbose > [file join $stage_dir cells.rpt]

  set counts {total 0 slvt 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    dict incr counts total
    if {[string match [slvt_cells] [$master getName]]} { dict incr counts slvt }
  }
  set share [expr {double([dict get $counts slvt]) / [dict get $counts total]}]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set figures [list setup_ss [dict get $slacks slow max] setup_ff [dict get $slacks fast max] \
    hold_ss [dict get $slacks slow min] hold_ff [dict get $slacks fast min]]
  set fields {}
  foreach {name value} $figures {
    lappend fields [format {"%s_ps": %s} $name [expr {$value eq "" ? "null" : $value}]]
  }
  set file [open [file join $stage_dir metrics.json] w]
  puts $file [format {{"design": "%s", "stage": "%s", "cells": %d, "slvt_cells": %d, "slvt_share": %.4f, %s, "setup_tns_ps": %.1f, "hold_tns_ps": %.1f}} \
    $design $::stage [dict get $counts total] [dict get $counts slvt] $share [join $fields ", "] $tns $hold_tns]
  close $file
  puts [format "%s: %d cells, %.1f%% SLVT, setup %s ps (SS) %s ps (FF), TNS %.1f ps, hold %s ps (SS) %s ps (FF), TNS %.1f ps" \
    $::stage [dict get $counts total] [expr {100 * $share}] [dict get $slacks slow max] [dict get $slacks fast max] $tns \
    [dict get $slacks slow min] [dict get $slacks fast min] $hold_tns]
  return $share
}
