#!/usr/bin/env python3
"""Hold the spare-cell clusters of a finished DEF to the spare plan: mix, reach, keep-out and tie nets.

With --used, the spares that an ECO took are judged against its list, and the reach of every kind
is measured to the clusters that still hold an unused spare of it."""

import argparse
import csv
import gzip
import io
import math
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7")
SUFFIX = "_ASAP7_75t_L"

# master of each kind and the level that holds its inputs
KINDS = {
    "reg": ("SDFHx1", "low"), "nand2": ("NAND2x1", "high"), "nor2": ("NOR2x1", "low"), "inv": ("INVx1", "low"),
    "buf": ("BUFx2", "low"), "aoi21": ("AOI21x1", "high"), "oai21": ("OAI21x1", "low"), "xor2": ("XOR2x1", "low"),
    "tiehi": ("TIEHIx1", None), "tielo": ("TIELOx1", None),
}
TIES = {"tiehi": "high", "tielo": "low"}
LOGIC = [kind for kind in KINDS if kind not in TIES]
USED_HEADER = ["instance", "cell", "pin", "net", "function"]
CROSSING = re.compile(r"(?:^|[\s;])crossing=(\S*?)(?=$|[\s;])")
CROSSINGS = {"settings"}
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)$")
REGISTER = re.compile(r"^SDF")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MARGIN = 1e-6


class BadInput(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def clean(name):
    return name.replace("\\", "")


# size and signal pin directions of every master in the LEFs

def read_lef(paths):
    masters = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                pins[pin] = direction[1] if direction else "INPUT"
            masters[name] = {"size": (float(size[1]), float(size[2])) if size else None, "pins": pins}
    return masters


# The DEF is read strictly. A statement that does not parse fails the check instead of being skipped.

def section(text, name, path):
    header = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not header:
        raise BadInput(f"{path} has no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    if not end:
        raise BadInput(f"{path}: the {name} section has no END")
    line = text.count("\n", 0, header.end()) + 1
    return int(header[1]), text[header.end():end.start()], line


def statements(body, first_line, name, path):
    """(line, text) of each statement of a section, with comments taken out."""
    body = re.sub(r"(^|[ \t])#[^\n]*", r"\1", body, flags=re.M)
    found = []
    line = first_line
    parts = body.split(";")
    for index, part in enumerate(parts):
        start = line + part.count("\n", 0, len(part) - len(part.lstrip()))
        line += part.count("\n")
        if not part.strip():
            continue
        if index == len(parts) - 1:
            raise BadInput(f"{path} line {start}: {name} ends inside a statement: {part.strip()[:80]}")
        found.append((start, part))
    return found


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+.*)?)\s*", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)((?:\s+\+\s+.*)?)\s*", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class Def:
    def __init__(self, path):
        text = read_text(path)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            raise BadInput(f"{path} is no DEF (DESIGN or UNITS missing)")
        self.name = design[1]
        self.unit = float(units[1])

        count, body, line = section(text, "COMPONENTS", path)
        self.components = {}
        for start, part in statements(body, line, "COMPONENTS", path):
            match = COMPONENT.fullmatch(part)
            if not match:
                raise BadInput(f"{path} line {start}: cannot read the component {part.strip()[:80]}")
            name, master, options = clean(match[1]), match[2], match[3]
            where = None
            if re.search(r"\+\s+(PLACED|FIXED|COVER)\b", options):
                placed = PLACEMENT.search(options)
                if not placed or placed[4] not in ORIENTS:
                    raise BadInput(f"{path} line {start}: cannot read the placement of {name}")
                where = (int(placed[2]) / self.unit, int(placed[3]) / self.unit, placed[4])
            if name in self.components:
                raise BadInput(f"{path} line {start}: component {name} given twice")
            self.components[name] = {"master": master, "where": where}
        if len(self.components) != count:
            raise BadInput(f"{path}: COMPONENTS announces {count}, the section holds {len(self.components)}")

        count, body, line = section(text, "NETS", path)
        self.nets = {}
        self.net_of = {}
        for start, part in statements(body, line, "NETS", path):
            match = NET.fullmatch(part)
            if not match:
                raise BadInput(f"{path} line {start}: cannot read the net {part.strip()[:80]}")
            name = clean(match[1])
            ends = [(clean(instance), clean(pin)) for instance, pin in CONNECTION.findall(match[2])]
            if name in self.nets:
                raise BadInput(f"{path} line {start}: net {name} given twice")
            self.nets[name] = ends
            for end in ends:
                self.net_of.setdefault(end, []).append(name)
        if len(self.nets) != count:
            raise BadInput(f"{path}: NETS announces {count}, the section holds {len(self.nets)}")


# The ECO's list of used spares, one row for each pin whose connection it changed. Flat timing,
# scan shift and the floorplan check read it through read_used as well.

def read_used(path, nets=True):
    """{instance: {"cell", "pins": {pin: net}, "crossing", "line"}} from a used_spares.csv. A plan's list
    (nets False) may leave pin and net empty."""
    rows = list(csv.reader(io.StringIO(read_text(path))))
    while rows and not any(field.strip() for field in rows[-1]):
        rows.pop()
    if not rows or [field.strip() for field in rows[0]] != USED_HEADER:
        raise BadInput(f"{path}: the first line must be {','.join(USED_HEADER)}")
    used = {}
    for line, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(USED_HEADER):
            raise BadInput(f"{path} line {line}: {len(row)} fields, not {len(USED_HEADER)}")
        instance, cell, pin, net, function = (field.strip() for field in row)
        instance, net = clean(instance), clean(net)
        match = SPARE.match(instance)
        if not match or match[2] not in LOGIC:
            raise BadInput(f"{path} line {line}: {instance or 'an empty name'} is no spare of the plan (spare_cNN_KIND, "
                           f"KIND one of {' '.join(LOGIC)})")
        if not cell or (nets and (not pin or not net)):
            raise BadInput(f"{path} line {line}: cell, pin and net must be given")
        entry = used.setdefault(instance, {"cell": cell, "pins": {}, "crossing": None, "line": line})
        if entry["cell"] != cell:
            raise BadInput(f"{path} line {line}: {instance} is a {cell} here, a {entry['cell']} on line {entry['line']}")
        if pin in entry["pins"]:
            raise BadInput(f"{path} line {line}: {instance}/{pin} is listed twice")
        if pin:
            entry["pins"][pin] = net
        tags = set(CROSSING.findall(function))
        for tag in tags:
            if tag not in CROSSINGS:
                raise BadInput(f"{path} line {line}: crossing={tag} is unknown (known: {' '.join(sorted(CROSSINGS))})")
            if match[2] != "reg":
                raise BadInput(f"{path} line {line}: crossing={tag} on {instance}, which is no register")
            if entry["crossing"] not in (None, tag):
                raise BadInput(f"{path} line {line}: {instance} has two crossings")
            entry["crossing"] = tag
    return used


def used_registers(used):
    return sorted(name for name in used if SPARE.match(name)[2] == "reg")


# checks

def box_of(component, master):
    x, y, orient = component["where"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, routed and filled")
    parser.add_argument("--clusters", type=int, required=True, help="clusters that the plan gives the level")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM",
                        help="held distance from any register to the farthest cell of its nearest complete cluster")
    parser.add_argument("--keep-out", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um that no spare may overlap")
    parser.add_argument("--lef", nargs="+", help="cell LEFs (default: the kit's R, L and SL cells)")
    parser.add_argument("--used", metavar="CSV",
                        help="the ECO's used_spares.csv; --max-distance is then shown for information only")
    parser.add_argument("--kind-distance", nargs="+", default=[], metavar="KIND=UM",
                        help="with --used, the held distance of every kind (" + " ".join(LOGIC) + ") from any register "
                             "to the farthest cell of the nearest cluster that still holds an unused spare of it")
    parser.add_argument("--plan", action="store_true",
                        help="with --used on a DEF from before the ECO: count the listed spares as used and print "
                             "each kind's distance. This mode judges nothing, neither connections nor figures, and "
                             "fails only on an input that it cannot read or a list that names no spare of the DEF")
    parser.add_argument("--out", help="file for the table")
    return parser.parse_args()


def kind_distances(args):
    held = {}
    for item in args.kind_distance:
        kind, _, value = item.partition("=")
        if kind not in LOGIC:
            raise BadInput(f"--kind-distance {item}: no kind {kind} (kinds: {' '.join(LOGIC)})")
        if kind in held:
            raise BadInput(f"--kind-distance gives {kind} twice")
        try:
            held[kind] = float(value)
        except ValueError:
            raise BadInput(f"--kind-distance {item}: {value!r} is no distance in um")
    missing = [kind for kind in LOGIC if kind not in held]
    if args.used and not args.plan and missing:
        raise BadInput(f"--kind-distance gives no figure for {' '.join(missing)}")
    return held


def default_lefs():
    return [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


def check(args, lines, problems):
    if (args.plan or args.kind_distance) and not args.used:
        raise BadInput("--plan and --kind-distance need --used")
    held = kind_distances(args)
    masters = read_lef(args.lef or default_lefs())
    for kind, (cell, _) in KINDS.items():
        master = masters.get(cell + SUFFIX)
        if master is None or master["size"] is None:
            raise BadInput(f"{cell + SUFFIX} is in no LEF given")
    design = Def(args.def_file)
    used = read_used(args.used, nets=not args.plan) if args.used else {}
    lines.append(f"spares: {design.name} from {args.def_file}")
    if args.used:
        lines.append(f"spares: {len(used)} used spares from {args.used}" + (", counted as used for the plan" if args.plan else ""))

    # spares by cluster
    clusters = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match[2] not in KINDS:
            problems.append(f"{name}: not a spare name of the plan (spare_cNN_KIND)")
            continue
        wanted = KINDS[match[2]][0] + SUFFIX
        if component["master"] != wanted:
            problems.append(f"{name} is a {component['master']}, the plan gives {wanted}")
            continue
        if component["where"] is None:
            problems.append(f"{name} is not placed")
            continue
        clusters.setdefault(f"c{match[1]}", {}).setdefault(match[2], []).append(name)
    if len(clusters) != args.clusters:
        problems.append(f"{len(clusters)} clusters, the plan gives {args.clusters}")

    def master(name):
        return masters[design.components[name]["master"]]

    complete, boxes, mixes, centres = {}, {}, {}, {}
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in KINDS if kind not in kinds]
        extra = [kind for kind, names in kinds.items() if len(names) > 1]
        mixes[cluster] = "complete" if not missing and not extra else \
            " ".join([f"no {kind}" for kind in missing] + [f"{len(kinds[kind])} {kind}" for kind in extra])
        if missing or extra:
            problems.append(f"cluster {cluster}: {mixes[cluster]}")
        cells = [box_of(design.components[name], master(name)) for names in kinds.values() for name in names]
        boxes[cluster] = (min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells), max(b[3] for b in cells))
        centres[cluster] = [centre(box) for box in cells]
        if not missing and not extra:
            complete[cluster] = centres[cluster]

    # keep-out
    if args.keep_out:
        kx0, ky0, kx1, ky1 = args.keep_out
        inside = []
        for name in sorted(name for kinds in clusters.values() for names in kinds.values() for name in names):
            x0, y0, x1, y1 = box_of(design.components[name], master(name))
            if x0 < kx1 - MARGIN and kx0 < x1 - MARGIN and y0 < ky1 - MARGIN and ky0 < y1 - MARGIN:
                inside.append(name)
        if inside:
            problems.append(f"{len(inside)} spares overlap the keep-out box: {', '.join(inside[:6])}")

    # the used list against the DEF
    wrong = []
    for name, entry in sorted(used.items()):
        cluster, kind = f"c{SPARE.match(name)[1]}", SPARE.match(name)[2]
        if name not in clusters.get(cluster, {}).get(kind, []):
            wrong.append(f"{name} is in the used list but is no placed spare of the DEF")
        elif design.components[name]["master"] != entry["cell"]:
            wrong.append(f"{name} is a {design.components[name]['master']}, the used list gives {entry['cell']}")
        else:
            wrong += [f"{name} has no pin {pin}" for pin in entry["pins"] if pin not in master(name)["pins"]]
    if wrong:
        raise BadInput(f"{args.used} does not fit the DEF: " + "; ".join(wrong[:6]))

    # tie nets of every cluster
    tie_nets = {}
    for cluster, kinds in sorted(clusters.items()):
        for kind, level in TIES.items():
            for name in kinds.get(kind, []):
                pin = next(pin for pin, direction in master(name)["pins"].items() if direction == "OUTPUT")
                nets = design.net_of.get((name, pin), [])
                if len(nets) == 1:
                    tie_nets[nets[0]] = (cluster, level, name, pin)

    def tied_input(name, pin, cluster, kind):
        """What is wrong with an input that must stay on its cluster's tie net, or None."""
        nets = design.net_of.get((name, pin), [])
        if len(nets) != 1:
            return f"{name}/{pin} is on {len(nets)} nets" if nets else f"{name}/{pin} is on no net"
        tie = tie_nets.get(nets[0])
        if tie is None or tie[0] != cluster:
            return f"{name}/{pin} is on {nets[0]}, which no tie cell of {cluster} drives"
        if tie[1] != KINDS[kind][1]:
            return f"{name}/{pin} is on the tie-{tie[1]} net {nets[0]}, the plan holds it {KINDS[kind][1]}"
        return None

    def judge_used(name, cluster, kind):
        listed = used[name]["pins"]
        for pin, direction in master(name)["pins"].items():
            nets = design.net_of.get((name, pin), [])
            net = nets[0] if len(nets) == 1 else None
            if len(nets) > 1:
                problems.append(f"{name}/{pin} is on {len(nets)} nets")
            elif pin in listed:
                # The cluster's tie of the other level may hold an input on purpose, as in an AOI21 used as a NAND2.
                tie = tie_nets.get(net) if direction != "OUTPUT" else None
                if net is None:
                    problems.append(f"{name}/{pin} is in the used list on {listed[pin]}, but "
                                    + ("still open" if direction == "OUTPUT" else "on no net"))
                elif tie and tie[0] == cluster and tie[1] == KINDS[kind][1]:
                    problems.append(f"{name}/{pin} is in the used list on {listed[pin]}, but still on its tie net {net}")
                elif net != listed[pin]:
                    problems.append(f"{name}/{pin} is on {net}, the used list gives {listed[pin]}")
                elif tie and tie[0] != cluster:
                    problems.append(f"{name}/{pin} is on {net}, a tie net of {tie[0]}")
            elif direction == "OUTPUT":
                problems.append(f"{name}/{pin} drives {net}, which the used list leaves out" if net else
                                f"{name} is in the used list, but its output {pin} is open")
            else:
                fault = tied_input(name, pin, cluster, kind)
                if fault:
                    problems.append(fault + " (the used list leaves the pin out)")

    # inputs on the cluster's own tie net of the planned level, outputs open, but for the used spares
    judged = [] if args.plan else sorted(clusters.items())
    for cluster, kinds in judged:
        for kind, names in kinds.items():
            if kind in TIES:
                continue
            for name in names:
                if name in used:
                    judge_used(name, cluster, kind)
                    continue
                found = []
                for pin, direction in master(name)["pins"].items():
                    nets = design.net_of.get((name, pin), [])
                    if direction == "OUTPUT":
                        if nets:
                            found.append(f"{name}/{pin} is an output on net {nets[0]}, not open")
                        continue
                    fault = tied_input(name, pin, cluster, kind)
                    if fault:
                        found.append(fault)
                if found and args.used:
                    problems.append(f"{name} is not in the used list, but its connections differ from the plan's: "
                                    + "; ".join(fault[len(name) + 1:] if fault.startswith(name + "/") else fault for fault in found))
                else:
                    problems += found
        for net, (_, level, tie, pin) in sorted((net, tie) for net, tie in tie_nets.items() if tie[0] == cluster):
            others = [f"{instance}/{end}" for instance, end in design.nets[net] if (instance, end) != (tie, pin) and
                      not (instance in design.components and SPARE.match(instance) and master(instance)["pins"].get(end) == "INPUT")]
            if others:
                problems.append(f"tie net {net} of {tie} also joins {', '.join(others[:4])}")

    # reach: every register to the farthest cell of its nearest complete cluster
    registers = {}
    for name, component in design.components.items():
        if REGISTER.match(component["master"]) and not name.startswith("spare_"):
            cell = masters.get(component["master"])
            if cell is None or cell["size"] is None:
                raise BadInput(f"master {component['master']} of {name} is in no LEF given")
            if component["where"] is None:
                raise BadInput(f"register {name} is not placed")
            registers[name] = centre(box_of(component, cell))
    served = {cluster: [] for cluster in clusters}
    worst = None
    if not registers:
        problems.append("the DEF holds no register of the level, so no distance is measured")
    elif not complete:
        problems.append("no complete cluster, so no distance is measured")
    else:
        for name, (x, y) in registers.items():
            reach, cluster = min((max(math.hypot(x - cx, y - cy) for cx, cy in cells), cluster)
                                 for cluster, cells in complete.items())
            served[cluster].append(reach)
            if worst is None or reach > worst[0]:
                worst = (reach, name, cluster)
        if worst[0] > args.max_distance + MARGIN and not args.used:
            problems.append(f"register {worst[1]} is {worst[0]:.1f} um from the farthest cell of its nearest "
                            f"complete cluster {worst[2]}, more than {args.max_distance:g} um")

    # reach of each kind: every register to the farthest cell of the nearest cluster with that kind unused
    by_kind = {}
    if args.used and registers:
        reaches = {name: {cluster: max(math.hypot(x - cx, y - cy) for cx, cy in cells) for cluster, cells in centres.items()}
                   for name, (x, y) in registers.items()}
        for kind in LOGIC:
            left = [cluster for cluster, kinds in clusters.items() if any(name not in used for name in kinds.get(kind, []))]
            found = None
            for name, reach in reaches.items():
                nearest = min(((reach[cluster], cluster) for cluster in left), default=None)
                if nearest and (found is None or nearest[0] > found[0]):
                    found = (nearest[0], name, nearest[1])
            by_kind[kind] = (len(left), found)
            if args.plan:
                continue
            if found is None:
                problems.append(f"no cluster holds an unused {kind}")
            elif found[0] > held[kind] + MARGIN:
                problems.append(f"{kind}: register {found[1]} is {found[0]:.1f} um from the farthest cell of the nearest "
                                f"cluster with an unused {kind} ({found[2]}), more than {held[kind]:g} um")

    if args.plan and not by_kind:
        raise BadInput("no distance could be measured: " + "; ".join(problems))

    # table
    lines.append(f"{'cluster':<8} {'cells':>5}  {'mix':<16} {'x0 um':>8} {'y0 um':>8} {'x1 um':>8} {'y1 um':>8} "
                 f"{'registers':>9} {'farthest um':>11}" + ("  used" if args.used else ""))
    for cluster, kinds in sorted(clusters.items()):
        x0, y0, x1, y1 = boxes[cluster]
        reaches = served[cluster]
        taken = " ".join(kind for kind, names in kinds.items() for name in names if name in used)
        lines.append(f"{cluster:<8} {sum(len(names) for names in kinds.values()):>5}  {mixes[cluster]:<16} "
                     f"{x0:>8.2f} {y0:>8.2f} {x1:>8.2f} {y1:>8.2f} {len(reaches):>9} "
                     f"{max(reaches) if reaches else 0:>11.1f}" + (f"  {taken or '-'}" if args.used else ""))
    cells = sum(len(names) for kinds in clusters.values() for names in kinds.values())
    lines.append(f"spares: {len(clusters)} clusters (plan {args.clusters}), {len(complete)} complete, {cells} cells")
    if worst:
        lines.append(f"spares: {len(registers)} registers, the farthest {worst[0]:.1f} um from its nearest complete "
                     f"cluster ({worst[1]}, {worst[2]}), " + (f"release 2.1 held {args.max_distance:g} um, for information"
                                                               if args.used else f"held to {args.max_distance:g} um"))
    if by_kind:
        lines.append("spares: each kind from any register to the farthest cell of the nearest cluster with one unused")
        lines.append(f"{'kind':<6} {'used':>4} {'clusters':>8} {'farthest um':>11}  {'cluster':<7} {'held um':>7} "
                     f"{'2.1 held um':>11}  register")
        for kind, (left, found) in by_kind.items():
            taken = sum(1 for name in used if SPARE.match(name)[2] == kind)
            figure = "-" if kind not in held else f"{held[kind]:g}"
            if found is None:
                lines.append(f"{kind:<6} {taken:>4} {left:>8} {'-':>11}  {'-':<7} {figure:>7} {args.max_distance:>11g}  -")
            else:
                lines.append(f"{kind:<6} {taken:>4} {left:>8} {found[0]:>11.1f}  {found[2]:<7} {figure:>7} "
                             f"{args.max_distance:>11g}  {found[1]}")
    if args.keep_out:
        kx0, ky0, kx1, ky1 = args.keep_out
        lines.append(f"spares: no spare in the keep-out box x {kx0:g} to {kx1:g} um, y {ky0:g} to {ky1:g} um"
                     if not inside else f"spares: keep-out box x {kx0:g} to {kx1:g} um, y {ky0:g} to {ky1:g} um")


def main():
    args = parse_arguments()
    lines, problems = [], []
    failed = False
    try:
        check(args, lines, problems)
    except BadInput as error:
        problems.append(str(error))
        failed = True
    except (IndexError, ValueError, StopIteration) as error:
        problems.append(f"an input is malformed ({type(error).__name__}: {error})")
        failed = True
    if args.plan and not failed:
        lines += [f"  note: {problem}" for problem in problems]
        lines.append("spares: PLAN, figures only, nothing judged")
        problems = []
    elif problems:
        lines.append(f"spares: FAIL: {len(problems)} problems")
        lines += [f"  {problem}" for problem in problems]
    else:
        lines.append("spares: PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
