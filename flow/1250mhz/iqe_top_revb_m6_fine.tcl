# Revision B's settings of the 1.25 GHz grade's grid variant: release 2.0's, with the M6 supply pairs every 1.35 um

source [file join [file dirname [info script]] .. iqe_top_revb_r2.tcl]

set grid_straps [list \
  [list M5 $strap_width $strap_spacing $strap_pitch $strap_offset] \
  [list M6 0.288 0.096 1.35 0.7] \
  [list M7 0.544 0.096 5.4 2.0]]
