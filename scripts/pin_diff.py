#!/usr/bin/env python3
"""Compare the pins of two revisions of the top, or the partition files that their sign-off runs read."""

import argparse
import hashlib
import json
import os
import re
import sys

KEPT_EDGES = ("north", "west", "south", "east")
INNER_EDGES = ("notch_north", "notch_west")
EDGE_TOLERANCE = 0.5

# DEF orientation of a pin, applied to its shapes around the pin's origin
TURN = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class BadInput(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def points(words):
    found = []
    for at, word in enumerate(words):
        if word == "(" and at + 3 < len(words) and words[at + 3] == ")":
            found.append((int(words[at + 1]), int(words[at + 2])))
    return found


class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
        if not units or not die or not pins:
            raise BadInput(f"{path} is no DEF with pins (UNITS, DIEAREA or PINS missing)")
        self.unit = int(units[1])
        corners = points(die[1].split())
        if len(corners) == 2:
            (x0, y0), (x1, y1) = corners
            corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        if len(corners) < 4:
            raise BadInput(f"{path}: DIEAREA has {len(corners)} corners")
        self.die = corners
        self.pins = {}
        for statement in pins[1].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.pins[words[1].replace("\\", "")] = self.read_pin(words)

    def read_pin(self, words):
        pin = {"use": "SIGNAL", "shapes": [], "status": None}
        shapes = []
        origin, orient = (0, 0), "N"
        for at, word in enumerate(words):
            if word == "USE" and at + 1 < len(words):
                pin["use"] = words[at + 1]
            elif word == "LAYER" and at + 1 < len(words):
                corners = points(words[at + 2:at + 14])[:2]
                if len(corners) != 2:
                    raise BadInput(f"{self.path}: pin {words[1]} has a LAYER {words[at + 1]} without a rectangle")
                shapes.append((words[at + 1], corners))
            elif word in ("PLACED", "FIXED", "COVER") and at + 5 < len(words):
                origin = (int(words[at + 2]), int(words[at + 3]))
                orient = words[at + 5]
                pin["status"] = word
        if orient not in TURN:
            raise BadInput(f"{self.path}: pin {words[1]} has the orientation {orient}")
        for layer, corners in shapes:
            turned = [TURN[orient](x, y) for x, y in corners]
            xs = [x + origin[0] for x, _ in turned]
            ys = [y + origin[1] for _, y in turned]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pin["shapes"].sort()
        return pin

    def um(self, value):
        return value / self.unit

    def edges(self):
        """Each side of the die as (name, x0, y0, x1, y1) in DEF units."""
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        found = []
        for (x0, y0), (x1, y1) in zip(self.die, self.die[1:] + self.die[:1]):
            if y0 == y1:
                name = "north" if y0 == max(ys) else "south" if y0 == min(ys) else "notch_north"
            elif x0 == x1:
                name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch_west"
            else:
                raise BadInput(f"{self.path}: the die has a side that is not upright")
            found.append((name, x0, y0, x1, y1))
        return found

    def edge_of(self, pin):
        """The side that the pin's first shape stands on, or None."""
        if not pin["shapes"]:
            return None
        _, (x0, y0, x1, y1) = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        best, name = None, None
        for side, ex0, ey0, ex1, ey1 in self.edges():
            along_x = min(max(x, min(ex0, ex1)), max(ex0, ex1))
            along_y = min(max(y, min(ey0, ey1)), max(ey0, ey1))
            distance = self.um(max(abs(x - along_x), abs(y - along_y)))
            if best is None or distance < best:
                best, name = distance, side
        return name if best <= EDGE_TOLERANCE else None


def describe(design, pin):
    if not pin["shapes"]:
        return "no shape"
    return ", ".join(f"{layer} ({design.um(x0):.3f} {design.um(y0):.3f} {design.um(x1):.3f} {design.um(y1):.3f})"
                     for layer, (x0, y0, x1, y1) in pin["shapes"])


def compare_pins(path_a, path_b):
    first, second = Def(path_a), Def(path_b)
    if first.unit != second.unit:
        raise BadInput(f"the DEFs have different units ({first.unit} and {second.unit} per micron)")
    print(f"pin_diff: {path_a} against {path_b}")

    signal_a = {name for name, pin in first.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    signal_b = {name for name, pin in second.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    differences = []
    for name in sorted(signal_a - signal_b):
        differences.append(f"{name}: only in {path_a}")
    for name in sorted(signal_b - signal_a):
        differences.append(f"{name}: only in {path_b}")

    counts = {edge: [0, 0] for edge in KEPT_EDGES + INNER_EDGES + ("none",)}
    for name in sorted(signal_a & signal_b):
        pin_a, pin_b = first.pins[name], second.pins[name]
        edge_a, edge_b = first.edge_of(pin_a) or "none", second.edge_of(pin_b) or "none"
        counts[edge_a][0] += 1
        same = pin_a["shapes"] == pin_b["shapes"]
        if not same:
            counts[edge_a][1] += 1
        if edge_a == "none" or edge_b == "none":
            differences.append(f"{name}: on no edge of the die ({describe(first, pin_a)} -> {describe(second, pin_b)})")
        elif (edge_a in KEPT_EDGES or edge_b in KEPT_EDGES) and (not same or edge_a != edge_b):
            differences.append(f"{name}: {edge_a} {describe(first, pin_a)} -> {edge_b} {describe(second, pin_b)}")

    for edge in KEPT_EDGES:
        compared, moved = counts[edge]
        print(f"  {edge:12s} kept   {compared:4d} pins compared, {moved} differ")
    for edge in INNER_EDGES:
        compared, moved = counts[edge]
        print(f"  {edge:12s} inner  {compared:4d} pins compared, {moved} moved with the notch")

    # Supply pins are the grid's straps across the die, and follow its outline.
    for name in sorted(set(first.pins) & set(second.pins) - signal_a - signal_b):
        shapes_a, shapes_b = set(first.pins[name]["shapes"]), set(second.pins[name]["shapes"])
        print(f"  supply {name}: {len(shapes_a & shapes_b)} of {len(shapes_a)} shapes unchanged, not judged")

    for line in differences:
        print(f"  DIFF {line}")
    if differences:
        print(f"pin_diff: FAIL: {len(differences)} pins differ on kept edges or are unplaced")
        return 1
    kept = sum(counts[edge][0] for edge in KEPT_EDGES)
    print(f"pin_diff: PASS: {kept} pins on kept edges have the same layer, place and shape")
    return 0


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_inputs(folder, reports):
    """Every file of the folder that the sign-off reports list has one hash in all of them and on disk."""
    prefix = os.path.normpath(folder) + os.sep
    listed = {}
    for report in reports:
        try:
            inputs = json.loads(read_text(report))["inputs"]
        except (ValueError, KeyError, TypeError) as error:
            raise BadInput(f"{report} is no sign-off report with inputs: {error}")
        mine = {path: digest for path, digest in inputs.items() if os.path.normpath(path).startswith(prefix)}
        if not mine:
            raise BadInput(f"{report} lists no file under {folder}")
        listed[report] = mine
    print(f"pin_diff: files under {folder} read by {', '.join(reports)}")

    failures = []
    tops = [report for report in reports if any(path.endswith(".lef") for path in listed[report])]
    for report in tops:
        kinds = {os.path.splitext(path)[1] for path in listed[report]}
        missing = {".lef", ".gds", ".lib"} - kinds
        if missing:
            failures.append(f"{report} lists no {' or '.join(sorted(missing))} of the partition")
    for report in tops[1:]:
        if set(listed[report]) != set(listed[tops[0]]):
            failures.append(f"{report} and {tops[0]} list different files: "
                            f"{sorted(set(listed[report]) ^ set(listed[tops[0]]))}")

    for path in sorted({path for mine in listed.values() for path in mine}):
        digests = {report: mine[path] for report, mine in listed.items() if path in mine}
        current = file_digest(path) if os.path.exists(path) else None
        same = len(set(digests.values())) == 1 and current in digests.values()
        print(f"  {'same' if same else 'DIFF'} {path} {current[:16] if current else 'missing'} "
              f"in {len(digests)} of {len(reports)} reports")
        if not same:
            failures.append(f"{path}: " + ", ".join(f"{report} {digest[:16]}" for report, digest in digests.items())
                            + f", on disk {current[:16] if current else 'missing'}")
    for line in failures:
        print(f"  DIFF {line}")
    if failures:
        print(f"pin_diff: FAIL: the reports did not read the same files under {folder}")
        return 1
    print(f"pin_diff: PASS: {len({p for mine in listed.values() for p in mine})} files under {folder} are byte-identical in every report and on disk")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="*", help="finished DEF of revision A, then of revision B")
    parser.add_argument("--partition", "--folder", dest="partition",
                        help="build folder whose files the --reports must share, such as the partition's")
    parser.add_argument("--reports", nargs="+", default=[], help="sign-off reports (report.json) whose inputs are compared")
    args = parser.parse_args()
    try:
        if args.partition or args.reports:
            if not args.partition or len(args.reports) < 2 or args.defs:
                parser.error("--folder takes two or more --reports and no DEF")
            return compare_inputs(args.partition, args.reports)
        if len(args.defs) != 2:
            parser.error("give two DEFs")
        return compare_pins(*args.defs)
    except BadInput as error:
        print(f"pin_diff: FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
