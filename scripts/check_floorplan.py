#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings of iqe_channel or iqe_top to the floorplan and scan targets."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

import check_spares

PLATFORM = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7")

# partition targets
UTILIZATION_BAND = 0.01
# Each release's figures. Release 2.0 recovers area on purpose: its partition is held to 85% of
# release 1.x's die, which puts the floorplan's utilization at about 64% (specification, Release 2.0),
# and the top's bounding box follows from it.
RELEASES = {
    "1.x": {"utilization": 0.54, "die_area_max": None, "box_area_max": None, "notch_spine": 8.0},
    "2.0": {"utilization": 0.64, "die_area_max": 6580.0, "box_area_max": 92000.0, "notch_spine": 10.0},
}
PARTITION_TOP_LAYER = "M5"
PARTITION_CHAINS = {0: "clk_dsp", 1: "clk_dsp", 2: "clk_dsp", 3: "clk_ring"}
PROFILE_MEMORY = "fakeram_256x128"
DELAY_MEMORY = "fakeregfile_128x64"
SIDE_EDGE_GAP = 10.0

# top targets
TOP_TOP_LAYER = "M7"
CHANNELS = 8
RATIO = (1.8, 2.2)
NOTCH_SHARE = (0.17, 0.23)
CHANNEL_GAP_MAX = 12.0
SPINE = 24.0
SPINE_TOLERANCE = 2.0
STRIP = 26.0
SOUTH_PIN_KEEP_OUT = 20.0

MAX_CHAIN = 2000
# The stitcher comes within a flop of the balanced length. Every flop over it costs one shift cycle
# in each pattern, so 2% is at most 2% of the shift time.
BALANCE_TOLERANCE = 0.02
EDGE_TOLERANCE = 0.5

BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATES = re.compile(r"^ICG")
SCAN_FLOPS = re.compile(r"^SDF")
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
# spare registers, which stand off the chains with their clock pin tied
SPARE = re.compile(r"^spare_")

# first register of iqe_sync, which must pass its value to the second stage alone
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[\d+\])?$")

# outward normal of an edge after each DEF orientation
TURN = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class BadInput(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def clean(name):
    return name.replace("\\", "")


# LEF

class Lef:
    def __init__(self):
        self.layers = []
        self.sites = {}
        self.macros = {}

    def read(self, path):
        text = re.sub(r"#[^\n]*", "", read_text(path))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and name not in self.layers:
                self.layers.append(name)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [(layer, tuple(map(float, rect))) for layer, rects in
                         re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", pin_body)
                         for rect in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects)]
                pins[pin] = {"direction": direction[1] if direction else "INPUT", "use": use[1] if use else "SIGNAL", "rects": rects}
            self.macros[name] = {"size": (float(size[1]), float(size[2])) if size else (0.0, 0.0),
                                 "class": kind[1] if kind else "CORE", "pins": pins}

    def layer_index(self, name):
        if name not in self.layers:
            raise BadInput(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)


# DEF

def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match[1] if match else None


def statements(body):
    return [part.split() for part in body.split(";") if part.strip().startswith("-")]


def points(words):
    found = []
    for at, word in enumerate(words):
        if word == "(" and at + 3 < len(words) and words[at + 3] == ")":
            found.append((words[at + 1], words[at + 2]))
    return found


class Def:
    def __init__(self, path):
        text = read_text(path)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not design or not units or not die:
            raise BadInput(f"{path} is no DEF (DESIGN, UNITS or DIEAREA missing)")
        self.name = design[1]
        self.unit = float(units[1])
        corners = [(self.um(x), self.um(y)) for x, y in points(die[1].split())]
        if len(corners) == 2:
            (x0, y0), (x1, y1) = corners
            corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = corners
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
            site, x, y, nx, ny, sx, sy = match.groups()
            self.rows.append((site, self.um(x), self.um(y), int(nx or 1), int(ny or 1), self.um(sx or 0), self.um(sy or 0)))

        body = section(text, "COMPONENTS")
        if body is None:
            raise BadInput(f"{path} has no COMPONENTS section")
        self.components = {}
        for words in statements(body):
            name, master = clean(words[1]), words[2]
            where, halo = None, None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and at + 5 < len(words):
                    where = (self.um(words[at + 2]), self.um(words[at + 3]), words[at + 5], word)
                elif word == "HALO":
                    values = [value for value in words[at + 1:at + 6] if value != "SOFT"][:4]
                    halo = min(self.um(value) for value in values)
            self.components[name] = {"master": master, "where": where, "halo": halo}

        self.pins = {}
        for words in statements(section(text, "PINS") or ""):
            pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "layers": [], "rects": [], "where": None}
            for at, word in enumerate(words):
                follow = words[at + 1] if at + 1 < len(words) else ""
                if word == "NET":
                    pin["net"] = clean(follow)
                elif word == "DIRECTION":
                    pin["direction"] = follow
                elif word == "USE":
                    pin["use"] = follow
                elif word == "LAYER":
                    pin["layers"].append(follow)
                    pin["rects"].append([(self.um(x), self.um(y)) for x, y in points(words[at + 2:at + 10])])
                elif word in ("PLACED", "FIXED", "COVER") and at + 5 < len(words):
                    pin["where"] = (self.um(words[at + 2]), self.um(words[at + 3]), words[at + 5])
            self.pins[clean(words[1])] = pin

        self.nets = {}
        for words in statements(section(text, "NETS") or ""):
            ends, layers, at = [], set(), 2
            while at < len(words) and words[at] == "(":
                ends.append((clean(words[at + 1]), clean(words[at + 2])))
                at = words.index(")", at) + 1
            for place, word in enumerate(words[at:], at):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and place + 1 < len(words):
                    layers.add(words[place + 1])
            self.nets[clean(words[1])] = {"ends": ends, "layers": layers}

        self.special_layers = set()
        for words in statements(section(text, "SPECIALNETS") or ""):
            for place, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and place + 1 < len(words):
                    self.special_layers.add(words[place + 1])

    def um(self, value):
        return float(value) / self.unit

    def box(self):
        xs, ys = [x for x, _ in self.die], [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def core(self, lef):
        if not self.rows:
            raise BadInput("the DEF has no ROW, so the core area is unknown")
        boxes = []
        for site, x, y, nx, ny, sx, sy in self.rows:
            if site not in lef.sites:
                raise BadInput(f"row site {site} is in no LEF")
            width, height = lef.sites[site]
            boxes.append((x, y, x + (nx - 1) * sx + width if nx > 1 else x + width, y + (ny - 1) * sy + height if ny > 1 else y + height))
        return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)


def outline(design, lef, name):
    """The instance's box in um, from its master's size and orientation."""
    component = design.components[name]
    master = lef.macros.get(component["master"])
    if master is None:
        raise BadInput(f"master {component['master']} of {name} is in no LEF (add it with --lef)")
    if component["where"] is None:
        raise BadInput(f"{name} is not placed")
    x, y, orient, _ = component["where"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(master):
    """The edge of the master's own frame that holds most of its signal pins."""
    width, height = master["size"]
    votes = {side: 0 for side in SIDES}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["rects"][:1]:
            distance = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            votes[min(distance, key=distance.get)] += 1
    return max(votes, key=votes.get)


def facing(master, orient):
    return TURN[orient](*SIDES[pin_side(master)])


def register_name(instance):
    """An instance's name without the suffix that synthesis gives registers."""
    return re.sub(r"\$[^$]*$", "", instance)


def pin_point(pin):
    return pin["where"][:2] if pin["where"] else None


def edge_of(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    distance = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    side = min(distance, key=distance.get)
    return side if distance[side] <= EDGE_TOLERANCE else None


# settings

def tcl_words(text):
    """A Tcl list, one level deep, braces kept inside the items."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
            continue
        else:
            current += char
        if depth == 0 and char == "}":
            words.append(current)
            current = ""
    if current:
        words.append(current)
    return words


SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)"
                     r"|^\s*unset\s+(\w+)\s*$"
                     r"|^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)


def read_settings(path, found=None):
    """Settings in the order the flow sets them: a settings file that sources another starts from it."""
    text = read_text(path)
    found = {} if found is None else found
    for match in SETTING.finditer(text):
        if match[4]:
            read_settings(os.path.join(os.path.dirname(path), match[4]), found)
        elif match[3]:
            found.pop(match[3], None)
        else:
            value = match[2]
            found[match[1]] = value[1:-1].strip() if value.startswith("{") else value
    return found


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        return None


# checks

class Report:
    def __init__(self):
        self.rows = []

    def item(self, name, passed, detail):
        self.rows.append((name, bool(passed), detail))
        print(f"  {'PASS' if passed else 'FAIL'} {name}: {detail}")

    def note(self, text):
        print(f"  note {text}")


def netlist_area(path, lef):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", read_text(path), flags=re.S)
    cells = macros = 0.0
    missing = set()
    for statement in text.split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[^\s(\\]+)\s*\(", statement)
        if not match or match[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master = lef.macros.get(match[1])
        if master is None:
            missing.add(match[1])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    if missing:
        raise BadInput(f"{path}: masters in no LEF: {', '.join(sorted(missing)[:5])}")
    return cells, macros


def check_utilization(args, design, lef, settings, report):
    figures = RELEASES[args.release]
    UTILIZATION = figures["utilization"]
    if figures["die_area_max"] is None:
        target = number(settings, "utilization")
        report.item("utilization/setting", target is not None and abs(target - UTILIZATION) < 1e-6,
                    f"the flow aims at {target if target is not None else 'nothing'} (plan {UTILIZATION:.2f})")
    else:
        goal = number(settings, "die_area_max")
        report.item("area/setting", goal is not None and abs(goal - figures["die_area_max"]) < 1e-6 and "utilization" not in settings,
                    f"the flow sizes the die to {goal if goal is not None else 'nothing'} um2 (release {args.release}: "
                    f"{figures['die_area_max']:g}) and aims at no utilization")
        box = design.box()
        area = (box[2] - box[0]) * (box[3] - box[1])
        report.item("area/die", area <= figures["die_area_max"] + 1e-6,
                    f"die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, {area:.1f} um2 (at most {figures['die_area_max']:g})")
    x0, y0, x1, y1 = design.core(lef)
    core = (x1 - x0) * (y1 - y0)
    if args.netlist:
        cells, macros = netlist_area(args.netlist, lef)
        source = f"synthesized netlist {args.netlist}"
    elif args.floorplan:
        try:
            data = json.loads(read_text(args.floorplan))
            cells, macros = float(data["cell_area_um2"]), float(data["macro_area_um2"])
        except (ValueError, KeyError, TypeError) as error:
            raise BadInput(f"{args.floorplan} is no floorplan record: {error}")
        source = f"synthesized area in {args.floorplan}"
    else:
        cells = macros = 0.0
        for name, component in design.components.items():
            master = lef.macros.get(component["master"])
            if master is None or PHYSICAL.match(component["master"]):
                continue
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macros += area
            else:
                cells += area
        source = "placed DEF (scan, buffers and repair included, so this reads high)"
    measured = (cells + macros) / core
    report.item("utilization/floorplan", abs(measured - UTILIZATION) <= UTILIZATION_BAND,
                f"{100 * measured:.1f}% = ({cells:.0f} um2 cells + {macros:.0f} um2 macros) / {core:.0f} um2 core "
                f"({x1 - x0:.2f} x {y1 - y0:.2f} um), from the {source}; target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_BAND:.0f}")


def check_halos(design, lef, settings, blocks, report):
    halo = number(settings, "macro_halo")
    report.item("halo/setting", halo is not None and halo > 0, f"macro_halo = {settings.get('macro_halo', 'unset')} um")
    halo = halo or 0.0
    boxes = {name: outline(design, lef, name) for name in blocks}
    short = [f"{name} ({design.components[name]['halo'] or 0:g} um)" for name in blocks if (design.components[name]["halo"] or 0) < halo - 1e-6]
    report.item("halo/declared", not short, f"every macro carries a halo of at least {halo:g} um" + (f"; less: {', '.join(short[:4])}" if short else ""))
    intruders = []
    for name, component in design.components.items():
        master = lef.macros.get(component["master"])
        if name in boxes or master is None or master["class"].startswith("BLOCK") or component["where"] is None:
            continue
        x0, y0, x1, y1 = outline(design, lef, name)
        for block, (bx0, by0, bx1, by1) in boxes.items():
            if x0 < bx1 + halo - 1e-6 and bx0 - halo + 1e-6 < x1 and y0 < by1 + halo - 1e-6 and by0 - halo + 1e-6 < y1:
                intruders.append(f"{name} in {block}")
    report.item("halo/cells", not intruders, f"{len(intruders)} cells inside a {halo:g} um keep-out around {len(boxes)} macros"
                + (f": {', '.join(intruders[:4])}" if intruders else ""))
    overlapping = [f"{a} and {b}" for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                   and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.item("halo/macros", not overlapping, "macros overlap: " + ", ".join(overlapping) if overlapping else "no two macros overlap")


def check_memories(design, lef, report):
    core = design.core(lef)
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    found = {master: [name for name, component in design.components.items() if component["master"] == master]
             for master in (PROFILE_MEMORY, DELAY_MEMORY)}
    for master, names in found.items():
        report.item(f"memory/{master}/count", len(names) == 1, f"{len(names)} instance(s): {', '.join(names) or 'none'}")
    if any(len(names) != 1 for names in found.values()):
        return
    inputs, outputs = [], []
    for name, pin in design.pins.items():
        point = pin_point(pin)
        if point and pin["use"] not in ("POWER", "GROUND"):
            (inputs if pin["direction"] == "INPUT" else outputs).append(point)

    for master, names in found.items():
        name = names[0]
        x0, y0, x1, y1 = outline(design, lef, name)
        orient = design.components[name]["where"][2]
        normal = facing(lef.macros[master], orient)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        inward = normal[0] * (centre[0] - middle[0]) + normal[1] * (centre[1] - middle[1]) > 0
        report.item(f"memory/{master}/orientation", inward,
                    f"{name} at {orient}: pins face {next(side for side, vector in SIDES.items() if vector == normal)}, "
                    f"{'towards' if inward else 'away from'} the logic")
        if master == PROFILE_MEMORY:
            gaps = {"west": x0 - core[0], "east": core[2] - x1}
            side = min(gaps, key=gaps.get)
            report.item(f"memory/{master}/edge", gaps[side] <= SIDE_EDGE_GAP and normal == tuple(-v for v in SIDES[side]),
                        f"{name} stands {gaps[side]:.1f} um from the core's {side} edge (at most {SIDE_EDGE_GAP:g}), pins away from it")
        elif inputs and outputs:
            near_in = min(abs(px - middle[0]) + abs(py - middle[1]) for px, py in inputs)
            mean_in = (sum(p[0] for p in inputs) / len(inputs), sum(p[1] for p in inputs) / len(inputs))
            mean_out = (sum(p[0] for p in outputs) / len(outputs), sum(p[1] for p in outputs) / len(outputs))
            closer = abs(middle[0] - mean_in[0]) + abs(middle[1] - mean_in[1]) < abs(middle[0] - mean_out[0]) + abs(middle[1] - mean_out[1])
            report.item(f"memory/{master}/inputs", closer,
                        f"{name} is {'nearer' if closer else 'farther from'} the input pins than the output pins (nearest input {near_in:.1f} um)")


def check_partition_pins(design, lef, settings, report):
    box = design.box()
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signal.items() if pin_point(pin) is None)
    report.item("pins/placed", signal and not unplaced, f"{len(signal)} signal pins, {len(unplaced)} unplaced"
                + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    if not signal or unplaced:
        return
    where = {name: pin_point(pin) for name, pin in signal.items()}
    off = sorted(name for name, point in where.items() if edge_of(point, box) != "south")
    report.item("pins/south_edge", not off, f"{len(where) - len(off)} of {len(where)} signal pins on the south edge"
                + (f"; elsewhere: {', '.join(off[:5])}" if off else ""))
    inputs = {name: where[name][0] for name, pin in signal.items() if pin["direction"] == "INPUT"}
    outputs = {name: where[name][0] for name, pin in signal.items() if pin["direction"] != "INPUT"}
    if inputs and outputs:
        east_input = max(inputs, key=inputs.get)
        west_output = min(outputs, key=outputs.get)
        report.item("pins/order", inputs[east_input] < outputs[west_output],
                    f"inputs end at x = {inputs[east_input]:.2f} ({east_input}), outputs start at x = {outputs[west_output]:.2f} ({west_output})")
    ring_in = [x for name, x in inputs.items() if name.startswith("ring_in")]
    ring_out = [x for name, x in outputs.items() if name.startswith("ring_out")]
    others = [x for name, x in {**inputs, **outputs}.items() if not name.startswith(("ring_in", "ring_out"))]
    report.item("pins/ring_ends", ring_in and ring_out and others and max(ring_in) < min(others) and min(ring_out) > max(others),
                f"ring_in at x {min(ring_in, default=0):.2f} to {max(ring_in, default=0):.2f}, ring_out at x {min(ring_out, default=0):.2f} to "
                f"{max(ring_out, default=0):.2f}, the other pins between {min(others, default=0):.2f} and {max(others, default=0):.2f}")
    layer = settings.get("pin_layer")
    wrong = sorted(name for name, pin in signal.items() if layer is None or any(found != layer for found in pin["layers"]))
    report.item("pins/layer", not wrong, f"signal pins on {layer}" + (f"; other layers: {', '.join(wrong[:5])}" if wrong else ""))
    supply_layers = set(tcl_words(settings.get("grid_pin_layers", "")))
    wrong = sorted(name for name, pin in supply.items() if not set(pin["layers"]) <= {PARTITION_TOP_LAYER})
    if supply:
        report.item("pins/supply", not wrong and supply_layers == {PARTITION_TOP_LAYER},
                    f"{len(supply)} supply pins on {sorted({l for pin in supply.values() for l in pin['layers']})}, "
                    f"grid_pin_layers {sorted(supply_layers)} (plan {PARTITION_TOP_LAYER})")
    else:
        report.item("pins/supply", supply_layers == {PARTITION_TOP_LAYER},
                    f"no supply pins in the DEF yet; grid_pin_layers {sorted(supply_layers)} (plan {PARTITION_TOP_LAYER})")


def check_layers(design, lef, settings, expected, report):
    top = settings.get("top_layer")
    report.item("layers/setting", top == expected, f"top_layer = {top} (plan {expected})")
    ceiling = lef.layer_index(expected)
    high = sorted({layer for pin in design.pins.values() for layer in pin["layers"] if lef.layer_index(layer) > ceiling})
    high += sorted({layer for net in design.nets.values() for layer in net["layers"] if layer in lef.layers and lef.layer_index(layer) > ceiling})
    high += sorted({layer for layer in design.special_layers if layer in lef.layers and lef.layer_index(layer) > ceiling})
    report.item("layers/used", not high, f"pins and wires stay on {expected} and below" if not high else f"above {expected}: {', '.join(sorted(set(high)))}")


# scan chains

class Connectivity:
    def __init__(self, design, lef):
        self.design, self.lef = design, lef
        self.net_of = {}
        self.driver = {}
        self.sinks = {}
        for net, data in design.nets.items():
            self.sinks[net] = []
            for inst, pin in data["ends"]:
                self.net_of[inst, pin] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        component = self.design.components.get(inst)
        return component["master"] if component else None

    def is_output(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return port is not None and port["direction"] == "INPUT"
        master = self.lef.macros.get(self.master(inst) or "")
        return bool(master and pin in master["pins"] and master["pins"][pin]["direction"] == "OUTPUT")

    def outputs(self, inst):
        master = self.lef.macros.get(self.master(inst) or "", {"pins": {}})
        return [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT" and (inst, pin) in self.net_of]

    def inputs(self, inst):
        master = self.lef.macros.get(self.master(inst) or "", {"pins": {}})
        return [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and (inst, pin) in self.net_of]

    def forward(self, inst, pin):
        """The scan inputs, block pins and output ports that a pin reaches through buffers and inverters."""
        found, waiting, seen = [], [self.net_of.get((inst, pin))], set()
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for sink, sink_pin in self.sinks.get(net, []):
                master = self.master(sink) or ""
                if sink == "PIN":
                    if sink_pin.startswith("scan_out"):
                        found.append(("port", sink_pin))
                elif SCAN_FLOPS.match(master) and sink_pin == "SI":
                    found.append(("flop", sink))
                elif self.lef.macros.get(master, {}).get("class", "").startswith("BLOCK") and sink_pin.startswith("scan_in"):
                    found.append(("block", (sink, sink_pin)))
                elif BUFFERS.match(master):
                    waiting += [self.net_of[sink, out] for out in self.outputs(sink)]
        return found

    def tied_clock(self, inst):
        net = self.net_of.get((inst, "CLK"))
        driver = self.driver.get(net) if net is not None else None
        return driver is not None and driver[0] != "PIN" and TIE_CELLS.match(self.master(driver[0]) or "") is not None

    def clock_root(self, inst, cache):
        """The port whose clock reaches the register, through the tree's buffers and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        path = []
        while net is not None and net not in cache:
            path.append(net)
            if len(path) > 200:
                break
            driver = self.driver.get(net)
            if driver is None:
                break
            if driver[0] == "PIN":
                cache[net] = driver[1]
                break
            master = self.master(driver[0]) or ""
            if CLOCK_GATES.match(master):
                net = self.net_of.get((driver[0], "CLK"))
            elif BUFFERS.match(master):
                ins = self.inputs(driver[0])
                net = self.net_of.get((driver[0], ins[0])) if len(ins) == 1 else None
            else:
                break
        root = cache.get(net) if net is not None else None
        for visited in path:
            cache[visited] = root
        return root


def chain_clocks(settings, level):
    listed = {}
    for entry in tcl_words(settings.get("scan_chains", "")):
        words = tcl_words(entry)
        if len(words) >= 2 and words[0].isdigit():
            listed[int(words[0])] = words[1]
    if level == "partition":
        return listed or dict(PARTITION_CHAINS)
    return listed


def read_records(record, block_record):
    """Rows of the level's chain record by chain, and the block's chain lengths and clocks by chain."""
    rows, block = None, None
    if record:
        try:
            rows = {}
            for row in json.loads(read_text(record)):
                entry = {"length": int(row["length"]), "clock": str(row["clock"]), "first": clean(row["first"] or "") or None,
                         "last": clean(row["last"] or "") or None, "block": row.get("block")}
                if entry["block"] is not None:
                    entry.update(top_length=int(row["top_length"]), block_chain=int(row["block_chain"]),
                                 block_length=int(row["block_length"]))
                rows[int(row["chain"])] = entry
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            raise BadInput(f"{record} is no chain record: {error}")
    if block_record:
        try:
            block = {int(row["chain"]): (int(row["length"]), str(row["clock"])) for row in json.loads(read_text(block_record))}
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            raise BadInput(f"{block_record} is no chain record: {error}")
    return rows, block


def check_scan(design, lef, settings, level, record, block_record, report, used=None):
    links = Connectivity(design, lef)
    rows, block_rows = read_records(record, block_record)
    flops = sorted(name for name, component in design.components.items() if SCAN_FLOPS.match(component["master"]))
    plain = sorted(name for name, component in design.components.items() if PLAIN_FLOPS.match(component["master"]))
    spares = [flop for flop in flops if SPARE.match(flop)]
    flops = [flop for flop in flops if not SPARE.match(flop)]
    report.item("scan/flops", flops and not plain, f"{len(flops)} scan flops" + (f" and {len(spares)} spare registers" if spares else "")
                + f", {len(plain)} flops without scan" + (f": {', '.join(plain[:4])}" if plain else ""))
    if not design.nets:
        report.item("scan/chains", False, "the DEF has no NETS section, so no chain can be traced")
        return
    ports = sorted((int(match[1]), name) for name in design.pins if (match := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    clocks = chain_clocks(settings, level)
    expected = len(PARTITION_CHAINS) if level == "partition" else 4 * CHANNELS + 4
    report.item("scan/count", len(ports) == expected, f"{len(ports)} scan_in ports (plan {expected})")
    block_chains = {index: clock for index, (_, clock) in block_rows.items()} if block_rows else dict(PARTITION_CHAINS)
    cache, owner, traced, through, full = {}, {}, {}, [], {}
    for index, port in ports:
        chain, passes, problem, before = [], [], None, None
        hops = links.forward("PIN", port)
        while True:
            if len(hops) != 1:
                problem = f"forks into {len(hops)} scan inputs" if hops else "ends without reaching a scan output"
                break
            kind, what = hops[0]
            if kind == "port":
                if what != f"scan_out[{index}]":
                    problem = f"reaches {what}"
                break
            if kind == "block":
                block, pin = what
                passes.append(f"{block}/{pin}")
                if before is None:
                    before = len(chain)
                hops = links.forward(block, pin.replace("scan_in", "scan_out"))
                continue
            if what in owner:
                problem = f"meets {what} again, which chain {owner[what]} holds"
                break
            owner[what] = index
            chain.append(what)
            outs = links.outputs(what)
            hops = [hop for out in outs for hop in links.forward(what, out)]
        name = f"scan/chain_{index}"
        if problem:
            report.item(name, False, f"{port} {problem} after {len(chain)} flops{' (last ' + chain[-1] + ')' if chain else ''}")
            continue

        # Chain k of u_channel_c enters at top port 4c+k, through a slice of top flops of the
        # partition chain's clock, and leaves the partition straight for its own scan_out bit.
        if level == "top" and index < 4 * CHANNELS:
            partition, part_chain = f"u_channel_{index // 4}", index % 4
            slice_flops = chain[:before] if before is not None else chain
            wanted = block_chains.get(part_chain)
            domains = {links.clock_root(flop, cache) for flop in slice_flops}
            last = slice_flops[-1] if slice_flops else None
            ends_badly = last is not None and FIRST_STAGE.search(register_name(last)) is not None
            if block_rows and part_chain in block_rows:
                total = len(slice_flops) + block_rows[part_chain][0]
            elif rows and index in rows and rows[index]["block"] is not None:
                total = len(slice_flops) + rows[index]["block_length"]
            else:
                total = None
            fine = passes == [f"{partition}/scan_in[{part_chain}]"] and before == len(chain) and not ends_badly \
                and (not slice_flops or domains == {wanted}) and (total or 0) <= MAX_CHAIN
            detail = f"{port}: {len(slice_flops)} top flops, through {', '.join(passes) or 'no partition'}"
            if before is not None and before != len(chain):
                detail += f", {len(chain) - before} top flops behind it"
            if slice_flops and domains != {wanted}:
                detail += f", clocks {sorted(d or 'unknown' for d in domains)}, wanted {wanted} alone"
            if ends_badly:
                detail += f", the slice ends on the synchronizer stage {last}"
            if (total or 0) > MAX_CHAIN:
                detail += f", {total} flops in all, over {MAX_CHAIN}"
            through.append((index, fine, detail))
            traced[index] = (len(slice_flops), wanted, slice_flops[0] if slice_flops else None, last, partition, part_chain)
            full[index] = (wanted, total, len(slice_flops))
            continue

        domains = {links.clock_root(flop, cache) for flop in chain}
        wanted = clocks.get(index)
        full[index] = (wanted, len(chain), len(chain))
        last = chain[-1] if chain else None
        ends_badly = last is not None and FIRST_STAGE.search(register_name(last)) is not None
        traced[index] = (len(chain), wanted, chain[0] if chain else None, last)
        detail = f"{len(chain)} flops" + (f" through {', '.join(passes)}" if passes else "") + f", clocks {sorted(d or 'unknown' for d in domains) or '-'}"
        fine = chain and len(chain) <= MAX_CHAIN and not ends_badly and not passes and wanted is not None and domains == {wanted}
        if not chain:
            detail += ", no flop"
        elif wanted is None:
            detail += ", no clock listed in scan_chains"
        elif domains != {wanted}:
            detail += f", wanted {wanted} alone"
        if len(chain) > MAX_CHAIN:
            detail += f", over {MAX_CHAIN}"
        if ends_badly:
            detail += f", ends on the synchronizer stage {last}"
        report.item(name, fine, detail)
    if level == "top":
        wrong = [detail for _, passed, detail in through if not passed]
        sliced = sum(1 for index, _, _ in through if traced[index][0])
        report.item("scan/partition_chains", len(through) == 4 * CHANNELS and not wrong,
                    f"{sum(passed for _, passed, _ in through)} of {4 * CHANNELS} ports 4c+j reach chain j of u_channel_c, "
                    f"{sliced} of them through a slice of top flops, and come back to the same scan_out bit"
                    + (f"; {', '.join(wrong[:3])}" if wrong else ""))
    loose = [flop for flop in flops if flop not in owner]
    report.item("scan/coverage", not loose, f"{len(flops) - len(loose)} of {len(flops)} scan flops on a chain"
                + (f"; not on any: {', '.join(loose[:4])}" if loose else ""))
    listed = [spare for spare in spares if spare in (used or ())]
    if spares:
        others = [spare for spare in spares if spare not in listed]
        live = [spare for spare in others if not links.tied_clock(spare)]
        chained = [spare for spare in others if spare in owner]
        tied = [spare for spare in others if spare not in live and spare not in chained]
        detail = f"{len(tied)} of {len(spares)} spare registers off the chains with a tied clock"
        if live:
            detail += f"; clock not tied: {', '.join(live[:4])}"
        if chained:
            detail += f"; on a chain: {', '.join(chained[:4])}"
        if not live and not chained:
            detail += f": {' '.join(tied)}"
        report.item("scan/spares", not live and not chained, detail)
    if used is not None:
        clocks = {spare: links.clock_root(spare, cache) for spare in listed}
        tied = {spare for spare in listed if links.tied_clock(spare)}
        wrong = [f"{spare} is no spare register of the DEF" for spare in sorted(used - set(listed))]
        wrong += [f"{spare} has a tied clock" for spare in listed if spare in tied]
        wrong += [f"{spare} is on chain {owner[spare]}" for spare in listed if spare in owner]
        wrong += [f"{spare} takes no clock from a port" for spare in listed if spare not in tied and clocks[spare] is None]
        functional = [spare for spare in listed if spare not in tied and spare not in owner and clocks[spare]]
        report.item("scan/used_spares", not wrong, f"{len(functional)} used spare registers, functional and without scan: "
                    + (", ".join(f"{spare} ({clocks[spare]})" for spare in functional) or "none")
                    + (f"; {'; '.join(wrong[:4])}" if wrong else ""))
    known = [length for _, length, _ in full.values() if length is not None]
    if known:
        report.note(f"chain lengths {min(known)} to {max(known)}")
    check_balance(full, report)
    if rows is not None:
        check_record(rows, traced, block_rows, record, report)


def check_balance(full, report):
    """The longest chain of each clock against the least that the fixed partition chains allow."""
    unknown = sorted(index for index, (_, length, _) in full.items() if length is None)
    if unknown:
        report.item("scan/balance", False, f"the partition's part of chains {unknown[:4]} is unknown; give --block-chains or a record with it")
        return
    by_clock = {}
    for index, (clock, length, _) in full.items():
        by_clock.setdefault(clock, []).append((length, index))
    for clock, chains in sorted(by_clock.items(), key=lambda item: str(item[0])):
        fixed = [length - own for index, (chain_clock, length, own) in full.items() if chain_clock == clock and length != own]
        total = sum(length for length, _ in chains)
        balanced = max([total / len(chains)] + fixed)
        longest, index = max(chains)
        over = longest / balanced - 1
        report.item(f"scan/balance/{clock}", over <= BALANCE_TOLERANCE,
                    f"longest chain {longest} flops (chain {index}), balanced {balanced:.1f} for {total} flops in {len(chains)} chains, "
                    f"{100 * over:+.2f}% (at most +{100 * BALANCE_TOLERANCE:.0f}%)")


def check_record(rows, traced, block_rows, record, report):
    differ = []
    for index in sorted(set(rows) | set(traced)):
        row, found = rows.get(index), traced.get(index)
        if found is not None and len(found) == 6:
            if row is None:
                # a record from before the slices lists no partition chain, which must then run alone
                if found[0]:
                    differ.append(f"chain {index}: {found[0]} top flops in front of the partition, but no record")
                continue
            if row["block"] is None:
                differ.append(f"chain {index}: the record gives no partition chain, the DEF passes {found[4]} chain {found[5]}")
                continue
            listed = (row["top_length"], row["clock"], row["first"], row["last"], row["block"], row["block_chain"])
            if listed != found:
                differ.append(f"chain {index}: record {listed}, DEF {found}")
            if row["top_length"] + row["block_length"] != row["length"]:
                differ.append(f"chain {index}: the record's parts do not add up to its length {row['length']}")
            own = block_rows.get(row["block_chain"], (None,))[0] if block_rows is not None else row["block_length"]
            if own != row["block_length"]:
                differ.append(f"chain {index}: the record gives the partition chain {row['block_length']} flops, "
                              f"the partition's own record {own}")
            if row["length"] > MAX_CHAIN:
                differ.append(f"chain {index}: {row['length']} flops, over {MAX_CHAIN}")
            continue
        listed = None if row is None else (row["length"], row["clock"], row["first"], row["last"])
        if listed != found:
            differ.append(f"chain {index}: record {listed}, DEF {found}")
    report.item("scan/record", not differ, f"{len(rows)} chains in {record} agree with the DEF in length, clock, end flops and partition chain"
                if not differ else "; ".join(differ[:3]))


# top level

def notch_of(design, settings):
    """The south-east notch as (x0, y0, x1, y1), from an L-shaped die or from the settings."""
    box = design.box()
    if len(design.die) > 4:
        xs = sorted({x for x, _ in design.die})
        ys = sorted({y for _, y in design.die})
        inner = [(x, y) for x, y in design.die if box[0] < x < box[2] and box[1] < y < box[3]]
        if len(inner) == 1:
            x, y = inner[0]
            return x, box[1], box[2], y, "die"
        raise BadInput(f"the die has {len(design.die)} corners but no single inner corner: {xs} x {ys}")
    words = tcl_words(settings.get("notch", ""))
    if len(words) == 4:
        x0, y0, x1, y1 = map(float, words)
        return x0, y0, x1, y1, "settings"
    return None


def check_top(design, lef, settings, strip, report, release):
    box = design.box()
    width, height = box[2] - box[0], box[3] - box[1]
    report.item("outline/ratio", RATIO[0] <= width / height <= RATIO[1], f"{width:.1f} x {height:.1f} um, ratio {width / height:.2f} (plan {RATIO[0]} to {RATIO[1]})")
    box_area_max = RELEASES[release]["box_area_max"]
    if box_area_max is not None:
        report.item("outline/box", width * height <= box_area_max + 1e-6,
                    f"bounding box {width * height:.1f} um2 (release {release}: at most {box_area_max:g})")
    notch = notch_of(design, settings)
    if notch is None:
        report.item("outline/notch", False, "the die is a rectangle and the settings give no notch")
        return
    nx0, ny0, nx1, ny1, origin = notch
    share = (nx1 - nx0) * (ny1 - ny0) / (width * height)
    report.item("outline/notch", NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1] and abs(nx1 - box[2]) < EDGE_TOLERANCE and abs(ny0 - box[1]) < EDGE_TOLERANCE,
                f"{nx1 - nx0:.1f} x {ny1 - ny0:.1f} um at the south-east corner (from the {origin}), {100 * share:.1f}% of the box "
                f"(plan {100 * NOTCH_SHARE[0]:.0f}% to {100 * NOTCH_SHARE[1]:.0f}%)")

    names = [f"u_channel_{index}" for index in range(CHANNELS)]
    missing = [name for name in names if name not in design.components]
    report.item("partitions/count", not missing, f"{CHANNELS - len(missing)} of {CHANNELS} partitions" + (f"; missing {', '.join(missing)}" if missing else ""))
    if missing:
        return
    boxes = {name: outline(design, lef, name) for name in names}
    orients = {name: design.components[name]["where"][2] for name in names}
    wrong = [f"{name} {orients[name]}" for index, name in enumerate(names) if orients[name] != ("N" if index < 5 else "S")]
    report.item("partitions/orientation", not wrong, "north row R0, south row R180" + (f"; not so: {', '.join(wrong)}" if wrong else ""))
    north, south = names[:5], names[5:]
    rows_level = len({round(boxes[name][1], 3) for name in north}) == 1 and len({round(boxes[name][1], 3) for name in south}) == 1
    ordered = all(boxes[a][2] <= boxes[b][0] for a, b in zip(north, north[1:])) and all(boxes[a][0] >= boxes[b][2] for a, b in zip(south, south[1:]))
    report.item("partitions/rows", rows_level and ordered, "u_channel_0 to 4 west to east in one row, u_channel_5 to 7 east to west in one row below")
    under = all(abs(boxes[names[5 + k]][0] - boxes[names[2 - k]][0]) <= EDGE_TOLERANCE for k in range(3))
    report.item("partitions/columns", under, "u_channel_5, 6 and 7 stand under u_channel_2, 1 and 0")
    gaps = [boxes[b][0] - boxes[a][2] for a, b in zip(north, north[1:])] + [boxes[a][0] - boxes[b][2] for a, b in zip(south, south[1:])]
    report.item("partitions/channels", all(0 <= gap <= CHANNEL_GAP_MAX + 1e-6 for gap in gaps),
                f"channels {min(gaps):.1f} to {max(gaps):.1f} um (at most {CHANNEL_GAP_MAX:g})")
    spine = min(boxes[name][1] for name in north) - max(boxes[name][3] for name in south)
    notch_spine = min(boxes[name][1] for name in north[3:]) - ny1
    planned = RELEASES[release]["notch_spine"]
    report.item("spine/height", abs(spine - SPINE) <= SPINE_TOLERANCE and abs(notch_spine - planned) <= SPINE_TOLERANCE,
                f"spine {spine:.1f} um between the rows (plan {SPINE:g}), {notch_spine:.1f} um over the notch (plan {planned:g})")
    gap = nx0 - boxes["u_channel_5"][2]
    report.item("spine/strip", gap >= strip - EDGE_TOLERANCE and nx0 < boxes["u_channel_3"][2],
                f"{gap:.1f} um between u_channel_5 and the notch (at least {strip:g}); the notch starts under u_channel_3")
    inside = [name for name, component in design.components.items() if component["where"] and name in boxes and
              boxes[name][0] < nx1 and nx0 < boxes[name][2] and boxes[name][1] < ny1 and ny0 < boxes[name][3]]
    report.item("outline/notch_empty", not inside, "no partition in the notch" + (f"; in it: {', '.join(inside)}" if inside else ""))

    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    where = {name: pin_point(pin) for name, pin in signal.items()}
    unplaced = sorted(name for name, point in where.items() if point is None)
    report.item("pins/placed", signal and not unplaced, f"{len(signal)} signal pins, {len(unplaced)} unplaced")
    if not signal or unplaced:
        return

    def side(point):
        x, y = point
        if abs(y - ny1) <= EDGE_TOLERANCE and nx0 - EDGE_TOLERANCE <= x <= nx1 + EDGE_TOLERANCE:
            return "notch_north"
        if abs(x - nx0) <= EDGE_TOLERANCE and ny0 - EDGE_TOLERANCE <= y <= ny1 + EDGE_TOLERANCE:
            return "notch_west"
        return edge_of(point, box)

    wrong = []
    for name, point in where.items():
        found = side(point)
        sample = re.match(r"s_axis(\d+)_", name)
        dac = re.match(r"dac(\d+)_", name)
        wanted = "west" if sample else ("notch_north" if int(dac[1]) < 5 else "notch_west") if dac else "north"
        if found != wanted:
            wrong.append(f"{name} on {found or 'no edge'} (wanted {wanted})")
    report.item("pins/sides", not wrong, "samples west, DAC lanes on the notch, the rest north" + (f"; {len(wrong)} off: {', '.join(wrong[:4])}" if wrong else ""))
    spans = {}
    for name, point in where.items():
        if match := re.match(r"s_axis(\d+)_", name):
            spans.setdefault(int(match[1]), []).append(point[1])
    order = [spans[channel] for channel in sorted(spans)]
    falling = all(min(a) > max(b) for a, b in zip(order, order[1:]))
    rising = all(max(a) < min(b) for a, b in zip(order, order[1:]))
    report.item("pins/sample_order", len(order) == CHANNELS and (falling or rising), f"sample inputs of {len(order)} channels in channel order along the west edge")
    near = [name for name, point in where.items() if side(point) == "south" and point[0] > nx0 - SOUTH_PIN_KEEP_OUT]
    report.item("pins/south_keep_out", not near, f"no pin on the outer south edge within {SOUTH_PIN_KEEP_OUT:g} um of the notch"
                + (f"; there: {', '.join(near[:4])}" if near else ""))


# main

def default_lefs():
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef", f"{PROFILE_MEMORY}.lef", f"{DELAY_MEMORY}.lef"]
    return [os.path.join(PLATFORM, "lef", name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, after scan stitching")
    parser.add_argument("--settings", required=True, help="the level's layout settings (flow/NAME.tcl)")
    parser.add_argument("--level", choices=("iqe_channel", "iqe_top"), help="the design the DEF must hold")
    parser.add_argument("--floorplan", help="the floorplan stage's record (floorplan.json) with the synthesized area")
    parser.add_argument("--netlist", help="synthesized netlist, read for the area where no floorplan record is given")
    parser.add_argument("--chains", help="the scan stage's record (chains.json), held against the traced chains")
    parser.add_argument("--block-chains", help="the partition's record (chains.json), for the top's chains through it")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.x", help="whose figures the outline is held to")
    parser.add_argument("--used-spares", metavar="CSV",
                        help="the level's used_spares.csv; its spare registers are functional registers without scan")
    parser.add_argument("--strip", type=float, default=STRIP, help=f"free strip east of u_channel_5 in um (default {STRIP:g}; revision B 6)")
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        for path in default_lefs() + [path for pattern in args.lef for path in sorted(glob.glob(pattern)) or [pattern]]:
            lef.read(path)
        settings = read_settings(args.settings)
        design = Def(args.def_file)
        level = {"iqe_channel": "partition", "iqe_top": "top"}.get(design.name)
        if level is None or args.level not in (None, design.name):
            raise BadInput(f"the DEF holds design {design.name}, not {args.level or 'iqe_channel or iqe_top'}")
        print(f"check_floorplan: {design.name} from {args.def_file}, settings {args.settings}")
        if level == "partition":
            check_utilization(args, design, lef, settings, report)
            blocks = [name for name, component in design.components.items() if lef.macros.get(component["master"], {}).get("class", "").startswith("BLOCK")]
            check_halos(design, lef, settings, blocks, report)
            check_memories(design, lef, report)
            check_partition_pins(design, lef, settings, report)
            check_layers(design, lef, settings, PARTITION_TOP_LAYER, report)
        else:
            check_top(design, lef, settings, args.strip, report, args.release)
            blocks = [f"u_channel_{index}" for index in range(CHANNELS) if f"u_channel_{index}" in design.components]
            check_halos(design, lef, settings, blocks, report)
            check_layers(design, lef, settings, TOP_TOP_LAYER, report)
        used = None
        if args.used_spares:
            try:
                used = set(check_spares.used_registers(check_spares.read_used(args.used_spares)))
            except check_spares.BadInput as error:
                raise BadInput(str(error))
        check_scan(design, lef, settings, level, args.chains, args.block_chains, report, used)
    except BadInput as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"check_floorplan: FAIL: an input is malformed ({type(error).__name__}: {error})")
        return 1

    failed = [name for name, passed, _ in report.rows if not passed]
    if failed:
        print(f"check_floorplan: FAIL: {len(failed)} of {len(report.rows)} checks failed ({', '.join(failed)})")
        return 1
    print(f"check_floorplan: PASS: {len(report.rows)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
