#!/usr/bin/env python3
"""Four-state reset test of iqe_top from an all-X start, on the RTL or on the netlists of both levels."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CheckError, cell_models, model_files, read_netlist, run, simulator_command, tail  # noqa: E402

CHANNELS = 8

# The bench holds both raw resets low for the least length, 8 clk_ring cycles, from time 0, when
# every register and memory word is X. The top's registers hold their reset values from the third
# edge after the first that samples a reset low, so every output is sampled from then on, at the
# falling edge of its own clock, during the reset and for RUN_CYCLES clk_dsp cycles after it. With
# no ring traffic every channel stays disabled, so the DAC ports must also read zero.
BENCH = """// Reset from an all-X start, with every output sampled once the reset has acted
module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CYCLES = @RUN_CYCLES@;
  localparam int ACTED_EDGES = 3;
  localparam int MESSAGE_LIMIT = 20;

  // clocks as the main bench has them, no edge of one on an edge of the other
  logic clk_dsp = 1'b0;
  logic clk_ring = 1'b0;
  initial forever begin
    #0.5 clk_dsp = 1'b1;
    #0.5 clk_dsp = 1'b0;
  end
  initial begin
    #5.25;
    forever begin
      clk_ring = 1'b1;
      #5 clk_ring = 1'b0;
      #5;
    end
  end

  logic rst_dsp_n = 1'b0;
  logic rst_ring_n = 1'b0;
@PORTS@
  logic [7:0] prof_index = '0;
  logic [7:0] prof_mask = '0;
  logic prof_strobe = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  iqe_top dut (.*);

  // sample inputs: known words, every pair valid, new at every falling edge
  int unsigned seed = 32'h2545f491;
  always @(negedge clk_dsp) begin
@DRIVE@
  end

  int dsp_edges;
  int ring_edges;
  always @(posedge clk_dsp) dsp_edges++;
  always @(posedge clk_ring) ring_edges++;

  int samples [2];
  int unknown [2];
  int nonzero [2];
  int messages;

  task automatic note(int group, string port, int edge_count, logic [48:0] value, bit is_unknown);
    if (is_unknown) unknown[group]++;
    else nonzero[group]++;
    if (messages < MESSAGE_LIMIT)
      $display("reset: %s is %h after edge %0d of its clock (%s)", port, value, edge_count,
               is_unknown ? "unknown" : "not zero");
    messages++;
  endtask

  always @(negedge clk_dsp) if (dsp_edges > ACTED_EDGES) begin
@CHECK_DSP@
  end

  always @(negedge clk_ring) if (ring_edges > ACTED_EDGES) begin
    samples[1]++;
    if ($isunknown({ring_out_valid, ring_out_data})) note(1, "ring_out", ring_edges, {ring_out_valid, ring_out_data}, 1'b1);
    else if ({ring_out_valid, ring_out_data} != 0) note(1, "ring_out", ring_edges, {ring_out_valid, ring_out_data}, 1'b0);
  end

  initial begin
    #(RESET_RING_CYCLES * 10.0);
    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("reset: released at %0t after %0d clk_dsp and %0d clk_ring edges", $realtime, dsp_edges, ring_edges);
    repeat (RUN_CYCLES) @(posedge clk_dsp);
    @(negedge clk_dsp);
    $display("RESET dac samples %0d unknown %0d nonzero %0d", samples[0], unknown[0], nonzero[0]);
    $display("RESET ring samples %0d unknown %0d nonzero %0d", samples[1], unknown[1], nonzero[1]);
    if (unknown[0] + unknown[1] + nonzero[0] + nonzero[1] != 0 || samples[0] == 0 || samples[1] == 0) begin
      $display("RESET FAIL");
      $fatal(1, "outputs unknown or not zero after the reset acted");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
"""


def bench_text(run_cycles):
    ports = []
    drive = []
    check = []
    for channel in range(CHANNELS):
        ports.append(f"  logic [47:0] s_axis{channel}_tdata = '0;")
        ports.append(f"  logic s_axis{channel}_tvalid = 1'b1;")
        ports.append(f"  wire [47:0] dac{channel}_data;")
        ports.append(f"  wire dac{channel}_valid;")
        drive.append("    seed = seed * 32'd1664525 + 32'd1013904223;")
        drive.append(f"    s_axis{channel}_tdata = {{seed[31:8], seed[23:0]}};")
        check.append("    samples[0]++;")
        check.append(f"    if ($isunknown({{dac{channel}_valid, dac{channel}_data}})) "
                     f"note(0, \"dac{channel}\", dsp_edges, {{dac{channel}_valid, dac{channel}_data}}, 1'b1);")
        check.append(f"    else if ({{dac{channel}_valid, dac{channel}_data}} != 0) "
                     f"note(0, \"dac{channel}\", dsp_edges, {{dac{channel}_valid, dac{channel}_data}}, 1'b0);")
    text = BENCH.replace("@RUN_CYCLES@", str(run_cycles))
    return text.replace("@PORTS@", "\n".join(ports)).replace("@DRIVE@", "\n".join(drive)).replace("@CHECK_DSP@", "\n".join(check))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of the run, such as rtl, synth or final")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL, for a patched copy")
    parser.add_argument("--top-netlist", help="netlist of iqe_top")
    parser.add_argument("--block-netlist", help="netlist of iqe_channel")
    parser.add_argument("--liberty", nargs="*", default=None, help="Liberty files for the cell models")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIMULATION"),
                        help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--cells", default=os.path.join("build", "checks", "cells"), help="folder of the cell models")
    parser.add_argument("--run-cycles", type=int, default=600, help="clk_dsp cycles after the release")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    return parser.parse_args()


def rtl_sources(folder):
    try:
        listed = subprocess.run([sys.executable, os.path.join("scripts", "rtl_files.py"), "iqe_top", "--rtl", folder],
                                capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        raise CheckError("scripts/rtl_files.py did not answer")
    files = listed.stdout.split()
    if listed.returncode != 0 or not files:
        raise CheckError(f"cannot list the RTL of iqe_top: {listed.stderr.strip()}")
    models = [os.path.join("models", name) for name in sorted(os.listdir("models")) if name.endswith(".sv")]
    return files + models


def netlist_sources(args, folder):
    for path in (args.top_netlist, args.block_netlist):
        if not path:
            raise CheckError("a netlist run needs --top-netlist and --block-netlist")
    top_modules = read_netlist(args.top_netlist)
    block_modules = read_netlist(args.block_netlist)
    if "iqe_top" not in top_modules:
        raise CheckError(f"{args.top_netlist} has no module iqe_top")
    if "iqe_channel" not in block_modules:
        raise CheckError(f"{args.block_netlist} has no module iqe_channel")
    if "iqe_channel" in top_modules:
        raise CheckError(f"{args.top_netlist} holds iqe_channel itself; give each level's own netlist")
    blocks = [name for cell, name, _ in top_modules["iqe_top"].instances if cell == "iqe_channel"]
    if len(blocks) != CHANNELS:
        raise CheckError(f"{args.top_netlist} places {len(blocks)} copies of iqe_channel, not {CHANNELS}")
    cells = cell_models(args.cells, args.liberty)
    modules = list(top_modules.values()) + list(block_modules.values())
    files, _ = model_files(modules, cells, folder, own_modules=set(top_modules) | set(block_modules))
    return files + [args.block_netlist, args.top_netlist]


def main():
    args = parse_arguments()
    folder = os.path.join(args.out, args.name)
    os.makedirs(folder, exist_ok=True)
    sources = rtl_sources(args.rtl_dir) if args.rtl else netlist_sources(args, folder)
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"source {path} not found")

    bench = os.path.join(folder, "reset_check_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(args.run_cycles))
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        for path in sources + [bench]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(folder, "simulation.log")
    command = simulator_command(args.simulator, file_list, "reset_check_tb", [])
    with open(os.path.join(folder, "simulation.cmd"), "w") as handle:
        handle.write(command + "\n")
    what = "RTL" if args.rtl else f"{args.top_netlist} with {args.block_netlist}"
    print(f"reset: {args.name}, {what} (log {log})")
    status = run(command, log, args.timeout, f"reset simulation {args.name}", shell=True)
    text = open(log, errors="replace").read()
    counts = {group: tuple(int(value) for value in numbers) for group, *numbers in
              re.findall(r"^RESET (dac|ring) samples (\d+) unknown (\d+) nonzero (\d+)$", text, re.M)}
    lines = [line for line in text.splitlines() if line.strip()]
    for group in ("dac", "ring"):
        if group in counts:
            samples, unknown, nonzero = counts[group]
            print(f"reset: {args.name} {group:<4} {samples:>6} samples, {unknown} unknown, {nonzero} not zero")
    if status != 0 or len(counts) != 2 or not lines or lines[-1].strip() != "RESET PASS" or "RESET FAIL" in text:
        print(tail(log, 30), end="")
        raise CheckError(f"reset check {args.name} failed (exit {status}), see {log}")
    print(f"reset: PASS, {args.name}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"reset: FAIL: {error}")
        sys.exit(1)
