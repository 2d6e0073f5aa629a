# Channel partition of the 1.25 GHz speed grade: one hardened block, placed eight times in the top.
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.25                 # the partition's share of the 2.5% per rail; the top takes the rest

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# 3 mW and 5 mW at 1.0 GHz, scaled with the clock: the memories' power is switching power
macro_mw.fakeram_256x128 = 3.75    # profile store
macro_mw.fakeregfile_128x64 = 6.25 # delay line

[timing]
max_delay_ns = 0.8                 # clock-domain crossings and asynchronous inputs: one clk_dsp period

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8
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
