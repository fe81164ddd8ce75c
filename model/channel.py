# ==============================================================================
# channel.py : per-user phase channel and deterministic noise
# ==============================================================================

import dataclasses
import math

from model.fixed import saturate


# ------------------------------------------------------------------------------
# Random numbers
# ------------------------------------------------------------------------------

class SplitMix64:
    """Small deterministic generator, so vectors never depend on Python's random."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & self.MASK
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / float(1 << 53)

    def noise(self, amplitude):
        """Integer noise in -amplitude .. amplitude, triangular."""
        if amplitude <= 0:
            return 0
        return self.below(amplitude + 1) - self.below(amplitude + 1)


# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------

@dataclasses.dataclass
class Channel:
    phase: float = 0.0          # turns at symbol index 0
    frequency: float = 0.0      # turns per symbol
    rate: float = 0.0           # turns per symbol squared
    amplitude: int = 4096       # element amplitude of a unit reference
    noise: int = 0              # peak noise per component

    def phase_at(self, index):
        return self.phase + self.frequency * index + 0.5 * self.rate * index * index

    def receive(self, reference, index, generator):
        """Rotate unit-power reference elements and quantize to 16 bits."""
        angle = 2.0 * math.pi * self.phase_at(index)
        cos = math.cos(angle)
        sin = math.sin(angle)
        scale = self.amplitude / math.sqrt(2.0)
        received = []
        for ref_i, ref_q in reference:
            i = scale * (ref_i * cos - ref_q * sin)
            q = scale * (ref_i * sin + ref_q * cos)
            i = saturate(round(i) + generator.noise(self.noise), 16)
            q = saturate(round(q) + generator.noise(self.noise), 16)
            received.append((i, q))
        return received


def wrap_turns(turns):
    """Fold a phase in turns into -1/2 .. 1/2."""
    return turns - math.floor(turns + 0.5)


def turns_to_phase(turns):
    """Nearest 24-bit phase word, 0x800000 being -1/2 turn."""
    value = round(wrap_turns(turns) * (1 << 24))
    return ((value + (1 << 23)) % (1 << 24)) - (1 << 23)
