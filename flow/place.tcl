# Placement: port buffers, timing-driven global placement, design and timing repair, legalization

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_timing_views SS
read_constraints
set_layout_dont_use
set_routing_layers -signal $signal_layers

# repair buffers and sizing stay on LVT; SLVT is allowed only to timing repair below
set slvt {*_ASAP7_75t_SL}
set_dont_use $slvt

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# Timing repair may take out the port buffer of an input that feeds only synchronizers, and every
# switching port needs one.
foreach port $kept_port_buffers {
  set_dont_touch [get_cells -of_objects [get_nets -of_objects [get_ports $port]]]
}
connect_supplies

global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement

repair_design -max_wire_length $max_wire_length
connect_supplies
detailed_placement

report_worst_slack -max > [file join $stage_dir slack_repair_design.txt]

# Timing repair on LVT first. Where paths still fail, a second pass may use SLVT, and a power
# recovery then takes SLVT back off every cell whose path has slack left.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
  set_dont_use $slvt
  repair_timing -recover_power 100
}
connect_supplies
detailed_placement
check_placement -verbose -report_file_name [file join $stage_dir placement.rpt]

estimate_parasitics -placement
check_constraints
check_supplies

# reports at the slow corner
set reports [file join $stage_dir timing.rpt]
report_tns > $reports
report_wns >> $reports
report_worst_slack -max >> $reports
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end >> $reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports
report_design_area > [file join $stage_dir area.rpt]
report_cell_usage -verbose > [file join $stage_dir cells.rpt]

# threshold flavours: LVT is the base, SLVT at most the share of the limits
set counts {total 0 slvt 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  dict incr counts total
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
}
set share [expr {double([dict get $counts slvt]) / [dict get $counts total]}]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set file [open [file join $stage_dir metrics.json] w]
puts $file [format {{"design": "%s", "cells": %d, "slvt_cells": %d, "slvt_share": %.4f, "wns_ps": %.1f, "tns_ps": %.1f}} \
  $design [dict get $counts total] [dict get $counts slvt] $share [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
close $file
puts [format "placed: %d cells, %.1f%% SLVT, WNS %.1f ps, TNS %.1f ps" [dict get $counts total] [expr {100 * $share}] \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
if {$share > $slvt_share_max} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

save_stage
