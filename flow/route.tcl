# Routing: global route judged for overflow and timing first, repair on its estimates, then detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)

load_stage cts
read_corner_views
set ::clock_tree_built 1
read_tree_constraints
set_layout_dont_use
set_dont_use [slvt_cells]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# global route, which stops on overflow
set congestion [file join $stage_dir congestion.rpt]
if {[catch {global_route -guide_file [file join $stage_dir route.guide] -congestion_report_file $congestion} message]} {
  fail "global route overflows ($message), see $congestion"
}
estimate_parasitics -global_routing
read_tree_constraints
report_corners
file rename -force [file join $stage_dir timing.rpt] [file join $stage_dir timing_global.rpt]
file rename -force [file join $stage_dir metrics.json] [file join $stage_dir metrics_global.json]

# repair on the global routes, rerouting what it touched
global_route -start_incremental
if {$route_repair_design} { repair_design }
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [slvt_cells]
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
  set_dont_use [slvt_cells]
}
repair_hold $hold_margin
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
read_tree_constraints

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps after repair" $setup $hold]
if {$setup < $route_slack_floor || $hold < $route_slack_floor} {
  fail [format "timing is not near closure at global route (setup %.1f ps, hold %.1f ps)" $setup $hold]
}

detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
connect_supplies
check_supplies
save_stage

# timing on the extracted wires; the database is saved first, since extraction drops the router's patches
read_extracted
report_corners
