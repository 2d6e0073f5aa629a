# Release 2.2: FMT's crossing, added to the partition's constraints of every mode
# FMT is held in clk_ring by the spare register of the metal change, whose name does not match
# ENABLE's. FMT is written with ENABLE by a CTRL write and copied into clk_dsp with it when take is
# high, so it takes ENABLE's bound for the same reason.
set format [get_cells spare_c14_reg]
set_max_delay 1000 -ignore_clock_latency -from $format -to [get_clocks clk_dsp]
set_false_path -hold -from $format -to [get_clocks clk_dsp]
