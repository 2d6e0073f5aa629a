# Channel partition: one hardened block, placed eight times in the top.
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.25                 # the partition's share of the 2.5% per rail; the top takes the rest

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0     # profile store
macro_mw.fakeregfile_128x64 = 5.0  # delay line

[timing]
max_delay_ns = 1.0                 # clock-domain crossings and asynchronous inputs

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the core at 54% utilization of the synthesized cells and both memories,
# with its margin, as the frozen RTL gives it (7,742.7 um2 of die).
[[goal]]
figure = "die_area_um2"
max = 7750
