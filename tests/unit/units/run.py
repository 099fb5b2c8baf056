#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import units  # noqa: E402

CODES = {"addsub": 1, "cordic": 2, "codegen": 3}
CORNERS = [-32768, -32767, -16384, -1, 0, 1, 16384, 32767]


def component(rng):
    if rng.random() < 0.3:
        return rng.choice(CORNERS)
    return rng.randint(-32768, 32767)


def sample(rng):
    return units.join(component(rng), component(rng))


def command_word(code, op, length, param0=0, param1=0, param2=0):
    return (code | op << 4 | (length & 0xFFF) << 40
            | (param0 & 0xFFFF) << 64 | (param1 & 0xFFFF) << 80 | (param2 & 0xFFFFFFFF) << 96)


def pick_length(rng, index):
    if index < 3:
        return [2048, 1, 2][index]
    return rng.choice([1, 2, 3, rng.randint(4, 40), rng.randint(40, 400)])


def equal_magnitude(rng, word):
    real, imag = units.split(word)
    forms = [(real, imag), (imag, real)]
    if real != -32768:
        forms.append((-real, imag))
    if imag != -32768:
        forms.append((real, -imag))
    if real != -32768 and imag != -32768:
        forms.append((-imag, -real))
    return units.join(*rng.choice(forms))


def addsub_commands(rng, count):
    for index in range(count):
        op = index % 4
        length = pick_length(rng, index)
        a_words = [sample(rng) for _ in range(length)]
        b_words = [equal_magnitude(rng, a) if op >= 2 and rng.random() < 0.3 else sample(rng)
                   for a in a_words]
        results, saturated = units.addsub(op, a_words, b_words)
        yield command_word(1, op, length), a_words, b_words, results, saturated


def cordic_commands(rng, count):
    axes = [units.join(i, q) for i in (-32768, -1, 0, 1, 32767) for q in (-32768, -1, 0, 1, 32767)]
    for index in range(count):
        op = index % 3
        length = pick_length(rng, index)
        words = [sample(rng) for _ in range(length)]
        if index < 3:
            words[:len(axes)] = axes[:length]
        yield command_word(2, op, length), words, words, units.cordic(op, words), False


def codegen_commands(rng, count):
    amplitudes = [-32768, -32767, -1, 0, 1, 32767]
    seeds = [0, 1, 0x7FFFFFFF, 0xFFFFFFFF]
    for index in range(count):
        op = index % 2
        length = pick_length(rng, index)
        param0 = rng.choice(amplitudes) if rng.random() < 0.4 else rng.randint(-32768, 32767)
        param1 = rng.randint(0, 0xFFFF)
        param2 = rng.choice(seeds) if rng.random() < 0.3 else rng.getrandbits(32)
        words = []
        if op == 1:
            style = rng.randrange(3)
            if style == 0:
                words = [sample(rng) for _ in range(length)]
            elif style == 1:
                words = [units.join(-32768, -32768)] * length
            else:
                words, _ = units.codegen(0, length, param0, 0, param2)
        results, saturated = units.codegen(op, length, param0, param1, param2, words)
        yield command_word(3, op, length, param0, param1, param2), words, words, results, saturated


def write_vectors(folder, commands):
    files = {name: open(folder / f"{name}.hex", "w")
             for name in ("commands", "a", "b", "expected", "sat", "operands", "results")}
    total = 0
    for word, a_words, b_words, results, saturated in commands:
        files["commands"].write(f"{word:032x}\n")
        files["operands"].write(f"{len(a_words):08x}\n")
        files["results"].write(f"{len(results):08x}\n")
        files["sat"].write(f"{int(saturated):x}\n")
        for value in a_words:
            files["a"].write(f"{value:08x}\n")
        for value in b_words:
            files["b"].write(f"{value:08x}\n")
        for value in results:
            files["expected"].write(f"{value:08x}\n")
        total += 1
    for handle in files.values():
        if handle.tell() == 0:
            handle.write("0\n")
        handle.close()
    return total


def build(name, folder):
    sources = [ROOT / "rtl" / "vdsp_pkg.sv", ROOT / "rtl" / f"vdsp_{name}.sv",
               pathlib.Path(__file__).with_name("tb_units.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "tb_units",
               f"-GUNIT={CODES[name]}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(folder / "obj")] + [str(path) for path in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return folder / "obj" / "Vtb_units"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", default=list(CODES))
    parser.add_argument("--commands", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--valid", type=int, default=70)
    parser.add_argument("--ready", type=int, default=70)
    parser.add_argument("--build", default=str(ROOT / "build" / "units"))
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for name in arguments.units:
        folder = pathlib.Path(arguments.build) / name
        folder.mkdir(parents=True, exist_ok=True)
        rng = random.Random(f"{name}-{arguments.seed}")
        generator = globals()[f"{name}_commands"]
        total = write_vectors(folder, generator(rng, arguments.commands))
        binary = build(name, folder)
        run = subprocess.run([str(binary), f"+dir={folder}", f"+commands={total}",
                              f"+seed={arguments.seed}", f"+valid={arguments.valid}",
                              f"+ready={arguments.ready}", f"+reset={total // 2}"],
                             capture_output=True, text=True)
        print(run.stdout, end="")
        good = run.returncode == 0 and "1 passed, 0 failed" in run.stdout and "FAIL" not in run.stdout
        print(f"{name}: {'pass' if good else 'FAIL'}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
