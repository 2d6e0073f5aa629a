# Phase-noise generator alone in a small die: floorplan, timing-driven placement and the place
# stage's repair, on LVT cells

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design iqe_pn_gen
read_constraints

# the top's own list; SLVT is left to the loop's variant
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* *_ASAP7_75t_R}
set_dont_use {*_ASAP7_75t_SL}

# floorplan at the fill of the top's spine
initialize_floorplan -site asap7sc7p5t -utilization 60 -aspect_ratio 1 -core_space 1.08
source [file join $platform openRoad make_tracks.tcl]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# placement and repair, as the place stage runs them
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
connect_supplies
global_placement -timing_driven -density 0.7
estimate_parasitics -placement
repair_design -max_wire_length 60
connect_supplies
detailed_placement
repair_timing -setup -setup_margin 0 -max_utilization 80
connect_supplies
detailed_placement
check_placement -verbose -report_file_name [file join $stage_dir placement.rpt]
estimate_parasitics -placement

write_reports $form $stage_dir
save_stage place
