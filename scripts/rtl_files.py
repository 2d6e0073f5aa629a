#!/usr/bin/env python3
"""List the RTL files that a top module needs, the package first."""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", default=None, help="use this file in place of rtl/iqe_pkg.sv")
    args = parser.parse_args()

    defined = {}
    bodies = {}
    for path in sorted(glob.glob(os.path.join(args.rtl, "*.sv"))):
        text = COMMENT.sub("", open(path).read())
        for name in MODULE.findall(text):
            defined[name] = path
            bodies[path] = text

    if args.top not in defined:
        sys.exit(f"rtl_files: no module {args.top} in {args.rtl}")

    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        path = defined[name]
        if path in needed:
            continue
        needed.append(path)
        for cell, _ in INSTANCE.findall(bodies[path]):
            if cell in defined and defined[cell] not in needed:
                pending.append(cell)

    package = os.path.join(args.rtl, "iqe_pkg.sv")
    files = [args.package or package]
    files += sorted(path for path in needed if path != package)
    print(" ".join(files))


if __name__ == "__main__":
    main()
