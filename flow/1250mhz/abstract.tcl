# Views of the placed partition for the top: one corner's Liberty a session, the LEF with SS

source [file join [file dirname [info script]] .. r2 common.tcl]

# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(CORNER)
load_stage place
read_timing_views $corner

# The model must not count the constraints' driving cell into its arcs, since the top drives the
# pins itself. The clocks stay ideal, as the placed partition has no tree yet.
set ::port_drivers 0
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set lib [file join $stage_dir ${design}_[string tolower $corner].lib]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
}
