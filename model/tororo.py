# ==============================================================================
# tororo.py : bit-exact model of the whole tracker
# ==============================================================================

import argparse
import dataclasses
import pathlib
import sys

from model import coefgen
from model import kalman
from model import pilot


# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

USERS = 256
DESC_W = 56


# ------------------------------------------------------------------------------
# Ring registers
# ------------------------------------------------------------------------------

# Addresses follow the register map of the control unit, reset values the
# Kalman engine.
REGISTERS = {
    "noise_scale":    (0x08, kalman.CONFIG_RESET["noise_scale"]),
    "q_phase":        (0x09, kalman.CONFIG_RESET["q_phase"]),
    "q_freq":         (0x0a, kalman.CONFIG_RESET["q_freq"]),
    "q_rate":         (0x0b, kalman.CONFIG_RESET["q_rate"]),
    "p0_phase":       (0x0c, kalman.CONFIG_RESET["p0_phase"]),
    "p0_freq":        (0x0d, kalman.CONFIG_RESET["p0_freq"]),
    "p0_rate":        (0x0e, kalman.CONFIG_RESET["p0_rate"]),
    "desc_data0":     (0x10, 0x0000),
    "desc_data1":     (0x11, 0x0000),
    "desc_data2":     (0x12, 0x0000),
    "desc_data3":     (0x13, 0x0000),
    "desc_user":      (0x14, 0x0000),
}
CONFIG_NAMES = ("noise_scale", "q_phase", "q_freq", "q_rate",
                "p0_phase", "p0_freq", "p0_rate")
DESC_DATA_NAMES = ("desc_data0", "desc_data1", "desc_data2", "desc_data3")
ADDRESS_NAMES = {address: name for name, (address, _) in REGISTERS.items()}


def descriptor_writes(user, descriptor):
    """Ring writes that load one user's pilot descriptor."""
    writes = []
    for index, name in enumerate(DESC_DATA_NAMES):
        writes.append((REGISTERS[name][0], (descriptor >> (16 * index)) & 0xFFFF))
    writes.append((REGISTERS["desc_user"][0], user & 0xFF))
    return writes


def config_writes(config):
    return [(REGISTERS[name][0], config[name] & 0xFFFF)
            for name in CONFIG_NAMES if name in config]


# ------------------------------------------------------------------------------
# Events at the pilot port
# ------------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Beat:
    user: int
    symbol: int
    slot: int
    tdata: int
    tkeep: int = 0xFF
    last: bool = False


@dataclasses.dataclass(frozen=True)
class Strobe:
    pass


@dataclasses.dataclass(frozen=True)
class Idle:
    cycles: int


@dataclasses.dataclass(frozen=True)
class RingWrite:
    address: int
    value: int


@dataclasses.dataclass(frozen=True)
class RingBatch:
    """The next count lines of config.hex, written while pilots go on."""
    count: int


@dataclasses.dataclass(frozen=True)
class CoreReset:
    pass


@dataclasses.dataclass(frozen=True)
class RingReset:
    pass


# ------------------------------------------------------------------------------
# Unit model adapters
# ------------------------------------------------------------------------------

def pilot_reference(descriptor, slot, symbol, resource_blocks):
    return pilot.reference(descriptor, slot, symbol, resource_blocks=resource_blocks)


def coefficient(phase):
    return coefgen.coefficient(phase)


# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

@dataclasses.dataclass
class Sweep:
    index: int
    tag: tuple
    entries: list
    smoothed: list
    coefficients: dict
    discarded: int = 0


class Block:
    def __init__(self):
        self.registers = {name: reset for name, (_, reset) in REGISTERS.items()}
        self.descriptors = [0] * USERS
        self.engine = kalman.Engine()
        self.front = pilot.Stream(lambda user: self.engine.descriptor(user))
        self.pending_config = None
        self.fifo = []
        self.sweeps = []
        self.coefficients = {}
        self.held_writes = []

    # Configuration

    def config(self):
        return {name: self.registers[name] for name in CONFIG_NAMES}

    def ring_write(self, address, value):
        name = ADDRESS_NAMES.get(address)
        if name is None:
            return
        self.registers[name] = value & 0xFFFF
        if name == "desc_user":
            descriptor = 0
            for index, data_name in enumerate(DESC_DATA_NAMES):
                descriptor |= self.registers[data_name] << (16 * index)
            self.descriptors[value & 0xFF] = descriptor & ((1 << DESC_W) - 1)
            self.held_writes.append((value & 0xFF, self.descriptors[value & 0xFF]))
            if not self.fifo:
                self._merge_descriptors()
        elif name in CONFIG_NAMES:
            self.pending_config = self.config()

    def ring_reset(self):
        for name, (_, reset) in REGISTERS.items():
            self.registers[name] = reset
        self.pending_config = self.config()

    def core_reset(self):
        self.front.reset()
        self.fifo = []
        self.engine.reset()
        self._merge_descriptors()

    # A write that arrives while a sweep is open is merged after it closes.
    def _merge_descriptors(self):
        for user, descriptor in self.held_writes:
            self.engine.write_descriptor(user, descriptor)
        self.held_writes = []

    # Sweeps

    def _run_sweep(self, entries):
        if self.pending_config is not None or not self.sweeps:
            self.engine.configure(self.pending_config or self.config())
            self.pending_config = None
        result = self.engine.sweep(entries)
        coefficients = {}
        for user, slot, symbol, phase in result.smoothed:
            coefficients[user] = coefficient(phase)
            self.coefficients[(slot, symbol, user)] = coefficients[user]
        tag = (entries[-1].slot, entries[-1].symbol)
        sweep = Sweep(len(self.sweeps), tag, entries, result.smoothed, coefficients,
                      result.discarded)
        self.sweeps.append(sweep)
        return sweep

    def _push(self, entries):
        for entry in entries:
            self.fifo.append(entry)
            if entry.symbol_end:
                symbol_entries = self.fifo
                self.fifo = []
                self._run_sweep(symbol_entries)
                self._merge_descriptors()

    def event(self, event):
        if isinstance(event, Beat):
            self._push(self.front.beat(event.user, event.slot, event.symbol,
                                       event.tdata, event.tkeep, event.last))
        elif isinstance(event, Strobe):
            self._push(self.front.strobe())
        elif isinstance(event, RingWrite):
            self.ring_write(event.address, event.value)
        elif isinstance(event, CoreReset):
            self.core_reset()
        elif isinstance(event, RingReset):
            self.ring_reset()

    def run(self, events):
        for event in events:
            self.event(event)
        return self


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

KIND_BEAT = 0
KIND_STROBE = 1
KIND_IDLE = 2
KIND_RING_WRITE = 3


def pack_event(event):
    if isinstance(event, Beat):
        word = KIND_BEAT << 124
        word |= int(event.last) << 123
        word |= (event.tkeep & 0xFF) << 115
        word |= (event.slot & 0x1F) << 110
        word |= (event.symbol & 0xF) << 106
        word |= (event.user & 0xFF) << 98
        word |= event.tdata & ((1 << 64) - 1)
    elif isinstance(event, Strobe):
        word = KIND_STROBE << 124
    elif isinstance(event, Idle):
        word = (KIND_IDLE << 124) | (event.cycles & 0xFFFF)
    elif isinstance(event, RingBatch):
        word = (KIND_RING_WRITE << 124) | (event.count & 0xFFFF)
    else:
        raise TypeError(f"no file form for {event!r}")
    return f"{word:032x}"


def unpack_event(text):
    word = int(text, 16)
    kind = word >> 124
    if kind == KIND_BEAT:
        return Beat(user=(word >> 98) & 0xFF, symbol=(word >> 106) & 0xF,
                    slot=(word >> 110) & 0x1F, tdata=word & ((1 << 64) - 1),
                    tkeep=(word >> 115) & 0xFF, last=bool((word >> 123) & 1))
    if kind == KIND_STROBE:
        return Strobe()
    if kind == KIND_IDLE:
        return Idle(word & 0xFFFF)
    if kind == KIND_RING_WRITE:
        return RingBatch(word & 0xFFFF)
    raise ValueError(f"unknown event kind {kind} in {text}")


def pack_coefficient(slot, symbol, user, cos, sin):
    word = ((slot & 0x1F) << 59) | ((symbol & 0xF) << 55) | ((user & 0xFF) << 47)
    word |= ((sin & 0xFFFF) << 16) | (cos & 0xFFFF)
    return f"{word:016x}"


def unpack_coefficient(text):
    word = int(text, 16)
    cos = word & 0xFFFF
    sin = (word >> 16) & 0xFFFF
    return ((word >> 59) & 0x1F, (word >> 55) & 0xF, (word >> 47) & 0xFF,
            cos - ((cos >> 15) << 16), sin - ((sin >> 15) << 16))


def read_lines(path):
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def case_events(folder):
    """Events of a case folder, with config.hex spread over its ring batches."""
    folder = pathlib.Path(folder)
    writes = []
    for line in read_lines(folder / "config.hex"):
        word = int(line, 16)
        writes.append(RingWrite(word >> 16, word & 0xFFFF))
    events = [unpack_event(line) for line in read_lines(folder / "pilot.hex")]
    claimed = sum(event.count for event in events if isinstance(event, RingBatch))
    if claimed > len(writes):
        raise ValueError(f"{folder}: pilot.hex claims {claimed} ring writes of {len(writes)}")
    position = len(writes) - claimed
    expanded = writes[:position]
    for event in events:
        if isinstance(event, RingBatch):
            expanded += writes[position:position + event.count]
            position += event.count
        else:
            expanded.append(event)
    return expanded


def run_case(folder):
    return Block().run(case_events(folder))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the block model on case folders.")
    parser.add_argument("cases", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args(argv)

    failures = 0
    for folder in arguments.cases:
        block = run_case(folder)
        expected = [unpack_coefficient(line) for line in read_lines(folder / "coef.hex")]
        mismatches = 0
        for slot, symbol, user, cos, sin in expected:
            if block.coefficients.get((slot, symbol, user)) != (cos, sin):
                mismatches += 1
        status = "ok" if mismatches == 0 and expected else "MISMATCH"
        failures += status != "ok"
        print(f"{folder.name:24} sweeps {len(block.sweeps):3}  coefficients {len(expected):6}"
              f"  mismatches {mismatches:6}  {status}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
