# Release 2.3: release 2.2's partition with STATUS.XFER masked by the started flag, made in metal from a spare OAI21 used as a NAND
include = "signoff/iqe_channel.limits.toml"
design = "designs/iqe_channel_r23.json"

[files]
synth = "build/r23/synth/iqe_channel/synth/synth.v"
def = "build/r23/iqe_channel/finish/finish.def"
gds = "build/r23/iqe_channel/final/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/r22/iqe_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r22/iqe_channel_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Port budgets of the partition. Every port is registered on the partition side, so a path from a
# top register to a partition register splits one cycle between the two levels.
[[timing.port]]
name = ["in_*", "pn_*", "prof_*", "rst_dsp_n", "rst_cross_dsp_n", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*", "rst_ring_n", "rst_cross_ring_n"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_en comes 4 ns into the shift cycle at the top's pin, and the top takes 2.5 ns more to bring
# it here (the specification's split of the shift budget)
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_xfer.req", "u_profile_xfer.req"]
modes = ["func", "shift"]
reason = "request toggle of a ring-to-DSP transfer, taken by a two-register synchronizer in clk_dsp"

[[crossing]]
scheme = "reset"
from = ["u_settings_xfer.started", "u_profile_xfer.started"]
modes = ["func", "shift"]
reason = "started flag of a transfer's ring end, taken by a two-register synchronizer that holds the clk_dsp end in reset until the ring end is out of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_xfer.ack_toggle", "u_profile_xfer.ack_toggle"]
modes = ["func", "shift"]
reason = "acknowledge toggle of a transfer, taken back by a two-register synchronizer in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.delay", "u_ring_node.enable", "u_ring_node.profile_addr", "u_ring_node.profile_data"]
modes = ["func", "shift"]
reason = "the profile buffer stays still in clk_ring until its transfer is acknowledged, and the settings can change at any clk_ring edge; clk_dsp copies both only when take, from the request synchronizer, is high, at most five clk_dsp edges after the request toggles, so before the next clk_ring edge while clk_dsp runs at least five times as fast as clk_ring"

[[crossing]]
scheme = "qualified"
from = ["spare_c14_reg"]
modes = ["func", "shift"]
reason = "FMT, held in this spare register by release 2.2, is written with ENABLE by a CTRL write and copied into clk_dsp with it when take is high, so it crosses as ENABLE does"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan, and the RTL drives scan_out low"

# Release 2.0's area goal: 85% of release 1.x's die of 7,742.7 um2
[[goal]]
figure = "die_area_um2"
max = 6580

# the metal change against release 2.2's finished layout
[frozen]
start = "build/r22/iqe_channel/finish/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5"]
reason = "release 2.3 masks the settings transfer's in_flight with started in XFER through one of release 2.1's spare OAI21 cells, used as a NAND, joined on M1 to M3 and their vias, the cluster's tie-low net losing its M4 wire: every cell keeps its master and place, fill included, no pin, port or clock tree cell changes, no register is added, and V4 and M5 keep every shape"

# a metal-only change adds no cell
[[goal]]
figure = "cells_added"
max = 0

# The bench must tell the two releases apart: with release 2.2's busy put back, the reset case fails.
[[fault]]
patch = "tests/faults/release_2_2_xfer.patch"
fails = "bench"
