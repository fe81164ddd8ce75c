# ==============================================================================
# pilot.py : bit-exact model of the pilot phase estimator
# ==============================================================================

import cmath
import dataclasses
import math
import sys

from model.fixed import saturate
from model.fixed import saturate_unsigned


# ------------------------------------------------------------------------------
# Sizes and formats
# ------------------------------------------------------------------------------

SYMBOLS_PER_SLOT = 14
SLOTS_PER_FRAME = 20
ACC_W = 32
COUNT_W = 16
MAG_W = 32
PHASE_W = 24
NORM_W = 24
CORDIC_W = 26

# round(atan(2**-i) / (2 pi) * 2**24), the CORDIC angle of iteration i in turns
CORDIC_ANGLES = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
    41, 20, 10, 5, 3, 1, 1,
)
QUARTER_TURN = 1 << (PHASE_W - 2)


# ------------------------------------------------------------------------------
# Descriptor
# ------------------------------------------------------------------------------

# (name, low bit, width) of each field of the 56-bit pilot descriptor
DESCRIPTOR_FIELDS = (
    ("first_rb",     0,  9),
    ("n_id",         9, 16),
    ("n_scid",      25,  1),
    ("port",        26,  3),
    ("ptrs_spacing", 29, 2),
    ("ptrs_offset", 31,  4),
    ("dmrs_mask",   35, 14),
    ("valid",       49,  1),
    ("layers_m1",   50,  3),
)


def decode_descriptor(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}


def encode_descriptor(first_rb=0, n_id=0, n_scid=0, port=0, ptrs_spacing=0,
                      ptrs_offset=0, dmrs_mask=0, valid=1, layers=1):
    values = {
        "first_rb": first_rb, "n_id": n_id, "n_scid": n_scid, "port": port,
        "ptrs_spacing": ptrs_spacing, "ptrs_offset": ptrs_offset,
        "dmrs_mask": dmrs_mask, "valid": valid, "layers_m1": layers - 1,
    }
    word = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"descriptor field {name} = {value} out of range")
        word |= value << low
    return word


# ------------------------------------------------------------------------------
# Gold sequence, TS 38.211 section 5.2.1
# ------------------------------------------------------------------------------

NC = 1600
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def gold_bits(c_init, start, length):
    """c(n) for n = start .. start + length - 1, stepped one bit at a time."""
    total = NC + start + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[NC + n] ^ x2[NC + n] for n in range(start, start + length)]


def jump_rows(taps, distance):
    """Rows of the matrix that moves a 31-bit window forward by distance bits.

    Row j is the mask of window bits whose sum is bit j of the moved window.
    """
    rows = [1 << j for j in range(31)]
    for _ in range(distance):
        new = 0
        for tap in taps:
            new ^= rows[tap]
        rows = rows[1:] + [new]
    return rows


def jump(window, rows):
    out = 0
    for j, mask in enumerate(rows):
        out |= (bin(window & mask).count("1") & 1) << j
    return out


# One jump matrix for each octal digit of D = 800 + m0
JUMP_STRIDES = (2, 16, 128, 1024)
X1_JUMPS = tuple(jump_rows(X1_TAPS, stride) for stride in JUMP_STRIDES)
X2_JUMPS = tuple(jump_rows(X2_TAPS, stride) for stride in JUMP_STRIDES)


def jump_digits(m0):
    distance = NC // 2 + m0
    return [(distance >> (3 * d)) & 7 for d in range(len(JUMP_STRIDES))]


def generator_start(c_init, m0):
    """Windows of x1 and x2 at bit NC + 2 m0, formed as the jump-ahead does it.

    Every cycle each octal digit that is not yet zero applies its matrix once.
    """
    x1 = 1
    x2 = c_init
    digits = jump_digits(m0)
    while any(digits):
        for d, digit in enumerate(digits):
            if digit:
                x1 = jump(x1, X1_JUMPS[d])
                x2 = jump(x2, X2_JUMPS[d])
                digits[d] -= 1
    return x1, x2


# ------------------------------------------------------------------------------
# Reference, TS 38.211 sections 6.4.1.1 and 6.4.1.2
# ------------------------------------------------------------------------------

def c_init_of(n_id, n_scid, slot, symbol):
    return ((1 << 17) * (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * n_id + 1)
            + 2 * n_id + n_scid) % (1 << 31)


@dataclasses.dataclass(frozen=True)
class Plan:
    """How the elements of one user group map onto the sequence."""
    kind: str
    c_init: int
    m0: int
    layers: int
    stride: int
    second_symbol: bool
    port: int

    def position(self, slot_index):
        """Sequence index and cover sign of element slot slot_index of the group."""
        if self.kind == "ptrs":
            return self.m0 + self.stride * slot_index, 1
        layer = slot_index % self.layers
        m = self.m0 + slot_index // self.layers
        port = (self.port + layer) % 8
        sign = 1
        if (m & 1) and (port & 1):
            sign = -sign
        if self.second_symbol and port >= 4:
            sign = -sign
        return m, sign


def plan_of(descriptor, slot, symbol):
    """Sequence plan of a group, or None when the group has no reference."""
    fields = decode_descriptor(descriptor)
    if not fields["valid"] or symbol >= SYMBOLS_PER_SLOT:
        return None
    mask = fields["dmrs_mask"]
    if (mask >> symbol) & 1:
        second = symbol > 0 and bool((mask >> (symbol - 1)) & 1)
        return Plan("dmrs", c_init_of(fields["n_id"], fields["n_scid"], slot, symbol),
                    6 * fields["first_rb"], fields["layers_m1"] + 1, 1, second,
                    fields["port"])
    if fields["ptrs_spacing"] in (1, 2) and mask:
        first_dmrs = (mask & -mask).bit_length() - 1
        spacing = 2 * fields["ptrs_spacing"]
        m0 = 6 * fields["first_rb"] + (fields["ptrs_offset"] >> 1)
        return Plan("ptrs", c_init_of(fields["n_id"], fields["n_scid"], slot, first_dmrs),
                    m0, 1, 6 * spacing, False, fields["port"])
    return None


def reference_bits(plan, slots):
    """(c(2m), c(2m+1), sign) for element slots 0 .. slots - 1 of a group."""
    positions = [plan.position(e) for e in range(slots)]
    last = max(m for m, _ in positions)
    bits = gold_bits(plan.c_init, 2 * plan.m0, 2 * (last - plan.m0) + 2)
    out = []
    for m, sign in positions:
        offset = 2 * (m - plan.m0)
        out.append((bits[offset], bits[offset + 1], sign))
    return out


def reference(descriptor, slot, symbol, layers=None, resource_blocks=1):
    """Reference elements of a group in stream order, as (re, im) of +1 or -1.

    The transmitted pilot is (re + j im) / sqrt(2). A DM-RS group holds six
    elements per resource block for every layer, and a PT-RS group one element
    every K resource blocks of the allocation.
    """
    plan = plan_of(descriptor, slot, symbol)
    if plan is None:
        return []
    if plan.kind == "dmrs":
        if layers is not None and layers != plan.layers:
            raise ValueError(f"descriptor holds {plan.layers} layers, not {layers}")
        slots = 6 * resource_blocks * plan.layers
    else:
        spacing = plan.stride // 6
        slots = (resource_blocks + spacing - 1) // spacing
    return [(sign * (1 - 2 * c0), sign * (1 - 2 * c1))
            for c0, c1, sign in reference_bits(plan, slots)]


# ------------------------------------------------------------------------------
# Vectoring CORDIC
# ------------------------------------------------------------------------------

def normalize_shift(i, q):
    """Smallest right shift (0 to 8) that brings both sums into 24 signed bits."""
    for shift in range(8):
        if all(-(1 << (NORM_W - 1)) <= (v >> shift) < (1 << (NORM_W - 1)) for v in (i, q)):
            return shift
    return 8


def cordic_vector(i, q):
    """Phase (24-bit turns), magnitude (32 bits) and saturation flag of i + j q.

    The sums are normalized into 24 bits first. Shifts truncate toward minus
    infinity. The magnitude carries the CORDIC gain of about 1.6468, is shifted
    back by the normalization and saturates at 2**32 - 1.
    """
    shift = normalize_shift(i, q)
    i >>= shift
    q >>= shift
    if i >= 0:
        x, y, z = i, q, 0
    elif q >= 0:
        x, y, z = q, -i, QUARTER_TURN
    else:
        x, y, z = -q, i, -QUARTER_TURN
    for k, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        for value in (x, y):
            if not -(1 << (CORDIC_W - 1)) <= value < (1 << (CORDIC_W - 1)):
                raise OverflowError("CORDIC register out of range")
    phase = z & ((1 << PHASE_W) - 1)
    magnitude = x << shift
    return phase, saturate_unsigned(magnitude, MAG_W), magnitude >= (1 << MAG_W)


# ------------------------------------------------------------------------------
# Correlation and accumulation
# ------------------------------------------------------------------------------

def split_element(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return i - ((i >> 15) << 16), q - ((q >> 15) << 16)


def beat_elements(tdata, tkeep):
    """[(present, mixed, i, q)] for elements 0 and 1 of a beat."""
    out = []
    for index in range(2):
        nibble = (tkeep >> (4 * index)) & 0xF
        i, q = split_element(tdata >> (32 * index))
        out.append((nibble == 0xF, nibble not in (0x0, 0xF), i, q))
    return out


def correlate(i, q, c0, c1, sign):
    """sign * (i + j q) * (a - j b) with a = 1 - 2 c0 and b = 1 - 2 c1."""
    a = 1 - 2 * c0
    b = 1 - 2 * c1
    return sign * (a * i + b * q), sign * (a * q - b * i)


def accumulate(plan, beats):
    """Correlation sums, present-element count and saturation flag of a group."""
    slots = 2 * len(beats)
    refs = reference_bits(plan, slots)
    acc_i = 0
    acc_q = 0
    count = 0
    saturated = False
    for index, (tdata, tkeep) in enumerate(beats):
        sum_i = acc_i
        sum_q = acc_q
        present = 0
        for lane, (is_present, _, i, q) in enumerate(beat_elements(tdata, tkeep)):
            if is_present:
                c0, c1, sign = refs[2 * index + lane]
                part_i, part_q = correlate(i, q, c0, c1, sign)
                sum_i += part_i
                sum_q += part_q
                present += 1
        acc_i = saturate(sum_i, ACC_W)
        acc_q = saturate(sum_q, ACC_W)
        saturated |= acc_i != sum_i or acc_q != sum_q
        saturated |= count + present > (1 << COUNT_W) - 1
        count = saturate_unsigned(count + present, COUNT_W)
    return acc_i, acc_q, count, saturated


def measure(descriptor, slot, symbol, beats):
    """Measurement of one group of (tdata, tkeep) beats, or None if it is dropped."""
    plan = plan_of(descriptor, slot, symbol)
    if plan is None:
        return None
    acc_i, acc_q, count, saturated = accumulate(plan, beats)
    phase, magnitude, clipped = cordic_vector(acc_i, acc_q)
    return {"phase": phase, "magnitude": magnitude, "count": count,
            "acc_i": acc_i, "acc_q": acc_q, "saturated": saturated or clipped}


# ------------------------------------------------------------------------------
# Stream rules
# ------------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Entry:
    symbol_end: bool
    user: int
    slot: int
    symbol: int
    phase: int = 0
    magnitude: int = 0
    count: int = 0

    def pack(self):
        """meas_entry_t as an integer, symbol_end in the top bit."""
        word = int(self.symbol_end)
        for value, width in ((self.user, 8), (self.slot, 5), (self.symbol, 4),
                             (self.phase, 24), (self.magnitude, 32), (self.count, 16)):
            word = (word << width) | (value & ((1 << width) - 1))
        return word


def next_tag(tag):
    """Tags of the symbol after tag. Tags out of range wrap in their own widths."""
    slot, symbol = tag
    if symbol == SYMBOLS_PER_SLOT - 1:
        slot = 0 if slot == SLOTS_PER_FRAME - 1 else (slot + 1) % 32
        return slot, 0
    return slot, (symbol + 1) % 16


STATUS_FLAGS = ("out_of_order", "mixed_keep", "tag_change", "late_pilot",
                "no_reference", "missing_first", "saturated", "strobe_overrun")
DROPPED_MAX = 255


class Stream:
    """Grouping, drop rules and symbol-end insertion at the measurement FIFO.

    beat() and strobe() take events in the order the unit sees them and return
    the FIFO entries that they complete.
    """

    def __init__(self, descriptor_of):
        self.descriptor_of = descriptor_of
        self.reset()

    def reset(self):
        self.open_tag = None
        self.last_tag = None
        self.last_user = None
        self.seen_strobe = False
        self.opened_since_strobe = False
        self.group_user = None
        self.group_tag = None
        self.group_descriptor = 0
        self.group_beats = []
        self.dropping = False
        self.flags = {name: False for name in STATUS_FLAGS}
        self.dropped = 0

    def _close_group(self):
        entries = []
        if self.group_beats:
            result = measure(self.group_descriptor, self.group_tag[0],
                             self.group_tag[1], self.group_beats)
            if result is None:
                self.flags["no_reference"] = True
                self.dropped += 1
            else:
                self.flags["saturated"] |= result["saturated"]
                entries.append(Entry(False, self.group_user, self.group_tag[0], self.group_tag[1],
                                     result["phase"], result["magnitude"], result["count"]))
        self.group_user = None
        self.group_tag = None
        self.group_beats = []
        self.dropping = False
        return entries

    def _end_symbol(self):
        entries = self._close_group()
        entries.append(Entry(True, 0, self.open_tag[0], self.open_tag[1]))
        self.last_tag = self.open_tag
        self.open_tag = None
        self.last_user = None
        return entries

    def beat(self, user, slot, symbol, tdata, tkeep=0xFF, last=False):
        tag = (slot, symbol)
        entries = []
        for _, mixed, _, _ in beat_elements(tdata, tkeep):
            self.flags["mixed_keep"] |= mixed

        # late pilots of an ended symbol
        if tag == self.last_tag:
            self.flags["late_pilot"] = True
            return entries

        # symbol change
        if self.open_tag is not None and tag != self.open_tag:
            self.flags["tag_change"] = True
            entries += self._end_symbol()
        if self.open_tag is None:
            self.open_tag = tag
            self.opened_since_strobe = True

        # group change
        if self.group_user != user or self.group_tag != tag:
            entries += self._close_group()
            self.group_user = user
            self.group_tag = tag
            self.group_descriptor = self.descriptor_of(user)
            if self.last_user is not None and user <= self.last_user:
                self.flags["out_of_order"] = True
                self.dropping = True
                self.dropped += 1
            else:
                self.last_user = user
                if (tkeep & 0xF) != 0xF:
                    self.flags["missing_first"] = True
        if not self.dropping:
            self.group_beats.append((tdata, tkeep))

        if last:
            entries += self._end_symbol()
        return entries

    def strobe(self):
        entries = []
        if self.open_tag is not None:
            entries += self._end_symbol()
        elif self.seen_strobe and not self.opened_since_strobe:
            self.open_tag = next_tag(self.last_tag) if self.last_tag is not None else (0, 0)
            entries += self._end_symbol()
        self.seen_strobe = True
        self.opened_since_strobe = False
        return entries

    def status(self):
        word = 0
        for bit, name in enumerate(STATUS_FLAGS):
            word |= int(self.flags[name]) << bit
        return word | (min(self.dropped, DROPPED_MAX) << 8)


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------

def self_check():
    failures = 0

    # jump-ahead windows against the bit-serial generator
    for c_init, m0 in ((0, 0), (1, 3), (0x2A5F3C1, 600), (0x7FFFFFFF, 1649), (12345, 1)):
        x1, x2 = generator_start(c_init, m0)
        window = x1 ^ x2
        expect = gold_bits(c_init, 2 * m0, 31)
        got = [(window >> j) & 1 for j in range(31)]
        if got != expect:
            print(f"FAIL jump c_init={c_init:#x} m0={m0}")
            failures += 1

    # a clean rotation is recovered by correlation and CORDIC
    descriptor = encode_descriptor(first_rb=100, n_id=517, port=2, dmrs_mask=0b100, layers=2)
    refs = reference(descriptor, 3, 2, resource_blocks=10)
    turns = 0.3 / (2 * math.pi)
    rotation = cmath.exp(2j * math.pi * turns)
    words = []
    for re, im in refs:
        value = complex(re, im) * rotation * 8000
        i = int(round(value.real)) & 0xFFFF
        q = int(round(value.imag)) & 0xFFFF
        words.append(i | (q << 16))
    beats = [(words[k] | (words[k + 1] << 32), 0xFF) for k in range(0, len(words), 2)]
    result = measure(descriptor, 3, 2, beats)
    exact = math.atan2(result["acc_q"], result["acc_i"]) / (2 * math.pi)
    error = ((result["phase"] - round(exact * (1 << PHASE_W)) + (1 << 23)) % (1 << 24)) - (1 << 23)
    if abs(error) > 8 or abs(exact - turns) > 1e-4 or result["count"] != len(refs):
        print(f"FAIL rotation phase={result['phase']:#x} error={error} count={result['count']}")
        failures += 1

    # magnitude carries the CORDIC gain
    gain = result["magnitude"] / math.hypot(result["acc_i"], result["acc_q"])
    if abs(gain - 1.6468) > 1e-3:
        print(f"FAIL magnitude gain {gain:.5f}")
        failures += 1

    print(f"pilot self-check: {failures} failures")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
