#!/usr/bin/env python3
"""Compare the pins and outline of two abstracts of one macro."""

import argparse
import re
import sys


def read_macro(path):
    """Outline, pins with their shapes, and obstructions of the one macro in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: expected one macro, found {len(macros)}")
    name, body = macros[0]
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        match = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        outline[key] = " ".join(match.group(1).split()) if match else None
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if pin in pins:
            raise ValueError(f"{path}: pin {pin} appears twice")
        pins[pin] = " ".join(pin_body.split())
    if not pins:
        raise ValueError(f"{path}: no pins")
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = " ".join(obstruction.group(1).split()) if obstruction else ""
    return name, outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_lef: {error}")
        return 1

    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"macro name: {reference[0]} against {candidate[0]}")
    for key, value in reference[1].items():
        if candidate[1][key] != value:
            differences.append(f"{key}: {value} against {candidate[1][key]}")
    reference_pins, candidate_pins = reference[2], candidate[2]
    for pin in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {pin}: missing")
    for pin in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {pin}: new")
    for pin in sorted(set(reference_pins) & set(candidate_pins)):
        if reference_pins[pin] != candidate_pins[pin]:
            differences.append(f"pin {pin}: shapes or attributes differ")

    print(f"reference {args.reference}: {len(reference_pins)} pins, SIZE {reference[1]['SIZE']}")
    print(f"candidate {args.candidate}: {len(candidate_pins)} pins, SIZE {candidate[1]['SIZE']}")
    print("obstructions: " + ("the same" if reference[3] == candidate[3] else "differ (not judged)"))
    for line in differences[:50]:
        print(line)
    if differences:
        print(f"pins and outline: FAIL, {len(differences)} differences")
        return 1
    print("pins and outline: the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
