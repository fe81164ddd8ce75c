#!/usr/bin/env python3
# ==============================================================================
# drop_outputs.py : turn output ports of a netlist into wires
# ==============================================================================
"""Copy a structural netlist with some output ports of the top made internal.

Usage: drop_outputs.py NETLIST OUT TOP PORT [PORT ...]
"""

import re
import sys


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    source, target, top, ports = argv[1], argv[2], argv[3], set(argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text)
        if count != 1:
            sys.exit(f"drop_outputs: found {count} output declarations of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv)
