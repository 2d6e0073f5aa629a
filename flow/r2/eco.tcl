# ECO on the routed database: timing read on extracted wires, the blocks' clock pins balanced again at
# a level with hardened blocks, repaired, and only the touched nets routed again

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)

load_stage route
read_corner_views
set ::clock_tree_built 1
read_tree_constraints
set_layout_dont_use
set_dont_use [slvt_cells]

read_extracted
report_corners
file rename -force [file join $stage_dir timing.rpt] [file join $stage_dir timing_before.rpt]
file rename -force [file join $stage_dir metrics.json] [file join $stage_dir metrics_before.json]

# The estimates of the placement would undo what extraction saw, so repairs work on the
# extracted nets and only the nets they touch are estimated again.
global_route -start_incremental
if {[info exists blocks]} {
  source [file join [file dirname [info script]] balance.tcl]
  balance_blocks 0 {0.0 0.0}
  balance_own_registers {0.0 0.0}
}
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [slvt_cells]
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
  set_dont_use [slvt_cells]
}
repair_hold $eco_hold_margin
connect_supplies
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
connect_supplies

# The partitions' clock came up to 9 ps from what the balance had read wherever it put a buffer in
# or took one out (revision B, r19), since the timer lacks the changed nets' extracted wires. A
# second balance reads the routed ECO's extraction and only gives standing buffers other cells,
# which leaves every net as extracted; only its own changes are routed again.
if {[info exists blocks]} {
  read_extracted
  global_route -start_incremental
  set changed [balance_blocks 0 {0.0 0.0} balance_routed.rpt 1]
  incr changed [balance_own_registers {0.0 0.0} balance_routed.rpt]
  if {$changed} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
    repair_hold $eco_hold_margin
    connect_supplies
    detailed_placement
  }
  global_route -end_incremental
  if {$changed} {
    detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
    connect_supplies
  }
}
check_supplies
save_stage

read_extracted
report_corners
