import math

ITERATIONS = 16
GUARD = 3
ANGLE_GUARD = 5
DATA_BITS = 21

ATAN = [round(math.atan(2.0 ** -i) / math.pi * 2 ** (15 + ANGLE_GUARD)) for i in range(ITERATIONS)]
GAIN = round(2 ** 16 / math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ITERATIONS)))
QUARTER_TURN = 2 ** (15 + ANGLE_GUARD - 1)

ACCUMULATOR_BITS = 30


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(word):
    return signed(word >> 16, 16), signed(word, 16)


def join(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def sat16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def wrap(value, bits=DATA_BITS):
    result = signed(value, bits)
    if result != value:
        raise OverflowError(f"{value} does not fit {bits} bits")
    return result


# add/subtract

def magnitude(word):
    real, imag = split(word)
    return real * real + imag * imag


def addsub(op, a_words, b_words):
    results = []
    saturated = False
    for a, b in zip(a_words, b_words):
        a_real, a_imag = split(a)
        b_real, b_imag = split(b)
        if op in (0, 1):
            sign = 1 if op == 0 else -1
            real, real_sat = sat16(a_real + sign * b_real)
            imag, imag_sat = sat16(a_imag + sign * b_imag)
            saturated |= real_sat or imag_sat
            results.append(join(real, imag))
        elif op == 2:
            results.append(a if magnitude(a) >= magnitude(b) else b)
        else:
            results.append(a if magnitude(a) <= magnitude(b) else b)
    return results, saturated


# CORDIC

def cordic_prepare(op, word):
    real, imag = split(word)
    flag = 0
    if op == 0:
        flag = int(real == 0 and imag == 0)
        if real >= 0:
            x, y, z = real, imag, 0
        elif imag >= 0:
            x, y, z = imag, -real, QUARTER_TURN
        else:
            x, y, z = -imag, real, -QUARTER_TURN
        return x << GUARD, y << GUARD, z, flag
    if op == 1:
        operand = (real << 1) & 0xFFFF if real >= 0 else 0
        return 0, 0, operand, flag
    flag = int(real < 0)
    size = abs(real)
    shift = 16 - size.bit_length()
    normal = (size << shift) & 0xFFFF
    remainder = 2 ** 14 if size else 0
    return 0, remainder, (shift << 16) | normal, flag


def cordic_step(op, stage, x, y, z):
    if op == 0:
        if y >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z + ATAN[stage]
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z - ATAN[stage]
        return wrap(x), wrap(y), signed(z, DATA_BITS)
    if op == 1:
        if stage == ITERATIONS - 1:
            return x, y, z
        remainder = (y << 2) | (z >> 14)
        trial = (x << 2) | 1
        if remainder >= trial:
            return (x << 1) | 1, remainder - trial, (z << 2) & 0xFFFF
        return x << 1, remainder, (z << 2) & 0xFFFF
    divisor = z & 0xFFFF
    remainder = y << 1
    if remainder >= divisor:
        return (x << 1) | 1, remainder - divisor, z
    return x << 1, remainder, z


def cordic_finish(op, x, y, z, flag):
    if op == 0:
        phase = 0 if flag else signed((z + 2 ** (ANGLE_GUARD - 1)) >> ANGLE_GUARD, 16)
        size = (x * GAIN + 2 ** (15 + GUARD)) >> (16 + GUARD)
        return join(phase, min(size, 32767))
    if op == 1:
        return join(x, 0)
    ratio = min(x, 32767)
    return join(-ratio if flag else ratio, z >> 16)


def cordic_word(op, word):
    x, y, z, flag = cordic_prepare(op, word)
    for stage in range(ITERATIONS):
        x, y, z = cordic_step(op, stage, x, y, z)
        if op and not (0 <= x < 2 ** 16 and 0 <= y < 2 ** (19 - op)):
            raise OverflowError(f"stage {stage} leaves its width")
    return cordic_finish(op, x, y, z, flag)


def cordic(op, words):
    return [cordic_word(op, word) for word in words]


# code generator

def gold_pairs(seed, count):
    first = [1] + [0] * 30
    second = [(seed >> k) & 1 for k in range(31)]
    for n in range(2 * count):
        first.append(first[n + 3] ^ first[n])
        second.append(second[n + 3] ^ second[n + 2] ^ second[n + 1] ^ second[n])
    chips = [first[n] ^ second[n] for n in range(2 * count)]
    return [(chips[2 * n], chips[2 * n + 1]) for n in range(count)]


def codegen(op, length, param0, param1, param2, words=()):
    seed = param2 & 0x7FFFFFFF
    if op == 0:
        amplitude = signed(param0, 16)
        negative, _ = sat16(-amplitude)
        return [join(negative if chip_real else amplitude, negative if chip_imag else amplitude)
                for chip_real, chip_imag in gold_pairs(seed, length)], False
    acc_real = 0
    acc_imag = 0
    for word, (chip_real, chip_imag) in zip(words, gold_pairs(seed, len(words))):
        real, imag = split(word)
        sign_real = 1 - 2 * chip_real
        sign_imag = 1 - 2 * chip_imag
        acc_real += real * sign_real + imag * sign_imag
        acc_imag += imag * sign_real - real * sign_imag
        wrap(acc_real, ACCUMULATOR_BITS)
        wrap(acc_imag, ACCUMULATOR_BITS)
    shift = param1 & 0xF
    real, _ = sat16(acc_real >> shift)
    imag, _ = sat16(acc_imag >> shift)
    return [join(real, imag)], False
