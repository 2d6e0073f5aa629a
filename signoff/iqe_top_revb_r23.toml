# Release 2.3 of revision B: release 2.2's top with the master's STATUS.XFER masked by the started flag, made in metal from two spare cells
include = "signoff/iqe_top.limits.toml"
design = "designs/iqe_top_r23.json"

[files]
synth = "build/r23/synth/iqe_top/synth/synth.v"
def = "build/r23/iqe_top_revb/finish/finish.def"
gds = "build/r23/iqe_top_revb/final/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/iqe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqe_top_shift.sdc"]

# hardened partition and the memories inside it
[[macro]]
name = "iqe_channel"
lef = "build/r23/iqe_channel/abstract/iqe_channel.lef"
gds = "build/r23/iqe_channel/final/final.gds"
lib = { slow = "build/r23/iqe_channel/abstract/iqe_channel_ss.lib", typical = "build/r23/iqe_channel/abstract/iqe_channel_tt.lib", fast = "build/r23/iqe_channel/abstract/iqe_channel_ff.lib" }
report = "build/signoff/iqe_channel_r23/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# asynchronous inputs and clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["func", "shift"]
reason = "raw resets from outside, each taken by a two-register synchronizer in both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_xfer.req"]
modes = ["func", "shift"]
reason = "request toggle of the generator settings transfer, taken by a two-register synchronizer in clk_dsp"

[[crossing]]
scheme = "reset"
from = ["u_ring_master.u_xfer.started"]
modes = ["func", "shift"]
reason = "started flag of the transfer's ring end, taken by a two-register synchronizer that holds the clk_dsp end in reset until the ring end is out of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_xfer.ack_toggle"]
modes = ["func", "shift"]
reason = "acknowledge toggle of the settings transfer, taken back by a two-register synchronizer in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.offset_low", "u_ring_master.freq3", "u_ring_master.shape", "u_ring_master.gain", "u_ring_master.noise"]
modes = ["func", "shift"]
reason = "generator settings can change at any clk_ring edge; clk_dsp copies them only when take, from the request synchronizer, is high, at most five clk_dsp edges after the request toggles, so before the next clk_ring edge while clk_dsp runs at least five times as fast as clk_ring"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel_*.scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs still in functional use, and inside each partition scan_en keeps them off the flops"

# scan
[[inserted]]
hold = { scan_en = 0, "u_channel_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched after the floorplan, the partitions' clk_dsp chains get a slice of them in front, so the partitions' scan inputs, which scan_en = 0 keeps off their flops, are driven anew, and the RTL drives the top's scan_out bits low"

# Release 2.0's goal for the bounding box, which follows from the partition's
[[goal]]
figure = "die_area_um2"
max = 92000

# the metal change against release 2.2's finished layout
[frozen]
start = "build/r22/iqe_top_revb/finish/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 2.3 masks the master's settings transfer's in_flight with started in XFER through an XOR2 and an OAI21 of release 2.1's spare cells, joined on M1 to M4 and their vias alone: every cell keeps its master and place, fill included, no pin, port or clock tree cell changes, no register is added, and V4 to M7 keep every shape"

# a metal-only change adds no cell
[[goal]]
figure = "cells_added"
max = 0
