import math

TABLE_ENTRIES = 512
ANGLE_UNITS = 2048
ONE = 32768


def table():
    return [min(32767, math.floor(ONE * math.cos(2 * math.pi * m / ANGLE_UNITS) + 0.5)) for m in range(TABLE_ENTRIES)]


def bank_words(entries=None):
    entries = table() if entries is None else entries
    return [((entries[2 * k + 1] & 0xFFFF) << 16) | (entries[2 * k] & 0xFFFF) for k in range(TABLE_ENTRIES // 2)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def entry(words, index):
    word = words[index >> 1]
    return signed16(word >> 16) if index & 1 else signed16(word)


def reads(exponent):
    """table indices read from the cosine and sine banks, None where the angle is decoded"""
    remainder = exponent % ANGLE_UNITS & (TABLE_ENTRIES - 1)
    if remainder == 0:
        return None
    return remainder, TABLE_ENTRIES - remainder


def lookup(exponent, cosine_words, sine_words):
    """(quadrant, decoded, cos, sin) of the angle 2 pi exponent / 2048, cos and sin as read"""
    exponent %= ANGLE_UNITS
    quadrant = exponent >> 9
    indices = reads(exponent)
    if indices is None:
        return quadrant, True, ONE, 0
    return quadrant, False, entry(cosine_words, indices[0]), entry(sine_words, indices[1])


def factor(exponent, inverse, cosine_words, sine_words):
    """twiddle W = cos - j sin (forward) or cos + j sin (inverse) as integers, 1.0 = 32768"""
    quadrant, decoded, cosine, sine = lookup(exponent, cosine_words, sine_words)
    if quadrant & 1:
        cosine, sine = sine, cosine
    real = -cosine if quadrant in (1, 2) else cosine
    sine_value = -sine if quadrant >= 2 else sine
    imag = sine_value if inverse else -sine_value
    return decoded, quadrant, real, imag


def turn(exponent, inverse):
    """the multiple of j, 0 to 3, that a decoded angle multiplies by"""
    quarter = (exponent % ANGLE_UNITS) >> 9
    return quarter if inverse else (4 - quarter) % 4
