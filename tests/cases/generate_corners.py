#!/usr/bin/env python3
# ==============================================================================
# generate_corners.py : cases of the pilot estimator corners
# ==============================================================================

import argparse
import pathlib
import sys

from generate import (PTRS_K2, PTRS_K4, Case, Wait, WAIT_SWEEPS, data_symbols, descriptor,
                      mark_last, raw_beats, tororo)
from generate_review import single

HERE = pathlib.Path(__file__).resolve().parent
NAME = "tests/cases/generate_corners.py"

STROBE_OVERRUN = 1 << 7
BENCH_STROBE_MARK = 0x5742
PTRS_UNUSED = 3


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class CornerCase(Case):
    """A case whose files name this generator, with strobes that the model
    sees otherwise than the files.

    A strobe in lost is sent to the block, but the pilot phase estimator
    chapter (section 6.2) drops it, so the model runs without it and the
    expected status has strobe_overrun set. A mark in raised is a strobe that
    the testbench raises itself while beats go on, so the files hold the mark
    and the model a strobe in its place.
    """

    def __init__(self, name, text, seed):
        super().__init__(name, text, seed)
        self.lost = []
        self.raised = []

    def is_lost(self, event):
        return any(event is lost for lost in self.lost)

    def is_raised(self, event):
        return any(event is mark for mark in self.raised)

    def model_events(self):
        events = []
        for event in self.events:
            if self.is_raised(event):
                events.append(tororo.Strobe())
            elif not self.is_lost(event):
                events.append(event)
        return events

    def build(self):
        kept = self.events
        self.events = self.model_events()
        try:
            block, writes = super().build()
            self.block = block
        finally:
            rebuilt = iter(self.events)
            restored = []
            for event in kept:
                if self.is_lost(event):
                    restored.append(event)
                elif self.is_raised(event):
                    next(rebuilt)
                    restored.append(event)
                else:
                    restored.append(next(rebuilt))
            self.events = restored
        return block, writes

    def write(self, folder):
        figures = super().write(folder)
        first = self.first_coefficients()
        for path in folder.iterdir():
            text = path.read_text().replace("tests/cases/generate.py", NAME)
            if path.name == "coef.hex":
                text = "".join(line if line.startswith("//") else first_coefficient(line, first)
                               for line in text.splitlines(keepends=True))
            if path.name == "status.hex" and self.lost:
                header, status = text.splitlines()[:2]
                text = f"{header}\n{int(status, 16) | STROBE_OVERRUN:08x}\n"
            path.write_text(text)
        figures["lost"] = len(self.lost)
        return figures

    def first_coefficients(self):
        """The coefficient of each data symbol from the first sweep that writes it.

        The tags repeat every frame, and the model keeps the last coefficient
        of each tag. A data symbol is taken once its own sweep has written its
        bank, before the sweeps of later frames run, so its coefficient is the
        first one written under its tags.
        """
        first = {}
        for sweep in self.block.sweeps:
            for user, slot, symbol, phase in sweep.smoothed:
                first.setdefault((slot, symbol, user), tororo.coefficient(phase))
        return first

    def bench_strobe(self):
        self.events.append(Wait(0, BENCH_STROBE_MARK, 0))
        self.raised.append(self.events[-1])


def first_coefficient(line, first):
    slot, symbol, user, _, _ = tororo.unpack_coefficient(line.strip())
    cos, sin = first[(slot, symbol, user)]
    return tororo.pack_coefficient(slot, symbol, user, cos, sin) + "\n"


def sweep_wait(count):
    """Until the block's sweep count reaches count, modulo 256."""
    return Wait(WAIT_SWEEPS, count & 0xFF, 0)


# ------------------------------------------------------------------------------
# Symbol-ends of pilot-less symbols
# ------------------------------------------------------------------------------

# PT-RS at K = 4 over 5 resource blocks gives two elements, one beat
ONE_BEAT_BLOCKS = 5
QUEUE_USERS = range(100, 140)
FOLLOW_USERS = (200, 210, 220)


def queue_users(case, n_id_base):
    for index, user in enumerate(QUEUE_USERS):
        case.user(user, descriptor(3 * index, n_id_base + user, index % 2, index % 8, PTRS_K4,
                                   index % 12, (2,)),
                  case.random_channel())


def queued_symbol(case, slot, symbol, users=QUEUE_USERS):
    """One-beat groups of every user, the last with pilot_tlast."""
    case.strobe()
    beats = []
    for user in users:
        beats += case.group_beats(user, slot, symbol, ONE_BEAT_BLOCKS)
    case.events += mark_last(beats)


def case_re1_ends_one_beat():
    case = CornerCase("re1_ends_one_beat", f"""
Symbol-ends of pilot-less symbols followed by a one-beat group with pilot_tlast.
Users 100 to 139 and {", ".join(str(user) for user in FOLLOW_USERS)} are measured on DM-RS
in slot 0 symbol 2, and the source then waits until that sweep has closed. The
next strobe opens symbol 3, the strobe after it closes symbol 3 without pilots
while the beat queue is empty, and user {FOLLOW_USERS[0]} sends one beat with pilot_tlast in
symbol 4. Symbols 5, 8 and 12 hold one-beat groups of users 100 to 139 at one beat
a cycle, so their beats are still queued when the strobes behind them close symbol 6,
symbols 9 and 10, and symbols 13 and slot 1 symbol 0 without pilots. User
{FOLLOW_USERS[1]} sends one beat with pilot_tlast in symbol 7 and user {FOLLOW_USERS[2]} in symbol 11. No beat
follows the last two strobes. Every symbol-end must take its place among the beats
accepted before its strobe, so data symbols 2 to 12 carry runs of users 100, 120,
139 and {", ".join(str(user) for user in FOLLOW_USERS)}.
""", seed=0x5EEDE101)
    queue_users(case, 4100)
    for index, user in enumerate(FOLLOW_USERS):
        case.user(user, descriptor(150 + 30 * index, 4200 + user, 0, index, PTRS_K4, 2 + index, (2,)),
                  case.random_channel())

    case.symbol(0, 2, [(user, 1) for user in QUEUE_USERS] + [(user, 2) for user in FOLLOW_USERS])
    case.wait_sweeps()

    case.strobe()
    case.strobe()
    case.events += single(case, FOLLOW_USERS[0], 0, 4, ONE_BEAT_BLOCKS, last=True)

    queued_symbol(case, 0, 5)
    case.strobe()
    case.strobe()
    case.events += single(case, FOLLOW_USERS[1], 0, 7, ONE_BEAT_BLOCKS, last=True)

    queued_symbol(case, 0, 8)
    case.strobe()
    case.strobe()
    case.strobe()
    case.events += single(case, FOLLOW_USERS[2], 0, 11, ONE_BEAT_BLOCKS, last=True)

    queued_symbol(case, 0, 12)
    case.strobe()
    case.strobe()
    case.strobe()

    data_symbols(case, [(0, symbol) for symbol in range(2, 13)], (100, 120, 139) + FOLLOW_USERS)
    return case


TRAILING_USERS = (30, 60, 90, 120)
STEP_USERS = (150, 170, 190, 210)
STEP_PLACES = 32
STEP_TARGET = 9
STEPS = STEP_PLACES + STEP_TARGET


def case_re2_ends_trailing():
    case = CornerCase("re2_ends_trailing", f"""
Users 30, 60, 90 and 120 are measured in slot 3 symbols 2 and 3 (PT-RS at K = 2 in
symbol 3), and the source waits until both sweeps have closed, so the beat queue is
empty. {STEPS} steps follow, each of two strobes and one beat: the first strobe opens
a symbol, the second closes it without pilots, and one of users
{", ".join(str(user) for user in STEP_USERS)} in turn then sends a one-beat group with pilot_tlast in the
next symbol. The symbol-ends of these {STEPS} pilot-less symbols are parted by accepted
beats, so they take the {STEP_PLACES} places of waiting symbol-ends in turn from place 0,
whatever the acceptance rate, and each is followed by a one-beat group. Three
strobes follow with no beat behind them: the first opens a symbol, the second
closes it without pilots, and its symbol-end is number {STEPS + 1} since the reset and
takes place {STEP_TARGET} again, and the third closes one more symbol. Every symbol-end
must leave ahead of the beat behind it, and data symbols 0 to 3 of slot 3 and
every data symbol of the steps carry runs of every user.
""", seed=0x5EEDE201)
    for index, user in enumerate(TRAILING_USERS):
        case.user(user, descriptor(40 * index, 4300 + user, index % 2, 2 * index, PTRS_K2, index, (2,)),
                  case.random_channel())
    for index, user in enumerate(STEP_USERS):
        case.user(user, descriptor(20 + 50 * index, 4320 + user, index % 2, 7 - index, PTRS_K4, 3 * index, (2,)),
                  case.random_channel())
    for symbol in (2, 3):
        case.symbol(3, symbol, [(user, 4 if symbol == 2 else 12) for user in TRAILING_USERS])
    case.wait_sweeps()

    # Pilot-less symbol-ends parted by one-beat groups
    index = 14 * 3 + 4
    for step in range(STEPS):
        case.strobe()
        case.strobe()
        slot, symbol = divmod(index + 1, 14)
        beats = single(case, STEP_USERS[step % len(STEP_USERS)], slot, symbol, ONE_BEAT_BLOCKS, last=True)
        if len(beats) != 1:
            raise RuntimeError(f"re2_ends_trailing: {len(beats)} beats in step {step}")
        case.events += beats
        index += 2

    case.strobe()
    case.strobe()
    case.strobe()
    symbols = [divmod(number, 14) for number in range(14 * 3, index)]
    data_symbols(case, symbols, TRAILING_USERS + STEP_USERS)
    return case


# ------------------------------------------------------------------------------
# PT-RS spacing code 3
# ------------------------------------------------------------------------------

def ptrs_k2_beats(case, user, slot, symbol, resource_blocks):
    """The user's PT-RS elements as they would be at K = 2, so that a unit that
    took spacing code 3 as K = 2 would measure a clean phase."""
    kept = case.descriptors[user]
    fields = tororo.pilot.decode_descriptor(kept)
    fields["ptrs_spacing"] = PTRS_K2
    fields["layers"] = fields.pop("layers_m1") + 1
    case.descriptors[user] = tororo.pilot.encode_descriptor(**fields)
    try:
        return case.group_beats(user, slot, symbol, resource_blocks)
    finally:
        case.descriptors[user] = kept


def case_re3_ptrs_code3():
    case = CornerCase("re3_ptrs_code3", """
PT-RS spacing code 3 means no PT-RS. User 70 has code 3 and DM-RS in slot 2 symbol 2
only, and user 75 has code 3 and DM-RS in symbols 2 and 4. Users 60 (PT-RS at K = 2)
and 80 (K = 4) are measured around them. In symbols 3 to 6 the groups of user 70,
and those of user 75 in symbols 3, 5 and 6, carry the elements that PT-RS at K = 2
would give, and each must be dropped after its descriptor read with no_reference,
so dropped counts 7. The group of user 75 in symbol 4 is measured on DM-RS. The
dropped groups are of 1, 3 and 6 beats and stand first in symbol 3, between
measured groups in symbols 4 and 6, and last with pilot_tlast in symbol 5. Symbols 7
and 8 hold users 60 and 80. Data symbols 2 to 6 carry runs of every user, so users
70 and 75 must be predicted only where their groups were dropped.
""", seed=0x5EEDE301)
    case.user(60, descriptor(10, 4460, 0, 0, PTRS_K2, 3, (2,)), case.random_channel())
    case.user(70, descriptor(60, 4470, 1, 2, PTRS_UNUSED, 5, (2,)), case.random_channel())
    case.user(75, descriptor(120, 4475, 0, 4, PTRS_UNUSED, 1, (2, 4)), case.random_channel())
    case.user(80, descriptor(200, 4480, 0, 6, PTRS_K4, 7, (2,)), case.random_channel())

    def measured(user, symbol, resource_blocks):
        return case.group_beats(user, 2, symbol, resource_blocks)

    def unused(user, symbol, resource_blocks):
        return ptrs_k2_beats(case, user, 2, symbol, resource_blocks)

    case.symbol(2, 2, [(60, 2), (70, 2), (75, 2), (80, 2)])
    orders = {
        3: lambda: unused(70, 3, 24) + unused(75, 3, 4) + measured(80, 3, 16),
        4: lambda: measured(60, 4, 8) + unused(70, 4, 12) + measured(75, 4, 1) + measured(80, 4, 8),
        5: lambda: measured(60, 5, 4) + unused(70, 5, 4) + unused(75, 5, 24),
        6: lambda: measured(60, 6, 16) + unused(70, 6, 12) + unused(75, 6, 4) + measured(80, 6, 4),
    }
    for symbol, beats in orders.items():
        case.strobe()
        case.events += mark_last(beats())
    for symbol in (7, 8):
        case.symbol(2, symbol, [(60, 8), (80, 8)])
    data_symbols(case, [(2, symbol) for symbol in range(2, 7)], (60, 70, 75, 80))
    return case


# ------------------------------------------------------------------------------
# Strobe overrun
# ------------------------------------------------------------------------------

WAITING_LIMIT = 765
OVERRUN_USERS = range(0, 40)
HELD_USER = 250
HELD_BEATS = 240
SWEEP_STEP = 100
FINAL_USERS = (0, 1)


def model_sweeps(case):
    """Sweeps that the model has run after the events so far."""
    return len(tororo.Block().run(case.model_events()).sweeps)


def case_re4_strobe_overrun():
    case = CornerCase("re4_strobe_overrun", f"""
Users 0 to 39 and {HELD_USER} are measured in slot 0 symbols 2 to 5. Data symbol 2 is a run
of {HELD_BEATS} beats of user {HELD_USER}, and the testbench holds comb_tready low from its first
accepted beat, so the sweep of symbol 6, which writes that bank, waits at its first
entry. The pilots of symbol 6 wait for that first data beat and are one-beat groups
of users 0 to 39 with pilot_tlast, which reserve every entry of the measurement
FIFO and leave beats queued. One strobe then opens symbol 7, and {WAITING_LIMIT} strobes
close symbols 7 to 771 without pilots, whose symbol-ends must all wait. The
testbench reads PILOT_STATUS with strobe_overrun clear before the next strobe,
which would add one more and is lost, so strobe_overrun is set. The pilots of
symbol 772 (slot 15 symbol 2) follow, one resource block of DM-RS of users 0 and 1,
few enough beats to fit in the beat queue behind the waiting symbol-ends. The
testbench releases comb_tready once their first beat has been accepted. It then
resets the core, or with +overrun_drain the source waits for the sweeps in steps
of {SWEEP_STEP}. Since the strobe was lost, symbol
771 is the last pilot-less one and the beats of symbol 772 open a new symbol, which
is measured, so late_pilot stays clear and {WAITING_LIMIT} pilot-less sweeps close.
""", seed=0x5EEDE401)
    for index, user in enumerate(OVERRUN_USERS):
        case.user(user, descriptor(6 * index, 4500 + user, index % 2, index % 8, PTRS_K4, index % 12, (2,)),
                  case.random_channel())
    case.user(HELD_USER, descriptor(250, 4750, 0, 3, PTRS_K4, 9, (2,)), case.random_channel())

    case.symbol(0, 2, [(user, 1) for user in OVERRUN_USERS] + [(HELD_USER, 2)])
    for symbol in (3, 4, 5):
        case.symbol(0, symbol, [(0, ONE_BEAT_BLOCKS), (HELD_USER, ONE_BEAT_BLOCKS)])
    case.wait_data(0, 2)
    queued_symbol(case, 0, 6, OVERRUN_USERS)

    case.strobe()
    for _ in range(WAITING_LIMIT):
        case.strobe()
    case.idle(2000)
    case.strobe()
    case.lost.append(case.events[-1])

    base = model_sweeps(case) - WAITING_LIMIT - 1
    final_index = 6 + WAITING_LIMIT + 1
    slot, symbol = (final_index // 14) % 20, final_index % 14
    beats = []
    for user in FINAL_USERS:
        beats += case.group_beats(user, slot, symbol, 1)
    case.events += mark_last(beats)
    total = model_sweeps(case)
    for count in range(base + SWEEP_STEP, total, SWEEP_STEP):
        case.events.append(sweep_wait(count))
    case.wait_sweeps()

    case.data_run(0, 2, HELD_USER, 0, HELD_BEATS)
    case.data_end()
    return case


# ------------------------------------------------------------------------------
# Strobe among beats
# ------------------------------------------------------------------------------

STROBE_USERS = (200, 220, 240)
WINDOW_USERS = range(10, 30)
WINDOW_AHEAD = 6


def case_re5_strobe_beat():
    case = CornerCase("re5_strobe_beat", f"""
Users {", ".join(str(user) for user in STROBE_USERS)} are measured in slot 4 symbols 2 to 6. In symbol 3 their
groups are followed by one beat of each of users 10 to 29, which are below the
previous user and so are dropped as out of order while the symbol is open, and as
late beats once the strobe has ended it. No strobe event stands between symbols 3
and 4. The testbench raises the strobe pin itself just after the beat of user
{WINDOW_USERS[WINDOW_AHEAD - 1]} has been taken, while the beats behind it and those of symbol 4 are offered
at one beat a cycle. The model places the strobe right behind that beat, and the
testbench takes the place of the strobe from the drop count and judges it against
the beats taken before the pin rose and within 8 cycles after it. Data symbols 2
to 4 carry runs of the measured users, whose coefficients do not depend on the
place of the strobe.
""", seed=0x5EEDE501)
    for index, user in enumerate(STROBE_USERS):
        case.user(user, descriptor(50 * index, 4600 + user, index % 2, 3 * index, PTRS_K4, 4 + index, (2,)),
                  case.random_channel())

    case.symbol(4, 2, [(user, 2) for user in STROBE_USERS])
    case.strobe()
    for user in STROBE_USERS:
        case.events += case.group_beats(user, 4, 3, 20)
    for index, user in enumerate(WINDOW_USERS):
        if index == WINDOW_AHEAD:
            case.bench_strobe()
        case.events += raw_beats(case, user, 4, 3, 1)
    case.symbol(4, 4, [(user, 20) for user in STROBE_USERS], strobe=False)
    for symbol in (5, 6):
        case.symbol(4, symbol, [(user, 20) for user in STROBE_USERS])
    data_symbols(case, [(4, symbol) for symbol in range(2, 5)], STROBE_USERS)
    return case


CASES = {
    "re1_ends_one_beat": case_re1_ends_one_beat,
    "re2_ends_trailing": case_re2_ends_trailing,
    "re3_ptrs_code3": case_re3_ptrs_code3,
    "re4_strobe_overrun": case_re4_strobe_overrun,
    "re5_strobe_beat": case_re5_strobe_beat,
}


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case folders of the estimator corners.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args(argv)

    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in names:
        figures = CASES[name]().write(arguments.out / name)
        print(f"{name:22} events {figures['events']:6}  writes {figures['writes']:5}"
              f"  sweeps {figures['sweeps']:4}  coefficients {figures['coefficients']:5}"
              f"  lost strobes {figures['lost']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
