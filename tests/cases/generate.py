#!/usr/bin/env python3
# ==============================================================================
# generate.py : writes every test case folder
# ==============================================================================

import argparse
import dataclasses
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import pilot                                      # noqa: E402
from model import tororo                                     # noqa: E402
from model.channel import Channel, SplitMix64                 # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
USERS = tororo.USERS
END_OF_SYMBOL = "ffffffffffffffff"


# ------------------------------------------------------------------------------
# Descriptor
# ------------------------------------------------------------------------------

PTRS_NONE, PTRS_K2, PTRS_K4 = 0, 1, 2


def descriptor(first_rb, n_id, n_scid=0, port=0, ptrs=PTRS_NONE, ptrs_offset=0,
               dmrs_symbols=(2,), layers=1, valid=True):
    mask = 0
    for symbol in dmrs_symbols:
        mask |= 1 << symbol
    return pilot.encode_descriptor(first_rb=first_rb, n_id=n_id, n_scid=n_scid, port=port,
                                   ptrs_spacing=ptrs, ptrs_offset=ptrs_offset,
                                   dmrs_mask=mask, valid=int(valid), layers=layers)


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

DEFAULT_CONFIG = {
    "noise_scale": 0x0100,
    "q_phase":     0x0010,
    "q_freq":      0x0004,
    "q_rate":      0x0001,
    "p0_phase":    0x4000,
    "p0_freq":     0x1000,
    "p0_rate":     0x0400,
}


# ------------------------------------------------------------------------------
# Waits of the pilot source
# ------------------------------------------------------------------------------

# An idle event with a condition in bits [123:120] makes the bench wait for that
# condition before its idle cycles, so that a ring write or the next pilot is
# placed by an event at the ports and not by a cycle count. The reference model
# reads the event as plain idle cycles.
WAIT_SWEEPS = 1
WAIT_MERGED = 2
WAIT_DATA = 3
WAIT_SENT = 4


@dataclasses.dataclass(frozen=True)
class Wait:
    condition: int
    argument: int = 0
    cycles: int = 0


def pack_wait(wait):
    word = (tororo.KIND_IDLE << 124) | (wait.condition << 120)
    word |= ((wait.argument & 0xFFFFFFFF) << 16) | (wait.cycles & 0xFFFF)
    return f"{word:032x}"


def pack_file_event(event):
    return pack_wait(event) if isinstance(event, Wait) else tororo.pack_event(event)


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, text, seed):
        self.name = name
        self.text = text
        self.random = SplitMix64(seed)
        self.config = dict(DEFAULT_CONFIG)
        self.early_writes = []
        self.descriptors = {}
        self.initial_descriptors = {}
        self.channels = {}
        self.events = []
        self.data = []

    # Users

    def user(self, user, desc, channel):
        self.descriptors[user] = desc
        self.initial_descriptors[user] = desc
        self.channels[user] = channel

    def random_channel(self, noise=None):
        amplitude = 1000 + self.random.below(11000)
        return Channel(phase=self.random.uniform(-0.5, 0.5),
                       frequency=self.random.uniform(-0.01, 0.01),
                       rate=self.random.uniform(-0.0004, 0.0004),
                       amplitude=amplitude,
                       noise=amplitude // 32 if noise is None else noise)

    # Pilot stream

    def strobe(self):
        self.events.append(tororo.Strobe())

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFF)
            self.events.append(tororo.Idle(step))
            cycles -= step

    def ring_write(self, address, value):
        self.events.append(tororo.RingWrite(address, value))

    def wait_sweeps(self, cycles=0):
        """Until the block has closed every sweep that the model has run so far."""
        self.events.append(Wait(WAIT_SWEEPS, None, cycles))

    def wait_merged(self, cycles=0):
        """Until every ring write so far has been sent and taken by the core."""
        self.events.append(Wait(WAIT_MERGED, 0, cycles))

    def wait_data(self, slot, symbol, cycles=0):
        """Until the first beat of a data symbol has been accepted."""
        self.events.append(Wait(WAIT_DATA, (slot << 4) | symbol, cycles))

    def wait_sent(self, cycles=0):
        """Until the last word of every ring write so far has been sent."""
        self.events.append(Wait(WAIT_SENT, 0, cycles))

    def group_beats(self, user, slot, symbol, resource_blocks, mixed_tail=False):
        reference = tororo.pilot_reference(self.descriptors[user], slot, symbol,
                                           resource_blocks)
        received = self.channels[user].receive(reference, 14 * slot + symbol, self.random)
        beats = []
        for index in range(0, len(received), 2):
            pair = received[index:index + 2]
            tdata = 0
            tkeep = 0
            for lane, (i, q) in enumerate(pair):
                tdata |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * lane)
                tkeep |= 0xF << (4 * lane)
            if mixed_tail and len(pair) == 1:
                tkeep |= 0x30
            beats.append(tororo.Beat(user, symbol, slot, tdata, tkeep))
        return beats

    def symbol(self, slot, symbol, groups, last=True, strobe=True):
        """groups: (user, resource blocks) in stream order, optionally a mixed tail."""
        if strobe:
            self.strobe()
        beats = []
        for group in groups:
            user, resource_blocks = group[:2]
            mixed_tail = len(group) > 2 and group[2]
            beats += self.group_beats(user, slot, symbol, resource_blocks, mixed_tail)
        if last and beats:
            final = beats[-1]
            beats[-1] = tororo.Beat(final.user, final.symbol, final.slot, final.tdata,
                                    final.tkeep, True)
        self.events += beats

    # Data stream

    def data_run(self, slot, symbol, user, layer, beats):
        seed = 1 + self.random.below(0xFFFE)
        self.data.append((slot, symbol, user, layer, beats, seed))

    def data_end(self):
        self.data.append(None)

    # Output

    def build(self):
        block = tororo.Block()
        writes = self.early_writes + tororo.config_writes(self.config)
        for user in sorted(self.initial_descriptors):
            writes += tororo.descriptor_writes(user, self.initial_descriptors[user])
        for address, value in writes:
            block.ring_write(address, value)
        for index, event in enumerate(self.events):
            if isinstance(event, Wait) and event.argument is None:
                self.events[index] = Wait(WAIT_SWEEPS, len(block.sweeps) & 0xFF, event.cycles)
            block.event(event)
        return block, writes

    def file_events(self, writes):
        """Pilot events with each run of ring writes folded into one batch event."""
        events = []
        for event in self.events:
            if isinstance(event, tororo.RingWrite):
                writes.append((event.address, event.value))
                if events and isinstance(events[-1], tororo.RingBatch):
                    events[-1] = tororo.RingBatch(events[-1].count + 1)
                else:
                    events.append(tororo.RingBatch(1))
            else:
                events.append(event)
        return events

    def write(self, folder):
        block, writes = self.build()
        events = self.file_events(writes)
        folder.mkdir(parents=True, exist_ok=True)

        order = [14 * run[0] + run[1] for run in self.data if run is not None]
        if order != sorted(order):
            raise RuntimeError(f"{self.name}: data symbols out of order")

        needed = []
        for run in self.data:
            if run is not None and run[:3] not in needed:
                needed.append(run[:3])
        coefficient_lines = []
        for slot, symbol, user in needed:
            key = (slot, symbol, user)
            if key not in block.coefficients:
                raise RuntimeError(f"{self.name}: no coefficient for slot {slot} "
                                   f"symbol {symbol} user {user}")
            cos, sin = block.coefficients[key]
            coefficient_lines.append(tororo.pack_coefficient(slot, symbol, user, cos, sin))

        data_lines = []
        for run in self.data:
            if run is None:
                data_lines.append(END_OF_SYMBOL)
                continue
            slot, symbol, user, layer, beats, seed = run
            word = (slot << 59) | (symbol << 55) | (user << 47) | (layer << 43)
            word |= (beats << 16) | seed
            data_lines.append(f"{word:016x}")

        measurement_lines = []
        for sweep in block.sweeps:
            for entry in sweep.entries:
                measurement_lines.append(f"{entry.pack():023x}")

        discarded = min(sum(sweep.discarded for sweep in block.sweeps), 0xFF)
        status = ((len(block.sweeps) & 0xFF) << 24) | (discarded << 16) | block.front.status()
        status_lines = [f"{status:08x}"]

        header = f"// {self.name}: generated by tests/cases/generate.py, do not edit\n"
        summary = " ".join(self.text.split())
        (folder / "case.txt").write_text(f"{summary} Generated by tests/cases/generate.py.\n")
        (folder / "config.hex").write_text(
            header + "".join(f"{address:04x}{value:04x}\n" for address, value in writes))
        (folder / "pilot.hex").write_text(
            header + "".join(pack_file_event(event) + "\n" for event in events))
        for name, lines in (("coef.hex", coefficient_lines), ("data.hex", data_lines),
                            ("meas.hex", measurement_lines), ("status.hex", status_lines)):
            (folder / name).write_text(header + "".join(line + "\n" for line in lines))

        data_beats = sum(run[4] for run in self.data if run is not None)
        return {"events": len(events), "writes": len(writes), "sweeps": len(block.sweeps),
                "coefficients": len(coefficient_lines), "data_beats": data_beats,
                "figure": getattr(self, "figure", None)}


# ------------------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------------------

def rb_group(group):
    """The 273 resource blocks in 16 groups, 17 each and 18 in the last."""
    first = 17 * group
    return first, 18 if group == 15 else 17


def full_symbol(case, symbol=4):
    """A data symbol of 273 resource blocks of 16 layers."""
    for group in range(8):
        _, count = rb_group(group)
        for _ in range(count):
            for layer in range(16):
                case.data_run(0, symbol, 16 * group + layer, layer, 6)
    for group in range(8, 16):
        _, count = rb_group(group)
        for layer in range(16):
            case.data_run(0, symbol, 16 * group + layer, layer, 6 * count)


def case_workload():
    case = Case("workload", """
All 256 users measured in slot 0 symbols 2 to 9 (DM-RS in symbol 2, PT-RS every
fourth resource block in the others), sixteen co-scheduled single-layer users on
each of sixteen resource block groups, with 4,000 idle cycles after each symbol's
pilot_tlast. Data symbol 4 is a full 16-layer symbol
(273 resource blocks, 52,416 elements); symbols 2, 3, 5, 6 and 7 carry a few runs.
""", seed=0x5EED0001)
    for user in range(USERS):
        group, layer = divmod(user, 16)
        first, _ = rb_group(group)
        case.user(user, descriptor(first, 1000 + group, layer // 8, layer % 8, PTRS_K4,
                                   user % 12, (2,)),
                  case.random_channel())

    groups = [(user, rb_group(user // 16)[1]) for user in range(USERS)]
    for symbol in range(2, 10):
        case.symbol(0, symbol, groups)
        case.idle(4000)

    for symbol in range(2, 8):
        if symbol == 4:
            full_symbol(case)
        else:
            for user in range(symbol, USERS, 37):
                case.data_run(0, symbol, user, user % 16, 6 + 6 * case.random.below(3))
        case.data_end()
    return case


def case_timeline():
    case = Case("timeline", """
The users of the workload with DM-RS in symbols 2 and 11 of slot 0. Symbol 2 is a
full 16-layer DM-RS symbol (256 users of 17 or 18 resource blocks), and symbols 3
and 4 carry PT-RS for every user. Data symbols 0, 1 and 2 are full 16-layer
symbols, and the bench holds the strobes of symbols 3, 4 and 5 to one symbol
period after the strobe before. Symbol 9 carries two PT-RS groups, symbol 10 has
no pilots, and in symbol 11 every user sends one resource block of DM-RS (3
beats) with no idle cycles. A few runs of data symbol 9 wait for its
coefficients.
""", seed=0x5EED0002)
    for user in range(USERS):
        group, layer = divmod(user, 16)
        first, _ = rb_group(group)
        case.user(user, descriptor(first, 1000 + group, layer // 8, layer % 8, PTRS_K4,
                                   user % 12, (2, 11)),
                  case.random_channel())

    full_band = [(user, rb_group(user // 16)[1]) for user in range(USERS)]
    for symbol in (2, 3, 4):
        case.symbol(0, symbol, full_band)
    for symbol in range(5, 9):
        case.strobe()
    case.symbol(0, 9, [(0, 17), (255, 18)])
    case.idle(4000)
    case.strobe()
    case.symbol(0, 11, [(user, 1) for user in range(USERS)])

    for symbol in (0, 1, 2):
        full_symbol(case, symbol)
        case.data_end()
    for user in range(0, USERS, 17):
        case.data_run(0, 9, user, user % 16, 6)
    case.data_end()
    return case


# Users of the mixed DM-RS symbol: a run of one-resource-block users inside
# two-layer users of 16 or 17 resource blocks
MIXED_SHORT_USERS = range(64, 192)
MIXED_LONG_USERS = [user for user in range(USERS) if user not in MIXED_SHORT_USERS]
MIXED_SHORT_RB = 265


def mixed_rb_group(group):
    """The first 265 resource blocks in 16 groups, 17 in the first nine and 16 after."""
    first = 17 * min(group, 9) + 16 * max(group - 9, 0)
    return first, 17 if group < 9 else 16


def case_timeline_mixed():
    case = Case("timeline_mixed", """
A full 16-layer DM-RS symbol of mixed group lengths in slot 0 symbol 2. Users 64 to
191 have one resource block and one layer each, sixteen to a resource block on
blocks 265 to 272, so their 128 groups of 3 beats stand next to each other in
user order. Users 0 to 63 and 192 to 255 have two layers on 16 or 17 resource
blocks, eight to a block group on blocks 0 to 264, with groups of 96 or 102
beats. The symbol holds 13,104 beats like the uniform DM-RS symbol of the
timeline case. Data symbol 0 is a full 16-layer symbol, and the strobe of the
pilot-less symbol 3 is held to one symbol period after the strobe of symbol 2.
""", seed=0x5EED0003)
    for index, user in enumerate(MIXED_LONG_USERS):
        group, pair = divmod(index, 8)
        first, _ = mixed_rb_group(group)
        case.user(user, descriptor(first, 1500 + group, pair // 4, 2 * (pair % 4), PTRS_NONE, 0, (2,),
                                   layers=2),
                  case.random_channel())
    for index, user in enumerate(MIXED_SHORT_USERS):
        block, layer = divmod(index, 16)
        case.user(user, descriptor(MIXED_SHORT_RB + block, 1600 + block, layer // 8, layer % 8,
                                   PTRS_NONE, 0, (2,)),
                  case.random_channel())

    groups = []
    for user in range(USERS):
        if user in MIXED_SHORT_USERS:
            groups.append((user, 1))
        else:
            groups.append((user, mixed_rb_group(MIXED_LONG_USERS.index(user) // 8)[1]))
    case.symbol(0, 2, groups)
    case.strobe()

    full_symbol(case, 0)
    case.data_end()
    return case


# ------------------------------------------------------------------------------
# Review cases of the plan
# ------------------------------------------------------------------------------

def case_r1_reference():
    case = Case("r1_reference", """
Users at first resource blocks 0, 1, 100, 137, 250 and 272 with DM-RS in symbols 2
and 11 and PT-RS at K = 2 and K = 4 in symbols 3 to 6, on ports 0, 3, 5 and 6 and
both n_SCID. Users 10 and 11 have no noise and a constant phase of 0.3 rad, so
their measured phase and their coefficients are known.
""", seed=0x5EED0101)
    layout = [
        (10, 100, 8, 0, 0, PTRS_K2, 2),
        (11, 137, 4, 3, 1, PTRS_K4, 1),
        (20, 0, 12, 0, 0, PTRS_K2, 0),
        (21, 1, 6, 5, 0, PTRS_K4, 5),
        (40, 250, 22, 6, 1, PTRS_K2, 11),
        (41, 272, 1, 3, 0, PTRS_K4, 3),
    ]
    for user, first, count, port, n_scid, ptrs, offset in layout:
        desc = descriptor(first, 0x3A5 + user, n_scid, port, ptrs, offset, (2, 11),
                          layers=2 if user == 40 else 1)
        if user in (10, 11):
            channel = Channel(phase=0.3 / (2 * 3.141592653589793), amplitude=8000, noise=0)
        else:
            channel = case.random_channel()
        case.user(user, desc, channel)
    groups = [(user, count) for user, _, count, *_ in layout]
    for symbol in range(2, 7):
        case.symbol(0, symbol, groups)
    for symbol in (2, 3, 4):
        for user, _, count, *_ in layout:
            case.data_run(0, symbol, user, 0, 6 * count)
        case.data_end()
    return case


def case_r2_pilotless():
    case = Case("r2_pilotless", """
Ten users measured in slot 0 symbol 2, a symbol without pilots (symbol 3), then a
burst of one user (57) in symbol 4, and light symbols 5 and 6. The sweep of the
pilot-less symbol predicts every user in two cycles each.
""", seed=0x5EED0201)
    users = [3, 9, 57, 64, 88, 120, 121, 200, 230, 255]
    for index, user in enumerate(users):
        case.user(user, descriptor(10 * index, 500 + user, 0, index % 8, PTRS_K4, 1),
                  case.random_channel())
    case.symbol(0, 2, [(user, 4) for user in users])
    case.strobe()
    case.symbol(0, 4, [(57, 8)])
    case.symbol(0, 5, [(3, 4), (255, 4)])
    case.symbol(0, 6, [(9, 4)])
    for symbol in (2, 3, 4):
        for user in users:
            case.data_run(0, symbol, user, 0, 24)
        case.data_end()
    return case


def case_r3_tail():
    case = Case("r3_tail", """
The last measured user sits next to pilot_tlast with a long group: in symbol 2 user
200 has 8 layers of 40 resource blocks (960 beats) and ends the symbol, and in
symbol 3 user 255 has 4 layers of 50 resource blocks (600 beats). Short groups
precede both, and PT-RS follows in symbols 4 and 5.
""", seed=0x5EED0301)
    for user, first, layers in ((10, 0, 1), (40, 30, 1), (200, 60, 8), (5, 100, 1),
                                (255, 200, 4)):
        case.user(user, descriptor(first, 77 + user, 0, 0, PTRS_K2, 4, (2, 3), layers),
                  case.random_channel())
    case.symbol(0, 2, [(10, 2), (40, 3), (200, 40)])
    case.symbol(0, 3, [(5, 2), (255, 50)])
    case.symbol(0, 4, [(10, 2), (200, 40)])
    case.symbol(0, 5, [(5, 2), (255, 50)])
    for symbol in (2, 3):
        for user in (5, 10, 40, 200, 255):
            case.data_run(0, symbol, user, 0, 12)
        case.data_end()
    return case


def case_r5_back_to_back():
    case = Case("r5_back_to_back", """
Sixteen users over slot 0 symbols 2 to 8. Data symbols 2 and 3 are presented back
to back, symbol 4 is skipped, and symbols 5 and 6 follow.
""", seed=0x5EED0501)
    users = list(range(0, 256, 16))
    for index, user in enumerate(users):
        case.user(user, descriptor(17 * index, 900 + index, index % 2, index % 8, PTRS_K4,
                                   index % 12), case.random_channel())
    for symbol in range(2, 9):
        case.symbol(0, symbol, [(user, 17) for user in users])
    for symbol in (2, 3, 5, 6):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


R7_TEXT = {
    "r7_config": """
Eight configuration writes (an even number) before traffic: noise_scale twice and
each other Kalman register once, all away from their reset values. The bench resets
the core alone after the writes, and the coefficients use the written values.
""",
    "r7_defaults": """
The traffic of r7_config with only the descriptor writes in config.hex, so the
Kalman registers keep their reset values. The bench writes r7_config's config.hex,
resets the ring alone, and expects these coefficients.
""",
}


def case_r7(name):
    case = Case(name, R7_TEXT[name], seed=0x5EED0701)
    if name == "r7_config":
        case.early_writes = [(tororo.REGISTERS["noise_scale"][0], 0x0040)]
        case.config = {"noise_scale": 0x0400, "q_phase": 0x0080, "q_freq": 0x0020,
                       "q_rate": 0x0002, "p0_phase": 0x7000, "p0_freq": 0x0800,
                       "p0_rate": 0x0200}
    else:
        case.config = {}
    users = [1, 2, 130]
    for index, user in enumerate(users):
        case.user(user, descriptor(40 * index, 300 + user, 0, 0, PTRS_K2, 0),
                  case.random_channel(noise=600))
    for symbol in range(2, 8):
        case.symbol(0, symbol, [(user, 10) for user in users])
    for symbol in (2, 3, 4, 5):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_r7_config():
    return case_r7("r7_config")


def case_r7_defaults():
    return case_r7("r7_defaults")


def case_r9_one_beat():
    case = Case("r9_one_beat", """
Back-to-back one-beat groups for all 256 users in slot 0 symbol 3 (PT-RS, two
elements each), so measurements arrive faster than the engine retires them and the
credits hold pilot_tready low. Symbols 4 and 5 are light.
""", seed=0x5EED0901)
    for user in range(USERS):
        case.user(user, descriptor(user % 266, 40 + user, user % 2, user % 8, PTRS_K4, user % 12),
                  case.random_channel())
    case.symbol(0, 3, [(user, 5) for user in range(USERS)])
    case.symbol(0, 4, [(0, 5), (255, 5)])
    case.symbol(0, 5, [(128, 5)])
    for user in range(0, USERS, 5):
        case.data_run(0, 3, user, 0, 6)
    case.data_end()
    return case


def case_r10_strobes():
    case = Case("r10_strobes", """
Strobe placement: symbol 3 follows a late strobe (3,000 idle cycles), symbol 4's
strobe comes right after symbol 3's pilot_tlast while that sweep runs, symbol 5 has
no pilots, symbol 6 has no pilot_tlast and is closed by the next strobe, and symbol
7 is closed by the first beat of symbol 8, which comes without a strobe.
""", seed=0x5EED1001)
    users = [7, 70, 140, 210]
    for index, user in enumerate(users):
        case.user(user, descriptor(60 * index, 11 + user, 0, 2 * index, PTRS_K2, 3),
                  case.random_channel())
    groups = [(user, 6) for user in users]
    case.symbol(0, 2, groups)
    case.idle(3000)
    case.symbol(0, 3, groups)
    case.symbol(0, 4, groups)
    case.strobe()
    case.symbol(0, 6, groups, last=False)
    case.symbol(0, 7, groups, last=False)
    case.symbol(0, 8, groups, strobe=False)
    case.symbol(0, 9, groups)
    for symbol in (2, 3, 4, 5, 6, 7):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


# ------------------------------------------------------------------------------
# Cases of the second review
# ------------------------------------------------------------------------------

def case_rc1_gap_user100():
    case = Case("rc1_gap_user100", """
Symbol 2 measures users 0 to 255 in steps of 15, symbol 3 has no pilots, and the
lowest user of symbol 4 is 100, so users 0 to 99 are predicted only.
""", seed=0x5EEDC101)
    users = sorted(set(range(0, 256, 15)) | {100, 150, 220})
    for index, user in enumerate(users):
        case.user(user, descriptor(12 * index, 2000 + user, 0, index % 8, PTRS_K4, 6),
                  case.random_channel())
    case.symbol(0, 2, [(user, 4) for user in users])
    case.strobe()
    case.symbol(0, 4, [(100, 4), (150, 4), (220, 4)])
    case.symbol(0, 5, [(user, 4) for user in users])
    case.symbol(0, 6, [(0, 4)])
    for symbol in (2, 3, 4):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rc2_slot():
    case = Case("rc2_slot", """
Symbol 2 of slot 0 and symbol 2 of slot 1 carry pilots for the same users, with the
symbols between them pilot-less, so the reference differs only by slot number.
Data for both is presented back to back and must use the coefficients of its own
slot.
""", seed=0x5EEDC201)
    users = [4, 44, 144]
    for index, user in enumerate(users):
        case.user(user, descriptor(50 * index, 123, 0, index, PTRS_K2, 0),
                  case.random_channel())
    groups = [(user, 6) for user in users]
    case.symbol(0, 2, groups)
    case.symbol(0, 3, groups)
    for _ in range(4, 14):
        case.strobe()
    case.strobe()
    case.strobe()
    case.symbol(1, 2, groups)
    case.symbol(1, 3, groups)
    case.symbol(1, 4, groups)
    for slot in (0, 1):
        for user in users:
            case.data_run(slot, 2, user, 0, 12)
        case.data_end()
    return case


def case_rc3_odd_ptrs():
    case = Case("rc3_odd_ptrs", """
PT-RS groups with odd element counts, so the last beat of each carries element 0
only (pilot_tkeep 0x0f); one tail has a mixed nibble (0x3f), which counts as
absent and sets the error flag. A one-element group is included.
""", seed=0x5EEDC301)
    layout = [(12, 0, 9, PTRS_K2), (13, 20, 9, PTRS_K4), (14, 40, 3, PTRS_K4),
              (15, 60, 13, PTRS_K2), (16, 90, 10, PTRS_K4)]
    for user, first, count, ptrs in layout:
        case.user(user, descriptor(first, 600 + user, 0, 1, ptrs, 2),
                  case.random_channel())
    for symbol in range(2, 8):
        case.symbol(0, symbol, [(user, count, user == 13) for user, _, count, _ in layout])
    for symbol in (3, 4, 5):
        for user, _, count, _ in layout:
            case.data_run(0, symbol, user, 0, 6 * count)
        case.data_end()
    return case


def case_rc4_stalled_data():
    case = Case("rc4_stalled_data", """
Data of slot 0 symbol 2 (32 users, 2,048 beats) is meant to be held by comb_tready
while the pilots of symbols 5 and 6 arrive. The sweep of symbol 6 writes the bank
that symbol 2 is using, so it must wait until that data symbol has left.
""", seed=0x5EEDC401)
    users = list(range(3, 256, 8))
    for index, user in enumerate(users):
        case.user(user, descriptor(8 * index, 4000 + user, 0, index % 8, PTRS_K4, 0),
                  case.random_channel())
    for symbol in range(2, 9):
        case.symbol(0, symbol, [(user, 8) for user in users])
    for user in users:
        case.data_run(0, 2, user, user % 4, 64)
    case.data_end()
    for symbol in (3, 4, 5, 6):
        for user in users[::4]:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rc6_desc_busy():
    case = Case("rc6_desc_busy", """
Descriptor writes in mid-traffic (pilot.hex event kind 3). During symbol 3, after
the 25-beat group of user 33 and the group of user 34, so that the group of user
33 certainly uses its old descriptor, user 33 is moved to resource block 150, and
its user register is written a second time at once. That write is refused while the first descriptor is pending, and would write
the same descriptor again if taken. User 33 is silent in symbols 4 and 5 and
returns at the new position in symbol 6, once the descriptor has been merged.
""", seed=0x5EEDC601)
    users = [33, 34, 35, 99]
    for index, user in enumerate(users):
        case.user(user, descriptor(20 * index, 31 + user, 0, index, PTRS_K2, 1),
                  case.random_channel())
    groups = [(user, 6) for user in users]
    case.symbol(0, 2, groups)
    case.symbol(0, 3, [(33, 100), (34, 6)], last=False)

    moved = descriptor(150, 31 + 33, 0, 0, PTRS_K2, 1)
    writes = tororo.descriptor_writes(33, moved)
    writes.append(writes[-1])
    for address, value in writes:
        case.ring_write(address, value)
    case.descriptors[33] = moved
    case.idle(4000)

    case.symbol(0, 3, groups[2:], strobe=False)
    others = [group for group in groups if group[0] != 33]
    case.symbol(0, 4, others)
    case.symbol(0, 5, others)
    case.wait_merged()
    case.symbol(0, 6, groups)
    case.symbol(0, 7, groups)
    for symbol in (2, 3, 4, 5):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rc7_order():
    case = Case("rc7_order", """
Groups out of user order and long PT-RS groups. In symbol 3 user 60 follows user 90;
in symbol 4 user 30 comes again after user 90, and users 120 and 255 come again
after user 255; in symbol 5 users 89, 88, 84, 75 and 60 follow user 90, each within
one bit of the user compared against. These groups are dropped. Users 0 and 1, and
254 and 255, are adjacent in every symbol and are kept. User 90 has PT-RS at K = 4
over 64 resource blocks (8 beats a group) and user 120 at K = 2 over 40 resource
blocks (10 beats), so the sequence is stepped many times within a group. After each
of symbols 2 to 6 the descriptor of a tracked user is written again with its own
value, so merges fall between sweeps with every forward bank in use.
""", seed=0x5EEDC701)
    layout = [(30, 0, 6, 0, PTRS_K2), (60, 10, 8, 1, PTRS_K4), (90, 100, 64, 2, PTRS_K4),
              (120, 180, 40, 5, PTRS_K2), (0, 230, 4, 3, PTRS_K2), (1, 240, 4, 4, PTRS_K2),
              (254, 250, 4, 6, PTRS_K2), (255, 260, 4, 7, PTRS_K2), (75, 20, 4, 0, PTRS_K2),
              (84, 30, 4, 1, PTRS_K2), (88, 40, 4, 2, PTRS_K2), (89, 50, 4, 3, PTRS_K2)]
    for user, first, _, port, ptrs in layout:
        case.user(user, descriptor(first, 800 + user, 0, port, ptrs, 7),
                  case.random_channel())
    size = {user: count for user, _, count, _, _ in layout}
    edges = [0, 1]
    orders = {
        2: edges + [30, 60, 90, 120, 254, 255],
        3: edges + [30, 90, 60, 120, 254, 255],
        4: edges + [30, 90, 30, 120, 254, 255, 120, 255],
        5: edges + [30, 90, 89, 88, 84, 75, 60, 120, 254, 255],
        6: edges + [30, 60, 90, 120, 254, 255],
        7: edges + [30, 60, 90, 120, 254, 255],
    }
    rewrites = {2: 30, 3: 90, 4: 120, 5: 30, 6: 90}
    for symbol, order in orders.items():
        case.symbol(0, symbol, [(user, size[user]) for user in order])
        if symbol in rewrites:
            user = rewrites[symbol]
            for address, value in tororo.descriptor_writes(user, case.descriptors[user]):
                case.ring_write(address, value)
    for symbol in (3, 4, 5):
        for user in sorted(orders[2]):
            case.data_run(0, symbol, user, 0, 6 * min(size[user], 4))
        case.data_end()
    return case


def case_rc8_forced_write():
    case = Case("rc8_forced_write", """
Data symbol 2 arrives as one-beat runs that change the user pair on every beat,
below the six-beat minimum of the source rules, while the sweep of symbol 5 writes
the other coefficient bank. Every coefficient write then waits on rotator reads
until its forced slot, for which slot_tready is held low for one cycle. Data
symbol 3 follows at once and must find its bank complete.
""", seed=0x5EEDC801)
    users = [4, 36, 68, 100, 132, 164, 196, 228]
    for index, user in enumerate(users):
        case.user(user, descriptor(12 * index, 700 + user, 0, index, PTRS_K2, 5),
                  case.random_channel())
    for symbol in range(2, 6):
        case.symbol(0, symbol, [(user, 6) for user in users])
    for _ in range(600):
        for user in users:
            case.data_run(0, 2, user, 0, 1)
    case.data_end()
    for user in users:
        case.data_run(0, 3, user, 0, 6)
    case.data_end()
    return case


def case_rc9_slot_edge():
    case = Case("rc9_slot_edge", """
Pilot-less symbols next to pilots and at the slot and frame boundaries. In slots 10
to 18 symbols 1, 3, 5, 7, 9 and 11 carry pilots after 1,200 idle cycles and are each
followed by a pilot-less symbol. Its first strobe comes 0, 0, 1, 1 and up to 26 idle
cycles after the last beat, so that the second strobe meets the first one at every
point of its handling. A beat tagged slot 18 symbol 12 arrives after that pilot-less
symbol has ended and is dropped. Slot 19 carries pilots in symbols 9 to 13, symbols
0 and 1 of slot 0 have no pilots, and a late beat tagged slot 0 symbol 0 is dropped
too. Data of slot 19 symbols 11 to 13 uses the coefficients of the sweeps of symbol
13 and of the two pilot-less symbols. No earlier sweep writes coefficients tagged 11
or 12, because the bench offers that data from the start.
""", seed=0x5EEDC901)
    users = [6, 77, 150]
    for index, user in enumerate(users):
        case.user(user, descriptor(40 * index, 210 + user, 0, index, PTRS_K2, 4, (2, 11)),
                  case.random_channel())
    groups = [(user, 8) for user in users]
    pairs = 0
    case.strobe()
    for slot in range(10, 19):
        for symbol in (1, 3, 5, 7, 9, 11):
            case.idle(1200)
            case.symbol(slot, symbol, groups, strobe=False)
            case.idle(pairs // 2)
            case.strobe()
            case.strobe()
            pairs += 1
    late = case.group_beats(77, 19, 9, 8)[0]
    case.events.append(tororo.Beat(77, 12, 18, late.tdata, late.tkeep))
    for symbol in range(9, 14):
        case.symbol(19, symbol, groups, strobe=symbol != 9)
    case.strobe()
    case.strobe()
    late = case.group_beats(77, 0, 2, 8)[0]
    case.events.append(tororo.Beat(77, 0, 0, late.tdata, late.tkeep))
    case.symbol(0, 2, groups)
    case.symbol(0, 3, groups)
    for symbol in (11, 12, 13):
        for user in users:
            case.data_run(19, symbol, user, 0, 12)
        case.data_end()
    return case


def case_rc10_config_bits():
    case = Case("rc10_config_bits", """
Kalman registers with most of their bits set. The values written before traffic
(noise_scale 0x2D6B, q_phase 0x5AD5, q_freq 0x36DB, q_rate 0x6DB6, p0_phase
0x7BDE, p0_freq 0x3DEF, p0_rate 0x1EF7) serve the sweeps of symbols 2 to 5. After
symbol 5 all seven registers are written again with values that have bit 15 set,
once the sweep of symbol 5 has closed, and are in use from the strobe of symbol 6,
which waits until they have been published, and serve the sweeps of symbols 6
to 9. Users 33 and 180 start in symbol 6, so the second initial variances are used.
""", seed=0x5EEDCA01)
    names = ("noise_scale", "q_phase", "q_freq", "q_rate", "p0_phase", "p0_freq", "p0_rate")
    first = (0x2D6B, 0x5AD5, 0x36DB, 0x6DB6, 0x7BDE, 0x3DEF, 0x1EF7)
    second = dict(zip(names, (0xD294, 0xA52A, 0xC924, 0x9249, 0x8421, 0xC210, 0xE108)))
    case.config = dict(zip(names, first))
    users = [5, 70, 140, 222]
    for index, user in enumerate(users):
        case.user(user, descriptor(30 * index, 400 + user, 0, index, PTRS_K2, 2),
                  case.random_channel(noise=300 + 200 * index))
    for index, user in enumerate((33, 180)):
        case.user(user, descriptor(130 + 30 * index, 400 + user, 0, 4 + index, PTRS_K2, 2),
                  case.random_channel(noise=400))
    for symbol in range(2, 10):
        present = sorted(users + [33, 180]) if symbol >= 6 else users
        case.symbol(0, symbol, [(user, 10) for user in present])
        if symbol == 5:
            case.wait_sweeps()
            for address, value in tororo.config_writes(second):
                case.ring_write(address, value)
            case.wait_merged()
    users = sorted(users + [33, 180])
    for symbol in range(2, 8):
        for user in users:
            if symbol >= 6 or user not in (33, 180):
                case.data_run(0, symbol, user, 0, 12)
        case.data_end()
    return case


# ------------------------------------------------------------------------------
# Cases of the user release (release 1.1)
# ------------------------------------------------------------------------------

REUSED = 5
FRESH = 6
FRESH_START_TURNS = 0.001


def coefficient_turns(cos, sin):
    return -math.atan2(sin, cos) / (2 * math.pi)


def wrap_turns(turns):
    return (turns + 0.5) % 1.0 - 0.5


def release_writes(case, user, desc):
    """Descriptor write in traffic. A released terminal keeps sending its old pilots."""
    for address, value in tororo.descriptor_writes(user, desc):
        case.ring_write(address, value)
    if (desc >> 49) & 1:
        case.descriptors[user] = desc


class ReuseCase(Case):
    """The reused index must give exactly the coefficients of a fresh index."""

    checked = [(0, 12), (0, 13), (1, 0), (1, 1), (1, 2), (1, 3)]
    new_phase = -0.15

    def build(self):
        block, writes = super().build()
        errors = {}
        for slot, symbol in self.checked:
            reused = block.coefficients[(slot, symbol, REUSED)]
            fresh = block.coefficients[(slot, symbol, FRESH)]
            if reused != fresh:
                raise RuntimeError(f"{self.name}: slot {slot} symbol {symbol} gives {reused} for "
                                   f"the reused index and {fresh} for the fresh one")
            for user, value in ((REUSED, reused), (FRESH, fresh)):
                errors.setdefault(user, wrap_turns(coefficient_turns(*value) - self.new_phase))
        if abs(errors[REUSED]) > abs(errors[FRESH]) + FRESH_START_TURNS:
            raise RuntimeError(f"{self.name}: first coefficient of the reused index is "
                               f"{errors[REUSED]:+.4f} turn off, fresh start {errors[FRESH]:+.4f}")
        self.figure = (f"first coefficient error {errors[REUSED]:+.4f} turn reused, "
                       f"{errors[FRESH]:+.4f} fresh")
        return block, writes


def case_rc16_user_reuse():
    case = ReuseCase("rc16_user_reuse", f"""
User {REUSED} is tracked in slot 0 symbols 2 to 9 at a phase of 0.20 turn, then, once
the sweep of symbol 9 has closed, its descriptor is written with the valid bit clear,
and two pilot-less symbols follow once it has been merged. A
new terminal at -0.15 turn then gets a new descriptor on index {REUSED}, and the same
terminal an unused index ({FRESH}). From slot 0 symbol 12 on, both indices must give
exactly the same coefficients, which the generator asserts and the bench checks on
every rotated beat of index {REUSED}.
""", seed=0x5EED0F05)
    old = descriptor(20, 700, ptrs=PTRS_K4)
    new = descriptor(40, 900, ptrs=PTRS_K4)
    case.user(REUSED, old, Channel(phase=0.20, amplitude=8000, noise=0))

    # Old terminal
    for symbol in range(2, 10):
        case.symbol(0, symbol, [(REUSED, 4)])

    # Release once every queued sweep has closed, then two symbols without the user
    case.wait_sweeps()
    release_writes(case, REUSED, descriptor(20, 700, ptrs=PTRS_K4, valid=False))
    case.wait_merged()
    case.strobe()
    case.strobe()

    # New terminal on the reused index and on an unused one
    for user in (REUSED, FRESH):
        release_writes(case, user, new)
        case.channels[user] = Channel(phase=ReuseCase.new_phase, amplitude=8000, noise=0)
    case.wait_merged()
    for symbol in range(12, 14):
        case.symbol(0, symbol, [(REUSED, 4), (FRESH, 4)])
    for symbol in range(0, 6):
        case.symbol(1, symbol, [(REUSED, 4), (FRESH, 4)])

    for symbol in range(2, 12):
        case.data_run(0, symbol, REUSED, 0, 12)
        case.data_end()
    for slot, symbol in ReuseCase.checked:
        for user in (REUSED, FRESH):
            case.data_run(slot, symbol, user, 0, 12)
        case.data_end()
    return case


# User of each state of the release, and the users around them
RELEASE_USERS = {
    "opener": 1, "control": 10, "idle": 20, "rewrite": 30, "restart": 45,
    "group": 60, "data": 100, "sweep": 250,
}


def case_rc17_release_states():
    users = RELEASE_USERS
    case = Case("rc17_release_states", f"""
A descriptor written with the valid bit clear in each state of the interface
datasheet's release table. User {users['idle']} is released once the sweep of symbol 4 has
closed, with no sweep open, and its group in symbol 7 is dropped. User {users['sweep']} is released
right after the pilot_tlast beat of symbol 6, whose only group is user {users['opener']} and
which starts once the sweep of symbol 5 has closed, so the write waits while that sweep predicts
users {users['opener'] + 1} to 255. User {users['group']} is
released after beat 26 of its own 720-beat DM-RS group, the first group of symbol
8, so the group certainly uses the old descriptor, and the rest of the group
waits for the merge, so the sweep that takes the measurement opens after the
write and finds it not valid. User
{users['data']} is released once the sweep of symbol 12 has closed and data symbol 9 has been
taken, while its 3,000-beat run of data
symbol 9 is rotated and its coefficients of data symbol 10 are held, and data symbol
11 gets phase 0. After symbol 4 user {users['rewrite']} gets a new valid descriptor (another PT-RS
offset) and keeps its filter, and user {users['restart']} is written invalid and then valid
again, so it restarts at its group of symbol 5. User {users['control']} is never written.
""", seed=0x5EEDC131)
    plain = {}
    for index, name in enumerate(("opener", "control", "idle", "rewrite", "restart", "data",
                                  "sweep")):
        user = users[name]
        plain[user] = descriptor(30 * index, 1300 + user, 0, index, PTRS_K4, 0)
        case.user(user, plain[user], case.random_channel(noise=200))
    group_user = users["group"]
    plain[group_user] = descriptor(212, 1300 + group_user, 0, 0, PTRS_K4, 0, (2, 8), layers=4)
    case.user(group_user, plain[group_user], case.random_channel(noise=200))

    def invalid(user):
        return plain[user] & ~(1 << 49)

    def groups(*names, exclude=()):
        chosen = sorted(users[name] for name in names if name not in exclude)
        return [(user, 60 if user == group_user else 16) for user in chosen]

    everyone = tuple(users)
    for symbol in (2, 3, 4):
        case.symbol(0, symbol, groups(*everyone))

    # Between sweeps: release, valid rewrite, and a release written valid again
    case.wait_sweeps()
    release_writes(case, users["idle"], invalid(users["idle"]))
    release_writes(case, users["rewrite"], plain[users["rewrite"]] | (3 << 31))
    release_writes(case, users["restart"], invalid(users["restart"]))
    release_writes(case, users["restart"], plain[users["restart"]])
    case.wait_merged()
    case.symbol(0, 5, groups(*everyone, exclude=("idle",)))
    case.wait_sweeps()

    # While the sweep of symbol 6 is open, with no sweep queued before it
    case.symbol(0, 6, groups("opener"))
    release_writes(case, users["sweep"], invalid(users["sweep"]))
    case.wait_merged()
    case.symbol(0, 7, groups(*everyone))
    case.idle(3000)

    # While the user's own group is taken, first in its symbol. The rest of the
    # group waits for the merge, so the sweep that takes it opens after the write.
    case.strobe()
    beats = case.group_beats(group_user, 0, 8, 60)
    case.events += beats[:26]
    release_writes(case, group_user, invalid(group_user))
    case.wait_merged()
    case.events += beats[26:]
    case.symbol(0, 8, groups("data"), strobe=False)

    case.symbol(0, 9, groups("opener", "control", "rewrite", "restart", "group", "data"))
    for symbol in (10, 11, 12):
        case.symbol(0, symbol, groups("opener", "control", "rewrite", "restart", "data"))

    # While the user's data is rotated and its next coefficients are held
    case.wait_sweeps()
    case.wait_data(0, 9)
    release_writes(case, users["data"], invalid(users["data"]))
    case.wait_merged()
    case.symbol(0, 13, groups("opener", "control", "rewrite", "restart"))

    data_users = sorted(users.values())
    for symbol in range(2, 12):
        if symbol == 9:
            case.data_run(0, symbol, users["data"], 0, 3000)
        for user in data_users:
            if symbol != 9 or user != users["data"]:
                case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rc18_release_core():
    case = Case("rc18_release_core", """
The users of r7_config after a core reset, with user 2 released by the first
descriptor write of config.hex. Its groups of symbols 2 and 3 read the invalid
descriptor and are dropped. After symbol 3 it gets its descriptor back and starts
afresh at its group of symbol 4. The bench runs the case after r7_config twice: with
the release written just before a core reset, and written as the first access
after one.
""", seed=0x5EED0701)
    reference = case_r7_config()
    case.config = dict(reference.config)
    case.early_writes = list(reference.early_writes)
    released = 2
    for user in sorted(reference.descriptors):
        desc = reference.descriptors[user]
        if user == released:
            case.early_writes = tororo.descriptor_writes(user, desc & ~(1 << 49)) + case.early_writes
            case.descriptors[user] = desc
            case.channels[user] = reference.channels[user]
        else:
            case.user(user, desc, reference.channels[user])
    users = sorted(reference.descriptors)
    for symbol in (2, 3):
        case.symbol(0, symbol, [(user, 10) for user in users])
    case.wait_sweeps()
    release_writes(case, released, reference.descriptors[released])
    case.wait_merged()
    for symbol in range(4, 8):
        case.symbol(0, symbol, [(user, 10) for user in users])
    for symbol in (2, 3, 4, 5):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rc19_release_ring():
    case = Case("rc19_release_ring", """
Users 8 and 9 are tracked in slot 0 symbols 2 to 5 with the reset values of the
Kalman registers. Once the sweep of symbol 5 has closed, user 8 is released, and
its groups of symbols 6 and 7 are dropped. After symbol 7 it gets a new descriptor
and starts afresh at its group of symbol 8. The bench resets the ring alone just
before the release, so that the release is the first access after the reset, and
in a second pass just after the release has completed.
""", seed=0x5EEDC151)
    case.config = {}
    old = descriptor(40, 1808, 0, 0, PTRS_K2, 1)
    case.user(8, old, case.random_channel(noise=300))
    case.user(9, descriptor(90, 1809, 0, 1, PTRS_K2, 1), case.random_channel(noise=300))
    both = [(8, 10), (9, 10)]
    for symbol in range(2, 6):
        case.symbol(0, symbol, both)
    case.wait_sweeps()
    release_writes(case, 8, old & ~(1 << 49))
    case.wait_merged()
    for symbol in (6, 7):
        case.symbol(0, symbol, both)
    case.wait_sweeps()
    release_writes(case, 8, descriptor(140, 1818, 0, 2, PTRS_K2, 1))
    case.wait_merged()
    for symbol in range(8, 12):
        case.symbol(0, symbol, both)
    for symbol in range(2, 10):
        for user in (8, 9):
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


# Strobe spacing (rise to rise) and pilot-less symbols in a row before each pilot symbol
SPACING_ROWS = [(720, 6), (560, 3), (400, 3), (10, 1), (10, 2), (10, 4), (10, 5), (10, 6),
                (10, 7)]


def case_rc20_strobe_spacing():
    case = Case("rc20_strobe_spacing", """
Rows of pilot-less symbols in front of a pilot symbol, with the strobes of a row
720, 560, 400 or 10 cycles apart (rise to rise), and rows of one, two and four to
seven pilot-less symbols at the shortest spacing. Each pilot symbol carries three PT-RS groups and
its row starts 4,000 idle cycles after the pilot symbol before. The data symbol two
before each pilot symbol is offered early, so the update span after every row is
measured, and judged where the queued sweeps allow it.
""", seed=0x5EEDC161)
    users = [7, 70, 140]
    for index, user in enumerate(users):
        case.user(user, descriptor(60 * index, 1600 + user, 0, index, PTRS_K2, 3),
                  case.random_channel())
    groups = [(user, 6) for user in users]
    index = 2
    case.symbol(0, index, groups)
    data_symbols = []
    for spacing, count in SPACING_ROWS:
        case.idle(4000)
        for _ in range(count):
            case.strobe()
            case.idle(spacing - 10)
        index += count + 1
        case.symbol(index // 14, index % 14, groups)
        data_symbols.append(index - 2)
    for index in data_symbols:
        for user in users:
            case.data_run(index // 14, index % 14, user, 0, 6)
        case.data_end()
    return case


# ------------------------------------------------------------------------------
# Cases for the mutant survivors
# ------------------------------------------------------------------------------

# User, amplitude, phase and frequency (turns per symbol) of each noiseless channel
RECIPROCAL_TIES = [
    (0, 832, 0.484375, -0.05859375), (7, 97, -0.140625, -0.0859375),
    (14, 1011, 0.0, 0.078125), (21, 654, 0.390625, -0.0390625),
    (28, 230, -0.359375, 0.01171875), (35, 462, -0.296875, 0.04296875),
    (42, 126, -0.40625, 0.03515625), (49, 838, -0.03125, 0.05078125),
    (56, 164, 0.4375, -0.03515625), (63, 325, 0.296875, 0.0625),
    (70, 503, 0.109375, -0.05859375), (77, 209, -0.3125, 0.01953125),
    (84, 301, -0.46875, 0.11328125), (91, 109, -0.4375, -0.05859375),
    (98, 164, 0.046875, -0.02734375), (105, 150, 0.28125, 0.00390625),
    (150, 2, 0.1, 0.03125), (151, 5, 0.1, 0.03125),
    (152, 9, 0.1, 0.03125), (153, 46, 0.1, 0.03125),
]


def case_rc11_reciprocal_ties():
    case = Case("rc11_reciprocal_ties", """
Twenty noiseless users with one PT-RS element a symbol. Sixteen have amplitudes that
give pilot magnitudes at which the first or second Newton step of the noise
reciprocal rounds an exact positive tie (magnitudes such as 244, 269, 296 and 485).
A low noise scale keeps their noise below saturation, so the tie reaches the gain,
and a frequency offset keeps the innovation large, so the gain reaches the
coefficients. Users 150 to 153 are weak, with magnitudes below 128 from symbol 3
on, so their noise saturates.
""", seed=0x5EEDCB01)
    case.config = dict(DEFAULT_CONFIG, noise_scale=7, q_phase=0x0900, p0_phase=0x4800)
    for user, amplitude, phase, frequency in RECIPROCAL_TIES:
        case.user(user, descriptor(4 * (user % 60), 700 + user, 0, 0, PTRS_K4, 0),
                  Channel(phase=phase, frequency=frequency, amplitude=amplitude))
    users = [user for user, *_ in RECIPROCAL_TIES]
    for symbol in range(2, 10):
        case.symbol(0, symbol, [(user, 1) for user in users])
    for symbol in range(2, 8):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


# ------------------------------------------------------------------------------
# Cases for the release of a user
# ------------------------------------------------------------------------------

OLD_TERMINAL = descriptor(20, 700, ptrs=PTRS_K4)
NEW_TERMINAL = descriptor(40, 900, ptrs=PTRS_K4)
RELEASED = descriptor(20, 700, ptrs=PTRS_K4, valid=False)


def write_descriptor(case, user, desc):
    for address, value in tororo.descriptor_writes(user, desc):
        case.ring_write(address, value)


def data_symbols(case, symbols, users):
    for slot, symbol in symbols:
        for user in users:
            case.data_run(slot, symbol, user, 0, 6)
        case.data_end()


def open_group(case, symbol, first, waiting):
    """The first group of a symbol, closed by the first beat of the next, so a sweep opens."""
    case.strobe()
    case.events += case.group_beats(first, 0, symbol, 4) + case.group_beats(waiting, 0, symbol, 4)[:1]


def close_symbol(case, symbol, waiting, groups):
    beats = case.group_beats(waiting, 0, symbol, 4)[1:]
    for user in groups:
        beats += case.group_beats(user, 0, symbol, 4)
    final = beats[-1]
    beats[-1] = tororo.Beat(final.user, final.symbol, final.slot, final.tdata, final.tkeep, True)
    case.events += beats


def same_coefficients(case, pairs, symbols):
    """The reused index must get exactly the coefficients of the unused one."""
    block, _ = case.build()
    for reused, unused in pairs:
        for slot, symbol in symbols:
            if block.coefficients[(slot, symbol, reused)] != block.coefficients[(slot, symbol, unused)]:
                raise RuntimeError(f"{case.name}: users {reused} and {unused} differ in slot {slot} "
                                   f"symbol {symbol}")


def case_rc12_release_restart():
    case = Case("rc12_release_restart", """
Users 3, 5 and 8 are tracked in slot 0 symbols 2 to 9, with 1,500 idle cycles after
each symbol so that the sweeps keep up with the pilots. Once the sweep of symbol 9
has closed and the first beat of data symbol 7 has been taken, user 5 is written
with the valid bit clear and then with its own descriptor again (a restart in place), and user 8 is written invalid and
then with a new terminal's descriptor. Users 7 and 9 are unused until then and get
the descriptors of users 5 and 8. All these writes fall between the sweeps of
symbols 9 and 10, and the strobe of symbol 10 waits until every one has merged.
From symbol 10 on users 5 and 7 send the same noiseless pilots, and so do
users 8 and 9. The generator checks that each reused index gets the coefficients of
its unused index for data symbols 8 to 13 of slot 0 and 0 to 1 of slot 1, so both
writes of each user took effect in order.
""", seed=0x5EEDCC01)
    own = descriptor(20, 500, ptrs=PTRS_K4)
    restarted = Channel(phase=0.20, frequency=0.004, amplitude=8000, noise=0)
    case.user(3, descriptor(100, 300, ptrs=PTRS_K2), case.random_channel())
    case.user(5, own, restarted)
    case.user(8, OLD_TERMINAL, case.random_channel())
    for symbol in range(2, 10):
        case.symbol(0, symbol, [(3, 4), (5, 4), (8, 4)])
        case.idle(1500)
    case.wait_sweeps()
    case.wait_data(0, 7)

    write_descriptor(case, 5, descriptor(20, 500, ptrs=PTRS_K4, valid=False))
    write_descriptor(case, 5, own)
    write_descriptor(case, 7, own)
    write_descriptor(case, 8, RELEASED)
    write_descriptor(case, 8, NEW_TERMINAL)
    write_descriptor(case, 9, NEW_TERMINAL)
    case.descriptors[7] = own
    case.descriptors[8] = case.descriptors[9] = NEW_TERMINAL
    case.channels[7] = restarted
    case.channels[8] = case.channels[9] = Channel(phase=-0.15, amplitude=8000, noise=0)
    case.wait_merged()

    groups = [(user, 4) for user in (3, 5, 7, 8, 9)]
    for slot, symbol in [(0, 10), (0, 11), (0, 12), (0, 13), (1, 0), (1, 1), (1, 2), (1, 3)]:
        case.symbol(slot, symbol, groups)
    data_symbols(case, [(0, 7)], (3, 5, 8))
    checked = [(0, 8), (0, 9), (0, 10), (0, 11), (0, 12), (0, 13), (1, 0), (1, 1)]
    data_symbols(case, checked, (3, 5, 7, 8, 9))
    same_coefficients(case, [(5, 7), (8, 9)], checked)
    return case


def case_rc13_release_in_sweep():
    case = Case("rc13_release_in_sweep", """
Users 3, 4, 5 and 9 are tracked from slot 0 symbol 2, with 1,500 idle cycles after
each symbol so that the sweeps keep up with the pilots. In symbol 10 the group of
user 3 is closed by the beat of user 4, so the sweep of symbol 10 opens and waits at
user 4, whose one-beat group stays open until the next beat. After 4,000 idle cycles
user 5 is released, and the group of user 9 follows 4,000 cycles later. The merge
waits for sweep 10 to close, so sweep 10 predicts user 5 with its old filter and
data symbol 8 of user 5 gets the smoothed phase, while data symbol 9 gets phase 0.
In symbol 11, which starts once the release has merged, a group of user 5 reads
the invalid descriptor and is dropped. Symbol 12
repeats the open sweep for user 9, whose group now starts after its release has
arrived but before the merge, so it is measured with the old descriptor and updates
the old filter in sweep 12 (data symbol 10 of user 9), and data symbol 11 of user 9
gets phase 0. Each release is written after the first beat of data symbol 7 (user 5)
or 9 (user 9) has been taken, and the data symbol after it is rotated with the old
filter only because the open sweep holds the merge. The 4,000 idle cycles before
each write are a margin for the sweep to open at the measurement of user 3, which
no port shows. Symbol 12 starts once the sweep of symbol 11 has closed, and the
symbols after a release once it has merged.
""", seed=0x5EEDCD01)
    users = (3, 4, 5, 9)
    for index, user in enumerate(users):
        case.user(user, descriptor(30 * index, 610 + user, 0, index, PTRS_K4, 1),
                  case.random_channel())
    for symbol in range(2, 10):
        case.symbol(0, symbol, [(user, 4) for user in users])
        case.idle(1500)
    case.idle(1500)

    open_group(case, 10, 3, 4)
    case.idle(4000)
    write_descriptor(case, 5, descriptor(60, 615, 0, 2, PTRS_K4, 1, valid=False))
    case.idle(4000)
    close_symbol(case, 10, 4, (9,))
    case.wait_merged()

    case.symbol(0, 11, [(3, 4), (4, 4), (5, 4), (9, 4)])
    case.wait_sweeps()

    open_group(case, 12, 3, 4)
    case.idle(4000)
    write_descriptor(case, 9, descriptor(90, 619, 0, 3, PTRS_K4, 1, valid=False))
    case.idle(4000)
    close_symbol(case, 12, 4, (9,))
    case.wait_merged()

    case.symbol(0, 13, [(3, 4), (4, 4)])
    case.symbol(1, 0, [(3, 4), (4, 4)])
    data_symbols(case, [(0, 7), (0, 8), (0, 9), (0, 10), (0, 11)], users)
    return case


def case_rc14_release_locked_bank():
    case = Case("rc14_release_locked_bank", """
Users 3 and 5 are tracked from slot 0 symbol 2, with 3,000 idle cycles after each
symbol. The testbench holds comb_tready low from the first beat of data symbol 6
until 1,500 cycles after the first pilot beat of symbol 10, so sweep 10, which
writes the bank that data symbol 6 holds, waits while the pilots of symbol 10 are
taken. The last data symbol of user 5 is 8, and its release is written once the first
beat of data symbol 8 has been taken and the sweep of symbol 10 has closed, so
data symbol 8 of user 5 is rotated with its smoothed phase, and data symbol 9, whose
coefficients sweep 11 writes, gets phase 0.
""", seed=0x5EEDCE01)
    case.user(3, descriptor(100, 300, ptrs=PTRS_K2), case.random_channel())
    case.user(5, OLD_TERMINAL, case.random_channel())
    for symbol in range(2, 11):
        case.symbol(0, symbol, [(3, 4), (5, 4)])
        case.idle(3000)
    case.wait_data(0, 8)
    case.wait_sweeps()
    write_descriptor(case, 5, RELEASED)
    case.wait_merged()
    for symbol in (11, 12):
        case.symbol(0, symbol, [(3, 4)])
        case.idle(3000)
    data_symbols(case, [(0, 6), (0, 7), (0, 8), (0, 9)], (3, 5))
    return case


def case_rc15_release_reuse_queued():
    case = Case("rc15_release_reuse_queued", """
Users 3 and 5 are tracked from slot 0 symbol 2, with 3,000 idle cycles after each
symbol, and the last data symbol of user 5 is 8. The testbench holds comb_tready low
from the first beat of data symbol 7 until 6,000 cycles after the first pilot beat
of symbol 11, so sweep 11 waits on the bank that data symbol 7 holds, with the
measurement of user 5 in symbol 11 in the FIFO. That group is 26 beats long, so
the release, written after it, certainly finds its descriptor read done. User 5
is released after the pilots of symbol 11, which start once sweep 10 has closed. The
release merges before sweep 11 opens, and the new terminal's descriptor is written
once sweep 11 has closed, together with the same descriptor for the unused user 6.
From symbol 12 on users 5 and 6 send the same noiseless pilots, and the generator
checks that they get the same coefficients for data symbols 10 to 13 of slot 0 and 0
to 1 of slot 1. The model runs sweep 11 before the release, so it updates the old
filter there, where the block counts the waiting measurement as not valid. The two
differ only in the state of user 5 after sweep 11, which no checked output shows,
because data symbol 9 of user 5 is not sent and sweep 12 starts the new filter in
both.
""", seed=0x5EEDCF01)
    case.user(3, descriptor(100, 300, ptrs=PTRS_K2), case.random_channel())
    case.user(5, OLD_TERMINAL, case.random_channel())
    for symbol in range(2, 12):
        if symbol == 11:
            case.wait_sweeps()
        case.symbol(0, symbol, [(3, 4), (5, 208 if symbol == 11 else 4)])
        if symbol < 11:
            case.idle(3000)
    write_descriptor(case, 5, RELEASED)
    case.wait_sweeps()
    write_descriptor(case, 5, NEW_TERMINAL)
    write_descriptor(case, 6, NEW_TERMINAL)
    case.descriptors[5] = case.descriptors[6] = NEW_TERMINAL
    case.channels[5] = case.channels[6] = Channel(phase=-0.15, amplitude=8000, noise=0)
    case.wait_merged()

    groups = [(3, 4), (5, 4), (6, 4)]
    for slot, symbol in [(0, 12), (0, 13), (1, 0), (1, 1), (1, 2), (1, 3)]:
        case.symbol(slot, symbol, groups)
        case.idle(3000)
    data_symbols(case, [(0, 7), (0, 8)], (3, 5))
    data_symbols(case, [(0, 9)], (3,))
    checked = [(0, 10), (0, 11), (0, 12), (0, 13), (1, 0), (1, 1)]
    data_symbols(case, checked, (3, 5, 6))
    same_coefficients(case, [(5, 6)], checked)
    return case


# ------------------------------------------------------------------------------
# Cases of the look-ahead rules (release 2.0)
# ------------------------------------------------------------------------------

def ptrs_beats(case, user, slot, symbol, beats):
    """A PT-RS group of exactly this many full beats, at K = 2."""
    group = case.group_beats(user, slot, symbol, 4 * beats)
    if len(group) != beats:
        raise RuntimeError(f"{case.name}: user {user} gives {len(group)} beats, not {beats}")
    return group


def raw_beats(case, user, slot, symbol, beats):
    """Beats of a group that is dropped, so its data is never correlated."""
    return [tororo.Beat(user, symbol, slot, case.random.next() & ((1 << 64) - 1), 0xFF)
            for _ in range(beats)]


def mark_last(beats):
    final = beats[-1]
    beats[-1] = tororo.Beat(final.user, final.symbol, final.slot, final.tdata, final.tkeep, True)
    return beats


LOOKAHEAD_USERS = [2, 5, 9, 14, 20, 33, 47, 60, 81, 99, 120, 140, 163, 200, 231, 250]


def lookahead_users(case, users, n_id_base):
    for index, user in enumerate(users):
        case.user(user, descriptor((13 * index) % 200, n_id_base + user, index % 2, index % 8,
                                   PTRS_K2, index % 12, (2,)),
                  case.random_channel())


# Group lengths of each symbol and the cut strobe: after beat k of group g,
# with the rest of the symbol sent after it as late beats or not
STROBE_WINDOW = [
    (3, [1, 2, 3, 14, 1, 2], (3, 1), True),
    (4, [3, 3, 3, 3, 3, 3], (2, 2), True),
    (5, [15, 1, 15, 2, 15, 3], (1, 0), False),
    (6, [13, 13, 13, 13], (2, 12), True),
    (7, [2, 2, 2, 2, 2, 16], (5, 15), True),
    (8, [1, 1, 1, 1, 1, 1, 1, 1], (7, 1), False),
    (9, [16, 3], (1, 1), True),
    (10, [12, 14, 1, 2, 3, 12], None, False),
    (11, [3, 2, 1, 17], (0, 1), True),
]


def case_rl1_strobe_window():
    case = Case("rl1_strobe_window", """
Strobes placed one accepted beat before, at and one beat after group boundaries,
inside the set-up window of the group that follows. Sixteen users with PT-RS at
K = 2 are measured in slot 0 symbol 2 (DM-RS). In symbols 3 to 11 the groups are
1, 2, 3, 12 to 17 beats long, and each symbol but 10 is ended by a strobe after
a chosen beat instead of pilot_tlast: after the first beat of a 14-beat, a 3-beat
or a 17-beat group, one beat before the end of a 3-beat, a 13-beat or the last
16-beat group, exactly between a 15-beat and a 1-beat group, after the last of
eight one-beat groups, and after the first beat of the symbol. Where the rest of
the symbol is still sent, its beats carry the tags of the ended symbol and are
dropped, pilot_tlast included.
""", seed=0x5EED2101)
    users = LOOKAHEAD_USERS
    lookahead_users(case, users, 1700)
    case.symbol(0, 2, [(user, 2) for user in users])
    strobe_due = True
    for symbol, lengths, cut, late in STROBE_WINDOW:
        if strobe_due:
            case.strobe()
        chosen = users[::len(users) // len(lengths)][:len(lengths)]
        groups = [ptrs_beats(case, user, 0, symbol, beats) for user, beats in zip(chosen, lengths)]
        beats = [beat for group in groups for beat in group]
        if cut is None:
            case.events += mark_last(beats)
            strobe_due = True
            continue
        group, kept = cut
        split = sum(lengths[:group]) + kept
        case.events += beats[:split]
        case.strobe()
        if late:
            case.events += mark_last(beats[split:]) if split < len(beats) else []
        strobe_due = False
    case.symbol(0, 12, [(user, 8) for user in users], strobe=False)
    for symbol in range(2, 11):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rl2_group_drops():
    case = Case("rl2_group_drops", """
Dropped groups next to measured ones. Users 10, 50, 100, 150 and 250 have a
descriptor with the valid bit clear, and users 30 and 70 have DM-RS in symbol 2
only and no PT-RS, so their groups are dropped after the descriptor read. In
symbols 3 to 7 groups out of user order, groups of untracked users and groups
without a reference, of 1, 2, 3 and 13 to 15 beats, stand between measured
groups of the same lengths, first in a symbol, last in a symbol with pilot_tlast,
and several in a row. In symbol 7 the untracked user 150 is followed by user 128,
which is out of order because a group dropped after its descriptor read counts as
the previous user. Symbols 8 and 9 are plain, so tracking is seen to go on.
""", seed=0x5EED2201)
    valid = [4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 160, 192, 224, 240]
    untracked = [10, 50, 100, 150, 250]
    no_reference = [30, 70]
    lookahead_users(case, valid, 1800)
    for user in untracked:
        case.user(user, descriptor(user % 200, 1800 + user, 0, 1, PTRS_K2, 3, (2,), valid=False),
                  case.random_channel())
    for user in no_reference:
        case.user(user, descriptor(user, 1800 + user, 0, 2, PTRS_NONE, 0, (2,)), case.random_channel())
    dropped = set(untracked) | set(no_reference)

    def group(symbol, user, beats):
        if user in untracked or (user in no_reference and symbol != 2):
            return raw_beats(case, user, 0, symbol, beats)
        if symbol == 2:
            return case.group_beats(user, 0, symbol, beats)
        return ptrs_beats(case, user, 0, symbol, beats)

    orders = {
        2: [(user, 1) for user in sorted(valid + untracked + no_reference)],
        3: [(4, 1), (8, 2), (8, 1), (12, 3), (10, 2), (16, 14), (14, 3), (24, 13), (20, 1),
            (32, 2), (48, 15), (40, 14), (64, 3)],
        4: [(4, 2), (10, 1), (12, 3), (50, 2), (64, 14), (100, 3), (128, 1), (150, 13),
            (160, 2), (250, 15)],
        5: [(10, 3), (30, 1), (32, 2), (70, 14), (96, 3), (100, 13), (128, 15), (150, 1),
            (160, 14), (192, 2)],
        6: [(64, 3), (32, 1), (48, 2), (50, 1), (100, 2), (150, 1), (160, 3), (128, 14),
            (224, 1), (200, 2)],
        7: [(10, 3), (12, 1), (16, 2), (150, 1), (128, 2), (240, 3), (8, 2)],
        8: [(user, 3) for user in valid],
        9: [(user, 2) for user in valid],
    }
    for symbol, order in orders.items():
        case.strobe()
        beats = []
        for user, length in order:
            if user not in case.descriptors and user not in dropped:
                case.user(user, descriptor(user, 1800 + user, 0, 0, PTRS_K2, 0, (2,)),
                          case.random_channel())
            beats += group(symbol, user, length)
        case.events += mark_last(beats)
    for symbol in range(2, 8):
        for user in valid:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rl3_tlast_tags():
    case = Case("rl3_tlast_tags", """
pilot_tlast and tag changes on the beat after a group's last beat. In slot 0,
pilot_tlast ends symbols on groups of 1, 2, 3 and 13 to 15 beats, a beat with the
tags of the symbol just ended follows pilot_tlast and is dropped, symbols 5, 8
and 10 open without a strobe by a beat of new tags (symbol 9 is never sent),
symbols 5 and 7 are ended by a beat of the next symbol after groups of 13 and 3
beats, the user of the last group of symbol 7 also opens symbol 8, so the tag
alone splits the group, and a late beat of symbol 7 falls between two groups of
symbol 8.
""", seed=0x5EED2301)
    users = LOOKAHEAD_USERS
    lookahead_users(case, users, 1900)
    u = users
    case.symbol(0, 2, [(user, 2) for user in users])

    def groups(symbol, layout):
        beats = []
        for user, length in layout:
            beats += ptrs_beats(case, user, 0, symbol, length)
        return beats

    case.strobe()
    case.events += mark_last(groups(3, [(u[0], 14), (u[3], 2), (u[5], 1)]))
    case.events.append(raw_beats(case, u[6], 0, 3, 1)[0])
    case.strobe()
    case.events += mark_last(groups(4, [(u[0], 2), (u[1], 15), (u[2], 2), (u[9], 3)]))
    case.events += groups(5, [(u[1], 3), (u[4], 13)])
    case.events += mark_last(groups(6, [(u[0], 1), (u[1], 1), (u[7], 3), (u[8], 14)]))
    case.strobe()
    case.events += groups(7, [(u[2], 16), (u[10], 3)])
    case.events += groups(8, [(u[10], 2)])
    case.events.append(raw_beats(case, u[12], 0, 7, 1)[0])
    case.events += mark_last(groups(8, [(u[11], 13)]))
    case.events += mark_last(groups(10, [(u[0], 1), (u[13], 15)]))
    case.strobe()
    case.events += mark_last(groups(11, [(user, 8) for user in users[:-1]] + [(users[-1], 2)]))
    for symbol in (2, 3, 4, 5, 6, 8, 9):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


RESET_LAYOUT = [(0, 40), (1, 1), (2, 2), (3, 3), (4, 1), (5, 2), (6, 3), (7, 30), (8, 3), (9, 3),
                (10, 3), (11, 14)]


def case_rl4_reset_points():
    case = Case("rl4_reset_points", """
Traffic for core resets at chosen accepted beats. Sixteen users are measured in
slot 0 symbol 2 (DM-RS, 6 beats each, beats 1 to 96). Symbol 3 holds a 40-beat
group (beats 97 to 136), six groups of 1, 2, 3, 1, 2 and 3 beats (137 to 148), a
30-beat group, three 3-beat groups and a 14-beat group (to beat 201). Symbols 4
to 7 hold 4-beat groups of every user. Symbol 2 opens with its first beat and no
strobe. The bench resets the core after the first beat, after the pilot_tlast
beat of symbol 2, after the first and the last beat of the 40-beat group, among
the short groups, inside the 30-beat group behind them, and at the first refused
beat after beats 97 and 136, each time followed by a probe beat. It then resets
the core after beat 50, inside the group of user 81, and runs the whole case with
its first beat (user 2, the same tags) offered from the release.
""", seed=0x5EED2401)
    users = LOOKAHEAD_USERS
    lookahead_users(case, users, 2000)
    case.symbol(0, 2, [(user, 2) for user in users], strobe=False)
    case.strobe()
    beats = []
    for index, length in RESET_LAYOUT:
        beats += ptrs_beats(case, users[index], 0, 3, length)
    case.events += mark_last(beats)
    for symbol in range(4, 8):
        case.strobe()
        beats = []
        for user in users:
            beats += ptrs_beats(case, user, 0, symbol, 4)
        case.events += mark_last(beats)
    for symbol in range(2, 6):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def case_rl5_descriptor_race():
    case = Case("rl5_descriptor_race", """
Descriptor writes placed by accepted beats while the read of a group of the same
user can still be made. Eight users have DM-RS in slot 0 symbols 1 to 8 and PT-RS
at K = 2 in the others. One descriptor is written in each DM-RS symbol, sent in
full right after a chosen beat of the symbol's first group, and the pilots go on
once its last word has been sent. In symbols 2 to 6 only the PT-RS offset
changes, which a DM-RS group does not use, so either order gives the same
measurement: after beat 1, 2, 23 and 24 of the user's group, and for the user of
the second group after the last beat of the first. In symbols 1, 7 and 8 the
scrambling identity changes after the last beat of a 39-beat group and after
beats 25 and 26 of 60-beat groups, where the group must use the old descriptor.
Every symbol ends with pilot_tlast, and the next waits until the core has taken
the write, so the PT-RS groups of symbols 9 and 10 use the new offsets and
identities. Each DM-RS symbol also waits until the sweep of the symbol before has
closed, so the write meets only the reads of the symbol's first groups and no
open sweep. Before symbol 11 a user gets a new
scrambling identity and another is released, each read back with desc_busy
clear, so the first group uses the new descriptor and the second is dropped.
""", seed=0x5EED2501)
    users = [3, 17, 40, 66, 90, 130, 177, 222]
    for index, user in enumerate(users):
        case.user(user, descriptor(25 * index, 2100 + user, index % 2, index % 8, PTRS_K2, index,
                                   range(1, 9)),
                  case.random_channel())

    def moved(user, **change):
        fields = pilot.decode_descriptor(case.descriptors[user])
        fields.update(change)
        fields["layers"] = fields.pop("layers_m1") + 1
        return pilot.encode_descriptor(**{name: fields[name] for name in
                                          ("first_rb", "n_id", "n_scid", "port", "ptrs_spacing",
                                           "ptrs_offset", "dmrs_mask", "valid", "layers")})

    # Symbol, DM-RS beats of each user in order, and the write: user, the user
    # whose beat it follows, that beat, and the change
    races = [
        (1, [39, 6, 6], (0, 39, {"n_id": 2240})),
        (2, [60, 6, 6], (0, 1, {"ptrs_offset": 5})),
        (3, [30, 6, 6], (0, 2, {"ptrs_offset": 6})),
        (4, [30, 6], (0, 23, {"ptrs_offset": 7})),
        (5, [30, 6, 6, 6], (0, 24, {"ptrs_offset": 8})),
        (6, [6, 6, 6, 6, 6, 6], (0, 6, {"ptrs_offset": 10})),
        (7, [60, 6], (0, 25, {"n_id": 2200})),
        (8, [60, 6, 6], (0, 26, {"n_id": 2201})),
    ]
    for symbol, lengths, (first, after_beat, change) in races:
        chosen = users[first:first + len(lengths)]
        target = after_user = chosen[0]
        if symbol == 6:
            target = chosen[1]
        if target not in chosen:
            raise RuntimeError(f"{case.name}: user {target} has no group in symbol {symbol}")
        groups = [case.group_beats(user, 0, symbol, beats // 3) for user, beats in zip(chosen, lengths)]
        new = moved(target, **change)
        case.wait_sweeps()
        case.strobe()
        beats = [beat for group in groups for beat in group]
        split = sum(lengths[:chosen.index(after_user)]) + after_beat
        if split == len(beats):
            raise RuntimeError(f"{case.name}: the write of symbol {symbol} follows pilot_tlast")
        case.events += beats[:split]
        release_writes(case, target, new)
        case.wait_sent()
        case.events += mark_last(beats[split:])
        case.wait_merged()
    for symbol in (9, 10):
        case.symbol(0, symbol, [(user, 8) for user in users])

    case.wait_sweeps()
    release_writes(case, users[4], moved(users[4], n_id=2300))
    case.wait_merged()
    release_writes(case, users[7], case.descriptors[users[7]] & ~(1 << 49))
    case.wait_merged()
    case.symbol(0, 11, [(user, 8) for user in users])
    case.symbol(0, 12, [(user, 8) for user in users])
    for symbol in range(1, 11):
        for user in users:
            case.data_run(0, symbol, user, 0, 6)
        case.data_end()
    return case


def mixed_users(case, short_users, ptrs=PTRS_NONE):
    """Users of a mixed DM-RS symbol, and its groups in user order."""
    long_users = [user for user in range(USERS) if user not in short_users]
    for index, user in enumerate(long_users):
        group, pair = divmod(index, 8)
        first, _ = mixed_rb_group(group)
        case.user(user, descriptor(first, 1500 + group, pair // 4, 2 * (pair % 4), ptrs, 0, (2,),
                                   layers=2),
                  case.random_channel())
    for index, user in enumerate(short_users):
        block, layer = divmod(index, 16)
        case.user(user, descriptor(MIXED_SHORT_RB + block, 1600 + block, layer // 8, layer % 8,
                                   ptrs, 0, (2,)),
                  case.random_channel())
    groups = []
    for user in range(USERS):
        if user in short_users:
            groups.append((user, 1))
        else:
            groups.append((user, mixed_rb_group(long_users.index(user) // 8)[1]))
    return groups


def case_rl7_short_heavy():
    case = Case("rl7_short_heavy", """
A full 16-layer DM-RS symbol made mostly of short groups, the first symbol after
the resets, so the Kalman engine is free when it starts. Users 0 to 251 have one
resource block and one layer (3 beats), and users 252 to 255 have four layers on
260, 260, 260 and 249 resource blocks (3,120, 3,120, 3,120 and 2,988 beats), 13,104
beats in all in slot 0 symbol 2. Symbols 3 and 4 carry PT-RS groups of sixteen of
the users, so that data symbol 2 depends on the measurements of symbol 2.
""", seed=0x5EED2701)
    for user in range(252):
        block, layer = divmod(user, 16)
        case.user(user, descriptor(block, 2400 + block, layer // 8, layer % 8, PTRS_K4, user % 12, (2,)),
                  case.random_channel())
    for index, user in enumerate(range(252, 256)):
        case.user(user, descriptor(0, 2500 + index, index % 2, 4 * (index // 2), PTRS_K4, 0, (2,),
                                   layers=4),
                  case.random_channel())
    groups = [(user, 1) for user in range(252)] + [(252, 260), (253, 260), (254, 260), (255, 249)]
    case.symbol(0, 2, groups)
    checked = list(range(0, 252, 17)) + [255]
    for symbol in (3, 4):
        case.symbol(0, symbol, [(user, 8) for user in checked])
    for user in checked:
        case.data_run(0, 2, user, 0, 6)
    case.data_end()
    return case


def case_rl8_mixed_after_pilotless():
    case = Case("rl8_mixed_after_pilotless", """
The mixed full DM-RS symbol with its 128 one-resource-block users first (users 0
to 127, 3 beats each), then 128 two-layer users of 16 or 17 resource blocks, in
slot 0 symbol 2 behind the pilot-less symbol 1. Symbol 0 holds one group and is
followed by 4,000 idle cycles, so the only sweep that runs when symbol 2 starts is
the pilot-less sweep, which opens at the strobe of symbol 2. Symbols 3 and 4
carry PT-RS groups of sixteen users, so that data symbol 2 depends on the
measurements of symbol 2.
""", seed=0x5EED2801)
    groups = mixed_users(case, range(0, 128), PTRS_K4)
    case.symbol(0, 0, [groups[0]])
    case.idle(4000)
    case.strobe()
    case.symbol(0, 2, groups)
    checked = list(range(0, USERS, 17))
    for symbol in (3, 4):
        case.symbol(0, symbol, [(user, 8) for user in checked])
    for user in checked:
        case.data_run(0, 2, user, 0, 6)
    case.data_end()
    return case


CASES = {
    "workload": case_workload,
    "timeline": case_timeline,
    "timeline_mixed": case_timeline_mixed,
    "rl1_strobe_window": case_rl1_strobe_window,
    "rl2_group_drops": case_rl2_group_drops,
    "rl3_tlast_tags": case_rl3_tlast_tags,
    "rl4_reset_points": case_rl4_reset_points,
    "rl5_descriptor_race": case_rl5_descriptor_race,
    "rl7_short_heavy": case_rl7_short_heavy,
    "rl8_mixed_after_pilotless": case_rl8_mixed_after_pilotless,
    "r1_reference": case_r1_reference,
    "r2_pilotless": case_r2_pilotless,
    "r3_tail": case_r3_tail,
    "r5_back_to_back": case_r5_back_to_back,
    "r7_config": case_r7_config,
    "r7_defaults": case_r7_defaults,
    "r9_one_beat": case_r9_one_beat,
    "r10_strobes": case_r10_strobes,
    "rc1_gap_user100": case_rc1_gap_user100,
    "rc2_slot": case_rc2_slot,
    "rc3_odd_ptrs": case_rc3_odd_ptrs,
    "rc4_stalled_data": case_rc4_stalled_data,
    "rc6_desc_busy": case_rc6_desc_busy,
    "rc7_order": case_rc7_order,
    "rc8_forced_write": case_rc8_forced_write,
    "rc9_slot_edge": case_rc9_slot_edge,
    "rc10_config_bits": case_rc10_config_bits,
    "rc11_reciprocal_ties": case_rc11_reciprocal_ties,
    "rc12_release_restart": case_rc12_release_restart,
    "rc13_release_in_sweep": case_rc13_release_in_sweep,
    "rc14_release_locked_bank": case_rc14_release_locked_bank,
    "rc15_release_reuse_queued": case_rc15_release_reuse_queued,
}


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

# The cases of the user release and of the strobe spacing
CASES.update({
    "rc16_user_reuse": case_rc16_user_reuse,
    "rc17_release_states": case_rc17_release_states,
    "rc18_release_core": case_rc18_release_core,
    "rc19_release_ring": case_rc19_release_ring,
    "rc20_strobe_spacing": case_rc20_strobe_spacing,
})


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args(argv)

    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in names:
        figures = CASES[name]().write(arguments.out / name)
        print(f"{name:20} events {figures['events']:6}  writes {figures['writes']:5}"
              f"  sweeps {figures['sweeps']:3}  coefficients {figures['coefficients']:5}"
              f"  data beats {figures['data_beats']:6}")
        if figures.get("figure"):
            print(f"{'':20} {figures['figure']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
