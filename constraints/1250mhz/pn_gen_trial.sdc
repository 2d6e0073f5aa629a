# Phase-noise generator alone at 1.25 GHz, slow corner. Units are ps and fF.

# clock
set period 800
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every input comes from a register of the ring master or the reset synchronizer, and every output
# leaves a register, so 40% of the cycle on each side keeps the ports off the worst paths.
set inputs [get_ports {take ring_* rst_dsp_n}]
set_input_delay [expr {0.4 * $period}] -clock clk_dsp $inputs
set_input_delay -min 0 -clock clk_dsp $inputs
set_output_delay [expr {0.4 * $period}] -clock clk_dsp [all_outputs]
