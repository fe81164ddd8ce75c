# ==============================================================================
# fixed.py : rounding, saturation and wrap helpers
# ==============================================================================

# Values are plain integers holding the signed or unsigned value of a register,
# not its bit pattern, unless a function says otherwise.


# ------------------------------------------------------------------------------
# Ranges
# ------------------------------------------------------------------------------

def signed_min(width):
    return -(1 << (width - 1))


def signed_max(width):
    return (1 << (width - 1)) - 1


def unsigned_max(width):
    return (1 << width) - 1


# ------------------------------------------------------------------------------
# Saturation and wrap
# ------------------------------------------------------------------------------

def saturate(value, width):
    """Clamp to the signed range of width bits."""
    low = signed_min(width)
    high = signed_max(width)
    if value < low:
        return low
    if value > high:
        return high
    return value


def saturate_unsigned(value, width):
    """Clamp to 0 .. 2**width - 1."""
    if value < 0:
        return 0
    high = unsigned_max(width)
    if value > high:
        return high
    return value


def wrap(value, width):
    """Keep the low width bits and read them as two's complement."""
    mask = unsigned_max(width)
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


# ------------------------------------------------------------------------------
# Rounding
# ------------------------------------------------------------------------------

def round_shift(value, shift):
    """Shift right by shift bits, to nearest with ties away from zero."""
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def round_sat(value, shift, width):
    """Round by shift bits (ties away from zero), then saturate to signed width."""
    return saturate(round_shift(value, shift), width)


# ------------------------------------------------------------------------------
# Bit patterns
# ------------------------------------------------------------------------------

def to_bits(value, width):
    """Two's complement bit pattern of a signed value, as an unsigned integer."""
    return value & unsigned_max(width)


def from_bits(pattern, width):
    """Signed value of a width-bit two's complement pattern."""
    return wrap(pattern, width)


def check_signed(value, width, name="value"):
    if not signed_min(width) <= value <= signed_max(width):
        raise OverflowError(f"{name} = {value} does not fit {width} signed bits")
    return value
