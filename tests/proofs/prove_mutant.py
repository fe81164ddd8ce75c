#!/usr/bin/env python3
# ==============================================================================
# prove_mutant.py : equivalence proofs of surviving mutants
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
SOURCE = ROOT
WORK = ROOT / "build" / "proofs"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Mutant 12 with the stuck bit of the leading-one search as a parameter
def mutant_12(bit):
    return {
        "miter": "kalman_normalize_miter",
        "helpers": ["kalman_entry_miter.v"],
        "files": ["rtl/tororo_pkg.sv", "rtl/lib/tororo_clock_gate.sv",
                  "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/tororo_kalman.sv",
                  "rtl/tororo_kalman_hold.sv", "rtl/tororo_kalman_multiplier.sv",
                  "rtl/tororo_kalman_normalize.sv"],
        "clock": 1306,
        "design": "tororo_kalman tororo_kalman_mutant",
        "mutate": "rtl/tororo_kalman_normalize.sv",
        "rename": {"tororo_kalman_normalize": "tororo_kalman_normalize_mutant"},
        "old": "      if (value[index]) begin\n",
        "new": f"      if (value[index] || index == {bit}) begin\n",
        "also": {
            "mutate": "rtl/tororo_kalman.sv",
            "rename": {"tororo_kalman": "tororo_kalman_mutant"},
            "old": "  tororo_kalman_normalize #(.WIDTH(MAG_W)) u_magnitude_normalize (\n",
            "new": "  tororo_kalman_normalize_mutant #(.WIDTH(MAG_W)) u_magnitude_normalize (\n",
        },
    }


# Each mutant is written as a text change of one RTL file, applied to a renamed
# copy of its module. The original text must occur exactly once. A mutant of a
# submodule also lists, under "also", the change that makes a renamed copy of
# its parent use it. A job with a gated clock in its cone runs at two steps a
# cycle, and "clock" gives the width of its free inputs.
PROOFS = {
    "mutant_106": {
        "miter": "coefgen_bank_miter",
        "files": ["rtl/tororo_pkg.sv", "rtl/lib/tororo_clock_gate.sv",
                  "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/tororo_coefgen.sv"],
        "cut": [f"w:u_{copy}.round_{name}" for copy in ("original", "mutant")
                for name in ("valid", "user", "symbol", "cos", "sin")],
        "mutate": "rtl/tororo_coefgen.sv",
        "rename": {"tororo_coefgen": "tororo_coefgen_mutant"},
        "old": """      if (write_done && (&write_addr[6:0])) begin
        coef_bank_done[write_addr[7]] <= 1'b1;
        coef_bank_symbol              <= write_symbol;
      end""",
        "new": """      if (write_done && (&write_addr[6:0])) begin
        coef_bank_done[write_addr[7]] <= 1'b1;
      end
      if (!(write_done && (&write_addr[6:0]))) begin
        coef_bank_symbol              <= write_symbol;
      end""",
    },
    # The FIFO head of mutant 3 differs from the original only in the magnitude
    # of a symbol-end entry, which the miter leaves free.
    "mutant_3": {
        "miter": "kalman_entry_miter",
        "files": ["rtl/tororo_pkg.sv", "rtl/lib/tororo_clock_gate.sv",
                  "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/tororo_kalman.sv",
                  "rtl/tororo_kalman_hold.sv", "rtl/tororo_kalman_multiplier.sv",
                  "rtl/tororo_kalman_normalize.sv"],
        "clock": 1338,
        "design": "tororo_kalman",
    },
    # Mutant 12 forces bit 7 in the leading-one search of the pilot magnitude
    "mutant_12": mutant_12(7),
    # The same with bit 10, which does change the noise of small magnitudes
    "mutant_12_bit10": mutant_12(10),
    # A check that must fail: the mutant engine treats every magnitude below 128
    # as missing, which changes its writes within the first sweep
    "mutant_12_bad": {
        **mutant_12(7),
        "mutate": "rtl/tororo_kalman.sv",
        "rename": {"tororo_kalman": "tororo_kalman_mutant"},
        "old": "  assign head_bad   = (head.magnitude == '0) || (head.count == '0);\n",
        "new": "  assign head_bad   = (head.magnitude < 32'd128) || (head.count == '0);\n",
        "also": None,
    },
    # The order that mutant_106 assumes at its cut, from the order at the input
    "coefgen_order": {
        "miter": "coefgen_order_check",
        "files": ["rtl/tororo_pkg.sv", "rtl/lib/tororo_clock_gate.sv",
                  "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/tororo_coefgen.sv"],
        "clock": 38,
    },
}


def mutate(spec, folder):
    if "mutate" not in spec:
        return []
    parents = mutate(spec["also"], folder) if spec.get("also") else []
    path = SOURCE / spec["mutate"]
    text = path.read_text()
    if text.count(spec["old"]) != 1:
        sys.exit(f"{spec['mutate']}: the text to mutate does not occur exactly once")
    text = text.replace(spec["old"], spec["new"])
    for module, renamed in spec["rename"].items():
        text, found = re.subn(rf"^module {module}\b", f"module {renamed}", text, flags=re.M)
        if found != 1:
            sys.exit(f"{spec['mutate']}: module {module} not found")
    target = folder / ("mutant_" + path.name)
    target.write_text(text)
    return [target] + parents


# ------------------------------------------------------------------------------
# Proof job
# ------------------------------------------------------------------------------

def write_job(name, spec, folder, mode, depth, engine, timeout, defines):
    sources = [SOURCE / file for file in spec["files"]]
    mutant = mutate(spec, folder)
    options = " ".join(f"-D{define}" for define in defines)
    clock = HERE / "proof_clock.v"
    helpers = [HERE / name for name in spec.get("helpers", [])]
    if "design" in spec:
        # The design's own assertions are left out and the miter is plain Verilog
        miter = HERE / (spec["miter"] + ".v")
        slang_files = " ".join(path.name for path in sources + mutant)
        tops = " ".join(f"--top {top}" for top in spec["design"].split())
        miter_files = " ".join(path.name for path in helpers + [miter])
        reads = (f"read_slang {tops} --ignore-timing --ignore-assertions "
                 f"{slang_files}\nread_verilog -formal -sv {miter_files}")
    else:
        miter = HERE / (spec["miter"] + ".sv")
        slang_files = " ".join(path.name for path in sources + mutant + [miter])
        reads = f"read_slang --top {spec['miter']} --ignore-timing {options} {slang_files}"
    files = "\n".join(str(path) for path in sources + mutant + helpers + [miter, clock])
    cut = " ".join(spec.get("cut", []))
    if "clock" in spec:
        clock_lines = (f"read_verilog -formal -DPROOF_TOP={spec['miter']} proof_clock.v\n"
                       f"hierarchy -top proof_clock -chparam WIDTH {spec['clock']}")
    else:
        clock_lines = f"hierarchy -top {spec['miter']}"
    job = f"""[options]
mode {mode}
depth {depth}
multiclock {"on" if "clock" in spec else "off"}
timeout {timeout}

[engines]
{engine}

[script]
{reads}
{clock_lines}
proc
flatten
{"cutpoint " + cut if cut else ""}
memory
setundef -undriven -init -zero
opt
stat

[files]
{files}
"""
    job_file = folder / f"{name}.sby"
    job_file.write_text(job)
    return job_file


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent.")
    parser.add_argument("name", choices=sorted(PROOFS))
    parser.add_argument("--mode", default="prove", choices=["prove", "bmc", "cover"])
    parser.add_argument("--depth", type=int, default=40)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--define", action="append", default=[],
                        help="miter define, e.g. FREE_ORDER for the failing check")
    arguments = parser.parse_args(argv)

    spec = PROOFS[arguments.name]
    suffix = "".join(f"_{define.lower()}" for define in arguments.define)
    folder = WORK / f"{arguments.name}_{arguments.mode}{suffix}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    job_file = write_job(arguments.name, spec, folder, arguments.mode, arguments.depth,
                         arguments.engine, arguments.timeout, arguments.define)

    command = ["sby", "-f", job_file.name]
    print(" ".join(command), f"(in {folder})", flush=True)
    result = subprocess.run(command, cwd=folder)
    status = folder / arguments.name / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    print(f"{arguments.name} {arguments.mode}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
