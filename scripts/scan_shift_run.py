#!/usr/bin/env python3
# ==============================================================================
# scan_shift_run.py : scan shift simulation of the routed netlist
# ==============================================================================
"""Shifts a pseudo-random stream through every scan chain of a netlist."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
OTHER_VTS = ("L", "SL")


def chain_lengths(chains_file):
    lengths = collections.Counter()
    positions = collections.defaultdict(dict)
    with open(chains_file) as stream:
        header = stream.readline().split()
        if header != ["chain", "position", "instance"]:
            sys.exit(f"{chains_file}: unexpected header {header}")
        for line in stream:
            chain, position, instance = line.rstrip("\n").split("\t")
            lengths[int(chain)] += 1
            positions[int(chain)][int(position)] = instance.replace("\\", "")
    return lengths, positions


def kit_models(work):
    """The kit's combinational models, with copies renamed for LVT and SLVT."""
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = []
    for group in KIT_GROUPS:
        matches = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            sys.exit(f"expected one {group} model file in {stdcell}, found {len(matches)}")
        source = matches[0]
        files.append(source)
        text = source.read_text()
        modules = "\n\n".join(re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S))
        for vt in OTHER_VTS:
            copy = work / f"{source.stem}_{vt}.v"
            copy.write_text("`timescale 1ns/10ps\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", modules))
            files.append(copy)
    return files


def break_chain(netlist, work, instance):
    """Copy of the netlist with the flop's scan input tied low."""
    text = netlist.read_text()
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        start = text.find(" " + instance + " ")
    if start < 0:
        sys.exit(f"instance {instance} is not in {netlist}")
    end = text.find(");", start)
    cell = text[start:end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if count != 1:
        sys.exit(f"instance {instance} has {count} SI connections")
    copy = work / "broken_netlist.v"
    copy.write_text(text[:start] + broken + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie the scan input of the chain's middle flop low; the run must then "
                             "fail on that chain alone")
    args = parser.parse_args()

    # The simulator and its options come from make.
    command = shlex.split(os.environ.get("SCAN_SIMULATOR", ""))
    if not command:
        sys.exit("SCAN_SIMULATOR is not set")
    for path in (args.netlist, args.chains):
        if not path.is_file():
            sys.exit(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)

    lengths, positions = chain_lengths(args.chains)
    if sorted(lengths) != list(range(16)):
        sys.exit(f"{args.chains}: chains {sorted(lengths)}, expected 0 to 15")

    netlist = args.netlist
    if args.break_chain is not None:
        chain = args.break_chain
        instance = positions[chain][lengths[chain] // 2]
        netlist = break_chain(args.netlist, args.work, instance)
        print(f"chain {chain} broken at position {lengths[chain] // 2} ({instance})")

    files = [ROOT / "scripts/scan_shift_cells.v", ROOT / "scripts/scan_shift_memories.v",
             *kit_models(args.work), netlist, ROOT / "scripts/scan_shift_tb.sv"]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(16)]

    log = args.work / ("broken.log" if args.break_chain is not None else "shift.log")
    with open(log, "w") as stream:
        run = subprocess.run([*command, "-f", str(file_list), *plusargs], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, cwd=args.work)
        stream.write(run.stdout)
    results = {int(chain): verdict for chain, verdict in
               re.findall(r"^chain (\d+): \d+ flops, (?:\d+ bits checked, )?(ok|\d+ of \d+ bits wrong)",
                          run.stdout, re.M)}
    for line in run.stdout.splitlines():
        if line.startswith("chain ") or re.match(r"^\d+ passed, \d+ failed", line):
            print(line)

    if args.break_chain is None:
        good = run.returncode == 0 and len(results) == 16 and all(v == "ok" for v in results.values())
        print(f"scan shift: {'pass' if good else 'FAIL'} (simulator exit {run.returncode}, log {log})")
    else:
        failing = sorted(chain for chain, verdict in results.items() if verdict != "ok")
        good = run.returncode != 0 and len(results) == 16 and failing == [args.break_chain]
        print(f"broken chain {args.break_chain}: {'caught' if good else 'NOT CAUGHT'} "
              f"(failing chains {failing}, simulator exit {run.returncode}, log {log})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
