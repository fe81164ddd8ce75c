#!/usr/bin/env python3
# ==============================================================================
# prove_mutant.py : equivalence proofs of surviving mutants
# ==============================================================================

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
SOURCE = ROOT
WORK = ROOT / "build" / "proofs"

# ------------------------------------------------------------------------------
# Lane invariants of the Kalman engine pair
# ------------------------------------------------------------------------------

ORIGINAL = "u_original.g_original.u_kalman"
MUTANT = "u_mutant.g_mutant.u_kalman"

# Registers on the free-running clock, equal in both engines in every cycle
CONTROL = [
    "held_count", "head", "held_next", "sweep_open", "position", "write_bank",
    "closed_once", "state_valid", "issue_index", "discard_count", "sweep_count",
    "closed_last", "discarded_last", "noise_scale", "q_phase", "q_freq", "q_rate",
    "p0_phase", "p0_freq", "p0_rate", "phase", "phase_hit", "reserved", "meas_stage",
    "tail_stage", "merge_state", "desc_offer", "desc_pending", "state_data",
    "bank_data[0]", "bank_data[1]", "bank_data[2]", "request_bank", "access_bank",
    "previous_select", "older_select", "sum_p00", "sum_p00_rest", "sum_p01",
    "sum_p01_rest", "sum_p02", "sum_p11", "sum_p12", "sum_p22", "sum_theta",
    "theta_round_up", "sum_freq", "held_rate", "ahead", "tail_tag[1]", "tail_tag[2]",
    "tail_tag[3]", "tail_tag[4]", "tail_tag[5]", "tail_pass[4]", "tail_pass[5]",
    "held_user", "held_index", "held_bank", "held_pass", "held_ahead", "state_ram_ce",
    "state_ram_we", "fwd_ram0_ce", "fwd_ram0_we", "fwd_ram1_ce", "fwd_ram1_we",
    "fwd_ram2_ce", "fwd_ram2_we", "state_ram_addr", "fwd_ram0_addr", "fwd_ram1_addr",
    "fwd_ram2_addr", "state_write_word", "forward_write_word", "smoother_fill_valid",
    "smoother_fill_index", "smoother_fill_enable", "smoother_fill_base",
    "smoother_fill_step", "u_meas_gate.u_icg.enable_latch",
] + [f"g_multiplier[{unit}].select_phase_{side}" for unit in range(4) for side in "ab"]

# Gated registers loaded only from registers that are always equal
FREE_OF_PRODUCTS = [
    "u_tag_hold.copies", "u_phase_hold.copies", "entry_magnitude", "entry_count",
    "cross_raw", "u_cross_hold.copies", "u_row_hold.copies", "u_gain_hold.copies",
    "u_base_hold.copies", "u_innovation_hold.copies",
]

NOISE_OPS = range(1, 6)
OP_NS, OP_SC = 0, 6


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_sat(value, shift, width):
    value = signed(value, 48)
    quotient = value >> shift
    half = 0 if shift == 0 else 1 << (shift - 1)
    below_half = (1 << (shift - 1)) - 1
    up = (value & half) != 0 and (value >= 0 or (value & below_half) != 0)
    upper = quotient >> (width - 1)
    high = (1 << (width - 1)) - 1
    if value >= 0 and upper != 0:
        return high
    if value < 0 and upper != -1:
        return -high - 1
    if signed(quotient, 32) == high and up:
        return high
    return signed(quotient + int(up), 32)


def normalize(value, forced=None):
    exponent = 0
    for index in range(32):
        if (value >> index) & 1 or index == forced:
            exponent = index
    return exponent, ((value << 18) >> exponent) & ((1 << 19) - 1)


def multiplier_stage(operand_a, operand_b):
    # Registers of the two-stage multiplier once both operands have passed
    a_low, b_low = operand_a & 1023, operand_b & 1023
    a_high, b_high = signed(operand_a >> 10, 10), signed(operand_b >> 10, 10)
    low_low = a_low * b_low
    middle = a_low * b_high + a_high * b_low
    high_high = a_high * b_high
    product = signed(operand_a, 20) * signed(operand_b, 20)
    return {"low_low": (low_low, 22), "middle": (middle, 22),
            "high_high": (high_high, 20), "product": (product, 40)}


def noise_chain(magnitude, seeds, forced=None):
    # Values of the reciprocal chain for one magnitude, as the holds keep them
    exponent, mantissa = normalize(magnitude, forced)
    seed = seeds[(mantissa >> 13) & 31]
    operands = {1: (mantissa, seed)}
    results = {1: signed(524288 - round_sat(mantissa * seed, 18, 20), 20)}
    operands[2] = (seed, results[1])
    results[2] = signed(round_sat(seed * results[1], 18, 20), 20)
    operands[3] = (mantissa, results[2])
    results[3] = signed(524288 - round_sat(mantissa * results[2], 18, 20), 20)
    operands[4] = (results[2], results[3])
    results[4] = signed(round_sat(results[2] * results[3], 18, 20), 20)
    operands[5] = (results[4], results[4])
    results[5] = signed(round_sat(results[4] * results[4], 18, 20), 20)
    return {"mantissa": ((exponent << 19) | mantissa, 24), "seed": (seed, 19),
            "exponent": (exponent, 5),
            "results": {op: (value, 20) for op, value in results.items()},
            "stages": {op: multiplier_stage(*pair) for op, pair in operands.items()}}


def kalman_schedule():
    text = (SOURCE / "rtl/tororo_kalman.sv").read_text()
    package = (SOURCE / "rtl/tororo_pkg.sv").read_text()
    multipliers = int(re.search(r"KALMAN_MULTIPLIERS = (\d+);", package).group(1))
    table = re.search(rf"TIMES_N{multipliers} = \{{(.*?)\}};", text, re.S).group(1)
    times = [int(value) for value in re.findall(r"6'd(\d+)", table)][::-1]
    interval = (len(times) + multipliers - 1) // multipliers
    seeds = {int(index): int(value)
             for index, value in re.findall(r"5'd(\d+)\s*: seed = 19'd(\d+);", text)}
    seeds[31] = int(re.search(r"default: seed = 19'd(\d+);", text).group(1))
    unit = [sum(1 for other in range(op) if times[other] % interval == times[op] % interval)
            for op in range(len(times))]
    return times, interval, unit, seeds


def result_last_use(op, times):
    # As the engine's own table: the last stage that reads each result
    uses = {1: times[2], 2: times[4], 3: times[4], 4: times[5], 5: times[6],
            6: times[6] + 3, 7: times[8], 8: times[10], 9: times[10],
            10: max(times[14], times[11], times[12], times[13]),
            14: max(times[24], times[28])}
    for index in range(3):
        uses[25 + index] = max(times[25:28]) + 3
    return uses.get(op, 47)


def lane_checks(forced, reduce=False):
    times, interval, unit, seeds = kalman_schedule()
    copy = lambda used, produced: (used - produced) // interval
    checks = ["out_a == out_b"]
    notes = ["every output"]
    functions = []

    def add(condition, note):
        checks.append(condition)
        notes.append(note)

    def stage(number):
        return f"{ORIGINAL}.meas_stage[{number}]"

    # Tables of the chain for every magnitude below 2^forced
    chains = [(noise_chain(magnitude, seeds), noise_chain(magnitude, seeds, forced))
              for magnitude in range(1 << forced)]

    def table(name, pick):
        for side, label in ((0, "original"), (1, "mutant")):
            width = pick(chains[0][side])[1]
            lines = [f"  function automatic logic [{width - 1}:0] {name}_{label}"
                     f"(input logic [LOW_W-1:0] low);", "    case (low)"]
            for magnitude, pair in enumerate(chains):
                value, _ = pick(pair[side])
                lines.append(f"      {forced}'d{magnitude}: return {width}'h"
                             f"{value & ((1 << width) - 1):x};")
            lines += ["      default: return '0;", "    endcase", "  endfunction", ""]
            functions.extend(lines)

    def noise(signal_a, signal_b, name, lane):
        return (f"(lane_small[{lane}] ? ({signal_a} == {name}_original(lane_low[{lane}])"
                f" && {signal_b} == {name}_mutant(lane_low[{lane}]))"
                f" : ({signal_a} == {signal_b}))")

    # Control and ungated registers
    for name in CONTROL:
        add(f"{ORIGINAL}.{name} == {MUTANT}.{name}", f"{name} equal")
    add(f"!started || {ORIGINAL}.phase_hit == 8'(1) << {ORIGINAL}.phase", "phase one-hot")
    for name in (f"g_multiplier[{unit}].select_phase_{side}" for unit in range(4) for side in "ab"):
        add(f"!started || {ORIGINAL}.{name} == {ORIGINAL}.phase_hit", f"{name} on the phase")
    for number in range(1, 48):
        add(f"!{stage(number)} || {ORIGINAL}.phase == 3'd{number % interval}",
            f"stage {number} on phase {number % interval}")
    add(f"!{stage(1)} || (lane_small[1] == ({ORIGINAL}.entry_magnitude < 32'(1 << LOW_W))"
        f" && lane_low[1] == {ORIGINAL}.entry_magnitude[LOW_W-1:0])", "lane magnitude")
    for name in FREE_OF_PRODUCTS:
        add(f"{ORIGINAL}.{name} == {MUTANT}.{name}", f"{name} equal")

    # Holds loaded from products: name, produced, last use, kind
    holds = [("scale_count", 4, 4, "equal", False), ("u_scale_hold.copies", 5, 20, "scale", True),
             ("variance_held", 22, 22, "equal", False),
             ("u_variance_hold.copies", 23, max(times[11:15]) + 2, "equal", True),
             ("u_variance_seed_hold.copies", 24, times[8], "equal", True),
             ("reduced_held[0]", max(times[25:28]) + 4, max(times[25:28]) + 4, "equal", False),
             ("reduced_held[1]", max(times[25:28]) + 4, max(times[25:28]) + 4, "equal", False),
             ("reduced_held[2]", max(times[25:28]) + 4, max(times[25:28]) + 4, "equal", False),
             ("u_lag2_gain_hold.copies", max(times[25:28]) + 5, times[28], "equal", True),
             ("u_mantissa_hold.copies", 2, times[3], "mantissa", True),
             ("u_seed_hold.copies", 3, times[2], "seed", True),
             ("u_shift_hold.copies", 6, times[OP_SC] + 2, "shift", True)]
    for op in range(1, len(times)):
        kind = f"result_{op}" if op in NOISE_OPS else "equal"
        holds.append((f"g_result[{op}].u_hold.copies", times[op] + 3,
                      result_last_use(op, times), kind, True))

    table("mantissa", lambda chain: chain["mantissa"])
    table("seed", lambda chain: chain["seed"])
    table("exponent", lambda chain: chain["exponent"])
    for op in NOISE_OPS:
        table(f"result_{op}", lambda chain, op=op: chain["results"][op])
        for register in ("low_low", "middle", "high_high", "product"):
            table(f"unit_{op}_{register}",
                  lambda chain, op=op, register=register: chain["stages"][op][register])

    for name, produced, last, kind, copies in holds:
        for number in range(produced, last + 1):
            index = f"[{copy(number, produced)}]" if copies else ""
            signal_a, signal_b = f"{ORIGINAL}.{name}{index}", f"{MUTANT}.{name}{index}"
            if kind == "equal":
                check = f"{signal_a} == {signal_b}"
            elif kind == "scale":
                check = (f"{signal_a} == {signal_b} && ({signal_a}[18] || {signal_a} == '0)")
            elif kind == "shift":
                scale = f"{ORIGINAL}.u_scale_hold.copies[{copy(number, 5)}][23:19]"
                check = (f"(lane_small[{number}] ? ({signal_a} == noise_shift("
                         f"exponent_original(lane_low[{number}]), {scale}) && {signal_b} == "
                         f"noise_shift(exponent_mutant(lane_low[{number}]), {scale}))"
                         f" : ({signal_a} == {signal_b}))")
            else:
                check = noise(signal_a, signal_b, kind, number)
            add(f"!{stage(number)} || {check}", f"{name}{index} at stage {number}")

    # Multiplier registers behind each operation of a measured user. With the
    # reduction only the chain of a magnitude below 2^7 keeps them.
    for op in range(len(times)):
        if reduce and op not in NOISE_OPS:
            continue
        base = f"g_multiplier[{unit[op]}].u_multiplier"
        for register, offset in (("low_low", 1), ("middle", 1), ("high_high", 1), ("product", 2)):
            number = times[op] + offset
            signal_a, signal_b = f"{ORIGINAL}.{base}.{register}", f"{MUTANT}.{base}.{register}"
            if op in NOISE_OPS:
                check = noise(signal_a, signal_b, f"unit_{op}_{register}", number)
                if reduce:
                    check = f"!lane_small[{number}] || {check}"
            elif op == OP_SC:
                check = f"lane_small[{number}] || {signal_a} == {signal_b}"
            else:
                check = f"{signal_a} == {signal_b}"
            add(f"!{stage(number)} || {check}", f"op {op} {register} at stage {number}")

    # With the reduction, the operands of each multiplier are compared instead,
    # and the mutant takes the original's product two edges later
    if reduce:
        for op in range(len(times)):
            select = f"g_multiplier[{unit[op]}]"
            operands = " && ".join(f"{ORIGINAL}.multiplier_{side}[{unit[op]}] == "
                                   f"{MUTANT}.multiplier_{side}[{unit[op]}]" for side in "ab")
            exempt = f"lane_small[{times[op]}] || " if op in NOISE_OPS or op == OP_SC else ""
            add(f"!{stage(times[op])} || {exempt}({operands})",
                f"op {op} operands at stage {times[op]}")
            for offset in (1, 2):
                number = times[op] + offset
                exempt = f"lane_small[{number}] || " if op in NOISE_OPS or op == OP_SC else ""
                add(f"!{stage(number)} || {exempt}{MUTANT}.{select}.take_{offset}",
                    f"op {op} take_{offset} at stage {number}")

    body = ["  // Noise shift as the engine forms it",
            "  function automatic logic [5:0] noise_shift(input logic [4:0] exponent,",
            "                                             input logic [4:0] scale);",
            "    logic signed [7:0] raw;",
            "    raw = 8'sd2 + 8'(exponent) * 8'sd2 - 8'(scale);",
            "    return (raw < 8'sd14) ? 6'd14 : (raw > 8'sd39) ? 6'd39 : 6'(raw);",
            "  endfunction", ""] + functions
    body += [f"  assign checks[{index}] = {check};  // {note}"
             for index, (check, note) in enumerate(zip(checks, notes))]
    return "\n".join(body) + "\n", len(checks), notes


# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Speculative reduction of the mutant engine's multipliers. Two edges after
# its operands equal the original's, a multiplier gives the original's product
# (the lemma of job multiplier_pair), so the mutant takes that product instead.
ORIGINAL_ABSOLUTE = "kalman_lane_miter." + ORIGINAL
REDUCTION = (
    """    tororo_kalman_multiplier u_multiplier (
      .clk       (meas_clk),
      .operand_a (multiplier_a[unit]),
      .operand_b (multiplier_b[unit]),
      .product   (product[unit])
    );
""",
    f"""    logic signed [39:0] own_product;
    logic take_1;
    logic take_2;

    tororo_kalman_multiplier u_multiplier (
      .clk       (meas_clk),
      .operand_a (multiplier_a[unit]),
      .operand_b (multiplier_b[unit]),
      .product   (own_product)
    );

    always_ff @(posedge meas_clk) begin
      take_1 <= multiplier_a[unit] == {ORIGINAL_ABSOLUTE}.multiplier_a[unit]
                && multiplier_b[unit] == {ORIGINAL_ABSOLUTE}.multiplier_b[unit];
      take_2 <= take_1;
    end

    assign product[unit] = take_2 ? {ORIGINAL_ABSOLUTE}.product[unit] : own_product;
""")


# Mutant 12 with the stuck bit of the leading-one search as a parameter
def mutant_12(bit):
    return {
        "miter": "kalman_lane_check",
        "lanes": bit,
        "reduce": True,
        "helpers": ["kalman_entry_miter.v", "kalman_lane_miter.sv"],
        "files": ["rtl/tororo_pkg.sv", "rtl/lib/tororo_clock_gate.sv",
                  "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/tororo_kalman.sv",
                  "rtl/tororo_kalman_hold.sv", "rtl/tororo_kalman_multiplier.sv",
                  "rtl/tororo_kalman_normalize.sv"],
        "clock": 1306,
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


KALMAN_FILES = ["rtl/tororo_pkg.sv", "rtl/lib/tororo_clock_gate.sv",
                "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/tororo_kalman.sv",
                "rtl/tororo_kalman_hold.sv", "rtl/tororo_kalman_multiplier.sv",
                "rtl/tororo_kalman_normalize.sv"]


# A change of the engine's descriptor port logic, in a renamed copy
def kalman_change(old, new, **rest):
    return {"mutate": "rtl/tororo_kalman.sv", "rename": {"tororo_kalman": "tororo_kalman_mutant"},
            "old": old, "new": new, **rest}


# Mutant 2 of run F9: the merge ignores bit 1 of desc_pending
MUTANT_2 = kalman_change(
    "&& (meas_stage[STAGE_FINAL:1] == '0) && !desc_offer && (desc_pending == '0);\n",
    "&& (meas_stage[STAGE_FINAL:1] == '0) && !desc_offer"
    " && ({desc_pending[2], 1'b0, desc_pending[0]} == '0);\n")

# Descriptor reads and merges of one engine on the state memory, with the
# control unit's reset staging in front of it
DESCRIPTOR_PORT = {
    "miter": "kalman_descriptor_check",
    "files": KALMAN_FILES + ["rtl/lib/tororo_reset_sync.sv"],
    "clock": 1306,
    "design": "tororo_kalman tororo_reset_sync",
}


def descriptor_port_mutant(change):
    return {**DESCRIPTOR_PORT, **change, "design": "tororo_kalman_mutant tororo_reset_sync",
            "verilog_defines": ["MUTANT_COPY"]}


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
    # Lemma of the reduction in mutant_12: equal operands, equal products
    "multiplier_pair": {"lemma": True},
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
    # Mutant 18 of run F9 (mutant 12 above) on the noise chain of one lane,
    # and with bits 8 and 10 forced, which change the noise
    "noise_chain": {"chain": True, "forced": 7},
    "noise_bit8": {"chain": True, "forced": 8},
    "noise_bit10": {"chain": True, "forced": 10},
    # Mutant 2 of run F9 at every port of the engine, which it changes
    "merge_ports": {
        "miter": "kalman_port_miter",
        "files": KALMAN_FILES,
        "clock": 1306,
        "design": "tororo_kalman tororo_kalman_mutant",
        "helpers": ["kalman_entry_miter.v"],
        **MUTANT_2,
    },
    # What mutant 2 must keep: each read answers its grant, and each merge
    # writes back the word it read. Two changes that break it must fail.
    "desc_port": DESCRIPTOR_PORT,
    "desc_port_m2": descriptor_port_mutant(MUTANT_2),
    "desc_port_early": descriptor_port_mutant(kalman_change(
        "  assign desc_rsp_valid = desc_pending[2];\n",
        "  assign desc_rsp_valid = desc_pending[1];\n")),
    "desc_port_short": descriptor_port_mutant(kalman_change(
        "        MERGE_READ:  merge_state <= MERGE_WAIT;\n",
        "        MERGE_READ:  merge_state <= MERGE_LOAD;\n")),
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
# Multiplier lemma
# ------------------------------------------------------------------------------

# The pair is read as one AIG, in which the two copies share every node, and
# ABC proves the output never asserted from the zero start and by induction
def prove_lemma(name, folder, defines, timeout):
    options = " ".join(f"-D {define}" for define in defines)
    script = (f"read_slang --top multiplier_pair {options} "
              f"{SOURCE / 'rtl/tororo_kalman_multiplier.sv'} {HERE / 'multiplier_pair.sv'}\n"
              "proc\nflatten\nsetundef -undriven -init -zero\ntechmap\nopt -fast\n"
              "dffunmap\naigmap\nopt_clean\nstat\nwrite_aiger -zinit pair.aig\n")
    (folder / "pair.ys").write_text(script)
    commands = [["yosys", "-q", "-l", "yosys.log", "pair.ys"],
                ["yosys-abc", "-c", "read pair.aig; print_stats; strash; dprove -v"]]
    output = ""
    for command in commands:
        print(" ".join(command), f"(in {folder})", flush=True)
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                                    timeout=timeout, env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            return "TIMEOUT"
        output = result.stdout + result.stderr
        if result.returncode != 0:
            (folder / "abc.log").write_text(output)
            return "ERROR"
    (folder / "abc.log").write_text(output)
    if re.search(r"\bUNSATISFIABLE\b", output):
        return "PASS"
    if re.search(r"asserted in frame|not equivalent|\bSATISFIABLE\b", output):
        return "FAIL"
    return "UNKNOWN"


# ------------------------------------------------------------------------------
# Noise chain of one lane
# ------------------------------------------------------------------------------

CHAIN_OPS = ["N1A", "N1B", "N2A", "N2B", "SQ", "SC"]
CHAIN_SETTLE = 30

# Lines of the engine that kalman_noise_chain.sv restates by hand. Each must
# occur exactly once, so that a change of the engine stops the job.
CHAIN_RESTATED = [
    "tororo_kalman_normalize #(.WIDTH(MAG_W)) u_magnitude_normalize (",
    ".value ({magnitude_exponent, magnitude_mantissa}), .copies (mantissa_copy)",
    "tororo_kalman_normalize #(.WIDTH(32)) u_scale_normalize (",
    ".value ({scale_exponent, scale_mantissa}), .copies (scale_copy)",
    ".value (noise_shift), .copies (shift_copy)",
    "localparam int WIDTH = (op == OP_KU0 || op == OP_L1 || op == OP_L2) ? 24 : 20;",
    ".value  (result_value[op][WIDTH-1:0]),",
    "assign result_copy[op][index] = 24'($signed(copies[index]));",
    "assign op_product[op] = 48'(product[op_multiplier(op)]);",
]

# Names of the chain and the only lines outside it that may read them
CHAIN_NAMES = {
    "magnitude_mantissa": [], "magnitude_exponent": [], "mantissa_copy": [],
    "seed_copy": [], "scale_copy": [], "shift_copy": [], "noise_shift": [],
    "noise_shift_used": [],
    **{f"result_copy[OP_{name}]": [] for name in CHAIN_OPS[:-1]},
    **{f"result_value[OP_{name}]": [] for name in CHAIN_OPS},
    "result_copy[OP_SC]": ["variance_sum = 22'(ahead.p00) + 22'(result_copy[OP_SC]"],
}


def once(pattern, text, what):
    found = re.findall(pattern, text, re.S | re.M)
    if len(found) != 1:
        sys.exit(f"rtl/tororo_kalman.sv: {what} found {len(found)} times, not once")
    return found[0]


def chain_lines():
    # The engine's functions, operands, results and noise shift, as its text
    text = (SOURCE / "rtl/tororo_kalman.sv").read_text()
    for line in CHAIN_RESTATED:
        if text.count(line) != 1:
            sys.exit(f"rtl/tororo_kalman.sv: '{line}' does not occur exactly once")
    taken = []
    for name in ("round_sat", "seed"):
        taken.append(once(rf"^  function automatic [^\n]* {name}\(.*?^  endfunction\n", text,
                          f"function {name}"))
    operands = [once(rf"^ *operand_{side}\[OP_{name}\] *= [^\n]*;\n", text,
                     f"operand {side} of OP_{name}")
                for name in CHAIN_OPS for side in "ab"]
    results = [once(rf"^ *result_value\[OP_{name}\] *= [^\n]*;\n", text, f"result of OP_{name}")
               for name in CHAIN_OPS]
    shift = once(r"^  always_comb begin\n    noise_shift_raw = .*?^  end\n", text, "noise shift")
    used = once(r"^ *noise_shift_used = [^\n]*;\n", text, "noise shift used")
    seed = once(r"\.value \((seed\(mantissa_copy[^\n]*?)\), \.copies \(seed_copy\)", text,
                "seed hold")
    chain = "".join(operands + results) + shift + used + seed

    # Every other line that reads a value of the chain. Declarations and the
    # outputs of holds and normalizers write it.
    for name, allowed in CHAIN_NAMES.items():
        pattern = r"(?<!\w)" + re.escape(name) + r"(?![\w\]])"
        written = r"\.(copies|mantissa|exponent) \(" + re.escape(name) + r"\)"
        for line in text.splitlines():
            stripped = line.strip()
            if not re.search(pattern, stripped) or stripped in chain or seed in stripped:
                continue
            if stripped.startswith("logic ") or re.search(written, stripped):
                continue
            if any(stripped.startswith(prefix) for prefix in allowed):
                continue
            if any(part in stripped for part in CHAIN_RESTATED):
                continue
            sys.exit(f"rtl/tororo_kalman.sv: {name} is read outside the chain: {stripped}")

    body = taken + ["  always_comb begin\n"] + operands + ["  end\n\n", "  always_comb begin\n"]
    body += results + ["  end\n\n", shift, "\n  always_comb begin\n", used, "  end\n\n",
                       f"  assign seed_value = {seed};\n"]
    return "".join(body)


def write_chain_job(name, folder, forced, low, high, normalizer, engine, timeout):
    spec = mutant_12(forced)
    mutate({key: spec[key] for key in ("mutate", "rename", "old", "new")}, folder)
    (folder / "kalman_noise_lines.svh").write_text(chain_lines())
    sources = [SOURCE / file for file in ("rtl/tororo_pkg.sv", "rtl/tororo_kalman_normalize.sv",
                                          "rtl/tororo_kalman_multiplier.sv")]
    sources += [folder / "mutant_tororo_kalman_normalize.sv", HERE / "kalman_noise_chain.sv"]
    check = HERE / "kalman_noise_check.v"
    defines = f"-DLOW={low} -DHIGH={high}" + (" -DNORMALIZER" if normalizer else "")
    slang_files = " ".join(path.name for path in sources)
    files = "\n".join(str(path) for path in sources + [folder / "kalman_noise_lines.svh", check])
    job = f"""[options]
mode bmc
depth {CHAIN_SETTLE + 2}
timeout {timeout}

[engines]
{engine}

[script]
read_slang --top kalman_noise_pair --ignore-timing {slang_files}
read_verilog -formal {defines} {check.name}
hierarchy -top kalman_noise_check
proc
flatten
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


def run_sby(name, folder, job_file):
    result = subprocess.run(["sby", "-f", job_file.name], cwd=folder, capture_output=True,
                            text=True)
    log = result.stdout + result.stderr
    (folder / "sby.log").write_text(log)
    # A bit that the front end leaves undriven would be free in the proof
    undriven = [line for line in log.splitlines() if "Treating undriven bit" in line
                and not line.endswith("\\clk like $anyseq.")]
    status = folder / name / "status"
    if undriven or not status.exists():
        return "ERROR"
    return status.read_text().split()[0]


# The normalizers agree from 2^forced up, and below it each magnitude is one
# bounded job. Magnitude 0 is never measured (head_bad).
def prove_chain(name, spec, arguments):
    forced = spec["forced"]
    parts = [("normalizer", 1 << forced, (1 << 32) - 1, True)]
    magnitudes = arguments.magnitude or list(range(1, 1 << forced))
    parts += [(f"magnitude_{value}", value, value, False) for value in magnitudes]
    if arguments.magnitude:
        parts = parts[1:]
    if arguments.normalizer_low is not None:
        parts = [(f"normalizer_from_{arguments.normalizer_low}", arguments.normalizer_low,
                  (1 << 32) - 1, True)]
    subset = bool(arguments.magnitude) or arguments.normalizer_low is not None

    def run(part):
        label, low, high, normalizer = part
        folder = WORK / f"{name}_{label}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        job_file = write_chain_job(name, folder, forced, low, high, normalizer,
                                   arguments.engine, arguments.timeout)
        verdict = run_sby(name, folder, job_file)
        print(f"{name} {label}: {verdict}", flush=True)
        return label, verdict

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = list(pool.map(run, parts))
    failed = [label for label, verdict in verdicts if verdict != "PASS"]
    if not subset:
        summary = WORK / f"{name}_summary.txt"
        summary.write_text("".join(f"{label} {verdict}\n" for label, verdict in verdicts))
    print(f"{name}: {len(verdicts) - len(failed)} of {len(verdicts)} parts PASS"
          + (f", not passed: {' '.join(failed[:20])}" if failed else ""))
    return "PASS" if not failed else "FAIL"


# ------------------------------------------------------------------------------
# Proof job
# ------------------------------------------------------------------------------

def write_job(name, spec, folder, mode, depth, engine, timeout, defines):
    sources = [SOURCE / file for file in spec["files"]]
    mutant = mutate(spec, folder)
    if spec.get("reduce"):
        engine_copy = folder / "mutant_tororo_kalman.sv"
        text = engine_copy.read_text()
        if text.count(REDUCTION[0]) != 1:
            sys.exit("rtl/tororo_kalman.sv: the multiplier instance does not occur exactly once")
        engine_copy.write_text(text.replace(*REDUCTION))
    options = " ".join(f"-D{define}" for define in defines)
    clock = HERE / "proof_clock.v"
    helpers = [HERE / name for name in spec.get("helpers", [])]
    if "lanes" in spec:
        # The engines are read with their miter, whose checks name registers
        # inside them, and a plain wrapper asserts each check
        text, count, notes = lane_checks(spec["lanes"], spec.get("reduce", False))
        (folder / "kalman_lane_checks.svh").write_text(text)
        (folder / "checks.txt").write_text(
            "".join(f"{index:5d}  {note}\n" for index, note in enumerate(notes)))
        helpers.append(folder / "kalman_lane_checks.svh")
        miter = HERE / (spec["miter"] + ".v")
        slang_files = " ".join(path.name for path in sources + mutant + helpers[:-1])
        reads = (f"read_slang --top kalman_lane_miter --ignore-timing --ignore-assertions "
                 f"-D CHECK_COUNT={count} -D FORCED_BIT={spec['lanes']} {slang_files}\n"
                 f"read_verilog -formal -DCHECK_COUNT={count} {miter.name}")
    elif "design" in spec:
        # The design's own assertions are left out and the miter is plain Verilog
        miter = HERE / (spec["miter"] + ".v")
        slang_files = " ".join(path.name for path in sources + mutant)
        tops = " ".join(f"--top {top}" for top in spec["design"].split())
        miter_files = " ".join(path.name for path in helpers + [miter])
        verilog_defines = "".join(f" -D{define}" for define in spec.get("verilog_defines", []))
        reads = (f"read_slang {tops} --ignore-timing --ignore-assertions "
                 f"{slang_files}\nread_verilog -formal -sv{verilog_defines} {miter_files}")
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
    parser.add_argument("--label", default="", help="suffix of the job folder")
    parser.add_argument("--lanes", type=int,
                        help="stuck bit that the lane checks assume, if not the mutant's own")
    parser.add_argument("--define", action="append", default=[],
                        help="miter define, e.g. FREE_ORDER for the failing check")
    parser.add_argument("--magnitude", type=int, action="append",
                        help="noise chain: this magnitude alone (repeatable)")
    parser.add_argument("--jobs", type=int, default=3, help="noise chain: jobs at a time")
    parser.add_argument("--normalizer-low", type=int,
                        help="noise chain: only the normalizer job, from this magnitude up")
    parser.add_argument("--source", type=pathlib.Path,
                        help="checkout to take the sources from, if not this one")
    arguments = parser.parse_args(argv)

    global SOURCE
    if arguments.source:
        SOURCE = arguments.source.resolve()
    spec = PROOFS[arguments.name]
    if arguments.lanes is not None:
        spec = {**spec, "lanes": arguments.lanes}
    suffix = "".join(f"_{define.lower()}" for define in arguments.define)
    suffix += f"_{arguments.label}" if arguments.label else ""
    if spec.get("chain"):
        verdict = prove_chain(arguments.name, spec, arguments)
        print(f"{arguments.name}: {verdict}")
        return 0 if verdict == "PASS" else 1
    folder = WORK / f"{arguments.name}_{arguments.mode}{suffix}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if spec.get("lemma"):
        verdict = prove_lemma(arguments.name, folder, arguments.define, arguments.timeout)
        print(f"{arguments.name} {arguments.mode}: {verdict}")
        return 0 if verdict == "PASS" else 1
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
