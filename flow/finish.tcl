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

save_stage
write_sdc [file join $stage_dir $design.sdc]

read_extracted
report_corners
