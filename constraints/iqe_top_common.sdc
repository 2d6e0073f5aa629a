# Top-level constraints, shared by the sign-off modes and the flow
# Units are ps and fF. sdc_mode is func, shift or flow. The partitions are timed by their own views.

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set ring [at_mean_arrival clk_ring]

set samples [get_ports {s_axis*}]
set lanes [get_ports {dac*}]
set profile_select [get_ports {prof_*}]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set raw_resets [get_ports {rst_dsp_n rst_ring_n}]
set test_controls [get_ports {scan_en test_mode}]

# Scan port 4c+3 carries the clk_ring chain of u_channel_c and port 35 the top's own; the other
# chains are on clk_dsp.
set dsp_scan_inputs {}
set dsp_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit % 4 == 3} {
    lappend ring_scan_inputs "scan_in\[$bit\]"
    lappend ring_scan_outputs "scan_out\[$bit\]"
  } else {
    lappend dsp_scan_inputs "scan_in\[$bit\]"
    lappend dsp_scan_outputs "scan_out\[$bit\]"
  }
}
set dsp_scan_inputs [get_ports $dsp_scan_inputs]
set dsp_scan_outputs [get_ports $dsp_scan_outputs]
set ring_scan_inputs [get_ports $ring_scan_inputs]
set ring_scan_outputs [get_ports $ring_scan_outputs]

if {$sdc_mode eq "shift"} {
  set sample_budget 4000
  set lane_budget 4000
  set profile_budget 4000
} else {
  set sample_budget 450
  set lane_budget 500
  set profile_budget 550
}
set ring_budget 4000
set scan_budget 4000
set input_min 0
if {$sdc_mode eq "flow"} {
  # The flow times scan ports within the 1 ns cycle, so that their hold is repaired.
  set scan_budget 0
  # Flat timing counts the port budgets from a mean clock arrival that the partitions' registers
  # pull about 12 ps earlier than the top's own do, so the flow repairs input hold against a
  # reference 15 ps earlier.
  set input_min -15
}

# sample inputs, west edge
set_input_delay {*}$dsp -min $input_min $samples
set_input_delay {*}$dsp -max $sample_budget $samples

# DAC lanes, the notch's inner edges
set_output_delay {*}$dsp -min 0 $lanes
set_output_delay {*}$dsp -max $lane_budget $lanes

# profile select, north edge
set_input_delay {*}$dsp -min $input_min $profile_select
set_input_delay {*}$dsp -max $profile_budget $profile_select

# register ring, north edge
set_input_delay {*}$ring -min $input_min $ring_inputs
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs

# scan chains, north edge
set_input_delay {*}$dsp -min $input_min $dsp_scan_inputs
set_input_delay {*}$dsp -max $scan_budget $dsp_scan_inputs
set_output_delay {*}$dsp -min 0 $dsp_scan_outputs
set_output_delay {*}$dsp -max $scan_budget $dsp_scan_outputs
set_input_delay {*}$ring -min $input_min $ring_scan_inputs
set_input_delay {*}$ring -max $scan_budget $ring_scan_inputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs
set_output_delay {*}$ring -max $scan_budget $ring_scan_outputs

if {$sdc_mode eq "func"} {
  # With scan_en held low the chain ports carry nothing that a function uses.
  set_false_path -from [concat $dsp_scan_inputs $ring_scan_inputs]
  set_false_path -to [concat $dsp_scan_outputs $ring_scan_outputs]
}

# test controls, in the shift cycle
# scan_en reaches this pin 4 ns into the 10 ns shift cycle. The top has 2.5 ns to bring it to the
# partitions' ports and its own scan muxes, and each partition 3.5 ns inside. The flow gives
# test_mode the same budget. clk_dsp serves as the reference for the clk_ring flops too, since in
# shift both clocks run at 10 ns.
set test_budget 4000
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

if {$sdc_mode eq "flow"} {
  # The layout tools report an endpoint that only a set_max_delay from an unclocked port reaches
  # as unconstrained, so in the flow the raw resets count from clk_dsp. The bound below still
  # replaces their setup check, and sign-off reads them as unclocked.
  set_input_delay {*}$dsp 0 $raw_resets
}

# asynchronous inputs and clock domain crossings
# clk_ring and clk_dsp are asynchronous, and so are the raw resets to both. Each crossing below
# is bounded to one clk_dsp period, without the clock trees, and its hold check is dropped because
# no edge of one clock has a fixed place against the other.

# The raw resets go only into the first stages of the reset synchronizers, in both clocks.
set_max_delay 1000 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# The ring master's request toggle and its started flag enter two-register synchronizers in
# clk_dsp, and the acknowledge toggle returns through one in clk_ring. Only the first stage of
# each takes the other clock. The reset of a first stage comes from its own clock and stays timed.
set dsp_synchronizers [get_pins {*u_sync_req.stage1*/D *u_sync_started.stage1*/D}]
set ring_synchronizers [get_pins {*u_sync_ack.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $dsp_synchronizers
set_false_path -hold -from [get_clocks clk_ring] -to $dsp_synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dsp] -to $ring_synchronizers
set_false_path -hold -from [get_clocks clk_dsp] -to $ring_synchronizers

# OFF, K, G and NE can change at any clk_ring edge, also while a transfer is in flight. The
# generator copies them only when take is high, at most five clk_dsp edges after the request toggles
# (the transfer at the end of a crossing's reset), so before the next clk_ring edge can change them
# as long as clk_dsp runs at least five times as fast as clk_ring.
set settings [get_cells {u_ring_master.offset_low* u_ring_master.freq3* u_ring_master.shape* u_ring_master.gain* u_ring_master.noise*}]
set_max_delay 1000 -ignore_clock_latency -from $settings -to [get_clocks clk_dsp]
set_false_path -hold -from $settings -to [get_clocks clk_dsp]
