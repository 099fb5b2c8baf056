import argparse
import random

from model import fft, lane, twiddle, units
from model.banks import BITREV, LINEAR, STRIDED, element_of


def command_word(unit, op=0, tag=0, src_a=0, src_b=0, dst=0, length=1, src_pattern=0, src_shift=0,
                 dst_pattern=0, dst_shift=0, param0=0, param1=0, param2=0, chain=0, chain_unit=0):
    word = unit | op << 4 | tag << 8 | src_a << 16 | src_b << 22 | dst << 28 | chain << 34 | chain_unit << 35
    word |= length << 40 | src_pattern << 52 | dst_pattern << 54 | src_shift << 56 | dst_shift << 60
    word |= param0 << 64 | param1 << 80 | param2 << 96
    return word


class Script:
    def __init__(self):
        self.lines = []
        self.events = 0

    def command(self, word, wait=True):
        self.lines.append(f"cmd {word:032x}")
        self.events += 1
        if wait:
            self.lines.append(f"wait {self.events}")

    def stream_in(self, field, samples, pattern=LINEAR, shift=0):
        self.command(command_word(4, dst=field, length=len(samples), dst_pattern=pattern, dst_shift=shift), wait=False)
        beats = (len(samples) + 1) // 2
        for beat in range(beats):
            upper = samples[2 * beat + 1] if 2 * beat + 1 < len(samples) else 0
            self.lines.append(f"in {upper:08x}{samples[2 * beat]:08x} {int(beat == beats - 1)}")
        self.lines.append(f"wait {self.events}")

    def twiddle_load(self, words):
        self.command(command_word(4, dst=0x30, length=len(words)), wait=False)
        for index, word in enumerate(words):
            self.lines.append(f"in {word:016x} {int(index == len(words) - 1)}")
        self.lines.append(f"wait {self.events}")

    def stream_out(self, field, expected, pattern=LINEAR, shift=0):
        self.command(command_word(5, src_a=field, length=len(expected), src_pattern=pattern, src_shift=shift), wait=False)
        beats = (len(expected) + 1) // 2
        for beat in range(beats):
            upper = expected[2 * beat + 1] if 2 * beat + 1 < len(expected) else 0
            self.lines.append(f"out {upper:08x}{expected[2 * beat]:08x} {int(beat == beats - 1)}")
        self.lines.append(f"wait {self.events}")


def read_vector(banks, field, length, pattern=LINEAR, shift=0):
    return [lane.read_element(banks, field, element_of(pattern, shift, length, index)) for index in range(length)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("output")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    lanes = arguments.lanes

    script = Script()
    banks = fft.empty_banks()
    twiddles = fft.twiddle_image(lanes)
    script.twiddle_load(twiddle.bank_words())

    def random_vector(length, amplitude=8000):
        return [lane.join(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude)) for _ in range(length)]

    # transforms in both groups
    for points in (64, 1024, 32):
        samples = random_vector(points)
        script.stream_in(fft.GROUP_A, samples)
        for element, word in enumerate(samples):
            lane.write_element(banks, fft.GROUP_A, element, word)
        field = fft.GROUP_A
        for number, command in enumerate(fft.commands(points)):
            lane.group_command(banks, twiddles, command, lanes)
            script.command(command_word(0, op=command["op"], tag=number, src_a=command["src_a"], dst=command["dst"],
                                        length=points, src_pattern=command["src_pattern"], src_shift=command["src_shift"],
                                        param0=command["param0"]))
            field = command["dst"]
        expected, _ = fft.run(samples, lanes=lanes)
        assert expected == read_vector(banks, field, points, BITREV)
        script.stream_out(field, expected, BITREV)

    # element product into a strided destination, then a dot product
    # a lane-group set holds at least one bank per lane
    small = 0x1c if lanes > 2 else 0x0c
    dot = 0x1c if lanes > 2 else 0x0e
    for length, source, destination, pattern, shift in ((128, 0x14, small, STRIDED, 3), (256, 0x18, 0x20, BITREV, 0)):
        samples = random_vector(length, 30000)
        script.stream_in(source, samples)
        for element, word in enumerate(samples):
            lane.write_element(banks, source, element, word)
        command = {"op": lane.PRODUCT, "src_a": source, "dst": destination, "length": length,
                   "src_pattern": LINEAR, "src_shift": 0, "dst_pattern": pattern, "dst_shift": shift, "param0": 0}
        lane.group_command(banks, twiddles, command, lanes)
        script.command(command_word(0, op=2, src_a=source, dst=destination, length=length, dst_pattern=pattern, dst_shift=shift))
        script.stream_out(destination, read_vector(banks, destination, length, pattern, shift), pattern, shift)

        command = dict(command, op=lane.DOT, dst=dot)
        lane.group_command(banks, twiddles, command, lanes)
        script.command(command_word(0, op=3, src_a=source, dst=dot, length=length))
        script.stream_out(dot, read_vector(banks, dot, lanes))

    # add/subtract with two readers, CORDIC and the code generator
    def place(field, words):
        for element, word in enumerate(words):
            lane.write_element(banks, field, element, word)

    length = 128
    first = random_vector(length, 32767)
    second = random_vector(length, 32767)
    script.stream_in(0x00, first)
    script.stream_in(0x02, second, STRIDED, 2)
    place(0x00, first)
    for index, word in enumerate(second):
        lane.write_element(banks, 0x02, element_of(STRIDED, 2, length, index), word)
    second = read_vector(banks, 0x02, length)
    for op in range(4):
        results, _ = units.addsub(op, first, second)
        script.command(command_word(1, op=op, src_a=0x00, src_b=0x02, dst=0x04, length=length))
        script.stream_out(0x04, results)

    for op in range(3):
        results = units.cordic(op, first)
        script.command(command_word(2, op=op, src_a=0x00, dst=0x14, length=length))
        script.stream_out(0x14, results)

    sequence, _ = units.codegen(0, 200, 12000, 0, 0x1234567)
    script.command(command_word(3, op=0, dst=0x08, length=200, dst_pattern=LINEAR, param0=12000, param2=0x1234567))
    script.stream_out(0x08, sequence)
    correlation, _ = units.codegen(1, 200, 0, 5, 0x1234567, sequence)
    script.command(command_word(3, op=1, src_a=0x08, dst=0x0c, length=200, param1=5, param2=0x1234567))
    script.stream_out(0x0c, correlation)

    # chained pairs: the consumer first, its producer next in the queue
    script.command(command_word(5, chain=1, chain_unit=3, length=75), wait=False)
    script.command(command_word(3, op=0, length=75, param0=0x8000, param2=0x7654321), wait=False)
    sequence, _ = units.codegen(0, 75, 0x8000, 0, 0x7654321)
    for beat in range(38):
        upper = sequence[2 * beat + 1] if 2 * beat + 1 < 75 else 0
        script.lines.append(f"out {upper:08x}{sequence[2 * beat]:08x} {int(beat == 37)}")
    script.lines.append(f"wait {script.events}")

    script.command(command_word(1, op=1, chain=1, chain_unit=2, src_b=0x02, dst=0x06, length=length), wait=False)
    script.command(command_word(2, op=2, src_a=0x00, length=length))
    results, _ = units.addsub(1, units.cordic(2, first), second)
    script.lines.append(f"wait {script.events}")
    script.stream_out(0x06, results)

    linked = 0x18 if lanes > 2 else 0x0a
    samples = random_vector(64, 30000)
    script.command(command_word(0, op=2, chain=1, chain_unit=4, dst=linked, length=64, dst_pattern=BITREV), wait=False)
    script.stream_in(0x00, samples)
    script.lines.pop()
    command = {"op": lane.PRODUCT, "src_a": 0x00, "dst": linked, "length": 64,
               "src_pattern": LINEAR, "src_shift": 0, "dst_pattern": BITREV, "dst_shift": 0, "param0": 0}
    place(0x00, samples)
    lane.group_command(banks, twiddles, command, lanes, solo=True)
    script.lines.append(f"wait {script.events}")
    script.stream_out(linked, read_vector(banks, linked, 64))

    script.command(command_word(5, chain=1, chain_unit=0, length=64), wait=False)
    script.command(command_word(0, op=2, src_a=linked, length=64), wait=False)
    command = dict(command, src_a=linked, dst=0x0c, dst_pattern=LINEAR)
    lane.group_command(banks, twiddles, command, lanes, solo=True)
    expected = read_vector(banks, 0x0c, 64)
    for beat in range(32):
        script.lines.append(f"out {expected[2 * beat + 1]:08x}{expected[2 * beat]:08x} {int(beat == 31)}")
    script.lines.append(f"wait {script.events}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(script.lines + ["end"]) + "\n")


if __name__ == "__main__":
    main()
