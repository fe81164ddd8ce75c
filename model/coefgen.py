# ==============================================================================
# coefgen.py : coefficient generator, phase to cos and sin
# ==============================================================================

"""Bit-exact model of the coefficient generator.

The smoothed phase theta(k-2|k) becomes the correction angle phi = -theta,
which an 18-stage rotation CORDIC turns into cos and sin in Q1.15.
"""

from model.fixed import check_signed, from_bits, round_sat, to_bits, wrap


# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

PHASE_W = 24
COEF_W = 16
USER_W = 8

STAGES = 18
XY_W = 21
XY_FRAC = 19

# Iteration i = 0 .. 17 subtracts atan(2**-i) / (2 pi) turns, in units of
# 2**-24 turn, rounded to nearest.
ATAN_TABLE = (
    2097152, 1238021, 654136, 332050, 166669, 83416,
    41718,   20860,   10430,  5215,   2608,   1304,
    652,     326,     163,    81,     41,     20,
)

# Starting vector length 2**19 / prod(sqrt(1 + 2**(-2i))), i = 0 .. 17, so the
# rotated vector leaves the last stage with unit length.
START_LENGTH = 318375

QUARTER_SHIFT = PHASE_W - 2
EIGHTH = 1 << (QUARTER_SHIFT - 1)


def angle_width(iteration):
    """Width of the angle entering an iteration; the upper bits are sign."""
    return min(22, 24 - iteration)


# ------------------------------------------------------------------------------
# CORDIC
# ------------------------------------------------------------------------------

def correction_angle(theta):
    """phi = -theta in 24-bit turns; -1/2 turn maps to itself."""
    return wrap(-theta, PHASE_W)


def fold(phi):
    """Nearest quarter turn and the residual angle in [-1/8, 1/8) turn."""
    shifted = to_bits(phi + EIGHTH, PHASE_W)
    quadrant = shifted >> QUARTER_SHIFT
    residual = (shifted & ((1 << QUARTER_SHIFT) - 1)) - EIGHTH
    return quadrant, residual


def start_vector(quadrant):
    """The vector (START_LENGTH, 0) turned by quadrant quarter turns."""
    return (
        (START_LENGTH, 0),
        (0, START_LENGTH),
        (-START_LENGTH, 0),
        (0, -START_LENGTH),
    )[quadrant]


def cordic(phi):
    """Rotate the start vector by phi; returns x and y in Q2.19."""
    quadrant, z = fold(phi)
    x, y = start_vector(quadrant)

    for i in range(STAGES):
        check_signed(z, angle_width(i), f"angle before iteration {i}")
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        check_signed(x, XY_W, f"x after iteration {i}")
        check_signed(y, XY_W, f"y after iteration {i}")

    return x, y


def coefficient(theta):
    """cos and sin of -theta, Q1.15, rounded and saturated."""
    x, y = cordic(correction_angle(theta))
    shift = XY_FRAC - (COEF_W - 1)
    return round_sat(x, shift, COEF_W), round_sat(y, shift, COEF_W)


# ------------------------------------------------------------------------------
# Memory words
# ------------------------------------------------------------------------------

def coef_word(cos, sin):
    """One user's 32-bit word {sin, cos}."""
    return (to_bits(sin, COEF_W) << COEF_W) | to_bits(cos, COEF_W)


def split_coef_word(word):
    """The signed cos and sin of a 32-bit word."""
    cos = from_bits(word & 0xFFFF, COEF_W)
    sin = from_bits((word >> COEF_W) & 0xFFFF, COEF_W)
    return cos, sin


def pair_word(even_word, odd_word):
    """Memory word of users 2i and 2i+1: {coef(2i+1), coef(2i)}."""
    return (odd_word << 32) | even_word


def word_address(symbol, user):
    """Coefficient memory address {symbol[0], user[7:1]}."""
    return ((symbol & 1) << (USER_W - 1)) | (user >> 1)


def bank_image(thetas):
    """The 128 pair words of one bank from the 256 users' phases, in order."""
    words = [coef_word(*coefficient(theta)) for theta in thetas]
    return [pair_word(words[2 * i], words[2 * i + 1]) for i in range(len(words) // 2)]
