#!/usr/bin/env python3
# ==============================================================================
# p5_user_reuse.py : failing case of a reused user index
# ==============================================================================
#
# Known limitation of release 1.0 (design review item P5). The script exits 1
# while the limitation stands, and is therefore kept out of make ci.

import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate                                              # noqa: E402
from model import tororo                                     # noqa: E402
from model.channel import Channel                            # noqa: E402

REUSED = 5
FRESH = 6
OLD_PHASE = 0.20
NEW_PHASE = -0.15


def coefficient_turns(cos, sin):
    return -math.atan2(sin, cos) / (2 * math.pi)


def wrap(turns):
    return (turns + 0.5) % 1.0 - 0.5


def build():
    case = generate.Case("p5_user_reuse", "user index reused", seed=0x5EED0F05)
    old = generate.descriptor(20, 700, ptrs=generate.PTRS_K4)
    new = generate.descriptor(40, 900, ptrs=generate.PTRS_K4)
    case.user(REUSED, old, Channel(phase=OLD_PHASE, amplitude=8000, noise=0))

    # Old terminal, tracked for eight symbols
    for symbol in range(2, 10):
        case.symbol(0, symbol, [(REUSED, 4)])

    # Index released: descriptor written invalid, two symbols without the user
    invalid = generate.descriptor(20, 700, ptrs=generate.PTRS_K4, valid=False)
    for address, value in tororo.descriptor_writes(REUSED, invalid):
        case.ring_write(address, value)
    case.strobe()
    case.strobe()

    # New terminal on the same index, and the same terminal on an unused index
    for user in (REUSED, FRESH):
        for address, value in tororo.descriptor_writes(user, new):
            case.ring_write(address, value)
        case.descriptors[user] = new
        case.channels[user] = Channel(phase=NEW_PHASE, amplitude=8000, noise=0)
    for symbol in range(12, 14):
        case.symbol(0, symbol, [(REUSED, 4), (FRESH, 4)])
    for symbol in range(0, 6):
        case.symbol(1, symbol, [(REUSED, 4), (FRESH, 4)])
    return case


def main():
    block, _ = build().build()
    print("symbol   reused index   unused index   (coefficient phase error, turns)")
    failures = 0
    for slot, symbol in [(0, 12), (0, 13), (1, 0), (1, 1), (1, 2), (1, 3)]:
        errors = []
        for user in (REUSED, FRESH):
            cos, sin = block.coefficients[(slot, symbol, user)]
            if cos == 32767 and sin == 0:
                errors.append(None)
            else:
                errors.append(wrap(coefficient_turns(cos, sin) - NEW_PHASE))
        text = ["untracked" if error is None else f"{error:+.4f}" for error in errors]
        print(f"{slot:2d}/{symbol:<2d}    {text[0]:>12}   {text[1]:>12}")
        if block.coefficients[(slot, symbol, REUSED)] != block.coefficients[(slot, symbol, FRESH)]:
            failures += 1
    if failures:
        print(f"P5 FAIL: the reused index differs from a fresh start in {failures} of 6 symbols")
        return 1
    print("P5 PASS: the reused index starts afresh")
    return 0


if __name__ == "__main__":
    sys.exit(main())
