from model import twiddle
from model.banks import element_location, element_of, lane_range

RADIX2 = 0
RADIX4 = 1
PRODUCT = 2
DOT = 3

ACCUMULATOR_BITS = 44

# output k written in each slot of a butterfly
SLOT_ORDER = {RADIX2: (0, 1), RADIX4: (0, 2, 1, 3)}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(word):
    return signed(word >> 16, 16), signed(word, 16)


def join(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


class Flag:
    def __init__(self):
        self.set = False

    def sat16(self, value):
        if value > 32767:
            self.set = True
            return 32767
        if value < -32768:
            self.set = True
            return -32768
        return value


def rnd15(value):
    return (value + (1 << 14)) >> 15


def scale(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fft_params(param0):
    return param0 & 3, bool(param0 >> 2 & 1), param0 >> 8 & 15


def butterfly(inputs, inverse):
    """full-precision outputs X[k] in natural order of one radix-2 or radix-4 butterfly"""
    if len(inputs) == 2:
        (a_re, a_im), (b_re, b_im) = inputs
        return [(a_re + b_re, a_im + b_im), (a_re - b_re, a_im - b_im)]
    outputs = []
    for k in range(4):
        sign = -1 if k & 1 else 1
        u_re = inputs[0][0] + sign * inputs[2][0]
        u_im = inputs[0][1] + sign * inputs[2][1]
        v_re = inputs[1][0] + sign * inputs[3][0]
        v_im = inputs[1][1] + sign * inputs[3][1]
        # multiply v by (-j)^k, or (+j)^k for the inverse
        turns = k if inverse else (4 - k) % 4
        for _ in range(turns):
            v_re, v_im = -v_im, v_re
        outputs.append((u_re + v_re, u_im + v_im))
    return outputs


def rotate(value, turns, flag):
    """multiply by j^turns with saturating negation"""
    real, imag = value
    turns %= 4
    if turns == 1:
        return flag.sat16(-imag), real
    if turns == 2:
        return flag.sat16(-real), flag.sat16(-imag)
    if turns == 3:
        return imag, flag.sat16(-real)
    return real, imag


def complex_product(value, factor):
    """full-precision product of two complex integers"""
    (x_re, x_im), (w_re, w_im) = value, factor
    return x_re * w_re - x_im * w_im, x_re * w_im + x_im * w_re


def twiddle_exponent(butterfly_index, output, points, earlier_bits):
    """exponent of the twiddle of output k in units of 2 pi / 2048"""
    position = butterfly_index >> earlier_bits
    return (position * output << earlier_bits) * (twiddle.ANGLE_UNITS // points) % twiddle.ANGLE_UNITS


def apply_twiddle(value, exponent, inverse, cosine_words, sine_words, flag):
    decoded, _, w_re, w_im = twiddle.factor(exponent, inverse, cosine_words, sine_words)
    if decoded:
        return rotate(value, twiddle.turn(exponent, inverse), flag)
    real, imag = complex_product(value, (w_re, w_im))
    return flag.sat16(rnd15(real)), flag.sat16(rnd15(imag))


def fft_butterfly(inputs, op, param0, butterfly_index, points, cosine_words, sine_words, flag):
    """results of one butterfly in slot order"""
    shift, inverse, earlier_bits = fft_params(param0)
    full = butterfly(inputs, inverse)
    results = []
    for output in SLOT_ORDER[op]:
        scaled = tuple(flag.sat16(scale(part, shift)) for part in full[output])
        exponent = twiddle_exponent(butterfly_index, output, points, earlier_bits)
        results.append(apply_twiddle(scaled, exponent, inverse, cosine_words, sine_words, flag))
    return results


def lane_stream(op, words, first, length, param0, cosine_words, sine_words, dot_result=True):
    """one lane: operand words for sequence indices first, first + 1, ... in order;
    returns (result words in order, saturation flag)"""
    flag = Flag()
    values = [split(word) for word in words]
    results = []
    if op in (RADIX2, RADIX4):
        radix = 2 if op == RADIX2 else 4
        for start in range(0, len(values), radix):
            index = (first + start) // radix
            group = fft_butterfly(values[start:start + radix], op, param0, index, length, cosine_words, sine_words, flag)
            results.extend(group)
    elif op == PRODUCT:
        for offset, value in enumerate(values):
            coefficient = split(cosine_words[(first + offset) & 0xFF])
            real, imag = complex_product(value, coefficient)
            results.append((flag.sat16(rnd15(real)), flag.sat16(rnd15(imag))))
    elif dot_result:
        real_sum = 0
        imag_sum = 0
        for offset, value in enumerate(values):
            coefficient = split(cosine_words[(first + offset) & 0xFF])
            real, imag = complex_product(value, coefficient)
            real_sum += real
            imag_sum += imag
        assert signed(real_sum, ACCUMULATOR_BITS) == real_sum
        assert signed(imag_sum, ACCUMULATOR_BITS) == imag_sum
        results.append((flag.sat16(rnd15(real_sum)), flag.sat16(rnd15(imag_sum))))
    return [join(*value) for value in results], flag.set


def lane_ranges(lanes, length, solo=False):
    if solo:
        return [(0, length)] + [(0, 0)] * (lanes - 1)
    return [lane_range(lane, lanes, length) for lane in range(lanes)]


def decode_set(field):
    return field >> 4 & 3, field & 15


def read_element(data_banks, field, element):
    size_code, base = decode_set(field)
    bank, word = element_location(base, size_code, element)
    return data_banks[bank][word]


def write_element(data_banks, field, element, value):
    size_code, base = decode_set(field)
    bank, word = element_location(base, size_code, element)
    data_banks[bank][word] = value


def group_command(data_banks, twiddle_banks, command, lanes, solo=False):
    """run one lane-group command on a bank image in place.
    command: dict with op, src_a, dst, length, src_pattern, src_shift, dst_pattern, dst_shift, param0.
    Returns (saturation flag, operand streams per lane, result streams per lane)."""
    op = command["op"]
    length = command["length"]
    operands = []
    results = []
    saturated = False
    for lane, (first, end) in enumerate(lane_ranges(lanes, length, solo)):
        words = []
        for index in range(first, end):
            element = element_of(command["src_pattern"], command["src_shift"], length, index)
            words.append(read_element(data_banks, command["src_a"], element))
        active = not solo or lane == 0
        stream, flag = lane_stream(op, words, first, length, command["param0"],
                                   twiddle_banks[2 * lane], twiddle_banks[2 * lane + 1], dot_result=active)
        operands.append(words)
        results.append(stream)
        saturated |= flag
    for lane, (first, end) in enumerate(lane_ranges(lanes, length, solo)):
        if op == DOT:
            if results[lane]:
                write_element(data_banks, command["dst"], lane, results[lane][0])
            continue
        for offset, value in enumerate(results[lane]):
            element = element_of(command["dst_pattern"], command["dst_shift"], length, first + offset)
            write_element(data_banks, command["dst"], element, value)
    return saturated, operands, results
