#!/usr/bin/env python3
# ==============================================================================
# four_state_run.py : four-state reset simulation of the routed netlist
# ==============================================================================
"""Checks that no handshake output of a netlist is unknown after reset."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift_run import kit_models

ROOT = Path(__file__).resolve().parent.parent
MEMORY_MODELS = ("tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv")
OUTPUTS = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--no-reset", action="store_true",
                        help="keep both resets high; the run must then fail")
    args = parser.parse_args()

    # The simulator and its options come from make.
    command = shlex.split(os.environ.get("FOUR_STATE_SIMULATOR", ""))
    if not command:
        sys.exit("FOUR_STATE_SIMULATOR is not set")
    if not args.netlist.is_file():
        sys.exit(f"{args.netlist} is missing")
    args.work.mkdir(parents=True, exist_ok=True)

    files = [ROOT / "scripts/scan_shift_cells.v", *kit_models(args.work),
             *(ROOT / model for model in MEMORY_MODELS), args.netlist,
             ROOT / "scripts/four_state_tb.sv"]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    plusargs = ["+no_reset"] if args.no_reset else []

    log = args.work / ("no_reset.log" if args.no_reset else "reset.log")
    run = subprocess.run([*command, "-f", str(file_list), *plusargs], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True, cwd=args.work)
    log.write_text(run.stdout)
    summary = re.search(r"^(\d+) passed, (\d+) failed", run.stdout, re.M)
    for line in run.stdout.splitlines():
        if re.match(r"^\w+: (known|unknown)", line) or re.match(r"^\d+ passed, \d+ failed", line):
            print(line)

    passed = int(summary.group(1)) if summary else 0
    if args.no_reset:
        good = run.returncode != 0 and summary is not None and passed < OUTPUTS
        print(f"run without reset: {'caught' if good else 'NOT CAUGHT'} "
              f"(simulator exit {run.returncode}, log {log})")
    else:
        good = run.returncode == 0 and passed == OUTPUTS
        print(f"four-state reset: {'pass' if good else 'FAIL'} (simulator exit {run.returncode}, log {log})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
