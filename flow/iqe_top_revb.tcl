# Layout settings of revision B of the top: the notch widened to the west, all else as revision A

source [file join [file dirname [info script]] iqe_top.tcl]

# The stages name the design after this file, which carries the revision's name as its build folder
# does. The netlist, its parasitics and its SDC keep the top's name.
set design iqe_top

# The notch takes the strip that revision A keeps free east of u_channel_5, so its west edge moves
# west by revision_b_strip and the DAC pins of the south row move with it.
set revision B

# clock tree
# With leaf clusters of 20 um the tree came out 50 ps longer at FF than revision A's (mean arrival
# 331 against 280 ps). The derates grow with it, so every input port needed more hold delay than the
# rows beside the ports could take, and hold repair stopped short. Clusters of at most 16 um bring
# the latency back to revision A's.
set clock_cluster_diameter 16
