#!/usr/bin/env python3
"""Assemble the hand-off folder of each revision from the built and signed-off files."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PARTITION = "iqe_channel"
TOP = "iqe_top"

# Build folders and sign-off runs of each release. A level's views, GDS and resolved constraints lie
# in its view folder, its finished DEF in its layout folder. Release 1.1 is an ECO of the partition
# alone, so the tops keep release 1.0's layouts and take new views and GDS over the changed partition.
# From release 2.2 on, the spare lists also mark the spares that the metal changes joined, from the
# level's used_spares.csv beside its finished DEF.
RELEASES = {
    "1.0": {
        "partition": {"layout": "iqe_channel", "views": "iqe_channel", "signoff": "iqe_channel"},
        "A": {"layout": "iqe_top", "views": "iqe_top", "signoff": "iqe_top"},
        "B": {"layout": "iqe_top_revb", "views": "iqe_top_revb", "signoff": "iqe_top_revb"},
    },
    "1.1": {
        "partition": {"layout": "eco/iqe_channel", "views": "eco/iqe_channel", "signoff": "iqe_channel_eco"},
        "A": {"layout": "iqe_top", "views": "eco/iqe_top", "signoff": "iqe_top_eco"},
        "B": {"layout": "iqe_top_revb", "views": "eco/iqe_top_revb", "signoff": "iqe_top_revb_eco"},
    },
    "2.0": {
        "partition": {"layout": "r2/iqe_channel", "views": "r2/iqe_channel", "signoff": "iqe_channel_r2"},
        "A": {"layout": "r2/iqe_top", "views": "r2/iqe_top", "signoff": "iqe_top_r2"},
        "B": {"layout": "r2/iqe_top_revb", "views": "r2/iqe_top_revb", "signoff": "iqe_top_revb_r2"},
    },
    "2.1": {
        "partition": {"layout": "r21/iqe_channel", "views": "r21/iqe_channel", "signoff": "iqe_channel_r21"},
        "A": {"layout": "r21/iqe_top", "views": "r21/iqe_top", "signoff": "iqe_top_r21"},
        "B": {"layout": "r21/iqe_top_revb", "views": "r21/iqe_top_revb", "signoff": "iqe_top_revb_r21"},
        "spares": True,
    },
    "2.2": {
        "partition": {"layout": "r22/iqe_channel", "views": "r22/iqe_channel", "signoff": "iqe_channel_r22"},
        "A": {"layout": "r22/iqe_top", "views": "r22/iqe_top", "signoff": "iqe_top_r22"},
        "B": {"layout": "r22/iqe_top_revb", "views": "r22/iqe_top_revb", "signoff": "iqe_top_revb_r22"},
        "spares": True,
        "used_spares": True,
    },
    "2.3": {
        "partition": {"layout": "r23/iqe_channel", "views": "r23/iqe_channel", "signoff": "iqe_channel_r23"},
        "A": {"layout": "r23/iqe_top", "views": "r23/iqe_top", "signoff": "iqe_top_r23"},
        "B": {"layout": "r23/iqe_top_revb", "views": "r23/iqe_top_revb", "signoff": "iqe_top_revb_r23"},
        "spares": True,
        "used_spares": True,
    },
}
REVISIONS = ("A", "B")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_files(build, level, level_dir, signoff_dir):
    """Hand-off name and source of every file of one level."""
    files = {
        f"gds/{level}.gds": f"{build}/{level_dir}/final/final.gds",
        f"lef/{level}.lef": f"{build}/{level_dir}/abstract/{level}.lef",
        f"netlist/{level}.v": f"{signoff_dir}/layout/final.v",
    }
    for corner in CORNERS:
        files[f"lib/{level}_{corner}.lib"] = f"{build}/{level_dir}/abstract/{level}_{corner}.lib"
        for mode in MODES:
            files[f"sdc/{level}_{mode}_{corner}.sdc"] = f"{build}/{level_dir}/sdc/{level}_{mode}_{corner}.sdc"
    return files


def extracted_parasitics(signoff_dir, level):
    """SPEF files that the sign-off's extraction wrote, by extraction corner. Its timing corners
    may share one extraction under several names; such a copy is handed over once."""
    folder = os.path.join(signoff_dir, "parasitics")
    problems = []
    extracted = {}
    for corner in CORNERS:
        spef = os.path.join(folder, f"{corner.upper()}.spef")
        if os.path.exists(os.path.join(folder, f"{corner.upper()}.tcl")):
            if not os.path.exists(spef):
                problems.append(f"{spef}, which the extraction of {corner.upper()} writes, is missing")
            else:
                extracted[corner] = spef
    if not extracted:
        return {}, [f"{folder} holds no extraction of the sign-off"]
    digests = {sha256(path) for path in extracted.values()}
    for corner in CORNERS:
        spef = os.path.join(folder, f"{corner.upper()}.spef")
        if corner in extracted:
            continue
        if not os.path.exists(spef):
            problems.append(f"{spef} is missing")
        elif sha256(spef) not in digests:
            problems.append(f"{spef} is none of the extractions of the run ({', '.join(sorted(extracted))})")
    return {f"spef/{level}_{corner}.spef": path for corner, path in extracted.items()}, problems


def run_path(path, build):
    """The name under which a sign-off run, which reads the project's build folder, lists a built file."""
    return "build/" + os.path.relpath(path, build)


def check_signoff(signoff_dir, build, def_path, gds_path):
    """Problems that keep a sign-off run from vouching for the files handed off."""
    report_path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report_path):
        return [f"{report_path} is missing"]
    with open(report_path) as handle:
        report = json.load(handle)
    problems = []
    if report.get("verdict") == "OPEN":
        # Only rows that blame the command itself may stand open; the folder says which.
        for name, check in report.get("checks", {}).items():
            if check.get("status") in ("pass", "n/a"):
                continue
            reasons = [item.get("pending") or "" for item in check.get("items", []) if item.get("status") != "pass"]
            if check.get("status") != "open" or not reasons or not all(reason.startswith("tool:") for reason in reasons):
                problems.append(f"{report_path}: {name} is {check.get('status')}, and not on a 'tool:' row")
    elif report.get("verdict") != "PASS":
        problems.append(f"{report_path}: verdict {report.get('verdict')}, not PASS")
    inputs = report.get("inputs", {})
    for path in (def_path, gds_path):
        if run_path(path, build) not in inputs:
            problems.append(f"{report_path}: the run did not judge {path}")
    # Every built file that the run read must still be the one it read.
    for name, digest in sorted(inputs.items()):
        if not name.startswith("build/"):
            continue
        path = os.path.join(build, name[len("build/"):])
        if not os.path.exists(path):
            problems.append(f"{path}, judged by {report_path}, is missing")
        elif sha256(path) != digest:
            problems.append(f"{path} has changed since {report_path} judged it")
    return problems


def verdict(signoff_dir):
    """The run's verdict, with the checks that stand open."""
    with open(os.path.join(signoff_dir, "report.json")) as handle:
        report = json.load(handle)
    opened = [name for name, check in report.get("checks", {}).items() if check.get("status") == "open"]
    return report.get("verdict", "?") + (f" ({', '.join(opened)} open on 'tool:' rows)" if opened else "")


def die_outline(text):
    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def outline_edges(points):
    """Edges of a rectilinear outline with their names. An edge inside the bounding box is one of
    the notch's, named by the side of the notch that it forms."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (x0, y0) == (x1, y1):
            continue
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if y0 == y1:
            facing = "north" if not inside(points, middle[0], y0 + 0.5) else "south"
            outer = y0 in (box[1], box[3])
        else:
            facing = "east" if not inside(points, x0 + 0.5, middle[1]) else "west"
            outer = x0 in (box[0], box[2])
        name = facing if outer else f"notch_{opposite[facing]}"
        edges.append((name, (x0, y0), (x1, y1)))
    return edges


def distance_to_segment(x, y, start, end):
    (x0, y0), (x1, y1) = start, end
    nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
    nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
    return ((x - nearest_x) ** 2 + (y - nearest_y) ** 2) ** 0.5


def rotate(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def pin_order(def_path, csv_path):
    """Signal pins of a DEF by edge, as CSV. Horizontal edges run west to east and vertical ones
    north to south."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = die_outline(text)
    edges = outline_edges(points)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    pins = []
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not shapes or not place:
            sys.exit(f"handoff: pin {name.group(1)} in {def_path} has no placed shape")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        # A pin drawn out to the outline has more than one shape; its centre is that of them all.
        boxes = [[int(value) for value in shape[1:]] for shape in shapes if shape[0] == shapes[0][0]]
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        dx, dy = rotate((x0 + x1) / 2, (y0 + y1) / 2, place.group(3))
        x, y = int(place.group(1)) + dx, int(place.group(2)) + dy
        edge = min(edges, key=lambda item: distance_to_segment(x, y, item[1], item[2]))
        pins.append({"name": name.group(1), "direction": direction.group(1).lower() if direction else "",
                     "edge": edge[0], "horizontal": edge[1][1] == edge[2][1], "layer": shapes[0][0], "x": x, "y": y})

    rows = []
    for edge in sorted({pin["edge"] for pin in pins}):
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        on_edge.sort(key=lambda pin: pin["x"] if pin["horizontal"] else -pin["y"])
        for order, pin in enumerate(on_edge, 1):
            rows.append([pin["name"], pin["direction"], edge, order, pin["layer"],
                         f"{pin['x'] / units:.3f}", f"{pin['y'] / units:.3f}"])
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    return len(rows)


USED_COLUMNS = ["instance", "cell", "pin", "net", "function"]


def used_spares(path):
    """Spare pins that a metal change joined, by instance: the cell, each pin's net and the functions."""
    used = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != USED_COLUMNS:
            sys.exit(f"handoff: {path} does not have the columns {', '.join(USED_COLUMNS)}")
        for line, row in enumerate(reader, 2):
            if None in row or any(not row[name] for name in USED_COLUMNS):
                sys.exit(f"handoff: {path} line {line} is not one full row")
            spare = used.setdefault(row["instance"], {"cell": row["cell"], "pins": {}, "functions": []})
            if spare["cell"] != row["cell"]:
                sys.exit(f"handoff: {path} line {line} gives {row['instance']} a second cell, {row['cell']}")
            if row["pin"] in spare["pins"]:
                sys.exit(f"handoff: {path} line {line} lists {row['instance']}/{row['pin']} again")
            spare["pins"][row["pin"]] = row["net"]
            if row["function"] not in spare["functions"]:
                spare["functions"].append(row["function"])
    if not used:
        sys.exit(f"handoff: {path} lists no used spare")
    return used


def spare_connections(text, def_path):
    """Net of every spare pin that the DEF's NETS section joins, as {(instance, pin): net}."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"handoff: {def_path} has no NETS section")
    connections = {}
    for statement in section.group(1).split(";"):
        if "spare_" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            sys.exit(f"handoff: unreadable net in {def_path}: {head.strip()[:80]}")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance.startswith("spare_"):
                connections[(instance, pin)] = name.group(1).replace("\\", "")
    return connections


def spare_list(def_path, csv_path, used=None):
    """Every spare cell of a DEF (instances named spare_*), with its cell and place, as CSV. With the
    list of used spares, each row also says whether a metal change joined the spare, on which pins
    and for what. The DEF must join exactly the listed pins to the listed nets, and leave every
    other spare pin on its cluster's tie nets or open."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"handoff: {def_path} has no COMPONENTS section")
    rows = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(spare_(c\d+)_\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            sys.exit(f"handoff: spare {match.group(1)} in {def_path} is not placed")
        rows.append([match.group(1), match.group(3), match.group(2), f"{int(place.group(1)) / units:.3f}",
                     f"{int(place.group(2)) / units:.3f}", place.group(3)])
    if not rows:
        sys.exit(f"handoff: {def_path} holds no spare cell")
    header = ["instance", "cell", "cluster", "x_um", "y_um", "orientation"]

    if used is not None:
        header += ["used", "pins", "function"]
        joined = {}
        for (instance, pin), net in spare_connections(text, def_path).items():
            cluster = instance.split("_")[1]
            if net not in (f"spare_{cluster}_lo", f"spare_{cluster}_hi"):
                joined.setdefault(instance, {})[pin] = net
        cells = {row[0]: row[1] for row in rows}
        problems = [f"{instance} is listed as used but is no spare of the DEF" for instance in used if instance not in cells]
        problems += [f"{instance} is {cells[instance]} in the DEF, not {spare['cell']}"
                     for instance, spare in used.items() if instance in cells and cells[instance] != spare["cell"]]
        for instance in sorted(set(used) | set(joined)):
            listed = used.get(instance, {}).get("pins", {})
            found = joined.get(instance, {})
            for pin in sorted(set(listed) | set(found)):
                if listed.get(pin) != found.get(pin):
                    problems.append(f"{instance}/{pin} is on {found.get(pin, 'its tie net or open')} in the DEF, "
                                    f"{'on ' + listed[pin] if pin in listed else 'not listed'} in the used spares")
        if problems:
            for problem in problems:
                print(f"handoff: {def_path}: {problem}")
            sys.exit(f"handoff: {def_path} and its list of used spares disagree, see the lines above")
        for row in rows:
            spare = used.get(row[0])
            if spare:
                row += ["yes", " ".join(spare["pins"]), " / ".join(spare["functions"])]
            else:
                row += ["no", "", ""]

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(sorted(rows))
    return len(rows)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + (" (with uncommitted changes)" if changed.stdout.strip() else "")


def assemble(release, revision, build, signoff_root, out):
    partition = RELEASES[release]["partition"]
    top = RELEASES[release][revision]
    partition_run = os.path.join(signoff_root, partition["signoff"])
    top_run = os.path.join(signoff_root, top["signoff"])
    files = level_files(build, PARTITION, partition["views"], partition_run)
    files.update(level_files(build, TOP, top["views"], top_run))
    problems = []
    for level, run in ((PARTITION, partition_run), (TOP, top_run)):
        parasitics, found = extracted_parasitics(run, level)
        files.update(parasitics)
        problems += [f"{level}: {problem}" for problem in found]
    files["runs/README.rst"] = "runs/README.rst"
    files["runs/signoff.csv"] = "runs/signoff.csv"
    files["doc/integration.rst"] = "doc/integration.rst"
    files["doc/handoff.rst"] = "doc/handoff.rst"
    definitions = {PARTITION: f"{build}/{partition['layout']}/finish/finish.def",
                   TOP: f"{build}/{top['layout']}/finish/finish.def"}
    used_lists = {}
    if RELEASES[release].get("used_spares"):
        used_lists = {level: os.path.join(os.path.dirname(path), "used_spares.csv") for level, path in definitions.items()}

    problems += [f"{source} is missing" for source in
                 sorted(set(files.values()) | set(definitions.values()) | set(used_lists.values()))
                 if not os.path.exists(source)]
    if not problems:
        problems += check_signoff(partition_run, build, definitions[PARTITION], files[f"gds/{PARTITION}.gds"])
        problems += check_signoff(top_run, build, definitions[TOP], files[f"gds/{TOP}.gds"])
    if problems:
        for problem in problems:
            print(f"handoff {release} {revision}: {problem}")
        return False

    folder = os.path.join(out, release, revision)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for name, source in sorted(files.items()):
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        shutil.copyfile(source, os.path.join(folder, name))
    os.makedirs(os.path.join(folder, "pins"))
    for level, def_path in definitions.items():
        count = pin_order(def_path, os.path.join(folder, "pins", f"{level}.csv"))
        print(f"handoff {release} {revision}: {count} pins of {level} from {def_path}")
    if RELEASES[release].get("spares"):
        os.makedirs(os.path.join(folder, "spares"))
        for level, def_path in definitions.items():
            if level in used_lists:
                used = used_spares(used_lists[level])
                count = spare_list(def_path, os.path.join(folder, "spares", f"{level}.csv"), used)
                print(f"handoff {release} {revision}: {count} spare cells of {level} from {def_path}, "
                      f"{len(used)} used in {used_lists[level]}")
            else:
                count = spare_list(def_path, os.path.join(folder, "spares", f"{level}.csv"))
                print(f"handoff {release} {revision}: {count} spare cells of {level} from {def_path}")

    listed = sorted(os.path.relpath(os.path.join(root, name), folder)
                    for root, _, names in os.walk(folder) for name in names)
    with open(os.path.join(folder, "MANIFEST"), "w") as handle:
        handle.write(f"# Menai-IQE hand-off, release {release}, revision {revision}\n")
        handle.write(f"# commit {commit()}\n")
        handle.write(f"# judged by {partition_run}/report.json, {verdict(partition_run)}, "
                     f"and {top_run}/report.json, {verdict(top_run)}\n")
        for name in listed:
            handle.write(f"{sha256(os.path.join(folder, name))}  {name}\n")
    print(f"handoff {release} {revision}: {len(listed)} files in {folder}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default=None, help="folder of the sign-off runs (default BUILD/signoff)")
    parser.add_argument("--out", default=None, help="default BUILD/handoff")
    parser.add_argument("--release", required=True, choices=sorted(RELEASES))
    parser.add_argument("--revision", nargs="*", choices=REVISIONS,
                        help="default A, and B once its top is finished")
    args = parser.parse_args()
    build = os.path.normpath(args.build)
    signoff_root = args.signoff or os.path.join(build, "signoff")
    out = args.out or os.path.join(build, "handoff")
    revision_b = os.path.join(build, RELEASES[args.release]["B"]["layout"], "finish")
    revisions = args.revision or ["A"] + (["B"] if os.path.isdir(revision_b) else [])

    failed = [revision for revision in revisions if not assemble(args.release, revision, build, signoff_root, out)]
    if failed:
        sys.exit(f"handoff: release {args.release}, revision {', '.join(failed)} not handed off")


if __name__ == "__main__":
    main()
