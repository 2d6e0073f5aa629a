# The placed trial form with the loop's cells on SLVT: cells on a path from Y to Y, and the Y
# registers, take the SLVT cell of the same footprint. With SLVT_LIMIT set, a cell whose output
# already has that much slack (ps) stays LVT.

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(START_DB)
read_constraints
estimate_parasitics -placement

set limit 1e30
if {[info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne ""} {
  set limit $::env(SLVT_LIMIT)
}

# ends of the loop
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects [registers_of y]] {
  switch [get_property $pin lib_pin_name] {
    D { lappend inputs $pin }
    QN - Q { lappend outputs $pin }
  }
}
set fanout {}
foreach cell [get_fanout -from $outputs -only_cells] {
  dict set fanout [get_full_name $cell] 1
}

# Slacks are read before any swap, so the choice does not depend on the order of the cells.
set chosen {}
foreach cell [get_fanin -to $inputs -only_cells] {
  set name [get_full_name $cell]
  if {$name eq "" || ![dict exists $fanout $name]} continue
  set slack 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  if {$slack < $limit} { lappend chosen $cell }
}

foreach cell $chosen {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
  if {![replace_cell $cell $twin]} { fail "[get_full_name $cell]: no SLVT cell $twin" }
}
puts "loop cells moved to SLVT: [llength $chosen]"

estimate_parasitics -placement
write_reports $form $stage_dir
save_stage slvt
