# Power grid: rails on M1 and M2, straps up to the level's top layer, memories and blocks joined from above

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}

set below M2
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  set options {}
  if {[dict exists $grid_cut_pitch $layer]} { set options [list -cut_pitch [dict get $grid_cut_pitch $layer]] }
  add_pdn_connect -grid core -layers [list $below $layer] {*}$options
  set below $layer
}

# memories have horizontal M4 supply bars, crossed by the core's M5 straps; hardened blocks have
# M5 straps as supply pins, crossed by the top's M6 straps
set memories {}
set blocks_here {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] in $macros} {
    lappend memories [$master getName]
  } else {
    lappend blocks_here [$master getName]
  }
}
if {[llength $memories]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] -halo $macro_halo
  add_pdn_connect -grid memories -layers {M4 M5}
}
if {[llength $blocks_here]} {
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [lsort -unique $blocks_here]
  add_pdn_connect -grid blocks -layers {M5 M6}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file join $stage_dir $net.grid.rpt]
}
check_supplies

save_stage
