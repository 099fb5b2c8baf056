import argparse
import sys

import numpy as np

ADDRESS_BITS = 11
DATA_BANKS = 16
BANK_WORDS = 256
MAX_LENGTH = 2048

LINEAR = 0
STRIDED = 1
BITREV = 2
CONSTGEO = 3
PATTERN_NAMES = {LINEAR: "linear", STRIDED: "strided", BITREV: "bit-reversed", CONSTGEO: "constant-geometry"}


def set_bits(size_code):
    return size_code + 1


def fold(address, bits):
    result = 0
    while True:
        result ^= address & ((1 << bits) - 1)
        address >>= bits
        if not address:
            return result


def bad_fold(address, bits):
    return address & ((1 << bits) - 1)


def element_location(base, size_code, address, folding=fold):
    bits = set_bits(size_code)
    return base + folding(address, bits), address >> bits


def rotate_left(index, amount, width):
    if width == 0:
        return index
    mask = (1 << width) - 1
    amount %= width
    return ((index << amount) | (index >> (width - amount))) & mask


def reverse_bits(index, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def log2_length(length):
    return length.bit_length() - 1


def element_of(pattern, shift, length, index):
    width = log2_length(length)
    if pattern == LINEAR:
        return index
    if pattern == STRIDED:
        return rotate_left(index, shift, width)
    if pattern == BITREV:
        return reverse_bits(index, width)
    return rotate_left(index, width - shift, width)


def pattern_cases(length):
    yield LINEAR, 0
    if length & (length - 1):
        return
    width = log2_length(length)
    for shift in range(width + 1):
        yield STRIDED, shift
    yield BITREV, 0
    for shift in (1, 2):
        if shift <= width:
            yield CONSTGEO, shift


def bank_sets():
    for size_code in range(3):
        size = 2 << size_code
        for base in range(0, DATA_BANKS, size):
            yield size_code, base


def set_holds(size_code, length):
    return length <= BANK_WORDS * (2 << size_code)


def lane_range(lane, lanes, length):
    return lane * length // lanes, (lane + 1) * length // lanes


def source_bit(pattern, shift, width, position):
    """index bit that the pattern moves to address bit position"""
    if pattern == LINEAR:
        return position
    if pattern == BITREV:
        return width - 1 - position
    amount = shift if pattern == STRIDED else width - shift
    return (position - amount) % width


def lane_group_allowed(lanes, pattern, shift, length, size_code):
    """lane-group rule: a power-of-two length of at least LANES, whose lane bits land on address bits that differ modulo s"""
    if lanes == 1:
        return True
    if length & (length - 1) or length < lanes:
        return False
    width = log2_length(length)
    lane_bits = log2_length(lanes)
    targets = {}
    for position in range(width):
        targets[source_bit(pattern, shift, width, position)] = position
    residues = {targets[bit] % set_bits(size_code) for bit in range(width - lane_bits, width)}
    return len(residues) == lane_bits


# vectorized maps
def fold_array(addresses, bits, folding):
    if folding is bad_fold:
        return addresses & ((1 << bits) - 1)
    result = np.zeros_like(addresses)
    rest = addresses.copy()
    for _ in range((ADDRESS_BITS + bits - 1) // bits):
        result ^= rest & ((1 << bits) - 1)
        rest >>= bits
    return result


def elements_array(pattern, shift, length):
    index = np.arange(length, dtype=np.int64)
    if pattern == LINEAR:
        return index
    width = log2_length(length)
    if pattern == BITREV:
        result = np.zeros_like(index)
        for bit in range(width):
            result |= ((index >> bit) & 1) << (width - 1 - bit)
        return result
    amount = shift if pattern == STRIDED else width - shift
    if width == 0:
        return index
    amount %= width
    mask = (1 << width) - 1
    return ((index << amount) | (index >> (width - amount))) & mask


def conflicts(accesses):
    """accesses: steps x slots bank numbers, -1 where a slot makes no access"""
    count = 0
    slots = accesses.shape[1]
    for first in range(slots):
        for second in range(first + 1, slots):
            clash = (accesses[:, first] == accesses[:, second]) & (accesses[:, first] >= 0)
            count += int(clash.sum())
    return count


class Sweep:
    def __init__(self, folding, lane_rule):
        self.folding = folding
        self.lane_rule = lane_rule
        self.cases = 0
        self.rejected = 0
        self.failures = []

    def record(self, name, accesses):
        self.cases += 1
        found = conflicts(accesses)
        if found:
            self.failures.append((name, found))

    def banks(self, pattern, shift, length, size_code, base):
        elements = elements_array(pattern, shift, length)
        return base + fold_array(elements, set_bits(size_code), self.folding)

    def lane_group(self, lanes):
        for length in range(1, MAX_LENGTH + 1):
            for pattern, shift in pattern_cases(length):
                for size_code, base in bank_sets():
                    if (2 << size_code) < lanes or not set_holds(size_code, length):
                        continue
                    if self.lane_rule and not lane_group_allowed(lanes, pattern, shift, length, size_code):
                        self.rejected += 1
                        continue
                    banks = self.banks(pattern, shift, length, size_code, base)
                    steps = -(-length // lanes)
                    accesses = np.full((steps, lanes), -1, dtype=np.int64)
                    for lane in range(lanes):
                        first, last = lane_range(lane, lanes, length)
                        accesses[: last - first, lane] = banks[first:last]
                    name = f"lanes={lanes} {PATTERN_NAMES[pattern]} shift={shift} length={length} set={2 << size_code}@{base}"
                    self.record(name, accesses)
        for size_code, base in bank_sets():
            if (2 << size_code) < lanes:
                continue
            banks = base + fold_array(np.arange(lanes, dtype=np.int64), set_bits(size_code), self.folding)
            self.record(f"lanes={lanes} dot product results set={2 << size_code}@{base}", banks.reshape(1, lanes))

    def stream(self, name):
        for length in range(1, MAX_LENGTH + 1):
            for pattern, shift in pattern_cases(length):
                for size_code, base in bank_sets():
                    if not set_holds(size_code, length):
                        continue
                    banks = self.banks(pattern, shift, length, size_code, base)
                    if length % 2:
                        banks = np.append(banks, -1)
                    accesses = banks.reshape(-1, 2)
                    self.record(f"{name} {PATTERN_NAMES[pattern]} shift={shift} length={length} set={2 << size_code}@{base}", accesses)

    def add_subtract(self):
        sets = list(bank_sets())
        for length in range(1, MAX_LENGTH + 1):
            for pattern, shift in pattern_cases(length):
                for size_a, base_a in sets:
                    if not set_holds(size_a, length):
                        continue
                    banks_a = self.banks(pattern, shift, length, size_a, base_a)
                    for size_b, base_b in sets:
                        if not set_holds(size_b, length):
                            continue
                        if base_b < base_a + (2 << size_a) and base_a < base_b + (2 << size_b):
                            continue
                        banks_b = self.banks(pattern, shift, length, size_b, base_b)
                        accesses = np.stack([banks_a, banks_b], axis=1)
                        self.record(f"add/subtract {PATTERN_NAMES[pattern]} shift={shift} length={length} sets={2 << size_a}@{base_a},{2 << size_b}@{base_b}", accesses)


def transform_cycles(points, lanes, twiddle_banks_per_lane, fill):
    """cycles of a radix-4 transform, one lane-group command per stage"""
    stages = log2_length(points) // 2
    twiddle_reads = 2
    per_sample = -(-twiddle_reads // twiddle_banks_per_lane)
    return stages * (points // lanes * per_sample + fill)


def stride_clashes(bits, folding=fold):
    """for each stride that is not a power of two, the first pair of a set that lands in one bank"""
    size = 256 << bits
    clashes = {}
    for stride in range(3, size):
        if stride & (stride - 1) == 0:
            continue
        for address in range(size - stride):
            if folding(address, bits) == folding(address + stride, bits):
                clashes[stride] = address
                break
    return clashes


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.banks")
    parser.add_argument("--bad-map", action="store_true", help="sweep bank = a mod S, which must fail")
    parser.add_argument("--no-lane-rule", action="store_true", help="sweep lane-group commands that the lane rule rejects")
    parser.add_argument("--fill", type=int, default=20, help="cycles of pipeline fill and issue per stage")
    parser.add_argument("--any-stride", action="store_true",
                        help="pair elements at every stride that is not a power of two, which must clash")
    arguments = parser.parse_args(argv)

    if arguments.any_stride:
        clashed = True
        for bits in (1, 2, 3):
            clashes = stride_clashes(bits)
            examples = ", ".join(f"stride {stride}: {clashes[stride]} and {clashes[stride] + stride}"
                                 for stride in sorted(clashes)[:3])
            print(f"{1 << bits} banks: {len(clashes)} strides that are not a power of two clash, first {examples}")
            if 72 in clashes:
                print(f"  stride 72: elements {clashes[72]} and {clashes[72] + 72} share bank {fold(clashes[72], bits)}")
            clashed = clashed and len(clashes) > 0
        return 1 if clashed else 0

    sweep = Sweep(bad_fold if arguments.bad_map else fold, not arguments.no_lane_rule)
    for lanes in (1, 2, 4):
        sweep.lane_group(lanes)
    sweep.stream("stream in")
    sweep.stream("stream out")
    sweep.add_subtract()

    print(f"bank map: {'a mod S' if arguments.bad_map else 'xor fold'}")
    print(f"cases swept: {sweep.cases}")
    print(f"lane-group cases rejected by the lane rule: {sweep.rejected}")
    print(f"cases with a conflict: {len(sweep.failures)}")
    for name, found in sweep.failures[:20]:
        print(f"  conflict: {name}: {found} cycles")

    print("1,024-point radix-4 transform, cycles:")
    for lanes in (1, 2, 4):
        own = transform_cycles(1024, lanes, 2, arguments.fill)
        shared = transform_cycles(1024, lanes, 4 // lanes, arguments.fill)
        print(f"  lanes={lanes}: {own} with two twiddle banks per lane, {shared} with four twiddle banks in all")
    return 1 if sweep.failures else 0


if __name__ == "__main__":
    sys.exit(main())
