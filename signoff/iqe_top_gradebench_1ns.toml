# The 1.25 GHz grade's testbench at 1.0 ns on release 2.2's RTL and release 2.2's own cases, for
# the bench alone (--only lock,design,bench), beside release 2.2's own bench
include = "signoff/iqe_top.limits.toml"
design = "designs/iqe_top_gradebench_1ns.json"

[[macro]]
name = "iqe_channel"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
