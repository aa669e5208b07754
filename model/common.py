"""Integer arithmetic used by several block models."""


def rne(value, shift):
    """value / 2**shift, rounded half to even; exact for shift <= 0."""
    if shift <= 0:
        return value << -shift
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        floor += 1
    return floor


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def entry_index(row, col):
    """Word number e(r, c) of an upper-triangle entry, in either order."""
    r, c = min(row, col), max(row, col)
    return 12 * r - r * (r - 1) // 2 + (c - r)
