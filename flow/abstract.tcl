# Abstract of the routed partition: LEF, and one corner's Liberty, one corner to a session

source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(CORNER)
load_stage finish
read_timing_views $corner
read_spef [file join $build_dir finish $design.spef]

# The model must not count the constraints' driving cell into its arcs (about 25 ps at the clock
# port), since the top drives the pins itself.
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set lib [file join $stage_dir ${design}_[string tolower $corner].lib]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
}
