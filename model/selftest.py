# ==============================================================================
# selftest.py : known-value checks of the reference model
# ==============================================================================

import math
import pathlib
import sys
import traceback

from model import coefgen
from model import pilot
from model import rotator
from model import tororo
from model.channel import Channel, SplitMix64, turns_to_phase
from model.fixed import round_sat, wrap

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def phase_error(measured, turns):
    """Signed distance in 24-bit phase units, wrapped."""
    return wrap(measured - turns_to_phase(turns), 24)


def received_beats(reference, channel, index):
    elements = channel.receive(reference, index, SplitMix64(1))
    beats = []
    for start in range(0, len(elements), 2):
        tdata = 0
        tkeep = 0
        for lane, (i, q) in enumerate(elements[start:start + 2]):
            tdata |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * lane)
            tkeep |= 0xF << (4 * lane)
        beats.append((tdata, tkeep))
    return beats


# ------------------------------------------------------------------------------
# Rounding
# ------------------------------------------------------------------------------

@check
def rounding_ties_away_from_zero():
    cases = (((3, 1, 16), 2), ((-3, 1, 16), -2), ((1, 1, 16), 1), ((-1, 1, 16), -1),
             ((5, 2, 16), 1), ((6, 2, 16), 2), ((-6, 2, 16), -2), ((-5, 2, 16), -1),
             ((7, 0, 16), 7))
    for arguments, expected in cases:
        assert round_sat(*arguments) == expected, (arguments, round_sat(*arguments))


@check
def rounding_saturates():
    assert round_sat(32767 << 15 | 0x4000, 15, 16) == 32767
    assert round_sat(-(32768 << 15) - 0x4000, 15, 16) == -32768
    assert round_sat(-(32768 << 15) - 0x3FFF, 15, 16) == -32768
    assert round_sat(1 << 40, 15, 16) == 32767


# ------------------------------------------------------------------------------
# Pilot reference
# ------------------------------------------------------------------------------

@check
def gold_sequence_known_bits():
    # TS 36.211 section 7.2 uses the same generator; the ltePRBS documentation
    # example gives 1, 0, 1, 1 for c_init = 162.
    assert pilot.gold_bits(162, 0, 4) == [1, 0, 1, 1]


@check
def gold_jump_ahead_matches_serial():
    for c_init, m0 in ((0, 0), (162, 1), (0x2A5F3C1, 600), (0x7FFFFFFF, 1649)):
        x1, x2 = pilot.generator_start(c_init, m0)
        window = x1 ^ x2
        assert [(window >> j) & 1 for j in range(31)] == pilot.gold_bits(c_init, 2 * m0, 31)


@check
def dmrs_c_init_formula():
    # TS 38.211 section 6.4.1.1.1.1, slot 3, symbol 2, N_ID 517, n_SCID 1
    expected = ((1 << 17) * (14 * 3 + 2 + 1) * (2 * 517 + 1) + 2 * 517 + 1) % (1 << 31)
    assert pilot.c_init_of(517, 1, 3, 2) == expected


# ------------------------------------------------------------------------------
# Phase recovery
# ------------------------------------------------------------------------------

@check
def clean_rotation_recovered_by_estimator():
    for turns in (0.3 / (2 * math.pi), -0.41, 0.2499, -0.5, 0.0):
        desc = pilot.encode_descriptor(first_rb=100, n_id=517, port=2, dmrs_mask=0b100,
                                       ptrs_spacing=1, layers=2)
        reference = pilot.reference(desc, 3, 2, resource_blocks=10)
        beats = received_beats(reference, Channel(phase=turns, amplitude=8000), 3 * 14 + 2)
        result = pilot.measure(desc, 3, 2, beats)
        exact = math.atan2(result["acc_q"], result["acc_i"]) / (2 * math.pi)
        assert abs(phase_error(result["phase"], exact)) <= 8, (turns, result["phase"])
        assert abs(phase_error(result["phase"], turns)) <= 512, (turns, result["phase"])
        assert result["count"] == len(reference) == 120


@check
def coefficient_is_cos_sin_of_minus_phase():
    for turns in (0.0, 0.125, -0.25, 0.3, -0.4999, 0.5):
        cos, sin = coefgen.coefficient(turns_to_phase(turns))
        angle = -2 * math.pi * turns
        assert abs(cos - 32768 * math.cos(angle)) <= 3, (turns, cos)
        assert abs(sin - 32768 * math.sin(angle)) <= 3, (turns, sin)


@check
def rotation_removes_phase():
    cos, sin = coefgen.coefficient(turns_to_phase(0.1))
    angle = 2 * math.pi * 0.1
    i_in = round(10000 * math.cos(angle))
    q_in = round(10000 * math.sin(angle))
    i_out, q_out = rotator.rotate(i_in, q_in, cos, sin)
    assert abs(i_out - 10000) <= 3 and abs(q_out) <= 3, (i_out, q_out)


# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

def clean_block(turns, symbols=8):
    user = 77
    desc = pilot.encode_descriptor(first_rb=20, n_id=333, port=1, dmrs_mask=0b100,
                                   ptrs_spacing=1, valid=1)
    block = tororo.Block()
    for address, value in tororo.descriptor_writes(user, desc):
        block.ring_write(address, value)
    channel = Channel(phase=turns, amplitude=6000)
    for symbol in range(2, 2 + symbols):
        block.event(tororo.Strobe())
        reference = tororo.pilot_reference(desc, 0, symbol, 8)
        beats = received_beats(reference, channel, symbol)
        for index, (tdata, tkeep) in enumerate(beats):
            block.event(tororo.Beat(user, symbol, 0, tdata, tkeep, index == len(beats) - 1))
    return block, user


@check
def block_tracks_constant_phase():
    turns = 0.3 / (2 * math.pi)
    block, user = clean_block(turns)
    assert len(block.sweeps) == 8
    cos, sin = block.coefficients[(0, 5, user)]
    angle = -2 * math.pi * turns
    assert abs(cos - 32768 * math.cos(angle)) <= 64, (cos, sin)
    assert abs(sin - 32768 * math.sin(angle)) <= 64, (cos, sin)


@check
def block_untracked_user_gets_unit_coefficient():
    block, user = clean_block(0.2)
    assert block.coefficients[(0, 5, user + 1)] == coefgen.coefficient(0)


def case_coefficients(name):
    folder = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / name
    lines = tororo.read_lines(folder / "coef.hex")
    return folder, {line[:16] for line in lines}


@check
def ring_reset_restores_register_defaults():
    folder, expected = case_coefficients("r7_defaults")
    _, written = case_coefficients("r7_config")
    events = tororo.case_events(folder.parent / "r7_config")
    writes = [event for event in events if isinstance(event, tororo.RingWrite)]
    traffic = [event for event in events if not isinstance(event, tororo.RingWrite)]
    block = tororo.Block().run(writes + [tororo.RingReset()] + traffic)
    got = {tororo.pack_coefficient(slot, symbol, user, *block.coefficients[(slot, symbol, user)])
           for slot, symbol, user, _, _ in map(tororo.unpack_coefficient, expected)}
    assert got == expected
    assert expected != written


@check
def core_reset_restarts_every_user():
    events = tororo.case_events(pathlib.Path(__file__).resolve().parents[1]
                                / "tests" / "cases" / "r5_back_to_back")
    writes = [event for event in events if isinstance(event, tororo.RingWrite)]
    traffic = [event for event in events if not isinstance(event, tororo.RingWrite)]
    fresh = tororo.Block().run(writes + traffic)
    again = tororo.Block().run(writes + traffic + [tororo.CoreReset()] + traffic)
    assert len(again.sweeps) == 2 * len(fresh.sweeps)
    for before, after in zip(fresh.sweeps, again.sweeps[len(fresh.sweeps):]):
        assert before.coefficients == after.coefficients, before.tag


@check
def block_pilotless_symbol_tag():
    block = tororo.Block()
    block.run([tororo.Strobe(), tororo.Strobe(), tororo.Strobe()])
    assert [sweep.tag for sweep in block.sweeps] == [(0, 0), (0, 1)]


# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
