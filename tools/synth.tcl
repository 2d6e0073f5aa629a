# Synthesis of one level, in gatesyn's Tcl; settings come from the environment

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_DIR]
file mkdir $out

set_thread_count [setting THREADS 4]

# libraries: standard cells first, since the first sets the units
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# registers keep their names and polarity, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

set options {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}[setting SYNTH_FILES]

read_sdc -read_dir [setting SIGNOFF_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort medium -stages [file join $out stages]

report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_self_check > [file join $out self_check.txt]

write_netlist [file join $out synth.v]
