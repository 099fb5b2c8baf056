import argparse
import random
import sys

import numpy as np

from model import lane, twiddle
from model.banks import BITREV, CONSTGEO, LINEAR, element_of

SIZES = [16, 32, 64, 128, 256, 512, 1024, 2048]

# bank set fields {size, base}: group A and group B
GROUP_A = 0x20
GROUP_B = 0x28


def log2(points):
    bits = points.bit_length() - 1
    if points < 16 or points > 2048 or 1 << bits != points:
        raise ValueError(f"no transform of {points} points")
    return bits


def stages(points, inverse=False, shifts=None):
    """(op, constant-geometry shift, param0) of each lane-group command of a transform;
    radix-4 stages first, the radix-2 stage last where log2 points is odd"""
    bits = log2(points)
    radices = [lane.RADIX4] * (bits // 2) + [lane.RADIX2] * (bits % 2)
    result = []
    earlier = 0
    for index, op in enumerate(radices):
        radix_bits = 2 if op == lane.RADIX4 else 1
        shift = radix_bits if shifts is None else shifts[index]
        result.append((op, radix_bits, shift | int(inverse) << 2 | earlier << 8))
        earlier += radix_bits
    return result


def commands(points, inverse=False, source=GROUP_A, other=GROUP_B, shifts=None):
    """lane-group commands of a transform that starts in source and ping-pongs with other"""
    result = []
    for op, radix_bits, param0 in stages(points, inverse, shifts):
        result.append({
            "unit": 0, "op": op, "src_a": source, "dst": other, "length": points,
            "src_pattern": CONSTGEO, "src_shift": radix_bits,
            "dst_pattern": LINEAR, "dst_shift": 0, "param0": param0,
        })
        source, other = other, source
    return result


def twiddle_image(lanes):
    words = twiddle.bank_words()
    return [list(words) for _ in range(2 * lanes)]


def empty_banks():
    return [[0] * 256 for _ in range(16)]


def run(samples, inverse=False, lanes=2, shifts=None):
    """transform a list of sample words through bank images; returns natural-order words and the flag"""
    points = len(samples)
    banks = empty_banks()
    twiddles = twiddle_image(lanes)
    for element, word in enumerate(samples):
        lane.write_element(banks, GROUP_A, element, word)
    saturated = False
    field = GROUP_A
    for command in commands(points, inverse, shifts=shifts):
        flag, _, _ = lane.group_command(banks, twiddles, command, lanes)
        saturated |= flag
        field = command["dst"]
    # the result lies in bit-reversed order
    result = []
    for index in range(points):
        element = element_of(BITREV, 0, points, index)
        result.append(lane.read_element(banks, field, element))
    return result, saturated


def exponents_used(points):
    used = set()
    for op, radix_bits, param0 in stages(points):
        radix = 1 << radix_bits
        for index in range(points // radix):
            for output in range(radix):
                used.add(lane.twiddle_exponent(index, output, points, param0 >> 8 & 15))
    return used


def to_complex(words):
    return np.array([complex(*lane.split(word)) for word in words])


def check_sizes(seed, amplitude):
    generator = random.Random(seed)
    worst = 0.0
    failures = 0
    for points in SIZES:
        for inverse in (False, True):
            samples = [lane.join(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
                       for _ in range(points)]
            result, saturated = run(samples, inverse)
            values = to_complex(samples)
            expected = np.fft.ifft(values) if inverse else np.fft.fft(values) / points
            error = np.max(np.abs(np.concatenate([(to_complex(result) - expected).real,
                                                  (to_complex(result) - expected).imag])))
            worst = max(worst, error)
            verdict = "ok" if error <= 4 and not saturated else "FAIL"
            failures += verdict != "ok"
            print(f"{points:5d} points {'inverse' if inverse else 'forward'}: largest error {error:.2f} LSB, saturation {int(saturated)} {verdict}")
    return worst, failures


def check_quadrants():
    """decoded angles at 0, pi/2, pi, 3 pi/2 against exact rotations"""
    words = twiddle.bank_words()
    failures = 0
    value = (1234, -32768)
    for inverse in (False, True):
        for quarter in range(4):
            flag = lane.Flag()
            result = lane.apply_twiddle(value, quarter * 512, inverse, words, words, flag)
            turns = quarter if inverse else (4 - quarter) % 4
            exact = complex(*value) * (1j ** turns)
            expected = (max(-32768, min(32767, round(exact.real))), max(-32768, min(32767, round(exact.imag))))
            if result != expected:
                failures += 1
                print(f"exponent {quarter * 512} inverse {int(inverse)}: {result}, expected {expected} FAIL")
    print(f"decoded angles: {'ok' if not failures else 'FAIL'}")
    return failures


def check_order():
    """a single tone lands in the expected bin at every size"""
    failures = 0
    for points in SIZES:
        for bin_index in (1, points // 4, points // 2, 3 * points // 4):
            samples = []
            for index in range(points):
                angle = 2 * np.pi * bin_index * index / points
                samples.append(lane.join(round(16000 * np.cos(angle)), round(16000 * np.sin(angle))))
            result, _ = run(samples)
            peak = int(np.argmax(np.abs(to_complex(result))))
            if peak != bin_index:
                failures += 1
                print(f"{points} points, tone in bin {bin_index} found in bin {peak} FAIL")
    print(f"tone order: {'ok' if not failures else 'FAIL'}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.fft")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--amplitude", type=int, default=23000)
    parser.add_argument("--digit-order", action="store_true",
                        help="write radix-4 outputs unswapped, which must fail the order checks")
    arguments = parser.parse_args(argv)
    if arguments.digit_order:
        lane.SLOT_ORDER[lane.RADIX4] = (0, 1, 2, 3)

    failures = check_quadrants()
    failures += check_order()
    worst, missed = check_sizes(arguments.seed, arguments.amplitude)
    failures += missed
    for points in SIZES:
        used = exponents_used(points)
        quarters = sorted(e for e in used if e % 512 == 0)
        highest = max(used) >> 9
        print(f"{points:5d} points: {len(used)} twiddle exponents, decoded {quarters}, quadrants 0 to {highest}")
    print(f"largest error {worst:.2f} LSB of 32768")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
