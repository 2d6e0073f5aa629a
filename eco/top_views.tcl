# Timing view of a top for release 1.1: release 1.0's layout over the changed partition's view, one
# corner to a session. The top's LEF is release 1.0's, since its layout is unchanged.

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
read_db $::env(START_DB)

# cells and memories of the corner, then the changed partition's view in place of release 1.0's
foreach vt {LVT SLVT} {
  foreach file [cell_libraries $vt $corner] { read_liberty $file }
}
read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
foreach macro $macros {
  read_liberty [file join $lib_dir $macro.lib]
}
read_liberty [file join $::env(BLOCK_VIEWS) iqe_channel_[string tolower $corner].lib]
read_spef $::env(START_SPEF)

# as for release 1.0, the model must not count the constraints' driving cell into its arcs
set ::port_drivers 0
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set lib [file join $stage_dir iqe_top_[string tolower $corner].lib]
write_timing_model -library_name iqe_top_[string tolower $corner] -cell_name iqe_top $lib
