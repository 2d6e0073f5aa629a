# Layout settings of the top level

set blocks {iqe_channel}

# floorplan: partitions in two rows facing the spine, the south-east corner notched
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set edge_margin_x 7.5
set edge_margin_y 6.0
set channel_gap 10.0
set spine 24.0
set spine_over_notch 8.0
set revision_b_strip 20.0
set output_strip 6.0
set north_row {u_channel_0 u_channel_1 u_channel_2 u_channel_3 u_channel_4}
set south_row {u_channel_7 u_channel_6 u_channel_5}
# M5 tracks of the partitions' pins, as the partition lays them from its own origin
set block_pin_pitch 0.048
set block_pin_offset 0.012
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 4.0
set pin_min_tracks 2
# The router takes the notch for an obstruction, and a pin that touches it breaks the end-of-line
# and short rules on every DAC lane, so these pins stand just inside the die.
set notch_pin_inset 0.1

# North edge, west to east, with clk_dsp near the middle and scan ports near their channels. The
# outer south edge gets no pin at all, which keeps it clear of the notch for revision B.
set north_pins {ring_in_valid ring_in_data rst_ring_n clk_ring ring_out_valid ring_out_data}
foreach channel {0 7 1 6} {
  foreach chain {0 1 2 3} {
    lappend north_pins "scan_in\[[expr {4 * $channel + $chain}]\]" "scan_out\[[expr {4 * $channel + $chain}]\]"
  }
}
lappend north_pins prof_strobe prof_mask prof_index rst_dsp_n clk_dsp test_mode scan_en
foreach channel {2 5 3 4} {
  foreach chain {0 1 2 3} {
    lappend north_pins "scan_in\[[expr {4 * $channel + $chain}]\]" "scan_out\[[expr {4 * $channel + $chain}]\]"
  }
}
foreach chain {32 33 34 35} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Regions of the pipeline registers are sized for this fill. At 0.5 the generator's region had no
# room left for the hold buffers of its scan paths.
set pipeline_fill 0.4
set generator_length 80.0

# power grid: straps as {layer width spacing pitch offset}; M6 and M7 cover the whole L
set top_layer M7
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
# Each partition's current enters its M5 straps where the M6 straps cross them. At 0.288 um every
# 10.8 um the top alone dropped 4% (1.25% allowed); wide M6 straps every 2.7 um bring it to 1.2%.
set grid_straps [list \
  [list M5 $strap_width $strap_spacing $strap_pitch $strap_offset] \
  [list M6 0.544 0.096 2.7 2.0] \
  [list M7 0.544 0.096 5.4 2.0]]
# M6 to M7 vias at the default pitch break the via spacing rule
set grid_cut_pitch {M7 {0.34 0.08}}
set grid_pin_layers {M7}

# Scan: the top's own chains. The RTL wires each partition chain from its own port pair, and the
# scan stage puts a slice of the top's flops in front of it, from the port, so that every chain of
# a clock comes out near the same length.
set scan_chains {
  {32 clk_dsp scan_in[32] scan_out[32]}
  {33 clk_dsp scan_in[33] scan_out[33]}
  {34 clk_dsp scan_in[34] scan_out[34]}
  {35 clk_ring scan_in[35] scan_out[35]}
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
set kept_port_buffers {rst_dsp_n rst_ring_n}
set signal_layers M2-M7
set place_density 0.5
set max_wire_length 100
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
set memory_clock_pins {}
set hold_margin 0
# The rows by the ports are full, and the delay cells give hold repair more delay per site there
# than buffers do.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# With the delay cells, hold repair padded the generator's shaping loop down to 11 ps of setup slack,
# so it keeps this much in hand.
set hold_setup_margin 25

# routing: over the partitions only M6 and M7 are free, since their abstracts block M1 to M5
set clock_layers M2-M7
set route_adjustments {M2 0.3 M3-M7 0.2}
# detailed routing starts only within this much of closure, in ps
set route_slack_floor -20
# At global route the design repair of the nets over the partitions either finds no room and is
# taken back, or buffers about 7,000 nets and pushes the tree's leaf buffers aside, which moved the
# DAC registers' clock by 40 ps. The top leaves that repair to the ECO, on extracted wires.
set route_repair_design 0

# ECO on the extracted routes, in ps
set eco_hold_margin 3

# finish
set finish_from eco
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
