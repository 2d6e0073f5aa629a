# Release 1.1 on the partition's routed release 1.0 database: the rotator's results get the floor
# -2047 in place of -2048

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_dir corners.tcl]
source $::env(LAYOUT_HOOKS)

read_db $::env(START_DB)
read_corner_views
set ::clock_tree_built 1
read_tree_constraints
set_layout_dont_use
set block [ord::get_db_block]

# result registers of the rotator, [sample][0 = I, 1 = Q][bit]
proc result_register {sample lane bit} {
  return "u_rotator.result\[$sample\]\[$lane\]\[$bit\]\$_DFF_P_"
}

proc data_net {sample lane bit} {
  set inst [[ord::get_db_block] findInst [result_register $sample $lane $bit]]
  if {$inst eq "NULL"} { fail "no register [result_register $sample $lane $bit]" }
  return [[$inst findITerm D] getNet]
}

proc result_pins {} {
  set pins [get_pins {u_rotator.result*/D}]
  if {[llength $pins] != 48} { fail "[llength $pins] result register inputs, not 48" }
  return $pins
}

# worst setup at SS and hold at FF into the 48 result registers, and the paths themselves
proc report_results {name} {
  global stage_dir
  set report [file join $stage_dir $name.rpt]
  set pins [result_pins]
  set file [open $report w]
  foreach {scene side} {slow max fast min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    with_output_to_variable text { report_checks -path_delay $side -corner $scene -to $pins -format end -group_path_count 48 }
    set slacks [lmap {match slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} { fail "no $side paths into the result registers" }
    puts $file [format "result registers %s %s: worst %.1f ps over %d endpoints (design %.1f ps)" \
      $side $scene [tcl::mathfunc::min {*}$slacks] [llength $slacks] $worst]
  }
  close $file
  report_checks -path_delay max -corner slow -to $pins -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -to $pins -fields {slew cap fanout} -digits 1 >> $report
  puts [exec head -n 2 $report]
}

read_extracted
report_results results_before

# The new bit 0 of each result is the old one, or 1 where the old result is exactly -2048, that is
# bit 11 set and bits 10 to 1 clear. Bit 0 is clear in that case, so the OR is enough.
proc floor_logic {sample lane} {
  set prefix "u_rotator.floor_${sample}_${lane}"
  set bits {}
  for {set bit 0} {$bit < 12} {incr bit} { lappend bits [[data_net $sample $lane $bit] getName] }
  set old_bit0 [lindex $bits 0]

  # nets take the signal's name and cells the gate's after it, since Verilog keeps the two apart
  foreach {name gate master} {upper or5 OR5x1 lower or5 OR5x1 clear nor2 NOR2x1 bit0 ao21 AO21x1} {
    make_net ${prefix}_$name
    make_instance ${prefix}_${name}_$gate ${master}_ASAP7_75t_L
    set $name ${prefix}_${name}_$gate
  }

  foreach pin {A B C D E} bit {10 9 8 7 6} { connect_pin [lindex $bits $bit] $upper/$pin }
  foreach pin {A B C D E} bit {5 4 3 2 1} { connect_pin [lindex $bits $bit] $lower/$pin }
  connect_pin ${prefix}_upper $upper/Y
  connect_pin ${prefix}_lower $lower/Y
  connect_pin ${prefix}_upper $clear/A
  connect_pin ${prefix}_lower $clear/B
  connect_pin ${prefix}_clear $clear/Y
  connect_pin [lindex $bits 11] $bit0/A1
  connect_pin ${prefix}_clear $bit0/A2
  connect_pin $old_bit0 $bit0/B

  set register [result_register $sample $lane 0]
  disconnect_pin $old_bit0 $register/D
  connect_pin ${prefix}_bit0 $bit0/Y
  connect_pin ${prefix}_bit0 $register/D

  # new cells start on the bit 0 register and are legalized onto the nearest free sites
  set location [[[ord::get_db_block] findInst $register] getLocation]
  set cells {}
  foreach name [list $upper $lower $clear $bit0] {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend cells $inst
  }
  return [list $cells [concat $bits [lmap name {upper lower clear bit0} { set name ${prefix}_$name }]]]
}

global_route -start_incremental

set new_cells {}
set touched_nets {}
foreach sample {0 1} {
  foreach lane {0 1} {
    lassign [floor_logic $sample $lane] cells nets
    lappend new_cells {*}$cells
    lappend touched_nets {*}$nets
  }
}
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name [file join $stage_dir placement.rpt]

set placed [open [file join $stage_dir cells_added.txt] w]
foreach inst $new_cells {
  set box [$inst getBBox]
  puts $placed [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
close $placed

# every net whose pins changed loses its wires, and only those are routed again
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open [file join $stage_dir nets_rerouted.txt] w]
puts $file [join [lsort -unique $touched_nets] \n]
close $file

connect_supplies
global_route -end_incremental
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
connect_supplies
check_supplies
save_stage

read_extracted
report_results results_after
report_corners
