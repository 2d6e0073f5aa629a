# Partition settings of the 1.25 GHz grade's grid variant: release 2.0's, with M5 straps nearly twice as wide

source [file join [file dirname [info script]] .. iqe_channel_r2.tcl]

# The grid takes M5 widths of 0.024 um and steps of 0.096 um from there, so 0.24 um is refused and
# 0.216 um is the widest below it. Pitch and offset stay, so the pairs keep their places.
set strap_width 0.216
set grid_straps [list [list M5 $strap_width $strap_spacing $strap_pitch $strap_offset]]
