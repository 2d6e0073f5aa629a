# Channel partition constraints, shared by the sign-off modes and the flow
# Units are ps and fF. sdc_mode is func, shift or flow.

# clocks
if {$sdc_mode eq "shift"} {
  set dsp_period 10000
} else {
  set dsp_period 1000
}
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both memories have a typical view only, so their cells carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
if {$sdc_mode eq "func"} {
  # Functional use: scan shift and test mode are off, so every scan mux passes D.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: the memories are disabled. scan_en stays free, so that its own arrival at every
  # scan mux and clock gate is timed against the shift clocks, with both shift and capture paths.
  set_case_analysis 1 [get_ports test_mode]
}

# port drivers and loads
# The flow sets port_drivers to 0 while it writes the partition's timing views, which must not
# count the clock port's driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set ring [at_mean_arrival clk_ring]

set dsp_inputs [get_ports {rst_dsp_n rst_cross_dsp_n in_tdata* in_tvalid pn_cos0* pn_sin0* pn_cos1* pn_sin1* prof_index* prof_load}]
set dsp_outputs [get_ports {out_tdata* out_tvalid}]
set ring_inputs [get_ports {rst_ring_n rst_cross_ring_n ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set ring_scan_inputs [get_ports {scan_in[3]}]
set ring_scan_outputs [get_ports {scan_out[3]}]
set test_controls [get_ports {scan_en test_mode}]

if {$sdc_mode eq "shift"} {
  set dsp_budget 4000
} else {
  set dsp_budget 500
}
set ring_budget 4000
set scan_budget 4000
if {$sdc_mode eq "flow"} {
  # The flow times scan ports within the 1 ns cycle, so that their hold is repaired.
  set scan_budget 0
}

# clk_dsp data
set_input_delay {*}$dsp -min 0 $dsp_inputs
set_input_delay {*}$dsp -max $dsp_budget $dsp_inputs
set_output_delay {*}$dsp -min 0 $dsp_outputs
set_output_delay {*}$dsp -max $dsp_budget $dsp_outputs

# clk_ring data
set_input_delay {*}$ring -min 0 $ring_inputs
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs

# scan chains: 0 to 2 on clk_dsp, 3 on clk_ring
set_input_delay {*}$dsp -min 0 $dsp_scan_inputs
set_input_delay {*}$dsp -max $scan_budget $dsp_scan_inputs
set_output_delay {*}$dsp -min 0 $dsp_scan_outputs
set_output_delay {*}$dsp -max $scan_budget $dsp_scan_outputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_input_delay {*}$ring -max $scan_budget $ring_scan_inputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs
set_output_delay {*}$ring -max $scan_budget $ring_scan_outputs

if {$sdc_mode eq "func"} {
  # With scan_en held low the chain ports carry nothing that a function uses.
  set_false_path -from [concat $dsp_scan_inputs $ring_scan_inputs]
  set_false_path -to [concat $dsp_scan_outputs $ring_scan_outputs]
}

# test controls, in the shift cycle
# scan_en reaches the top's pin 4 ns into the 10 ns shift cycle, and the top takes 2.5 ns to bring it
# to this port, which leaves the partition 3.5 ns. The flow gives test_mode the same budget.
# clk_dsp serves as the reference for the clk_ring flops too, since in shift both clocks run at 10 ns.
set test_budget 6500
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$dsp -min 0 [get_ports scan_en]
  set_input_delay {*}$dsp -max $test_budget [get_ports scan_en]
} elseif {$sdc_mode eq "flow"} {
  set_input_delay {*}$dsp -min 0 $test_controls
  set_input_delay {*}$dsp -max $test_budget $test_controls
  # The flow has only the 1 ns functional clk_dsp. This bound gives the test controls the 10 ns
  # shift cycle in its place, as the sign-off mode shift times scan_en, and keeps their hold check.
  set_max_delay 10000 -from $test_controls
}

# clock domain crossings
# clk_ring and clk_dsp are asynchronous. Each crossing below is bounded to one clk_dsp period,
# without the clock trees, and its hold check is dropped because no edge of one clock has a fixed
# place against the other.

# Each transfer's request toggle and its ring end's started flag enter two-register
# synchronizers in clk_dsp, and the acknowledge toggle returns through one in clk_ring. Only the
# first stage of each takes the other clock. The reset of a first stage comes from its own clock
# and stays timed.
set dsp_synchronizers [get_pins {*u_sync_req.stage1*/D *u_sync_started.stage1*/D}]
set ring_synchronizers [get_pins {*u_sync_ack.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $dsp_synchronizers
set_false_path -hold -from [get_clocks clk_ring] -to $dsp_synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dsp] -to $ring_synchronizers
set_false_path -hold -from [get_clocks clk_dsp] -to $ring_synchronizers

# DELAY and ENABLE can change at any clk_ring edge, also while a transfer is in flight. Their clk_dsp
# copies load only when take is high, at most five clk_dsp edges after the request toggles (the
# transfer at the end of a crossing's reset), so before the next clk_ring edge can change them as
# long as clk_dsp runs at least five times as fast as clk_ring.
set settings [get_cells {u_ring_node.delay* u_ring_node.enable*}]
set_max_delay 1000 -ignore_clock_latency -from $settings -to [get_clocks clk_dsp]
set_false_path -hold -from $settings -to [get_clocks clk_dsp]

# The profile write buffer is held still until the acknowledge returns, and the holding register
# in the profile store loads it only when take is high, like the settings.
set write_buffer [get_cells {u_ring_node.profile_addr* u_ring_node.profile_data*}]
set_max_delay 1000 -ignore_clock_latency -from $write_buffer -to [get_clocks clk_dsp]
set_false_path -hold -from $write_buffer -to [get_clocks clk_dsp]
