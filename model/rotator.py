# ==============================================================================
# rotator.py : complex rotation of data elements
# ==============================================================================

"""Bit-exact model of the rotator lanes.

Each element x is multiplied by the user's coefficient c + j s. The two sums
are formed exactly and then rounded by 15 bits and saturated to 16 bits.
"""

from model.coefgen import split_coef_word
from model.fixed import from_bits, round_sat, to_bits


ELEM_W = 16
COEF_FRAC = 15
LANES = 2


def rotate(i_in, q_in, cos, sin):
    """One complex multiply; all values signed integers."""
    i_out = round_sat(i_in * cos - q_in * sin, COEF_FRAC, ELEM_W)
    q_out = round_sat(i_in * sin + q_in * cos, COEF_FRAC, ELEM_W)
    return i_out, q_out


def rotate_element(element, coef):
    """A 32-bit element {Q, I} rotated by a 32-bit coefficient {sin, cos}."""
    i_in = from_bits(element & 0xFFFF, ELEM_W)
    q_in = from_bits((element >> ELEM_W) & 0xFFFF, ELEM_W)
    cos, sin = split_coef_word(coef)
    i_out, q_out = rotate(i_in, q_in, cos, sin)
    return (to_bits(q_out, ELEM_W) << ELEM_W) | to_bits(i_out, ELEM_W)


def rotate_beat(tdata, coef):
    """A 64-bit beat, element 0 in the low half, both elements with one coefficient."""
    result = 0
    for lane in range(LANES):
        element = (tdata >> (32 * lane)) & 0xFFFFFFFF
        result |= rotate_element(element, coef) << (32 * lane)
    return result


def select_coef(pair, user):
    """The user's 32-bit coefficient from its 64-bit pair word."""
    return (pair >> (32 * (user & 1))) & 0xFFFFFFFF
