# Top level: phase-noise generator, input and output pipelines, ring master, and the eight channel partitions.
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.25                 # the top's share of the 2.5% per rail; each partition takes the rest

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# Sample inputs, west edge
[[timing.port]]
name = ["s_axis*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# DAC lane outputs, the notch's two inner edges
[[timing.port]]
name = ["dac*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# Profile select from the sequencer, north edge
[[timing.port]]
name = ["prof_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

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

[[goal]]
figure = "bench_throughput_gsps"
min = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline at RTL freeze: the bounding box of the L that the partitions at 54% give, with the
# spine, channels and margins (104,527 um2). Both outline revisions share this box.
[[goal]]
figure = "die_area_um2"
max = 104600
