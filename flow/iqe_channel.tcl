# Layout settings of the channel partition

# floorplan
set utilization 0.54
set aspect_ratio [expr {105.0 / 92.0}]
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set pin_layer M5
set pin_edge_margin 3.0
# Pins stand at least four tracks apart. At two, the top's wires that drop onto neighbouring pins
# from M6 break the end-of-line rules there.
set pin_min_tracks 4
set dline_ram_lift 9.0
# Memories stand on multiples of 2.16 um, where the rows (0.27 um) meet the M4 tracks (0.048 um)
# of their pins. Off that grid the router finds no access to any of their pins.
set macro_step 2.16

# south edge, west to east: ring input, inputs, clk_dsp near the middle, outputs, ring output
set pin_order {
  ring_in_valid ring_in_data rst_ring_n rst_cross_ring_n clk_ring
  test_mode scan_en scan_in rst_dsp_n rst_cross_dsp_n prof_load prof_index
  in_tvalid in_tdata pn_cos0 pn_sin0 clk_dsp pn_cos1 pn_sin1
  out_tvalid out_tdata scan_out ring_out_data ring_out_valid
}

# power grid: straps as {layer width spacing pitch offset}, supply pins on M5
set top_layer M5
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
set grid_straps [list [list M5 $strap_width $strap_spacing $strap_pitch $strap_offset]]
set grid_cut_pitch {}
set grid_pin_layers {M5}

# scan: chain index, clock port and scan ports
set scan_chains {
  {0 clk_dsp scan_in[0] scan_out[0]}
  {1 clk_dsp scan_in[1] scan_out[1]}
  {2 clk_dsp scan_in[2] scan_out[2]}
  {3 clk_ring scan_in[3] scan_out[3]}
}

# a synchronizer's first stage by its register name, and the name of its second stage
set first_stage {^(.*\.)stage1(\\\[\d+\\\])?$}
set second_stage {\1stage2\2}
# the same as a pattern, for scripts/check_floorplan.py
set first_stage_pattern {*.stage1[$[]*}
set scan_max_length 2000
# chains snake through bands of eight rows
set row_band 2.16

# placement
set kept_port_buffers {}
set signal_layers M2-M5
set place_density 0.62
set max_wire_length 60
set setup_margin 0
set max_repair_utilization 80
set slvt_share_max 0.28

# clock tree
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 20
# Slew aim at the register pins at SS, in ps. Routed leaves came out at twice the builder's estimate,
# and sign-off allows 60 ps at TT.
set clock_max_slew 35
set clock_max_skew 25
set memory_clock_pins {clk rclk wclk}
# Sign-off reads hold inside the partition a few ps worse once the top is timed flat.
set hold_margin 5
set hold_cells {}
set hold_setup_margin 0

# routing
set clock_layers M2-M5
set route_adjustments {M2 0.3 M3-M5 0.2}
# detailed routing starts only within this much of closure, in ps
set route_slack_floor -20
set route_repair_design 1

# finish
set finish_from eco
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO on the extracted routes, in ps: sign-off extracts anew and reads hold a little differently
set eco_hold_margin 8
