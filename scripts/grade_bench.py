#!/usr/bin/env python3
"""Runs of the 1.25 GHz grade's testbench in the simulator, each held to the verdict it should give."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CheckError, cell_models, model_files, read_netlist, run, simulator_command, tail  # noqa: E402

CHANNELS = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="+", help="runs to play, by case name")
    parser.add_argument("--name", required=True, help="name of this group of runs")
    parser.add_argument("--bench", required=True, help="the grade's testbench")
    parser.add_argument("--cases", required=True, help="case folder, given to the bench as +cases")
    parser.add_argument("--period", required=True, help="clk_dsp period of every run, as +period_ns")
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--message", default=None,
                        help="text that the first error of every run must hold, where runs must fail")
    parser.add_argument("--drop-key", default=None,
                        help="play copies of the cases whose info.txt lacks this key")
    parser.add_argument("--rtl-dir", help="folder of the RTL of iqe_top")
    parser.add_argument("--top-netlist", help="netlist of iqe_top, with iqe_channel as a black box")
    parser.add_argument("--block-netlist", help="netlist of iqe_channel")
    parser.add_argument("--liberty", nargs="*", default=None, help="Liberty files for the cell models")
    parser.add_argument("--cells", default=os.path.join("build", "checks", "cells"), help="folder of the cell models")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIMULATION"),
                        help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    return parser.parse_args()


def rtl_sources(folder):
    listed = subprocess.run([sys.executable, os.path.join("scripts", "rtl_files.py"), "iqe_top", "--rtl", folder],
                            capture_output=True, text=True, timeout=60)
    files = listed.stdout.split()
    if listed.returncode != 0 or not files:
        raise CheckError(f"cannot list the RTL of iqe_top: {listed.stderr.strip()}")
    return files + sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".sv"))


def netlist_sources(args, folder):
    if not args.top_netlist or not args.block_netlist:
        raise CheckError("a netlist run needs --top-netlist and --block-netlist")
    top_modules = read_netlist(args.top_netlist)
    block_modules = read_netlist(args.block_netlist)
    if "iqe_top" not in top_modules or "iqe_channel" in top_modules:
        raise CheckError(f"{args.top_netlist} must hold iqe_top and leave iqe_channel to --block-netlist")
    if "iqe_channel" not in block_modules:
        raise CheckError(f"{args.block_netlist} has no module iqe_channel")
    blocks = [name for cell, name, _ in top_modules["iqe_top"].instances if cell == "iqe_channel"]
    if len(blocks) != CHANNELS:
        raise CheckError(f"{args.top_netlist} places {len(blocks)} copies of iqe_channel, not {CHANNELS}")
    cells = cell_models(args.cells, args.liberty)
    modules = list(top_modules.values()) + list(block_modules.values())
    files, _ = model_files(modules, cells, folder, own_modules=set(top_modules) | set(block_modules))
    return files + [args.block_netlist, args.top_netlist]


def copy_without_key(source, target, tests, key):
    """Copies of the named cases whose info.txt has no line for key."""
    for test in tests:
        info = os.path.join(source, test, "info.txt")
        if not os.path.isfile(info):
            raise CheckError(f"{info} not found")
        lines = open(info).read().splitlines(keepends=True)
        kept = [line for line in lines if line.split("=", 1)[0].strip() != key]
        if len(kept) == len(lines):
            raise CheckError(f"{info} has no {key} to drop")
        shutil.rmtree(os.path.join(target, test), ignore_errors=True)
        shutil.copytree(os.path.join(source, test), os.path.join(target, test))
        with open(os.path.join(target, test, "info.txt"), "w") as handle:
            handle.writelines(kept)


def verdict(log):
    """(last line, first error, figures) of one run's log."""
    lines = [line.strip() for line in open(log, errors="replace").read().splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR ")]
    figures = [line for line in lines if line.startswith("FIGURE ") and not line.startswith("FIGURE cycles")]
    return (lines[-1] if lines else ""), (errors[0] if errors else ""), figures


def main():
    args = parse_arguments()
    folder = os.path.join(args.out, args.name)
    os.makedirs(folder, exist_ok=True)
    sources = rtl_sources(args.rtl_dir) if args.rtl_dir else netlist_sources(args, folder)
    for path in sources + [args.bench]:
        if not os.path.isfile(path):
            raise CheckError(f"source {path} not found")
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        for path in sources + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    cases = args.cases
    if args.drop_key:
        cases = os.path.join(folder, "cases")
        copy_without_key(args.cases, cases, args.tests, args.drop_key)
    for test in args.tests:
        if not os.path.isfile(os.path.join(cases, test, "dsp.hex")):
            raise CheckError(f"no case {test} in {cases}")

    what = f"RTL of {args.rtl_dir}" if args.rtl_dir else f"{args.top_netlist} with {args.block_netlist}"
    print(f"bench: {args.name}, {what}, cases {cases} at {args.period} ns, every run to {args.expect.upper()}")
    wrong = []
    for test in args.tests:
        plusargs = [f"+test={test}", f"+cases={cases}", f"+period_ns={args.period}"]
        log = os.path.join(folder, f"{test}.log")
        command = simulator_command(args.simulator, file_list, "iqe_tb", plusargs)
        with open(log + ".cmd", "w") as handle:
            handle.write(command + "\n")
        status = run(command, log, args.timeout, f"bench run {test}", shell=True)
        last, error, figures = verdict(log)
        passed = status == 0 and last == "BENCH PASS" and not error
        failed = last == "BENCH FAIL" and bool(error)
        shown = ", ".join(figures + ([error] if error else []))
        print(f"bench: {args.name} {test}: {last or 'no output'} (exit {status}){': ' + shown if shown else ''}")

        # An expected failure counts only as the bench's own verdict, with the reason asked for.
        if args.expect == "pass" and not passed:
            wrong.append(test)
            print(tail(log, 20), end="")
        elif args.expect == "fail" and not (failed and (args.message is None or args.message in error)):
            wrong.append(test)
            print(tail(log, 20), end="")
    if wrong:
        raise CheckError(f"{len(wrong)} of {len(args.tests)} runs did not {args.expect}: {' '.join(wrong)}")
    print(f"bench: PASS, {args.name}: all {len(args.tests)} runs {'passed' if args.expect == 'pass' else 'failed as they must'}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"bench: FAIL: {error}")
        sys.exit(1)
