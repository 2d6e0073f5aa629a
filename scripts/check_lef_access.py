#!/usr/bin/env python3
"""Every signal pin of a block's LEF must have a way out to the block's outline on its own layer
that no obstruction of the LEF blocks."""

import argparse
import re
import sys

UNIT = 1000  # coordinates are held in nm, so that edges compare exactly


class LefError(Exception):
    pass


def nm(text):
    return round(float(text) * UNIT)


def statements(text):
    """LEF statements as lists of words, comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    return [words for words in (statement.split() for statement in re.split(r";|\n", text)) if words]


def read_macro(path, name):
    with open(path) as handle:
        lines = statements(handle.read())
    macro = None
    found = False
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    section = None
    for words in lines:
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
            continue
        if macro != name:
            continue
        found = True
        if keyword == "END" and len(words) > 1 and words[1] == macro:
            break
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}: cannot read SIZE {' '.join(words[1:])}")
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if len(numbers) != 4 or layer is None:
                raise LefError(f"{path}: cannot read RECT {' '.join(words[1:])} in {macro}")
            x0, y0, x1, y1 = (nm(value) for value in numbers)
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword in ("POLYGON", "PATH", "VIA") and section in ("pin", "obs"):
            raise LefError(f"{path}: {keyword} shapes are not read ({macro})")
    if not found:
        raise LefError(f"{path} has no macro {name}")
    if size is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    return size, pins, obstructions


def read_outline(path):
    """Die outline of a DEF in nm, as the corners of a polygon."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                if units is None:
                    raise LefError(f"{path}: DIEAREA comes before UNITS")
                points = [(round(int(x) * UNIT / units), round(int(y) * UNIT / units))
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                if len(points) < 4:
                    raise LefError(f"{path}: cannot read {line.strip()}")
                return points
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise LefError(f"{path} has no DIEAREA")


def clearances(path):
    """Widest spacing of each routing layer of a technology LEF, which a wire beside a wide
    obstruction must keep."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values += [float(value) for value in row.split()]
        if values:
            found[match.group(1)] = round(max(values) * UNIT)
    if not found:
        raise LefError(f"{path} has no routing layer")
    return found


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def edges(points):
    """Outline edges with the direction that leaves the die."""
    found = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (x0, y0) == (x1, y1):
            continue
        if y0 == y1:
            middle = (x0 + x1) / 2
            outward = "south" if inside(points, middle, y0 + 0.5) else "north"
            found.append((outward, y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            middle = (y0 + y1) / 2
            outward = "west" if inside(points, x0 + 0.5, middle) else "east"
            found.append((outward, x0, min(y0, y1), max(y0, y1)))
        else:
            raise LefError("the outline is not rectilinear")
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def crosses(edge, box):
    """Whether an outline edge runs through the inside of a box."""
    outward, level, low, high = edge
    if outward in ("north", "south"):
        return box[1] < level < box[3] and low < box[2] and box[0] < high
    return box[0] < level < box[2] and low < box[3] and box[1] < high


def corridor(shape, edge):
    """The strip between a pin shape and an outline edge that it faces, or None."""
    outward, level, low, high = edge
    x0, y0, x1, y1 = shape
    if outward == "south" and y0 >= level and low <= x0 and x1 <= high:
        return (x0, level, x1, y0)
    if outward == "north" and y1 <= level and low <= x0 and x1 <= high:
        return (x0, y1, x1, level)
    if outward == "west" and x0 >= level and low <= y0 and y1 <= high:
        return (level, y0, x0, y1)
    if outward == "east" and x1 <= level and low <= y0 and y1 <= high:
        return (x1, y0, level, y1)
    return None


def widen(box, edge, clearance):
    if edge[0] in ("north", "south"):
        return (box[0] - clearance, box[1], box[2] + clearance, box[3])
    return (box[0], box[1] - clearance, box[2], box[3] + clearance)


def way_out(shape, layer, outline, obstructions, clearance):
    """The edge that a pin shape reaches unblocked, or the obstructions that stand in each way."""
    blocked = []
    for edge in outline:
        strip = corridor(shape, edge)
        if strip is None or any(crosses(other, strip) for other in outline if other is not edge):
            continue
        if strip[0] == strip[2] or strip[1] == strip[3]:
            return edge, []
        lane = widen(strip, edge, clearance)
        in_way = [box for box in obstructions.get(layer, []) if overlaps(box, lane)]
        if not in_way:
            return edge, []
        depth = strip[3] - strip[1] if edge[0] in ("north", "south") else strip[2] - strip[0]
        blocked.append((depth, edge, in_way[0]))
    return None, [item[1:] for item in sorted(blocked)]


def um(value):
    return f"{value / UNIT:.3f}"


def check(lef, macro, definition, tech):
    size, pins, obstructions = read_macro(lef, macro)
    outline = read_outline(definition) if definition else [(0, 0), (size[0], 0), size, (0, size[1])]
    spacing = clearances(tech) if tech else {}
    outline_edges = edges(outline)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if (max(xs) - min(xs), max(ys) - min(ys)) != size:
        raise LefError(f"{macro}: the outline is {um(max(xs) - min(xs))} x {um(max(ys) - min(ys))} um, the LEF's SIZE {um(size[0])} x {um(size[1])}")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal:
        raise LefError(f"{lef}: {macro} has no signal pin")
    failures = []
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            failures.append(f"{name}: no shape")
            continue
        reasons = []
        for layer, shape in pin["shapes"]:
            edge, blocked = way_out(shape, layer, outline_edges, obstructions, spacing.get(layer, 0))
            if edge:
                break
            where = f"{layer} {' '.join(um(value) for value in shape)}"
            if blocked:
                edge, box = blocked[0]
                reasons.append(f"{where}: toward the {edge[0]} edge at {um(edge[1])} the obstruction "
                               f"{' '.join(um(value) for value in box)} stands in the way")
            else:
                reasons.append(f"{where}: faces no outline edge")
        else:
            failures.append(f"{name} ({'; '.join(reasons)})")
    return len(signal), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="definition", help="DEF whose DIEAREA is the outline; default the LEF's SIZE")
    parser.add_argument("--tech", help="technology LEF; a way out must then keep each layer's widest spacing to obstructions")
    parser.add_argument("--show", type=int, default=10, help="failures to list")
    args = parser.parse_args()
    try:
        count, failures = check(args.lef, args.macro, args.definition, args.tech)
    except (LefError, OSError, ValueError) as error:
        sys.exit(f"check_lef_access: {error}")
    for failure in failures[:args.show]:
        print(f"check_lef_access: {args.macro}: {failure}")
    if len(failures) > args.show:
        print(f"check_lef_access: {args.macro}: ... and {len(failures) - args.show} more")
    print(f"check_lef_access: {args.macro} in {args.lef}: {count - len(failures)} of {count} signal pins reach the outline")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
