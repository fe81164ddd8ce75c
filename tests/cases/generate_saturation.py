#!/usr/bin/env python3
# ==============================================================================
# generate_saturation.py : cases of wide and saturated correlation sums
# ==============================================================================

import argparse
import math
import pathlib
import sys

from generate import Case, PTRS_K4, data_symbols, descriptor, tororo
from model import coefgen
from model import pilot
from model.channel import Channel
from model.fixed import saturate

HERE = pathlib.Path(__file__).resolve().parent
NAME = "tests/cases/generate_saturation.py"

LAYERS = 8
FULL_BAND_RB = 273
FULL_SCALE = 32767
TRACKER = 0

# Beats of the group after the beat whose sum first saturates
CLIP_MARGIN = 4


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class SaturationCase(Case):
    """A case whose files name this generator and whose groups are checked."""

    def __init__(self, name, text, seed):
        super().__init__(name, text, seed)
        self.groups = []
        self.expect_saturated = False

    def write(self, folder):
        figures = super().write(folder)
        for path in folder.iterdir():
            path.write_text(path.read_text().replace("tests/cases/generate.py", NAME))

        block, _ = self.build()
        for group in self.groups:
            coefficient = block.coefficients[(0, 2, group["user"])]
            if coefficient != coefgen.coefficient(group["phase"]):
                raise RuntimeError(f"{self.name}: data symbol 2 of user {group['user']} is not rotated by "
                                   f"the measured phase")
        saturated = bool(block.front.status() & (1 << pilot.STATUS_FLAGS.index("saturated")))
        if saturated != self.expect_saturated:
            raise RuntimeError(f"{self.name}: saturated flag {saturated}, expected {self.expect_saturated}")
        figures["groups"] = self.groups
        figures["status"] = block.front.status()
        return figures


def full_scale_channel(turns):
    """Largest amplitude whose received elements all fit in 16 bits, no noise."""
    angle = 2.0 * math.pi * turns + math.pi / 4.0
    peak = max(abs(math.cos(angle)), abs(math.sin(angle)))
    return Channel(phase=turns, amplitude=int(FULL_SCALE / peak), noise=0)


def wide_user(case, user, turns, first_rb=0):
    case.user(user, descriptor(first_rb, 5000 + user, 0, user % 8, dmrs_symbols=(2,), layers=LAYERS),
              full_scale_channel(turns))


def tracker(case):
    case.user(TRACKER, descriptor(100, 5200, 0, 1, PTRS_K4, 3), case.random_channel())


def raw_sums(case, user, slot, symbol, beats):
    """Unsaturated I and Q sums after each beat of a group."""
    plan = pilot.plan_of(case.descriptors[user], slot, symbol)
    refs = pilot.reference_bits(plan, 2 * len(beats))
    sum_i = 0
    sum_q = 0
    sums = []
    for index, beat in enumerate(beats):
        for lane, (present, _, i, q) in enumerate(pilot.beat_elements(beat.tdata, beat.tkeep)):
            if present:
                part_i, part_q = pilot.correlate(i, q, *refs[2 * index + lane])
                sum_i += part_i
                sum_q += part_q
        sums.append((sum_i, sum_q))
    return sums


def note_group(case, user, slot, symbol, beats):
    """Model measurement of one group, for the checks and the printed table."""
    plan = pilot.plan_of(case.descriptors[user], slot, symbol)
    acc_i, acc_q, count, sum_saturated = pilot.accumulate(plan, [(b.tdata, b.tkeep) for b in beats])
    phase, magnitude, magnitude_saturated = pilot.cordic_vector(acc_i, acc_q)
    return {"user": user, "beats": len(beats), "acc_i": acc_i, "acc_q": acc_q,
            "shift": pilot.normalize_shift(acc_i, acc_q), "phase": phase, "magnitude": magnitude,
            "count": count, "sum_saturated": sum_saturated, "magnitude_saturated": magnitude_saturated}


def wide_group(case, user, beats, shift):
    """A group of this many beats of slot 0 symbol 2, whose sums take this shift."""
    group = case.group_beats(user, 0, 2, -(-beats // (3 * LAYERS)))[:beats]
    result = note_group(case, user, 0, 2, group)
    if result["shift"] != shift or result["sum_saturated"] or result["magnitude_saturated"]:
        raise RuntimeError(f"{case.name}: user {user} takes shift {result['shift']}, not {shift}")
    case.groups.append(result)
    return group


def clipped_group(case, user, component):
    """A group of slot 0 symbol 2 cut a few beats after one sum first saturates."""
    group = case.group_beats(user, 0, 2, 1000)
    sums = raw_sums(case, user, 0, 2, group)
    index = 1 if component == "q" else 0
    first = next(beat for beat, pair in enumerate(sums) if saturate(pair[index], 32) != pair[index])
    if any(saturate(pair[1 - index], 32) != pair[1 - index] for pair in sums[:first + CLIP_MARGIN + 1]):
        raise RuntimeError(f"{case.name}: user {user} saturates both sums")
    group = group[:first + CLIP_MARGIN + 1]
    result = note_group(case, user, 0, 2, group)
    case.groups.append(result)
    if not result["sum_saturated"] or result["magnitude_saturated"] or result["count"] >= 0xFFFF:
        raise RuntimeError(f"{case.name}: user {user} does not saturate its sum alone")
    return group


def close_case(case, users):
    """Light symbols 3 to 5 of the tracker, and data for every measured user."""
    final = case.events[-1]
    case.events[-1] = tororo.Beat(final.user, final.symbol, final.slot, final.tdata, final.tkeep, True)
    for symbol in (3, 4, 5):
        case.symbol(0, symbol, [(TRACKER, 8)])
    data_symbols(case, [(0, 2), (0, 3)], sorted(users) + [TRACKER])


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Beats of the groups of shifts 1 to 6, near the middle of each shift's range
LADDER = {shift: round(2 ** (shift + 5.5)) for shift in range(1, 7)}
WIDE_BEATS = 11585


def case_rs1_wide_sums():
    case = SaturationCase("rs1_wide_sums", f"""
Full-amplitude DM-RS groups of 8 layers without noise in slot 0 symbol 2, whose
correlation sums need each normalising shift from 1 to 8. Users 1 to 6 sit near
half a turn with groups of {", ".join(str(LADDER[shift]) for shift in range(1, 7))} beats
(shifts 1 to 6, I negative). User 7 has the full band of 273 resource blocks
(6,552 beats, the longest group of the pilot format), so its I sum lies between
-2^30 and -2^29 (shift 7). Users 8, 9 and 10 send {WIDE_BEATS:,} beats, beyond the
pilot format, near half a turn (I below -2^30), near zero (I above 2^30) and
near a quarter turn back (Q below -2^30), all with shift 8 and no saturation.
Each group is the user's first measurement, and user {TRACKER} sends short PT-RS
groups ahead of them and in symbols 3 to 5, so the coefficients of data symbols 2 and 3
are those of the measured phases, and status.hex expects no flag.
""", seed=0x5EEDE101)
    tracker(case)
    for user in range(1, 8):
        wide_user(case, user, 0.4996 - 0.0003 * user)
    wide_user(case, 8, 0.4987, first_rb=30)
    wide_user(case, 9, 0.0011, first_rb=60)
    wide_user(case, 10, -0.2484, first_rb=90)

    case.strobe()
    case.events += case.group_beats(TRACKER, 0, 2, 8)
    for user in range(1, 7):
        case.events += wide_group(case, user, LADDER[user], user)
    case.events += wide_group(case, 7, 3 * LAYERS * FULL_BAND_RB, 7)
    for user in (8, 9, 10):
        case.events += wide_group(case, user, WIDE_BEATS, 8)
    close_case(case, range(1, 11))
    return case


# Offset from the axis of the saturating sum, so that the other sum is about
# 0.15 of it and the clipped value shows in the phase
CLIP_OFFSET = math.atan(0.15) / (2.0 * math.pi)


def clip_case(name, component, seed):
    axis = {"q": 0.25, "i": 0.0}[component]
    other = {"q": "I", "i": "Q"}[component]
    case = SaturationCase(name, f"""
Two DM-RS groups of 8 layers at full amplitude without noise in slot 0 symbol 2,
far longer than the pilot format allows, whose {component.upper()} sum saturates
(user 1 at +2^31 - 1, user 2 at -2^31) {CLIP_MARGIN} beats before the group ends, while
the {other} sum stays at about 0.15 of it, so the clipped value shows in the
measured phase and the magnitude stays below 2^32 - 1. The element count stays
below 65,535. Each group is the user's first measurement, user {TRACKER} sends short
PT-RS groups ahead of them and in symbols 3 to 5, and the coefficients of data
symbols 2 and 3 are those of the measured phases. status.hex expects the
saturated flag (PILOT_STATUS bit 6), set by the sums alone.
""", seed=seed)
    case.expect_saturated = True
    tracker(case)
    wide_user(case, 1, axis - CLIP_OFFSET)
    wide_user(case, 2, axis + 0.5 + CLIP_OFFSET, first_rb=40)
    case.strobe()
    case.events += case.group_beats(TRACKER, 0, 2, 8)
    for user in (1, 2):
        case.events += clipped_group(case, user, component)
    close_case(case, (1, 2))
    return case


def case_rs2_clip_q():
    return clip_case("rs2_clip_q", "q", 0x5EEDE201)


def case_rs3_clip_i():
    return clip_case("rs3_clip_i", "i", 0x5EEDE301)


CASES = {
    "rs1_wide_sums": case_rs1_wide_sums,
    "rs2_clip_q": case_rs2_clip_q,
    "rs3_clip_i": case_rs3_clip_i,
}


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case folders of wide and saturated sums.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args(argv)

    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in names:
        figures = CASES[name]().write(arguments.out / name)
        print(f"{name:14} events {figures['events']:6}  sweeps {figures['sweeps']:3}"
              f"  coefficients {figures['coefficients']:4}  status {figures['status']:04x}")
        for group in figures["groups"]:
            print(f"  user {group['user']:3}  beats {group['beats']:6}  I {group['acc_i']:12}"
                  f"  Q {group['acc_q']:12}  shift {group['shift']}  phase {group['phase']:06x}"
                  f"  magnitude {group['magnitude']:08x}  count {group['count']:5}"
                  f"  saturated {int(group['sum_saturated'])}{int(group['magnitude_saturated'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
