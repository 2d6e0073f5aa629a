#!/usr/bin/env python3
"""Count ASAP7 standard cells by threshold flavour, and fail where SLVT cells exceed their share."""

import argparse
import collections
import gzip
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fillers and decaps carry no logic, so they count on neither side.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "parameter", "localparam", "logic", "tri"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def masters_from_def(text):
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError("no COMPONENTS section")
    body = text[start.end():end.start()]
    return [match[1] for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", body, re.M)]


def masters_from_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(#;]", text)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[^\s(\\]+)\s*\(", statement, re.S)
        if match and match[1] not in VERILOG_KEYWORDS:
            found.append(match[1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--max-share", type=float, default=28.0, help="largest SLVT share in percent (default 28)")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        is_def = re.search(r"\.def(\.gz)?$", args.design) or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
        masters = masters_from_def(text) if is_def else masters_from_verilog(text)
    except (OSError, ValueError) as error:
        sys.exit(f"count_vt: FAIL: cannot read {args.design}: {error}")

    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif not PHYSICAL.match(match[1]):
            counts[FLAVOURS[match[2]]] += 1
    physical = sum(1 for master in masters if CELL.match(master) and PHYSICAL.match(master))

    total = sum(counts.values())
    if not total:
        sys.exit(f"count_vt: FAIL: {args.design} holds no ASAP7 logic cell")
    share = 100.0 * counts["SLVT"] / total

    print(f"count_vt: {args.design}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"  logic cells {total}, taps and fill left out {physical}, other instances {sum(others.values())}"
          + (f" ({', '.join(f'{name} x{count}' for name, count in sorted(others.items()))})" if others else ""))
    verdict = "PASS" if share <= args.max_share else "FAIL"
    print(f"count_vt: {verdict}: SLVT {counts['SLVT']} of {total} cells, {share:.1f}% (at most {args.max_share:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
