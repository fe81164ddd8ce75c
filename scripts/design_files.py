#!/usr/bin/env python3
# ==============================================================================
# design_files.py : source lists of design.json, globs expanded
# ==============================================================================
"""Print the RTL (default) or bench files that design.json names, in order.

Usage: design_files.py [rtl|bench] [DESIGN_JSON]
"""

import glob
import json
import sys


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"design_files: nothing matches {pattern}")
        files.extend(match for match in matches if match not in files)
    return files


def main(argv):
    kind = argv[1] if len(argv) > 1 else "rtl"
    design = json.load(open(argv[2] if len(argv) > 2 else "design.json"))
    patterns = design["files"] if kind == "rtl" else design["bench"]["files"]
    print(" ".join(expand(patterns)))


if __name__ == "__main__":
    main(sys.argv)
