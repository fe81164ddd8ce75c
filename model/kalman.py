# ==============================================================================
# kalman.py : bit-exact model of the Kalman engine and smoother
# ==============================================================================

import dataclasses

from model.fixed import round_sat, saturate, wrap


# ------------------------------------------------------------------------------
# Sizes and word layouts
# ------------------------------------------------------------------------------

USERS = 256
SYMBOLS_PER_SLOT = 14
SLOTS_PER_FRAME = 20

PHASE_W = 24
COV_W = 20
GAIN_W = 20
DESC_W = 56
DESC_VALID_BIT = 49

# Fields of the state word: (low bit, width, signed)
STATE_FIELDS = {
    "theta":      (0, 24, True),
    "freq":       (24, 20, True),
    "rate":       (44, 20, True),
    "p00":        (64, 20, True),
    "p01":        (84, 20, True),
    "p02":        (104, 20, True),
    "p11":        (124, 20, True),
    "p12":        (144, 20, True),
    "p22":        (164, 20, True),
    "descriptor": (184, 56, False),
    "tracked":    (240, 1, False),
}

# Fields of a forward-estimate word
FORWARD_FIELDS = {
    "p00":      (0, 20, True),
    "p01":      (20, 20, True),
    "p02":      (40, 20, True),
    "k0":       (60, 20, True),
    "k1":       (80, 20, True),
    "k2":       (100, 20, True),
    "lag1":     (120, 24, True),
    "continued": (144, 1, False),
}

COVARIANCE_NAMES = ("p00", "p01", "p02", "p11", "p12", "p22")

# Initial covariance is the configuration value shifted up by this much
P0_SHIFT = 3

# Fixed exponent of the measurement noise: R = noise_scale * count * 2**34 / magnitude**2
NOISE_EXPONENT = 34

MULTIPLIES_PER_UPDATE = 29

# The noise shift is clamped to this range. Every nonzero product lies in
# [2**34, 2**37), so the clamp changes no result.
NOISE_SHIFT_MIN = 14
NOISE_SHIFT_MAX = 39


def pack(fields, values):
    word = 0
    for name, (low, width, _) in fields.items():
        word |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return word


def unpack(fields, word):
    values = {}
    for name, (low, width, is_signed) in fields.items():
        value = (word >> low) & ((1 << width) - 1)
        values[name] = wrap(value, width) if is_signed else value
    return values


# ------------------------------------------------------------------------------
# Reciprocal
# ------------------------------------------------------------------------------

def _seed(index):
    """1 / (1 + (index + 0.5) / 32) in Q1.18, rounded half up."""
    divisor = 65 + 2 * index
    return ((1 << 25) + divisor) // (2 * divisor)


SEED_TABLE = tuple(_seed(index) for index in range(32))


def normalize(value):
    """Mantissa in [2**18, 2**19) and exponent of a positive integer.

    value = mantissa * 2**(exponent - 18), exact up to exponent 18 and
    truncated above it.
    """
    if value <= 0:
        raise ValueError("normalize needs a positive value")
    exponent = value.bit_length() - 1
    if exponent <= 18:
        mantissa = value << (18 - exponent)
    else:
        mantissa = value >> (exponent - 18)
    return mantissa, exponent


class Counter:
    """Counts the multiplies of one user, to hold the schedule to its table."""

    def __init__(self):
        self.count = 0

    def mul(self, a, b):
        for operand in (a, b):
            if not -(1 << 19) <= operand < (1 << 19):
                raise OverflowError(f"multiplier operand {operand} exceeds 20 bits")
        self.count += 1
        return a * b


def newton(counter, mantissa):
    """Q1.18 reciprocal of a Q1.18 mantissa: seed and two Newton steps."""
    estimate = SEED_TABLE[(mantissa >> 13) & 0x1F]
    for _ in range(2):
        error = (1 << 19) - round_sat(counter.mul(mantissa, estimate), 18, 20)
        estimate = round_sat(counter.mul(estimate, error), 18, 20)
    return estimate




# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

CONFIG_NAMES = ("noise_scale", "q_phase", "q_freq", "q_rate", "p0_phase", "p0_freq", "p0_rate")

CONFIG_RESET = {
    "noise_scale": 0x0800,
    "q_phase":     0x0400,
    "q_freq":      0x0004,
    "q_rate":      0x0001,
    "p0_phase":    0x4000,
    "p0_freq":     0x0400,
    "p0_rate":     0x0001,
}


# ------------------------------------------------------------------------------
# One user
# ------------------------------------------------------------------------------

def predict(state, config):
    """Prediction by F = [[1, 1, 1/2], [0, 1, 1], [0, 0, 1]] plus Q, adds only."""
    theta, freq, rate = state["theta"], state["freq"], state["rate"]
    p00, p01, p02 = state["p00"], state["p01"], state["p02"]
    p11, p12, p22 = state["p11"], state["p12"], state["p22"]
    out = {}
    out["theta"] = wrap(theta + freq + round_sat(rate, 1, 20), PHASE_W)
    out["freq"] = saturate(freq + rate, 20)
    out["rate"] = rate
    out["p00"] = round_sat(4 * p00 + 8 * p01 + 4 * p02 + 4 * p11 + 4 * p12 + p22
                           + 4 * config["q_phase"], 2, COV_W)
    out["p01"] = round_sat(2 * p01 + 2 * p02 + 2 * p11 + 3 * p12 + p22, 1, COV_W)
    out["p02"] = round_sat(2 * p02 + 2 * p12 + p22, 1, COV_W)
    out["p11"] = saturate(p11 + 2 * p12 + p22 + config["q_freq"], COV_W)
    out["p12"] = saturate(p12 + p22, COV_W)
    out["p22"] = saturate(p22 + config["q_rate"], COV_W)
    return out


def row_gain(p00, p01, p02):
    """First element of the first row of P F', P00 + P01 + P02 / 2."""
    return round_sat(2 * p00 + 2 * p01 + p02, 1, COV_W)


def measurement_noise(counter, magnitude, count, noise_scale):
    mantissa, exponent = normalize(magnitude)
    inverse = newton(counter, mantissa)
    scale_count = counter.mul(count, noise_scale)
    square = round_sat(counter.mul(inverse, inverse), 18, 20)
    if scale_count == 0:
        counter.mul(square, 0)
        return 0
    scale_mantissa, scale_exponent = normalize(scale_count)
    product = counter.mul(square, scale_mantissa)
    shift = min(max(2 + 2 * exponent - scale_exponent, NOISE_SHIFT_MIN), NOISE_SHIFT_MAX)
    return round_sat(product, shift, 20)


@dataclasses.dataclass
class UserResult:
    state: dict
    forward: dict
    smoothed: int
    kind: str
    multiplies: int


def update_user(state, previous, older, entry, config, state_valid):
    """One user of one sweep.

    state is the state word read at the start of the sweep, previous and older
    the forward words of symbols k-1 and k-2, entry the user's measurement or
    None. Returns the words to write and the smoothed phase of symbol k-2.
    """
    counter = Counter()
    continued = bool(state_valid and state["tracked"])
    descriptor_valid = (state["descriptor"] >> DESC_VALID_BIT) & 1
    measured = (entry is not None and entry.magnitude > 0 and entry.count > 0
                and descriptor_valid)
    descriptor = state["descriptor"]

    # Untracked and unmeasured
    if not continued and not measured:
        new_state = {name: 0 for name in STATE_FIELDS}
        new_state["descriptor"] = descriptor
        return UserResult(new_state, {name: 0 for name in FORWARD_FIELDS}, 0, "idle", 0)

    # First measurement
    if not continued:
        new_state = {name: 0 for name in STATE_FIELDS}
        new_state["theta"] = wrap(entry.phase, PHASE_W)
        new_state["p00"] = config["p0_phase"] << P0_SHIFT
        new_state["p11"] = config["p0_freq"] << P0_SHIFT
        new_state["p22"] = config["p0_rate"] << P0_SHIFT
        new_state["descriptor"] = descriptor
        new_state["tracked"] = 1
        forward = {name: 0 for name in FORWARD_FIELDS}
        forward["p00"] = new_state["p00"]
        return UserResult(new_state, forward, 0, "start", 0)

    ahead = predict(state, config)
    lag2_base = previous["lag1"] if previous["continued"] else None

    # Prediction only
    if not measured:
        new_state = dict(ahead)
        new_state["descriptor"] = descriptor
        new_state["tracked"] = 1
        forward = {"p00": ahead["p00"], "p01": ahead["p01"], "p02": ahead["p02"],
                   "k0": 0, "k1": 0, "k2": 0, "lag1": state["theta"], "continued": 1}
        smoothed = lag2_base if lag2_base is not None else 0
        return UserResult(new_state, forward, smoothed, "predict", 0)

    # Innovation
    innovation = wrap(entry.phase - ahead["theta"], PHASE_W)
    innovation = round_sat(innovation, 4, 20)

    # Innovation variance and its reciprocal
    noise = measurement_noise(counter, entry.magnitude, entry.count, config["noise_scale"])
    total = max(ahead["p00"] + noise, 1)
    mantissa, exponent = normalize(total)
    inverse = newton(counter, mantissa)

    # Gain and weighted innovation
    gain = [round_sat(counter.mul(ahead[name], inverse), exponent, 20)
            for name in ("p00", "p01", "p02")]
    weight = round_sat(counter.mul(innovation, inverse), exponent + 6, 20)

    # State update
    new_state = {}
    new_state["theta"] = wrap(ahead["theta"] + round_sat(counter.mul(gain[0], innovation), 14, 24),
                              PHASE_W)
    new_state["freq"] = saturate(ahead["freq"] + round_sat(counter.mul(gain[1], innovation), 14, 20), 20)
    new_state["rate"] = saturate(ahead["rate"] + round_sat(counter.mul(gain[2], innovation), 14, 20), 20)

    # Covariance update, P = (I - K H) P-
    pairs = {"p00": (0, "p00"), "p01": (0, "p01"), "p02": (0, "p02"),
             "p11": (1, "p01"), "p12": (1, "p02"), "p22": (2, "p02")}
    for name, (row, column) in pairs.items():
        term = round_sat(counter.mul(gain[row], ahead[column]), 18, 20)
        value = saturate(ahead[name] - term, COV_W)
        if name in ("p00", "p11", "p22"):
            value = max(value, 0)
        new_state[name] = value
    new_state["descriptor"] = descriptor
    new_state["tracked"] = 1

    # Lag 1
    lag1_gain = row_gain(state["p00"], state["p01"], state["p02"])
    lag1 = wrap(state["theta"] + round_sat(counter.mul(lag1_gain, weight), 8, 24), PHASE_W)

    # Lag 2, from the cross covariance carried through symbol k-1
    cross = [row_gain(older["p00"], older["p01"], older["p02"]),
             saturate(older["p01"] + older["p02"], COV_W),
             older["p02"]]
    reduced = [saturate(cross[index] - round_sat(counter.mul(cross[0], previous[f"k{index}"]), 18, 20),
                        COV_W) for index in range(3)]
    lag2_gain = round_sat(2 * reduced[0] + 2 * reduced[1] + reduced[2], 1, COV_W)
    lag2_step = round_sat(counter.mul(lag2_gain, weight), 8, 24)
    smoothed = wrap(lag2_base + lag2_step, PHASE_W) if lag2_base is not None else 0

    if counter.count != MULTIPLIES_PER_UPDATE:
        raise AssertionError(f"{counter.count} multiplies for one update")

    forward = {"p00": new_state["p00"], "p01": new_state["p01"], "p02": new_state["p02"],
               "k0": gain[0], "k1": gain[1], "k2": gain[2], "lag1": lag1, "continued": 1}
    return UserResult(new_state, forward, smoothed, "update", counter.count)


# ------------------------------------------------------------------------------
# Tags
# ------------------------------------------------------------------------------

def tag_back(slot, symbol, distance):
    index = slot * SYMBOLS_PER_SLOT + symbol - distance
    index %= SLOTS_PER_FRAME * SYMBOLS_PER_SLOT
    return index // SYMBOLS_PER_SLOT, index % SYMBOLS_PER_SLOT


# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

@dataclasses.dataclass
class SweepResult:
    tag: tuple
    smoothed: list
    discarded: int
    kinds: list


class Engine:
    """Per-user memories, forward banks and sweep rules of the engine.

    Memories keep their contents over reset() as the macros do, and the
    state words hold the pilot descriptors written over the ring.
    """

    def __init__(self):
        self.state_words = [0] * USERS
        self.forward_words = [[0] * USERS for _ in range(3)]
        self.config = dict(CONFIG_RESET)
        self.reset()

    def reset(self):
        self.state_valid = False
        self.bank = 0
        self.discarded_total = 0
        self.sweep_count = 0

    def configure(self, config):
        self.config = {name: config[name] & 0xFFFF for name in CONFIG_NAMES}

    def write_descriptor(self, user, descriptor):
        """A descriptor written with its valid bit clear ends the user's track."""
        state = unpack(STATE_FIELDS, self.state_words[user])
        state["descriptor"] = descriptor & ((1 << DESC_W) - 1)
        if not (descriptor >> DESC_VALID_BIT) & 1:
            state["tracked"] = 0
        self.state_words[user] = pack(STATE_FIELDS, state)

    def load_descriptors(self, descriptors):
        for user, descriptor in enumerate(descriptors):
            if unpack(STATE_FIELDS, self.state_words[user])["descriptor"] != descriptor:
                self.write_descriptor(user, descriptor)

    def descriptor(self, user):
        return unpack(STATE_FIELDS, self.state_words[user])["descriptor"]

    def sweep(self, entries, descriptors=None):
        """Run one sweep from the FIFO entries of one symbol, symbol-end last."""
        if descriptors is not None:
            self.load_descriptors(descriptors)
        if not entries or not entries[-1].symbol_end:
            raise ValueError("a sweep ends with its symbol-end entry")
        slot, symbol = entries[0].slot, entries[0].symbol
        back_slot, back_symbol = tag_back(slot, symbol, 2)
        write_bank = self.bank
        previous_bank = (self.bank + 2) % 3
        older_bank = (self.bank + 1) % 3

        measurements = {}
        position = 0
        discarded = 0
        for entry in entries[:-1]:
            if entry.user < position or entry.user in measurements:
                discarded += 1
                continue
            measurements[entry.user] = entry
            position = entry.user

        smoothed = []
        kinds = []
        for user in range(USERS):
            state = unpack(STATE_FIELDS, self.state_words[user])
            previous = unpack(FORWARD_FIELDS, self.forward_words[previous_bank][user])
            older = unpack(FORWARD_FIELDS, self.forward_words[older_bank][user])
            result = update_user(state, previous, older, measurements.get(user), self.config,
                                 self.state_valid)
            self.state_words[user] = pack(STATE_FIELDS, result.state)
            self.forward_words[write_bank][user] = pack(FORWARD_FIELDS, result.forward)
            smoothed.append((user, back_slot, back_symbol, result.smoothed))
            kinds.append(result.kind)

        self.bank = (self.bank + 1) % 3
        self.state_valid = True
        self.discarded_total += discarded
        self.sweep_count += 1
        return SweepResult((slot, symbol), smoothed, discarded, kinds)
