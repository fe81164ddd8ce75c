#!/usr/bin/env python3
# ==============================================================================
# generate_review.py : cases of the release 2.0 estimator review
# ==============================================================================

import argparse
import pathlib
import sys

from generate import (Case, PTRS_K2, PTRS_K4, USERS, data_symbols, descriptor, release_writes,
                      tororo)

HERE = pathlib.Path(__file__).resolve().parent
NAME = "tests/cases/generate_review.py"


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class ReviewCase(Case):
    """A case whose files name this generator, with the other outcomes of a free order.

    Each entry of alternatives is an event and the event after which the
    interface datasheet allows it to take effect instead. Every such order must
    give the same coefficients and sweep count, and the status it gives becomes
    a further line of status.hex.
    """

    def __init__(self, name, text, seed):
        super().__init__(name, text, seed)
        self.alternatives = []

    def outcome(self, events):
        block = tororo.Block()
        writes = self.early_writes + tororo.config_writes(self.config)
        for user in sorted(self.initial_descriptors):
            writes += tororo.descriptor_writes(user, self.initial_descriptors[user])
        for address, value in writes:
            block.ring_write(address, value)
        return block.run(events)

    def status_word(self, block):
        discarded = min(sum(sweep.discarded for sweep in block.sweeps), 0xFF)
        return ((len(block.sweeps) & 0xFF) << 24) | (discarded << 16) | block.front.status()

    def write(self, folder):
        figures = super().write(folder)
        own = self.outcome(self.events)
        lines = [self.status_word(own)]
        checked = [tuple(run[:3]) for run in self.data if run is not None]
        for event, after in self.alternatives:
            other = self.outcome(moved(self.events, event, after))
            if len(other.sweeps) != len(own.sweeps):
                raise RuntimeError(f"{self.name}: an allowed order gives {len(other.sweeps)} sweeps, "
                                   f"the case {len(own.sweeps)}")
            for key in checked:
                if other.coefficients.get(key) != own.coefficients.get(key):
                    raise RuntimeError(f"{self.name}: an allowed order changes the coefficient of "
                                       f"slot {key[0]} symbol {key[1]} user {key[2]}")
            if self.status_word(other) not in lines:
                lines.append(self.status_word(other))
        if len(lines) > 2:
            raise RuntimeError(f"{self.name}: the testbench takes two outcomes, the case has {len(lines)}")

        # The files say which generator wrote them
        for path in folder.iterdir():
            text = path.read_text().replace("tests/cases/generate.py", NAME)
            if path.name == "status.hex":
                text = text.splitlines(keepends=True)[0] + "".join(f"{line:08x}\n" for line in lines)
            path.write_text(text)
        figures["outcomes"] = len(lines)
        return figures


def moved(events, event, after):
    """The events with one event taken out and put back right after another."""
    order = [item for item in events if item is not event]
    index = next(position for position, item in enumerate(order) if item is after)
    return order[:index + 1] + [event] + order[index + 1:]


def single(case, user, slot, symbol, resource_blocks, last=False):
    """The beats of one group, the last one marked pilot_tlast if asked."""
    beats = case.group_beats(user, slot, symbol, resource_blocks)
    if last:
        final = beats[-1]
        beats[-1] = tororo.Beat(final.user, final.symbol, final.slot, final.tdata, final.tkeep, True)
    return beats


# ------------------------------------------------------------------------------
# Short groups at one beat a cycle
# ------------------------------------------------------------------------------

# PT-RS groups of n beats: K = 2 over 4n resource blocks, or K = 4 over 8n
TWO_BEAT_BLOCKS = 16
ONE_BEAT_BLOCKS = 5
LEADING_LENGTHS = (2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 18, 20, 24)


def case_rc21_two_beat_groups():
    case = ReviewCase("rc21_two_beat_groups", """
All 256 users send a two-beat PT-RS group (four elements, K = 4 over 16 resource
blocks) in slot 0 symbol 3, in user order and at one beat a cycle, with the Kalman
engine free at the start of the symbol. Each group closes two cycles after the one
before, faster than the engine takes measurements, so the credits hold
pilot_tready low. Symbols 4 and 5 are light. Data symbol 3 carries a run for every
user, so every user's measurement is judged through its coefficient, and
status.hex gives the sweep count.
""", seed=0x5EEDD101)
    for user in range(USERS):
        case.user(user, descriptor(user % (276 - TWO_BEAT_BLOCKS), 3000 + user, user % 2, user % 8,
                                   PTRS_K4, user % 12),
                  case.random_channel())
    case.symbol(0, 3, [(user, TWO_BEAT_BLOCKS) for user in range(USERS)])
    case.symbol(0, 4, [(0, TWO_BEAT_BLOCKS), (255, TWO_BEAT_BLOCKS)])
    case.symbol(0, 5, [(128, TWO_BEAT_BLOCKS)])
    data_symbols(case, [(0, 3)], range(USERS))
    return case


def case_rc22_one_beat_behind_long():
    case = ReviewCase("rc22_one_beat_behind_long", f"""
In slot 0 symbol 3 every even user sends a PT-RS group of n beats (K = 2 over 4n
resource blocks) and the odd user after it a one-beat group (K = 4 over 5 resource
blocks), at one beat a cycle with the Kalman engine free at the start of the
symbol. n runs through {", ".join(str(n) for n in LEADING_LENGTHS)} eight times
over, so the one-beat group closes one cycle after groups both shorter and longer
than the set-up. Symbols 4 and 5 are light. Data symbol 3 carries a run for every
user.
""", seed=0x5EEDD201)
    groups = []
    for pair in range(USERS // 2):
        length = LEADING_LENGTHS[pair % len(LEADING_LENGTHS)]
        long_user, short_user = 2 * pair, 2 * pair + 1
        blocks = 4 * length
        case.user(long_user, descriptor((7 * pair) % (276 - blocks), 3200 + long_user, 0, pair % 8,
                                        PTRS_K2, pair % 12),
                  case.random_channel())
        case.user(short_user, descriptor((3 * short_user) % 270, 3200 + short_user, 1, pair % 8,
                                         PTRS_K4, short_user % 12),
                  case.random_channel())
        groups += [(long_user, blocks), (short_user, ONE_BEAT_BLOCKS)]
    case.symbol(0, 3, groups)
    case.symbol(0, 4, [(0, 8), (255, ONE_BEAT_BLOCKS)])
    case.symbol(0, 5, [(129, ONE_BEAT_BLOCKS)])
    data_symbols(case, [(0, 3)], range(USERS))
    return case


# ------------------------------------------------------------------------------
# Descriptor writes against the look-ahead read
# ------------------------------------------------------------------------------

LATE_USER = 60
LATE_BEATS = 30
SHORT_USERS = range(10, 50)


def case_rc23_late_beats_rewrite():
    case = ReviewCase("rc23_late_beats_rewrite", f"""
Users 10 to 49 have DM-RS in slot 0 symbols 2 and 4, and user {LATE_USER} PT-RS in every
symbol after 2. All are measured in symbol 2. Symbol 3 has no pilots, so its sweep
opens at the strobe of symbol 4 and holds the engine while symbol 4 is taken. In
symbol 4 users 10 to 49 send one resource block of one layer (3 beats), and user
{LATE_USER} one beat that carries pilot_tlast. {LATE_BEATS} more beats of user {LATE_USER} with the
tags of symbol 4 follow, which are late and dropped. Once the last of them has
been accepted, the descriptor of user {LATE_USER} is written valid with another n_id.
The group of user {LATE_USER} in symbol 4 must be measured with the old descriptor,
late_pilot is set, and no group is dropped. From symbol 5, 4,000 idle cycles
later as a margin over the merge, the terminal sends with the new n_id. Data
symbols 2 to 5 carry runs for users 10, 29, 49 and {LATE_USER}.
""", seed=0x5EEDD301)
    for index, user in enumerate(SHORT_USERS):
        case.user(user, descriptor(6 * index, 3400 + user, index % 2, index % 8, PTRS_K2, 0, (2, 4)),
                  case.random_channel())
    old = descriptor(250, 3460, 0, 0, PTRS_K4, 5, (2,))
    new = descriptor(250, 3461, 0, 0, PTRS_K4, 5, (2,))
    case.user(LATE_USER, old, case.random_channel())

    case.symbol(0, 2, [(user, 1) for user in SHORT_USERS] + [(LATE_USER, 5)])
    case.idle(1500)
    case.strobe()

    case.strobe()
    case.events += sum((case.group_beats(user, 0, 4, 1) for user in SHORT_USERS), [])
    case.events += single(case, LATE_USER, 0, 4, 5, last=True)
    late = case.group_beats(LATE_USER, 0, 4, 5)[0]
    case.events += [late] * LATE_BEATS
    release_writes(case, LATE_USER, new)
    case.idle(4000)

    for symbol in (5, 6, 7):
        case.symbol(0, symbol, [(10, 4), (LATE_USER, 5)])
    data_symbols(case, [(0, 2), (0, 3), (0, 4), (0, 5)], (10, 29, 49, LATE_USER))
    return case


RELEASED_USER = 5


def case_rc24_release_near_merge():
    case = ReviewCase("rc24_release_near_merge", f"""
Users 3, {RELEASED_USER} and 9 are tracked in slot 0 symbols 2 to 7, with 1,500 idle cycles after
each symbol. Symbol 8 holds the group of user 3 alone, and user {RELEASED_USER} is released
right after its pilot_tlast beat, so the write reaches the engine while the sweep
of symbol 8 is open and is merged when it closes. Symbol 9 follows at once with
the groups of users {RELEASED_USER} and 9, so the group of user {RELEASED_USER} starts between the write
and the merge and its descriptor read may come before or after the merge. With
the old descriptor it is measured and the sweep of symbol 9, which opens after
the merge, takes the measurement as not valid. With the new one it is dropped
(no_reference). Both leave user {RELEASED_USER} idle from sweep 9, so the coefficients are
the same, and status.hex holds one line for each outcome. Data symbol 6 of user
{RELEASED_USER} gets the smoothed phase of its old filter, and data symbols 7 and 8 get phase 0.
""", seed=0x5EEDD401)
    users = (3, RELEASED_USER, 9)
    for index, user in enumerate(users):
        case.user(user, descriptor(40 * index, 3600 + user, 0, index, PTRS_K4, 2),
                  case.random_channel())
    for symbol in range(2, 8):
        case.symbol(0, symbol, [(user, 4) for user in users])
        case.idle(1500)

    case.symbol(0, 8, [(3, 4)])
    released = case.descriptors[RELEASED_USER] & ~(1 << 49)
    release_writes(case, RELEASED_USER, released)
    write = case.events[-1]
    case.strobe()
    own = case.group_beats(RELEASED_USER, 0, 9, 4)
    case.events += own + single(case, 9, 0, 9, 4, last=True)
    case.idle(1500)

    # The read may also follow the first beat, before the write is taken
    case.alternatives.append((write, own[0]))

    for symbol in (10, 11):
        case.symbol(0, symbol, [(3, 4), (9, 4)])
    data_symbols(case, [(0, symbol) for symbol in range(5, 10)], users)
    return case


# ------------------------------------------------------------------------------
# Two drops in one cycle
# ------------------------------------------------------------------------------

TRACKERS = (200, 201)


def drop_pair(case, slot, symbol, invalid_user, lower_user, length):
    """An untracked user's group of length beats, then a lower user's one-beat group."""
    return (single(case, invalid_user, slot, symbol, 4 * length)
            + single(case, lower_user, slot, symbol, ONE_BEAT_BLOCKS))


def pair_users(case, invalid_user, lower_user):
    """The untracked user's terminal sends with a valid descriptor of its own."""
    sent = descriptor(20 + invalid_user % 50, 3800 + invalid_user, 0, 0, PTRS_K2, 1)
    case.user(invalid_user, sent & ~(1 << 49), case.random_channel())
    case.descriptors[invalid_user] = sent
    case.user(lower_user, descriptor(lower_user, 3800 + lower_user, 0, 1, PTRS_K4, 3),
              case.random_channel())


def trackers(case):
    for index, user in enumerate(TRACKERS):
        case.user(user, descriptor(150 + 40 * index, 3900 + user, 0, index, PTRS_K2, 2),
                  case.random_channel())


def tracked_tail(case, slot, symbol):
    return (single(case, TRACKERS[0], slot, symbol, 8)
            + single(case, TRACKERS[1], slot, symbol, 8, last=True))


def case_rc25_drop_pairs():
    case = ReviewCase("rc25_drop_pairs", f"""
Eight symbols, slot 0 symbols 2 to 9, each start with a pair of dropped groups at
one beat a cycle: a group of n = 2 to 9 beats of an untracked user (100 to 170 in
steps of 10, descriptor valid bit clear, dropped with no_reference), then one beat
of a lower user (50 to 57, dropped as out of order, since the dropped group still
counts as the previous user). The drops of a pair can fall in one cycle, and both
count, so status.hex expects dropped = 16 with out_of_order and no_reference set.
Users {TRACKERS[0]} and {TRACKERS[1]} are measured after each pair, and 1,000 idle cycles
separate the symbols so that each starts with the engine free. Data symbols 2 to 7
carry runs for users {TRACKERS[0]} and {TRACKERS[1]}.
""", seed=0x5EEDD501)
    trackers(case)
    for index in range(8):
        pair_users(case, 100 + 10 * index, 50 + index)
    for index in range(8):
        symbol = 2 + index
        case.strobe()
        case.events += drop_pair(case, 0, symbol, 100 + 10 * index, 50 + index, 2 + index)
        case.events += tracked_tail(case, 0, symbol)
        case.idle(1000)
    data_symbols(case, [(0, symbol) for symbol in range(2, 8)], TRACKERS)
    return case


def drops_from(name, count):
    case = ReviewCase(name, f"""
In slot 0 symbol 2 user 255 sends two beats and users 0 to {count - 1} one beat each, so
{count} groups are dropped as out of order. Symbol 3 starts with the pair of rc25_drop_pairs
at n = 5: an untracked user 100, then user 50. Its two drops take the counter from {count}
to {count + 2}, which saturates at 255. Users {TRACKERS[0]} and {TRACKERS[1]} are measured in symbols 3
to 5, and data symbols 2 and 3 carry their runs.
""", seed=0x5EEDD600 + count)
    trackers(case)
    case.user(255, descriptor(200, 3955, 0, 2, PTRS_K4, 4), case.random_channel())
    pair_users(case, 100, 50)
    for user in range(count):
        if user not in case.descriptors:
            case.descriptors[user] = descriptor(user, 3700 + user, 0, 0, PTRS_K4, 0)
            case.channels[user] = case.random_channel()

    case.strobe()
    beats = single(case, 255, 0, 2, 16)
    for user in range(count):
        beats += case.group_beats(user, 0, 2, 8)[:1]
    final = beats[-1]
    beats[-1] = tororo.Beat(final.user, final.symbol, final.slot, final.tdata, final.tkeep, True)
    case.events += beats
    case.idle(1000)

    case.strobe()
    case.events += drop_pair(case, 0, 3, 100, 50, 5) + tracked_tail(case, 0, 3)
    for symbol in (4, 5):
        case.symbol(0, symbol, [(user, 8) for user in TRACKERS])
    data_symbols(case, [(0, 2), (0, 3)], TRACKERS)
    return case


def case_rc26_drops_from_253():
    return drops_from("rc26_drops_from_253", 253)


def case_rc27_drops_from_254():
    return drops_from("rc27_drops_from_254", 254)


# ------------------------------------------------------------------------------
# First strobe after a reset
# ------------------------------------------------------------------------------

def case_rc28_first_strobe():
    case = ReviewCase("rc28_first_strobe", """
Right after the resets, before any strobe, user 3 sends one beat tagged slot 2
symbol 5 without pilot_tlast. A strobe follows, then one beat of user 7 with the
same tags. The strobe ends the symbol that the beat of user 3 opened, so user 3 is
measured and the beat of user 7 is late (dropped, late_pilot, not counted). Symbol 6
then opens with its first beat, without a strobe, and symbols 7 and 8 follow their
strobes, each with groups of users 3 and 7. Data symbols 5 and 6 carry runs for both
users, so user 7 must be idle in sweep 5 and measured from sweep 6.
""", seed=0x5EEDD801)
    for index, user in enumerate((3, 7)):
        case.user(user, descriptor(60 * index, 4000 + user, 0, index, PTRS_K4, 6),
                  case.random_channel())
    case.events += single(case, 3, 2, 5, ONE_BEAT_BLOCKS)
    case.strobe()
    case.events += single(case, 7, 2, 5, ONE_BEAT_BLOCKS)
    case.symbol(2, 6, [(3, 8), (7, 8)], strobe=False)
    for symbol in (7, 8):
        case.symbol(2, symbol, [(3, 8), (7, 8)])
    data_symbols(case, [(2, 5), (2, 6)], (3, 7))
    return case


CASES = {
    "rc21_two_beat_groups": case_rc21_two_beat_groups,
    "rc22_one_beat_behind_long": case_rc22_one_beat_behind_long,
    "rc23_late_beats_rewrite": case_rc23_late_beats_rewrite,
    "rc24_release_near_merge": case_rc24_release_near_merge,
    "rc25_drop_pairs": case_rc25_drop_pairs,
    "rc26_drops_from_253": case_rc26_drops_from_253,
    "rc27_drops_from_254": case_rc27_drops_from_254,
    "rc28_first_strobe": case_rc28_first_strobe,
}


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case folders of the estimator review.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args(argv)

    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in names:
        figures = CASES[name]().write(arguments.out / name)
        print(f"{name:26} events {figures['events']:6}  writes {figures['writes']:5}"
              f"  sweeps {figures['sweeps']:3}  coefficients {figures['coefficients']:5}"
              f"  outcomes {figures['outcomes']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
