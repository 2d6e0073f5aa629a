#!/usr/bin/env python3
"""Sign-off constraints of one level resolved to numbers for each mode and corner, each checked in
its timer session against the original file on the signed-off layout."""

import argparse
import concurrent.futures
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CheckError, run, tail  # noqa: E402

SCRIPT = os.path.join("scripts", "handoff_sdc.tcl")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--sdc", default="constraints/{design}_{mode}.sdc", help="{design} and {mode} filled in")
    parser.add_argument("--block-libs", nargs="*", default=[], help="Liberty of hardened blocks, {corner} filled in")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True, help="folder of DESIGN_MODE_CORNER.sdc")
    parser.add_argument("--check", action="store_true", help="time the files already in --out, write none")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    return parser.parse_args()


def read_signoff(path):
    """Worst setup and hold slack in ps that a sign-off session found, and the port delays that it
    read, as {(direction, port, side, clock): (budget in ps, reference pin)}."""
    worst = {}
    delays = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2]) * 1000
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                words = fields[2:]
                clock = words[words.index("-clock") + 1].split(":", 1)[1]
                side = "max" if "-max" in words else "min" if "-min" in words else "both"
                reference = words[words.index("-reference_pin") + 1].split(":", 1)[1] if "-reference_pin" in words else ""
                direction = fields[1].split("_")[1]
                port = words[-1].split(":", 1)[1]
                delays[(direction, port, side, clock)] = (float(words[0]) * 1000, reference)
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{path} gives no worst setup and hold slack")
    return worst, delays


def read_delays(path):
    delays = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["direction"], row["port"], row["side"], row["clock"])
            delays[key] = (float(row["budget_ps"]), row["reference"])
    return delays


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["group"], row["direction"], row["side"])
            rows[key] = tuple(float(row[name]) if row[name] else None for name in ("signed_off_ps", "resolved_ps"))
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def session(args, mode, corner):
    name = f"{args.design}_{mode}_{corner.lower()}"
    resolved = os.path.join(args.out, f"{name}.sdc")
    table = os.path.join(args.out, f"{name}.tsv")
    log = os.path.join(args.out, f"{name}.log")
    environment = dict(os.environ)
    environment.update({
        "SDC_DESIGN": args.design, "SDC_MODE": mode, "SDC_CORNER": corner, "SDC_ROOT": os.getcwd(),
        "SDC_SOURCE": args.sdc.format(design=args.design, mode=mode),
        "SDC_DB": os.path.join(args.signoff, "layout", "final.odb"),
        "SDC_SPEF": os.path.join(args.signoff, "parasitics", f"{corner}.spef"),
        "SDC_BLOCK_LIBS": " ".join(library.format(corner=corner.lower()) for library in args.block_libs),
        "SDC_RESOLVED": resolved, "SDC_TABLE": table, "SDC_WRITE": "0" if args.check else "1",
        "PLATFORM": os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7"),
    })
    delays = os.path.join(args.out, f"{name}.delays.tsv")
    for path in (table, delays):
        if os.path.exists(path):
            os.remove(path)
    status = run(args.timer.format(script=SCRIPT), log, args.timeout, f"sdc {name}", shell=True, env=environment)
    if status != 0 or not os.path.isfile(table) or not os.path.isfile(delays):
        raise CheckError(f"sdc {name}: the session failed (exit {status}), see {log}\n{tail(log)}")
    return name, read_table(table)


def judge(args, mode, corner, name, rows):
    """Report lines and problems of one session."""
    problems = []
    widest = 0.0
    for (group, direction, side), (signed_off, resolved) in sorted(rows.items()):
        label = f"{group} ({direction}, {'setup' if side == 'max' else 'hold'})" if group != "all" else f"whole level, {side}"
        if (signed_off is None) != (resolved is None):
            problems.append(f"{name}: {label} is timed in one file only ({signed_off} against {resolved} ps)")
        elif signed_off is not None:
            difference = abs(signed_off - resolved)
            widest = max(widest, difference)
            if difference > args.tolerance:
                problems.append(f"{name}: {label} {signed_off:.3f} ps signed off, {resolved:.3f} ps resolved")

    # The original file in this session must be the one that the sign-off read, and must time the
    # layout as the sign-off did.
    worst, delays = read_signoff(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
    mine = read_delays(os.path.join(args.out, f"{name}.delays.tsv"))
    differing = sorted(key for key in set(delays) | set(mine)
                       if key not in delays or key not in mine or delays[key][1] != mine[key][1]
                       or abs(delays[key][0] - mine[key][0]) > 0.001)
    if differing:
        direction, port, side, clock = differing[0]
        problems.append(f"{name}: {len(differing)} port delays differ from those that {args.signoff} read, "
                        f"such as the {side} {direction} delay of {port} on {clock}: "
                        f"{delays.get(differing[0])} there, {mine.get(differing[0])} here")
    for side in ("max", "min"):
        slack = rows.get(("all", "-", side), (None, None))[0]
        if slack is None or abs(slack - worst[side]) > args.tolerance:
            problems.append(f"{name}: worst {side} slack {slack} ps here, {worst[side]:.3f} ps in {args.signoff}")

    groups = sum(1 for key, value in rows.items() if key[0] != "all" and value[0] is not None)
    setup = rows[("all", "-", "max")]
    hold = rows[("all", "-", "min")]
    line = (f"sdc {name}: setup {setup[0]:.3f} / {setup[1]:.3f} ps, hold {hold[0]:.3f} / {hold[1]:.3f} ps "
            f"(signed off / resolved), {groups} group checks, widest difference {widest:.4f} ps")
    return line, problems


def main():
    args = parse_arguments()
    if "{script}" not in args.timer:
        raise CheckError("the timer command must hold {script}")
    missing = [path for path in (SCRIPT, os.path.join(args.signoff, "layout", "final.odb")) if not os.path.isfile(path)]
    for mode in args.modes:
        missing += [path for path in [args.sdc.format(design=args.design, mode=mode)] if not os.path.isfile(path)]
        for corner in args.corners:
            missing += [path for path in (os.path.join(args.signoff, "parasitics", f"{corner}.spef"),
                                          os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
                        if not os.path.isfile(path)]
            missing += [path for path in (library.format(corner=corner.lower()) for library in args.block_libs)
                        if not os.path.isfile(path)]
            if args.check:
                resolved = os.path.join(args.out, f"{args.design}_{mode}_{corner.lower()}.sdc")
                missing += [resolved] if not os.path.isfile(resolved) else []
    if missing:
        raise CheckError("inputs not found: " + ", ".join(sorted(set(missing))))
    os.makedirs(args.out, exist_ok=True)

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(session, args, mode, corner): (mode, corner) for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    problems = []
    lines = []
    for mode, corner in runs:
        name, rows = results[(mode, corner)]
        line, found = judge(args, mode, corner, name, rows)
        lines.append(line)
        problems += found
    summary = os.path.join(args.out, f"{args.design}_compare.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines + problems) + "\n")
    print("\n".join(lines))
    if problems:
        print("\n".join(problems))
        raise CheckError(f"sdc {args.design} in {args.out}: {len(problems)} disagreements with the sign-off, see {summary}")
    print(f"sdc {args.design} in {args.out}: the resolved files of {len(runs)} sessions match the signed-off ones within {args.tolerance} ps")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"CHECK ERROR: {error}")
