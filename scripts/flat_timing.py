#!/usr/bin/env python3
"""Flat setup and hold of iqe_top with its partition copies, one timing session for each mode and corner."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CheckError, run, tail  # noqa: E402
import check_spares  # noqa: E402

SCRIPT = os.path.join("scripts", "flat_timing.tcl")
RESULT = re.compile(r"^FLAT RESULT (\S+) (\S+) setup (-?[0-9.eE+]+) hold (-?[0-9.eE+]+)$", re.M)
BALANCE = re.compile(r"^FLAT BALANCE (\S+) (\S+) (\S+) (\S+) (-?[0-9.eE+]+|-) (\d+)$", re.M)
SPARE = re.compile(r"^FLAT SPARE (\S+) (\S+) (\S+)$", re.M)
USED = re.compile(r"^FLAT USED (\S+) (\S+) (\S+)$", re.M)
CROSSING = re.compile(r"^FLAT CROSSING (\S+) (\S+) (\S+)$", re.M)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="iqe_top")
    parser.add_argument("--block", default="iqe_channel")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--top-netlist", default="build/signoff/iqe_top/layout/final.v")
    parser.add_argument("--block-netlist", default="build/signoff/iqe_channel/layout/final.v")
    parser.add_argument("--top-parasitics", default="build/signoff/iqe_top/parasitics", help="folder of CORNER.spef")
    parser.add_argument("--block-parasitics", default="build/signoff/iqe_channel/parasitics", help="folder of CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", default="constraints/iqe_top_{mode}.sdc", help="sign-off SDC, {mode} filled in")
    parser.add_argument("--timer", default=os.environ.get("FLAT_TIMER"), help="command with {script}, as tools/tools.mk gives it")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--endpoints", default="", help="pin pattern whose worst slack is reported on its own")
    parser.add_argument("--balance", type=float, metavar="PS",
                        help="largest difference between the mean clock arrival of a copy's registers and of the top's own")
    parser.add_argument("--balance-clocks", nargs="+", default=["clk_dsp", "clk_ring"])
    parser.add_argument("--used-spares", metavar="CSV", help="the top's used_spares.csv; its spare registers are timed")
    parser.add_argument("--block-used-spares", metavar="CSV",
                        help="the partition's used_spares.csv, for every copy; a register tagged crossing=settings "
                             "is bounded as a settings register")
    parser.add_argument("--dry-run", action="store_true",
                        help="ideal clocks, parasitics only where their folders exist; never a sign-off result")
    return parser.parse_args()


def check_balance(text, mode, corner, args, problems):
    """Rows of (mode, corner, clock, top mean, {copy: offset}) from one session's balance lines."""
    means = {}
    for line in BALANCE.findall(text):
        if line[0] != mode or line[1] != corner:
            continue
        clock, group, mean, count = line[2], line[3], line[4], int(line[5])
        if (clock, group) in means:
            problems.append(f"{mode} {corner} {clock} {group}: balance given twice")
            continue
        means[(clock, group)] = (None if mean == "-" else float(mean), count)

    rows = []
    for clock in args.balance_clocks:
        top_mean, top_count = means.get((clock, "top"), (None, 0))
        copies = {group: value for (name, group), value in means.items() if name == clock and group != "top"}
        if (clock, "top") not in means:
            problems.append(f"{mode} {corner} {clock}: no balance line for the top's own registers")
        elif not top_count or top_mean is None:
            problems.append(f"{mode} {corner} {clock}: the top has no registers of its own on this clock")
        if len(copies) != args.copies:
            problems.append(f"{mode} {corner} {clock}: balance lines for {len(copies)} copies, not {args.copies}")
        offsets = {}
        for group, (mean, count) in sorted(copies.items()):
            offsets[group] = None
            if not count or mean is None:
                problems.append(f"{mode} {corner} {clock} {group}: no registers")
                continue
            if top_mean is None or not top_count:
                continue
            offsets[group] = mean - top_mean
            if abs(offsets[group]) > args.balance:
                problems.append(f"{mode} {corner} {clock} {group}: mean clock arrival {offsets[group]:+.1f} ps "
                                f"from the top's, more than {args.balance:g} ps")
        rows.append((mode, corner, clock, top_mean if top_count else None, offsets))
    return rows


def print_balance(rows):
    copies = sorted({group for row in rows for group in row[4]})
    print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'top ps':>8} {'worst ps':>9} {'at':<12}"
          + "".join(f" {group:>12}" for group in copies))
    for mode, corner, clock, top_mean, offsets in rows:
        top = "-" if top_mean is None else f"{top_mean:.1f}"
        measured = [group for group in offsets if offsets[group] is not None]
        if measured:
            worst = max(measured, key=lambda group: abs(offsets[group]))
            line = f"{mode:<6} {corner:<6} {clock:<9} {top:>8} {offsets[worst]:>+9.1f} {worst:<12}"
        else:
            line = f"{mode:<6} {corner:<6} {clock:<9} {top:>8} {'-':>9} {'-':<12}"
        line += "".join(f" {'-':>12}" if offsets.get(group) is None else f" {offsets[group]:>+12.1f}" for group in copies)
        print(line)


def print_spares(spares, args):
    """The spare registers with a tied clock, grouped by the copy or the top that holds them."""
    groups = {}
    for name in sorted(spares):
        holder, _, leaf = name.rpartition("/")
        groups.setdefault(holder or args.top, []).append(leaf)
    same = {}
    for holder, leaves in groups.items():
        same.setdefault(tuple(leaves), []).append(holder)
    print(f"flat: {len(spares)} spare registers with a tied clock, left out of the timing, the same in every session:")
    for leaves, holders in same.items():
        where = holders[0] if len(holders) == 1 else f"{', '.join(holders)}, each"
        print(f"  {where} {len(leaves)}: {' '.join(leaves)}")


def print_used(used, crossings, args):
    """The used spare registers, timed as any other, grouped like the tied ones."""
    groups = {}
    for name in sorted(used):
        holder, _, leaf = name.rpartition("/")
        groups.setdefault(holder or args.top, []).append(leaf + (" (settings crossing)" if holder and leaf in crossings else ""))
    same = {}
    for holder, leaves in groups.items():
        same.setdefault(tuple(leaves), []).append(holder)
    print(f"flat: {len(used)} used spare registers, timed as any other register:")
    for leaves, holders in same.items():
        where = holders[0] if len(holders) == 1 else f"{', '.join(holders)}, each"
        print(f"  {where} {len(leaves)}: {' '.join(leaves)}")


def main():
    args = parse_arguments()
    if not args.timer or "{script}" not in args.timer:
        raise CheckError("the timer command must hold {script}, as tools/tools.mk gives it")
    platform = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7")
    os.makedirs(args.out, exist_ok=True)

    # every input, before any session starts
    missing = []
    for path in (args.top_netlist, args.block_netlist, SCRIPT, args.used_spares, args.block_used_spares):
        if path and not os.path.isfile(path):
            missing.append(path)
    if missing:
        raise CheckError("inputs not found: " + ", ".join(missing))
    try:
        top_used = check_spares.read_used(args.used_spares) if args.used_spares else {}
        block_used = check_spares.read_used(args.block_used_spares) if args.block_used_spares else {}
    except check_spares.BadInput as error:
        raise CheckError(str(error))
    tagged = [name for name, entry in top_used.items() if entry["crossing"]]
    if tagged:
        raise CheckError(f"{args.used_spares}: crossing tags belong to the partition's list ({', '.join(tagged)})")
    crossings = sorted(name for name, entry in block_used.items() if entry["crossing"] == "settings")
    sessions = []
    for mode in args.modes:
        sdc = args.sdc.format(mode=mode)
        if not os.path.isfile(sdc):
            missing.append(sdc)
        for corner in args.corners:
            environment = {
                "FLAT_TOP": args.top, "FLAT_BLOCK": args.block, "FLAT_COPIES": str(args.copies),
                "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_SDC": sdc, "PLATFORM": platform,
                "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_BLOCK_NETLIST": args.block_netlist,
                "FLAT_REPORT_DIR": args.out, "FLAT_DRY_RUN": "1" if args.dry_run else "0",
                "FLAT_ENDPOINTS": args.endpoints,
                "FLAT_USED_SPARES": " ".join(check_spares.used_registers(top_used)),
                "FLAT_BLOCK_USED_SPARES": " ".join(check_spares.used_registers(block_used)),
                "FLAT_BLOCK_CROSSINGS": " ".join(crossings),
            }
            if args.balance is not None:
                environment["FLAT_BALANCE"] = " ".join(args.balance_clocks)
            if not args.dry_run or os.path.isdir(args.top_parasitics):
                for key, folder in (("FLAT_TOP_SPEF", args.top_parasitics), ("FLAT_BLOCK_SPEF", args.block_parasitics)):
                    spef = os.path.join(folder, f"{corner}.spef")
                    if not os.path.isfile(spef):
                        missing.append(spef)
                    environment[key] = spef
            sessions.append((mode, corner, environment))
    if missing:
        raise CheckError("inputs not found (the routed sign-off runs of both levels make them): " + ", ".join(sorted(set(missing))))

    rows = []
    balance = []
    problems = []
    spares = None
    used = None
    top_registers = check_spares.used_registers(top_used)
    block_registers = check_spares.used_registers(block_used)
    for mode, corner, environment in sessions:
        log = os.path.join(args.out, f"{mode}_{corner}.log")
        command = args.timer.format(script=SCRIPT)
        session = {key: value for key, value in os.environ.items() if not key.startswith("FLAT_")}
        session.update(environment)
        print(f"flat: {mode} at {corner} (log {log})", flush=True)
        try:
            status = run(command, log, args.timeout, f"flat timing {mode} {corner}", shell=True, env=session)
        except CheckError as error:
            problems.append(str(error))
            rows.append((mode, corner, None, None))
            continue
        text = open(log, errors="replace").read()
        if args.balance is not None:
            balance += check_balance(text, mode, corner, args, problems)
        found = [match for match in RESULT.findall(text) if match[0] == mode and match[1] == corner]
        errors = re.findall(r"^FLAT ERROR: .*$", text, re.M)
        if len(found) != 1:
            problems.append(f"{mode} {corner}: no result (exit {status})" + ("".join("\n    " + line for line in errors)
                                                                          or "\n" + tail(log, 15)))
            rows.append((mode, corner, None, None))
            continue
        setup, hold = float(found[0][2]), float(found[0][3])
        rows.append((mode, corner, setup, hold))
        listed = {name for line_mode, line_corner, name in SPARE.findall(text) if (line_mode, line_corner) == (mode, corner)}
        if spares is None:
            spares = listed
        elif listed != spares:
            problems.append(f"{mode} {corner}: {len(listed)} spare registers with a tied clock, "
                            f"{len(spares)} in the sessions before")
        timed = {name for line_mode, line_corner, name in USED.findall(text) if (line_mode, line_corner) == (mode, corner)}
        bounded = {name for line_mode, line_corner, name in CROSSING.findall(text) if (line_mode, line_corner) == (mode, corner)}
        own = sorted(name for name in timed if "/" not in name)
        copies = {}
        for name in timed - set(own):
            holder, _, leaf = name.rpartition("/")
            copies.setdefault(holder, []).append(leaf)
        if own != top_registers or len(copies) != (args.copies if block_registers else 0) or \
                any(sorted(leaves) != block_registers for leaves in copies.values()):
            problems.append(f"{mode} {corner}: {len(timed)} used spare registers timed, the lists give "
                            f"{len(top_registers)} at the top and {len(block_registers)} in each copy")
        if len(bounded) != len(crossings) * args.copies:
            problems.append(f"{mode} {corner}: {len(bounded)} settings crossings of used spares bounded, "
                            f"not {len(crossings)} in each of {args.copies} copies")
        used = timed
        if setup < 0 or hold < 0:
            problems.append(f"{mode} {corner}: negative slack, setup {setup:.1f} ps, hold {hold:.1f} ps")
        elif status != 0 or errors:
            problems.append(f"{mode} {corner}: the session ended with {status}" + "".join("\n    " + line for line in errors))

    print(f"{'mode':<6} {'corner':<6} {'setup ps':>10} {'hold ps':>10}")
    for mode, corner, setup, hold in rows:
        print(f"{mode:<6} {corner:<6} {'-' if setup is None else f'{setup:.1f}':>10} {'-' if hold is None else f'{hold:.1f}':>10}")
    if args.balance is not None:
        print_balance(balance)
    if spares:
        print_spares(spares, args)
    if used:
        print_used(used, crossings, args)
    label = "DRY RUN, not a sign-off result: " if args.dry_run else ""
    if problems:
        raise CheckError(label + "\n  " + "\n  ".join(problems))
    if args.dry_run:
        print(f"flat: {label}{len(rows)} sessions with no negative slack")
        sys.exit(2)
    balanced = f", every copy's clocks within {args.balance:g} ps of the top's" if args.balance is not None else ""
    apart = f"; {len(spares)} spare registers with a tied clock apart" if spares else ""
    apart += f"; {len(used)} used spare registers timed" if used else ""
    print(f"flat: PASS, {len(rows)} sessions with no negative slack{balanced}{apart}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"flat: FAIL: {error}")
        sys.exit(1)
