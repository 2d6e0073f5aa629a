#!/usr/bin/env python3
"""Shift a pattern through every scan chain of one level's netlist and check it at each scan_out."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CheckError, cell_models, model_files, read_json, read_netlist, run, simulator_command, tail  # noqa: E402
import check_spares  # noqa: E402

BENCH = os.path.join("tests", "scan", "scan_shift_tb.sv")
MAX_CHAINS = 64
PATTERN_BITS = 96

# cells that a scan path may pass, and whether they invert
PASSING = [(re.compile(r"^(BUF|HB)"), 0), (re.compile(r"^(INV|CKINV)"), 1)]
SCAN_FLOP = re.compile(r"^SDFH")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
# spare registers, which stand off the chains with their clock pin tied
SPARE = re.compile(r"^spare_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level, iqe_channel or iqe_top")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chains.json of the level's scan stage")
    parser.add_argument("--block", default=None, help="hardened block that the level instantiates")
    parser.add_argument("--block-netlist", default=None, help="the block's own netlist, linked under the level")
    parser.add_argument("--liberty", nargs="*", default=None, help="Liberty files for the cell models")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIMULATION"),
                        help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--cells", default=os.path.join("build", "checks", "cells"), help="folder of the cell models")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    parser.add_argument("--used-spares", metavar="CSV",
                        help="the level's used_spares.csv; its spare registers are functional registers without scan, "
                             "and every other register must be on a chain")
    parser.add_argument("--block-used-spares", metavar="CSV", help="the block's used_spares.csv, to check its registers too")
    return parser.parse_args()


def load_chains(path):
    chains = read_json(path, "chain table")
    if not isinstance(chains, list) or not chains:
        raise CheckError(f"{path} lists no chain")
    table = {}
    for entry in chains:
        try:
            output_port = re.fullmatch(r"scan_out\[(\d+)\]", entry["scan_out"])
            input_port = re.fullmatch(r"scan_in\[(\d+)\]", entry["scan_in"])
            record = {"chain": int(entry["chain"]), "clock": str(entry["clock"]), "length": int(entry["length"]),
                      "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
                      "first": entry.get("first"), "last": entry.get("last"), "block": entry.get("block")}
            if record["block"] is None:
                record.update(top_length=record["length"], block_chain=None, block_length=0)
            else:
                record.update(top_length=int(entry["top_length"]), block_chain=int(entry["block_chain"]),
                              block_length=int(entry["block_length"]))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: cannot read the entry {entry}: {error}")
        if not output_port or not input_port or record["length"] < 1 or \
                record["top_length"] + record["block_length"] != record["length"]:
            raise CheckError(f"{path}: cannot read the entry {entry}")
        bit = int(output_port.group(1))
        if bit in table:
            raise CheckError(f"{path}: two chains end at {entry['scan_out']}")
        table[bit] = record
    return table


def plain_name(name):
    return name[1:].strip() if name.startswith("\\") else name


def table_name(name):
    return plain_name(name.replace("\\", "")) if name else name


class Tracer:
    """Walks a scan path back from a scan_out bit to a scan_in bit, through the blocks' own chains."""

    def __init__(self, module, directions, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.inputs = set(module.port_bits("input"))
        self.alias = {target: source for target, source in module.assigns}
        self.drivers = {}
        self.instances = {}
        self.done = {}
        for cell, name, connections in module.instances:
            self.instances[name] = (cell, connections)
            pins = directions.get(cell, {})
            for pin, bits in connections.items():
                if pins.get(pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    self.drivers.setdefault(bit, []).append((name, pin, position))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise CheckError(f"net {net} has {len(found)} drivers")
        return found[0]

    def block_pin(self, cell, connections, pin, position, name):
        """The block's own port bit behind one bit of an instance's bus."""
        bits = self.blocks[cell].module.bits(pin)
        if len(bits) != len(connections.get(pin, [])):
            raise CheckError(f"{plain_name(name)} connects {len(connections.get(pin, []))} bits of {pin}, "
                             f"its netlist has {len(bits)}")
        return bits[position]

    def trace(self, scan_out):
        if scan_out not in self.done:
            self.done[scan_out] = self.walk(scan_out)
        return self.done[scan_out]

    def walk(self, scan_out):
        net = scan_out
        flops = []
        top_flops = []
        passes = []
        behind = 0
        inversions = 0
        for _ in range(1000000):
            if net in self.inputs:
                return {"scan_in": net, "flops": flops, "top_flops": top_flops, "passes": passes, "behind": behind,
                        "inversions": inversions}
            if net in self.alias:
                net = self.alias[net]
                continue
            if net.startswith("1'b"):
                raise CheckError(f"{scan_out} is tied to a constant after {len(flops)} flops")
            name, pin, position = self.driver(net)
            cell, connections = self.instances[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(plain_name(name))
                top_flops.append(plain_name(name))
                inversions += 1
                net = self.single(connections, "SI", name)
                continue
            if cell in self.blocks and pin == "scan_out":
                block = self.blocks[cell]
                port = self.block_pin(cell, connections, pin, position, name)
                inner = block.trace(port)
                chain = int(re.fullmatch(r"scan_out\[(\d+)\]", port).group(1))
                if not passes:
                    behind = len(top_flops)
                flops.extend(f"{plain_name(name)}/{flop}" for flop in inner["flops"])
                inversions += inner["inversions"]
                passes.append((plain_name(name), chain, len(inner["flops"])))
                net = connections["scan_in"][block.module.bits("scan_in").index(inner["scan_in"])]
                continue
            for pattern, inverts in PASSING:
                if pattern.match(cell):
                    inversions += inverts
                    net = self.single(connections, "A", name)
                    break
            else:
                raise CheckError(f"the scan path to {scan_out} passes {cell} {plain_name(name)} at pin {pin} "
                                 f"after {len(flops)} flops")
        raise CheckError(f"the scan path to {scan_out} does not end")

    @staticmethod
    def single(connections, pin, name):
        bits = connections.get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"pin {pin} of {plain_name(name)} is not connected")
        return bits[0]


def compare(scan_out, found, listed):
    """Differences between a traced chain and its row in the chain table."""
    problems = []
    top = found["top_flops"]
    if found["scan_in"] != listed["scan_in"]:
        problems.append(f"{scan_out} starts at {found['scan_in']}, the chain table says {listed['scan_in']}")
    if len(found["flops"]) != listed["length"]:
        problems.append(f"{scan_out} passes {len(found['flops'])} flops, the chain table says {listed['length']}")
    if len(top) != listed["top_length"]:
        problems.append(f"{scan_out} passes {len(top)} flops of the level, the chain table says {listed['top_length']}")
    wanted = [] if listed["block"] is None else [(listed["block"], listed["block_chain"], listed["block_length"])]
    if found["passes"] != wanted:
        problems.append(f"{scan_out} passes the block chains {found['passes'] or 'none'}, the chain table says {wanted or 'none'}")
    if found["behind"]:
        problems.append(f"{scan_out} has {found['behind']} flops of the level behind the block chain")
    # the walk runs from scan_out back, so the table's last flop comes first
    if listed["last"] and top and top[0] != table_name(listed["last"]):
        problems.append(f"the last flop of {scan_out} is {top[0]}, the chain table says {listed['last']}")
    if listed["first"] and top and top[-1] != table_name(listed["first"]):
        problems.append(f"the first flop of {scan_out} is {top[-1]}, the chain table says {listed['first']}")
    return problems


def spare_registers(tracer, chained, used=None, where=""):
    """The level's spare registers with a tied clock and those in the used list, or an error naming the rest.

    With a used list, every other register of the level must be on a chain."""
    tied, live, functional, wrong = [], [], [], []
    seen = set()
    for name, (cell, connections) in tracer.instances.items():
        name = plain_name(name)
        if not SCAN_FLOP.match(cell) or not SPARE.match(name):
            if used is not None and REGISTER.match(cell) and name not in chained:
                wrong.append(f"{name} is on no chain")
            continue
        bits = connections.get("CLK", [])
        net = bits[0] if len(bits) == 1 else None
        while net in tracer.alias:
            net = tracer.alias[net]
        drivers = tracer.drivers.get(net, []) if net else []
        constant = net in ("1'b0", "1'b1") or \
            (len(drivers) == 1 and TIE_CELL.match(tracer.instances[drivers[0][0]][0]) is not None)
        if used is not None and name in used:
            seen.add(name)
            if constant:
                wrong.append(f"{name} is in the used list, but its clock is tied")
            elif name in chained:
                wrong.append(f"{name} is in the used list, but on a chain")
            else:
                functional.append(name)
            continue
        (tied if constant and name not in chained else live).append(name)
    if live:
        raise CheckError(f"{len(live)} spare registers{where} with a clock that is not tied or on a chain: "
                         f"{', '.join(sorted(live)[:6])}")
    wrong += [f"{name} is in the used list, but is no scan register of the netlist" for name in sorted(set(used or ()) - seen)]
    if wrong:
        raise CheckError(f"{len(wrong)} registers{where} wrong: {'; '.join(sorted(wrong)[:6])}")
    return sorted(tied), sorted(functional)


def used_list(path):
    try:
        return set(check_spares.used_registers(check_spares.read_used(path)))
    except check_spares.BadInput as error:
        raise CheckError(str(error))


def wrapper(path, module, clocks):
    """scan_dut: the level with both clocks on one shift clock and every other input at 0."""
    scan_size = module.ranges.get("scan_out")
    if not scan_size or "scan_in" not in module.ranges:
        raise CheckError(f"{module.name} has no scan_in and scan_out buses")
    width = scan_size[0] - scan_size[1] + 1
    if width > MAX_CHAINS:
        raise CheckError(f"{module.name} has {width} scan outputs, the bench takes {MAX_CHAINS}")
    connections = []
    for name in module.port_order:
        direction = module.ports[name]
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}({name})")
        elif name == "scan_in":
            connections.append(f".scan_in(scan_in[{width - 1}:0])")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out[{width - 1}:0])")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    text = [
        "module scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{MAX_CHAINS - 1}:0] scan_in,",
        f"  output wire  [{MAX_CHAINS - 1}:0] scan_out",
        ");",
        f"  {module.name} level (",
        "    " + ",\n    ".join(connections),
        "  );",
    ]
    if width < MAX_CHAINS:
        text.append(f"  assign scan_out[{MAX_CHAINS - 1}:{width}] = '0;")
    text.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)
    chains = load_chains(args.chains)

    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} has no module {args.level}")
    level = modules[args.level]
    if args.block and args.block in modules:
        raise CheckError(f"{args.netlist} holds the block {args.block} itself; give the level's own netlist")

    # the block's own netlist, linked under the level
    block_modules = {}
    if args.block:
        if not args.block_netlist:
            raise CheckError("a level with a block needs --block-netlist")
        block_modules = read_netlist(args.block_netlist)
        if args.block not in block_modules:
            raise CheckError(f"{args.block_netlist} has no module {args.block}")
        if not any(cell == args.block for cell, _, _ in level.instances):
            raise CheckError(f"{args.netlist} has no instance of {args.block}")
        shared = set(block_modules) & set(modules)
        if shared:
            raise CheckError(f"both netlists define {', '.join(sorted(shared))}")

    cells = cell_models(args.cells, args.liberty)
    netlist_modules = list(modules.values()) + list(block_modules.values())
    files, directions = model_files(netlist_modules, cells, args.out, own_modules=set(modules) | set(block_modules))
    blocks = {}
    if args.block:
        block_module = block_modules[args.block]
        directions[args.block] = dict(block_module.ports)
        blocks[args.block] = Tracer(block_module, directions)

    # chains as the netlists wire them
    if "scan_out" not in level.ranges or level.ranges["scan_out"][1] != 0:
        raise CheckError(f"{args.level} has no scan_out bus counted from 0")
    tracer = Tracer(level, directions, blocks)
    width = level.ranges["scan_out"][0] + 1
    rows = []
    problems = []
    for bit in range(width):
        scan_out = f"scan_out[{bit}]"
        try:
            found = tracer.trace(scan_out)
        except CheckError as error:
            problems.append(str(error))
            continue
        listed = chains.get(bit)
        if listed:
            problems += compare(scan_out, found, listed)
        elif found["top_flops"] or len(found["passes"]) != 1:
            # a table from before the slices lists no block chain, which must then run alone
            problems.append(f"{scan_out} is in no chain of the table ({len(found['flops'])} flops)")
        rows.append((bit, found))
    for bit in chains:
        if bit >= width:
            problems.append(f"the chain table lists scan_out[{bit}], which the netlist lacks")
    if problems:
        raise CheckError("the netlist's chains differ from the table:\n  " + "\n  ".join(problems))
    used = used_list(args.used_spares) if args.used_spares else None
    chained = {flop for _, found in rows for flop in found["top_flops"]}
    spares, functional = spare_registers(tracer, chained, used)
    if spares:
        print(f"scan: {len(spares)} spare registers of {args.level} with a tied clock, on no chain: {' '.join(spares)}")
    if used is not None:
        print(f"scan: {len(functional)} used spare registers of {args.level}, functional and without scan: "
              f"{' '.join(functional) or 'none'}; every other register on a chain")
    if args.block_used_spares:
        if not args.block:
            raise CheckError("--block-used-spares needs --block")
        block_tracer = blocks[args.block]
        inner = {flop for found in block_tracer.done.values() for flop in found["top_flops"]}
        tied, functional = spare_registers(block_tracer, inner, used_list(args.block_used_spares), f" of {args.block}")
        print(f"scan: {args.block}: {len(tied)} spare registers with a tied clock, {len(functional)} used ones, functional "
              f"and without scan: {' '.join(functional) or 'none'}; every other register on a chain")

    # bench files
    table = os.path.join(args.out, "chains.txt")
    with open(table, "w") as handle:
        for bit, found in rows:
            handle.write(f"{bit} {len(found['flops'])} {found['inversions'] % 2}\n")
    clocks = sorted({record["clock"] for record in chains.values()} | {"clk_dsp", "clk_ring"})
    wrapper_file = os.path.join(args.out, "scan_dut.sv")
    wrapper(wrapper_file, level, [clock for clock in clocks if clock in level.ports])
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in files + ([args.block_netlist] if args.block else []) + [args.netlist, wrapper_file, BENCH]:
            handle.write(os.path.abspath(path) + "\n")

    # simulation
    log = os.path.join(args.out, "simulation.log")
    command = simulator_command(args.simulator, file_list, "scan_shift_tb", [f"+chains={os.path.abspath(table)}"])
    with open(os.path.join(args.out, "simulation.cmd"), "w") as handle:
        handle.write(command + "\n")
    linked = f" with {args.block_netlist}" if args.block else ""
    print(f"scan: {args.level}, {len(rows)} chains from {args.netlist}{linked}, simulating (log {log})")
    status = run(command, log, args.timeout, "scan shift simulation", shell=True)
    text = open(log, errors="replace").read()
    results = {int(bit): (int(length), int(checked), int(wrong)) for bit, length, checked, wrong in
               re.findall(r"^CHAIN (\d+) length (\d+) inverts \d+ checked (\d+) wrong (\d+)$", text, re.M)}

    failed = []
    print(f"{'port bit':>8}  {'scan_in':<12} {'level':>5}  {'block chain':<20} {'flops':>5}  {'inverts':>7}  {'checked':>7}  {'wrong':>5}")
    for bit, found in rows:
        length = len(found["flops"])
        shifted, checked, wrong = results.get(bit, (None, 0, None))
        through = ", ".join(f"{name} {chain} ({count})" for name, chain, count in found["passes"]) or "-"
        print(f"{bit:>8}  {found['scan_in']:<12} {len(found['top_flops']):>5}  {through:<20} {length:>5}  "
              f"{found['inversions'] % 2:>7}  {checked:>7}  {'-' if wrong is None else wrong:>5}")
        if wrong is None or wrong or checked != PATTERN_BITS or shifted != length:
            failed.append(bit)
    lines = [line for line in text.splitlines() if line.strip()]
    if status != 0 or failed or not lines or lines[-1].strip() != "SCAN PASS" or "SCAN FAIL" in text:
        print(tail(log, 30), end="")
        raise CheckError(f"scan shift of {args.level} failed (exit {status}, chains at port bits {failed or 'none'} wrong "
                         f"or unreported), see {log}")
    longest = max(len(found["flops"]) for _, found in rows)
    print(f"scan: PASS, {len(rows)} chains of {args.level} at full length (the longest {longest} flops), "
          f"{PATTERN_BITS} bits each")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan: FAIL: {error}")
        sys.exit(1)
