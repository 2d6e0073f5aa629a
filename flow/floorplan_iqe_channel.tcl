# Channel partition: outline from the netlist's area, memories along the data flow, pins on the spine's edge

# core at the planned utilization and aspect ratio, in whole sites and pairs of rows
set needed [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($needed / $aspect_ratio)}] $site_width]
set core_height [snap [expr {$needed / $core_width}] [expr {2 * $row_height}]]
set core_area [expr {$core_width * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

make_outline \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Profile memory flush with the east edge at the top. Its pins are on its west side, which faces the
# coefficient registers and the filter.
set profile [instance_of_master fakeram_256x128]
set width [microns [[$profile getMaster] getWidth]]
set height [microns [[$profile getMaster] getHeight]]
set x [expr {$core_left + floor(($core_width - $width) / $site_width) * $site_width}]
set y [expr {floor(($core_top - $height) / $macro_step) * $macro_step}]
place_fixed $profile $x $y R0

# Delay-line memory flush with the west edge, just above the input pins. Mirrored, so that its pins
# face east towards the port registers and the filter.
set dline [instance_of_master fakeregfile_128x64]
set y [expr {max(ceil($core_bottom / $macro_step), round(($core_bottom + $dline_ram_lift) / $macro_step)) * $macro_step}]
place_fixed $dline $core_left $y MY

# All pins in one row on the south edge, in the order of pin_order from west to east
set ports [ports_of_groups $pin_order]
check_all_ports_placed
place_pin_row $ports $pin_layer {- 0} {0 1} [expr {$core_left + $pin_edge_margin}] [expr {$core_right - $pin_edge_margin}]
