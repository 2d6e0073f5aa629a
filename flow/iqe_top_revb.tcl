# Layout settings of revision B of the top: the notch widened to the west, all else as revision A

source [file join [file dirname [info script]] iqe_top.tcl]

# The stages name the design after this file, which carries the revision's name as its build folder
# does. The netlist, its parasitics and its SDC keep the top's name.
set design iqe_top

# The notch takes the strip that revision A keeps free east of u_channel_5, so its west edge moves
# west by revision_b_strip and the DAC pins of the south row move with it.
set revision B

# placement regions
# Between u_channel_5's halo and the notch, the DAC registers of the south row have 2.5 um of rows
# (4.9 um in revision A), and their regions took all of it. With no place there for the leaf
# buffers of the clock tree or the lanes' inverters, the lanes ran up to 100 um away and back, and
# these registers set the latency of the whole tree. Their regions stop for 5 rows after every 15.
set south_dac_region_rows {15 5}
