#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", r"\1wire\2" + port + ";",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: output {port} is declared {count} times in {source}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [item.strip() for item in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not in the port list of {source}")
        kept = ",\n    ".join(item for item in names if item != port)
        text = text[:header.start(1)] + "\n    " + kept + "\n" + text[header.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
