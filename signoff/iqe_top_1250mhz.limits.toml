# Top level of the 1.25 GHz speed grade: phase-noise generator, input and output pipelines,
# ring master, and the eight channel partitions. Function, ports and outline revisions as at 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.25                 # the top's share of the 2.5% per rail; each partition takes the rest

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# The sample, DAC and sequencer budgets keep their share of the clk_dsp period: 45%, 50% and 55%
# of 1.0 ns at 1.0 GHz, so 360, 400 and 440 ps at 1.25 GHz.

# Sample inputs, west edge
[[timing.port]]
name = ["s_axis*"]
modes = ["func"]
input_pct = [0, 45]

# DAC lane outputs, the notch's two inner edges
[[timing.port]]
name = ["dac*"]
modes = ["func"]
output_pct = [0, 50]

# Profile select from the sequencer, north edge
[[timing.port]]
name = ["prof_*"]
modes = ["func"]
input_pct = [0, 55]

# Register ring, north edge, on clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift, on the 10 ns shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Two samples per clock per channel, eight channels, at 1.25 GHz
[[goal]]
figure = "bench_throughput_gsps"
min = 20.0

[[goal]]
figure = "bench_latency_cycles"
max = 21
