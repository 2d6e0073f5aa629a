# Top: an L with the south-east corner notched for the DAC lanes, partitions in two rows whose pin
# edges face the spine, pins by edge and channel order, pipeline registers along their routes

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster [lindex $blocks 0]]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]

proc on_sites {x} {
  global site_width
  expr {round($x / $site_width) * $site_width}
}

proc on_rows {y} {
  global row_height
  expr {round($y / $row_height) * $row_height}
}

# outline, derived from the partition's size
set column_pitch [expr {$part_width + $channel_gap}]
set die_width [on_sites [expr {5 * $part_width + 4 * $channel_gap + 2 * $edge_margin_x}]]
set south_y [on_rows $edge_margin_y]
set north_y [on_rows [expr {$south_y + $part_height + $spine}]]
set die_height [on_rows [expr {$north_y + $part_height + $edge_margin_y}]]
set strip_x [expr {$edge_margin_x + 3 * $part_width + 2 * $channel_gap}]
set notch_x [on_sites [expr {$strip_x + $revision_b_strip + $output_strip}]]
# Revision B widens the notch by exactly the strip. Its west edge then falls off the site grid, which
# only shortens the rows beside it by a fraction of a site.
set revision_b [expr {[info exists revision] && $revision eq "B"}]
if {$revision_b} {
  set notch_x [expr {$notch_x - $revision_b_strip}]
}
set notch_y [on_rows [expr {$north_y - $spine_over_notch}]]

set die [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set c $core_margin
set core [list $c $c [expr {$notch_x - $c}] $c [expr {$notch_x - $c}] [expr {$notch_y + $c}] \
  [expr {$die_width - $c}] [expr {$notch_y + $c}] [expr {$die_width - $c}] [expr {$die_height - $c}] $c [expr {$die_height - $c}]]
make_outline -die_area $die -core_area $core

set notch_area [expr {($die_width - $notch_x) * $notch_y}]
set box_area [expr {$die_width * $die_height}]
set core_area [expr {($die_width - 2 * $c) * ($die_height - 2 * $c) - ($die_width - $notch_x) * $notch_y}]
puts [format "outline: %.3f x %.3f um (%.2f:1), notch %.3f x %.3f um (%.1f%% of the box), spine %.1f um, %.1f um over the notch" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width - $notch_x}] $notch_y \
  [expr {100 * $notch_area / $box_area}] [expr {$north_y - $south_y - $part_height}] [expr {$north_y - $notch_y}]]

# The first site at or after x where the partition's M5 pins fall on the top's M5 tracks. Off
# them, the router reaches each pin through M6 and the landings of neighbouring pins collide.
proc on_pin_tracks {x turned} {
  global site_width part_width block_pin_pitch block_pin_offset
  set nm [expr {round($block_pin_pitch * 1000)}]
  for {set step 0} {$step < 1000} {incr step} {
    set candidate [expr {[on_sites $x] + $step * $site_width}]
    set pin [expr {$turned ? $candidate + $part_width - 2 * $block_pin_offset : $candidate}]
    if {round($pin * 1000) % $nm == 0} { return $candidate }
  }
  fail "no site near $x puts the partition's pins on tracks"
}

# partitions: the north row west to east as drawn, the south row turned, so that it faces north
set column 0
foreach name $north_row {
  place_fixed [$block findInst $name] [on_pin_tracks [expr {$edge_margin_x + $column * $column_pitch}] 0] $north_y R0
  incr column
}
set column 0
foreach name $south_row {
  place_fixed [$block findInst $name] [on_pin_tracks [expr {$edge_margin_x + $column * $column_pitch}] 1] $south_y R180
  incr column
}
foreach name [concat $north_row $south_row] {
  set box [[$block findInst $name] getBBox]
  if {[microns [$box xMax]] > $notch_x && [microns [$box yMin]] < $notch_y} { fail "$name stands in the notch" }
}

# The strip east of u_channel_5 is kept for revision B, which widens the notch over it: no rows.
if {!$revision_b} {
  cut_rows $strip_x 0 [expr {$strip_x + $revision_b_strip}] [expr {$notch_y + $c}]
}

# pins: samples on the west edge in channel order from the north, DAC lanes of the north row on
# the notch's north edge and of the south row on its west edge, the rest on the north edge
set sample_groups {}
set north_dacs {}
set south_dacs {}
foreach channel {0 1 2 3 4 5 6 7} {
  lappend sample_groups s_axis${channel}_tdata s_axis${channel}_tvalid
  if {$channel < 5} {
    lappend north_dacs dac${channel}_data dac${channel}_valid
  } else {
    lappend south_dacs dac${channel}_data dac${channel}_valid
  }
}
set m $pin_edge_margin
place_pin_row [ports_of_groups $sample_groups] $pin_layer_horizontal {0 -} {1 0} \
  [expr {$die_height - $c - $m}] [expr {$c + $m}]
place_pin_row [ports_of_groups $north_dacs] $pin_layer_vertical [list - [expr {$notch_y + $notch_pin_inset}]] {0 1} \
  [expr {$notch_x + $c + $m}] [expr {$die_width - $c - $m}]
place_pin_row [ports_of_groups $south_dacs] $pin_layer_horizontal [list [expr {$notch_x - $notch_pin_inset}] -] {-1 0} \
  [expr {$notch_y - $m}] [expr {$c + $m}]
place_pin_row [ports_of_groups $north_pins] $pin_layer_vertical [list - $die_height] {0 -1} \
  [expr {$c + $m}] [expr {$die_width - $c - $m}]
check_all_ports_placed

# ---- pipeline registers, each stage in a region along its route

proc instances_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {![llength $found]} { fail "no instance matches $pattern" }
  return $found
}

# area that the cells will take once their flops have become scan flops
proc scan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# A region of the given length along x or y at a fixed side, as deep as its cells need at the
# planned fill, but at least two rows or, across rows, three flops. A region across rows may be cut
# into bands of whole rows, given as {rows gap}, to leave rows free between them.
proc pipeline_region {name insts axis low high side base {bands {}}} {
  global pipeline_fill row_height
  set length [expr {max($high - $low, 2.0)}]
  set least [expr {$axis eq "x" ? 2 * $row_height : 4.0}]
  set depth [expr {max($least, [scan_area $insts] / $pipeline_fill / $length)}]
  set far [expr {$base + $side * $depth}]
  if {$axis eq "x"} {
    set boxes [list [list $low [expr {min($base, $far)}] [expr {$low + $length}] [expr {max($base, $far)}]]]
  } elseif {![llength $bands]} {
    set boxes [list [list [expr {min($base, $far)}] $low [expr {max($base, $far)}] [expr {$low + $length}]]]
  } else {
    lassign $bands rows gap
    set bottom [expr {floor($low / $row_height) * $row_height}]
    set top [expr {ceil(($low + $length) / $row_height) * $row_height}]
    set boxes {}
    for {set y $bottom} {$y < $top - $row_height / 2} {set y [expr {$y + ($rows + $gap) * $row_height}]} {
      lappend boxes [list [expr {min($base, $far)}] $y [expr {max($base, $far)}] [expr {min($y + $rows * $row_height, $top)}]]
    }
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  }
  foreach inst $insts { $region addInst $inst }
  lassign [lindex $boxes 0] x1 y1
  lassign [lindex $boxes end] x0 y0 x2 y2
  puts [format "region %s: %d cells in %.2f %.2f %.2f %.2f, %d box(es)" $name [llength $insts] $x1 $y1 $x2 $y2 [llength $boxes]]
}

proc pin_span {inst pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  list $low $high
}

proc port_span {pattern axis} {
  set low 1e9
  set high -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set value [microns [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  list $low $high
}

# Rows start this far from a partition, past its halo. The first and last stage of each pipeline
# get a region at their ends of the route, and the placer puts the middle stage between them.
set clearance [expr {$macro_halo + 0.3}]
set spine_low [expr {$south_y + $part_height + $clearance}]
set spine_high [expr {$north_y - $clearance}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

foreach channel {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_channel_$channel]
  set north [expr {$channel < 5}]
  # the band beside the partition's pin edge, in the spine
  set side [expr {$north ? -1 : 1}]
  set edge [expr {$north ? $spine_high : $spine_low}]

  # I1 by the sample pins on the west edge, I3 by the partition's inputs
  lassign [port_span s_axis${channel}_* y] low high
  pipeline_region in1_$channel [instances_named u_in_pipe_$channel.stage1_*] y $low $high 1 [expr {$c + 0.5}]
  lassign [pin_span $inst in_t*] low high
  pipeline_region in3_$channel [instances_named u_in_pipe_$channel.stage3_*] x $low $high $side $edge

  # O1 by the partition's outputs, O3 by the DAC pins on the notch
  lassign [pin_span $inst out_t*] low high
  pipeline_region out1_$channel [instances_named u_out_pipe_$channel.stage1_*] x $low $high $side $edge
  if {$north} {
    lassign [port_span dac${channel}_* x] low high
    pipeline_region out3_$channel [instances_named u_out_pipe_$channel.stage3_*] x $low $high 1 [expr {$notch_y + $c + 0.3}]
  } else {
    set bands {}
    if {[info exists south_dac_region_rows]} { set bands $south_dac_region_rows }
    lassign [port_span dac${channel}_* y] low high
    pipeline_region out3_$channel [instances_named u_out_pipe_$channel.stage3_*] y $low $high -1 [expr {$notch_x - $c - 0.3}] $bands
  }

  # the last stage of the profile strobe and B3 by the partition's inputs
  lassign [pin_span $inst prof_*] low high
  pipeline_region load3_$channel [instances_named u_load_pipe_$channel.stage3_*] x $low $high $side $edge
  lassign [pin_span $inst pn_*] low high
  pipeline_region angle3_$channel [instances_named u_broadcast.u_b3_$channel.*] x $low $high $side $edge
}

# the first stage of every channel's profile strobe by the profile pins on the north edge
lassign [port_span prof_* x] low high
pipeline_region load1 [instances_named u_load_pipe_*.stage1_*] x $low $high -1 [expr {$die_height - $c - 0.3}]

# the generator in the middle of the spine, under the middle of the north row
set generator [instances_named u_pn_gen.*]
set middle [expr {$edge_margin_x + 2 * $column_pitch + $part_width / 2}]
set length $generator_length
set depth [expr {[scan_area $generator] / $pipeline_fill / $length}]
pipeline_region generator $generator x [expr {$middle - $length / 2}] [expr {$middle + $length / 2}] 1 \
  [expr {$spine_middle - $depth / 2}]
