#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import dispatch as m  # noqa: E402
from model.dispatch import Command, bank_set  # noqa: E402

RTL = ["vdsp_pkg.sv", "vdsp_cmdq.sv", "vdsp_dispatch.sv", "vdsp_evtq.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4"]


def build(folder, rtl):
    sources = [str(rtl / name) for name in RTL]
    sources.append(str(ROOT / "tests/unit/control/tb_control.sv"))
    command = VERILATOR + ["--top-module", "tb_control", "--Mdir", str(folder / "obj"), "-o", "tb_control"]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    return folder / "obj" / "tb_control"


def register_bench(folder, rtl):
    sources = [str(rtl / "vdsp_regs.sv"), str(ROOT / "tests/unit/control/tb_regs.sv")]
    command = VERILATOR + ["--top-module", "tb_regs", "--Mdir", str(folder / "regs"), "-o", "tb_regs"]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(folder / "regs/tb_regs")], capture_output=True, text=True)
    print(result.stdout.split("\n")[0] if result.returncode == 0 else result.stdout + result.stderr)
    return result.returncode == 0


def write_case(path, offers, cycles, resets, clears, tlast_errors):
    with open(path, "w") as handle:
        handle.write(f"9 {cycles} 0\n")
        for gap, command in offers:
            handle.write(f"0 {gap} {command.encode():032x}\n")
        for cycle in resets:
            handle.write(f"1 {cycle} 0\n")
        for cycle, mask in clears.items():
            handle.write(f"2 {cycle} {mask:x}\n")
        for cycle in tlast_errors:
            handle.write(f"3 {cycle} 0\n")


def expected_trace(offers, cycles, resets, clears, tlast_errors):
    events, issues, takes, last = m.run(offers, cycles, resets=resets, clears=clears, tlast_errors=tlast_errors)
    lines = [("E", cycle, f"{data:04x}") for cycle, data in events]
    lines += [("I", cycle, f"{tag:02x}") for cycle, tag in issues]
    lines += [("T", cycle, f"{tag:02x}") for cycle, tag in takes]
    return sorted(lines), last.error_bits


def rtl_trace(binary, folder, name, offers, cycles, resets, clears, tlast_errors):
    case = folder / f"{name}.case"
    trace = folder / f"{name}.trace"
    write_case(case, offers, cycles, resets, clears, tlast_errors)
    result = subprocess.run([str(binary), f"+case={case}", f"+trace={trace}"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise RuntimeError(f"{name}: simulation failed")
    lines = []
    error_bits = None
    for line in trace.read_text().split("\n"):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "C":
            error_bits = int(parts[3], 16)
        else:
            lines.append((parts[0], int(parts[1]), parts[2]))
    return sorted(lines), error_bits


def compare(binary, folder, name, offers, cycles, resets=(), clears=None, tlast_errors=()):
    clears = clears or {}
    want, want_error = expected_trace(offers, cycles, resets, clears, tlast_errors)
    got, got_error = rtl_trace(binary, folder, name, offers, cycles, resets, clears, tlast_errors)
    if want != got or want_error != got_error:
        print(f"{name}: RTL differs from the model")
        only_model = [line for line in want if line not in got][:8]
        only_rtl = [line for line in got if line not in want][:8]
        print("  model only:", only_model)
        print("  RTL only:  ", only_rtl)
        print(f"  ERROR model {want_error:04x} RTL {got_error:04x}")
        return False
    return True


def cmd(unit, tag, **fields):
    fields.setdefault("length", 256)
    fields.setdefault("param1", 6)
    return Command(unit=unit, tag=tag, **fields)


def events_of(offers, cycles, **options):
    events, issues, _, _ = m.run(offers, cycles, **options)
    return events, issues


# directed cases, each checked in the model and then against the RTL
def directed():
    cases = {}
    lanes_stage = dict(op=1, length=1024, src_pattern=m.CONSTGEO, src_shift=2, param1=20)

    # back-to-back issue of independent commands; the first handshake is in cycle 2, so the
    # broadcast of the first command is three cycles later
    offers = [(0, cmd(m.UNIT_CORDIC, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2))),
              (0, cmd(m.UNIT_ADDSUB, 2, src_a=bank_set(0, 4), src_b=bank_set(0, 6), dst=bank_set(0, 8))),
              (0, cmd(m.UNIT_SOUT, 3, src_a=bank_set(0, 10)))]
    events, issues = events_of(offers, 40)
    assert [cycle for cycle, _ in issues] == [5, 6, 7], issues
    cases["back_to_back"] = (offers, 40, (), {}, ())

    # a waiting command issues two cycles after the owner's completion
    offers = [(0, cmd(m.UNIT_LANES, 1, src_a=bank_set(2, 0), dst=bank_set(2, 8), **lanes_stage)),
              (0, cmd(m.UNIT_LANES, 2, src_a=bank_set(2, 8), dst=bank_set(2, 0), **lanes_stage))]
    events, issues = events_of(offers, 80)
    first, second = issues[0][0], issues[1][0]
    done = first + 20
    assert second == done + 3, (issues, done)
    assert events[0] == (done + 2, m.completion_event(0, 1, 0)), events
    cases["release_to_issue"] = (offers, 80, (), {}, ())

    # DR-2: a consumer whose producer reads its destination is rejected, the producer runs alone
    offers = [(0, cmd(m.UNIT_ADDSUB, 1, chain=1, chain_unit=m.UNIT_CORDIC, src_b=bank_set(0, 8), dst=bank_set(2, 0))),
              (0, cmd(m.UNIT_CORDIC, 2, src_a=bank_set(2, 0), dst=bank_set(0, 10)))]
    events, issues = events_of(offers, 40)
    assert events[0][1] == m.error_event(m.ERR_CHAIN, 1), events
    assert [tag for _, tag in issues] == [2], issues
    cases["dr2_overlap"] = (offers, 40, (), {}, ())

    # DR-2: a consumer whose next entry is another unit is rejected with code 5
    offers = [(0, cmd(m.UNIT_ADDSUB, 1, chain=1, chain_unit=m.UNIT_CORDIC, src_b=bank_set(0, 8), dst=bank_set(0, 0))),
              (0, cmd(m.UNIT_SOUT, 2, src_a=bank_set(0, 4)))]
    events, issues = events_of(offers, 40)
    assert events[0][1] == m.error_event(m.ERR_NOPROD, 1), events
    cases["dr2_no_producer"] = (offers, 40, (), {}, ())

    # a consumer waits for its producer, then the pair issues in one cycle
    offers = [(0, cmd(m.UNIT_ADDSUB, 1, chain=1, chain_unit=m.UNIT_CORDIC, src_b=bank_set(0, 8), dst=bank_set(0, 0))),
              (12, cmd(m.UNIT_CORDIC, 2, src_a=bank_set(0, 4)))]
    events, issues = events_of(offers, 60)
    assert issues[0][0] == issues[1][0] and len(issues) == 2, issues
    cases["pair_waits"] = (offers, 60, (), {}, ())

    # a pair whose element counts differ would hang, so it is rejected
    offers = [(0, cmd(m.UNIT_SOUT, 1, chain=1, chain_unit=m.UNIT_CORDIC, length=128)),
              (0, cmd(m.UNIT_CORDIC, 2, src_a=bank_set(0, 4), length=64))]
    events, issues = events_of(offers, 40)
    assert events[0][1] == m.error_event(m.ERR_CHAIN, 1), events
    cases["pair_counts"] = (offers, 40, (), {}, ())

    # rejection codes
    codes = [
        (cmd(7, 1), m.ERR_UNIT),
        (cmd(m.UNIT_SIN, 2, op=1, dst=bank_set(0, 0)), m.ERR_UNIT),
        (cmd(m.UNIT_CORDIC, 3, src_a=bank_set(1, 2), dst=bank_set(0, 8)), m.ERR_SET),
        (cmd(m.UNIT_CORDIC, 4, src_a=bank_set(0, 0), dst=bank_set(0, 8), length=1024), m.ERR_SET),
        (cmd(m.UNIT_CORDIC, 5, src_a=bank_set(m.SET_TW, 0), dst=bank_set(0, 8)), m.ERR_SET),
        (cmd(m.UNIT_ADDSUB, 6, src_a=bank_set(1, 0), src_b=bank_set(0, 2), dst=bank_set(0, 8)), m.ERR_OVERLAP),
        (cmd(m.UNIT_CORDIC, 7, src_a=bank_set(0, 0), dst=bank_set(0, 8), length=0), m.ERR_LENGTH),
        (cmd(m.UNIT_CORDIC, 8, src_a=bank_set(0, 0), dst=bank_set(0, 8), length=100, src_pattern=m.BITREV), m.ERR_LENGTH),
        (cmd(m.UNIT_LANES, 9, op=2, src_a=bank_set(0, 0), dst=bank_set(0, 8), length=100), m.ERR_LENGTH),
        (cmd(m.UNIT_LANES, 10, op=0, src_a=bank_set(0, 0), dst=bank_set(0, 8), length=8,
             src_pattern=m.CONSTGEO, src_shift=1), m.ERR_LENGTH),
        (cmd(m.UNIT_CORDIC, 11, src_a=bank_set(0, 0), dst=bank_set(0, 8), length=64,
             src_pattern=m.STRIDED, src_shift=7), m.ERR_LENGTH),
        (cmd(m.UNIT_SIN, 12, dst=bank_set(m.SET_TW, 0), length=256), 0),
    ]
    offers = [(0, command) for command, _ in codes]
    events, _ = events_of(offers, 80)
    seen = {data & 0xFF: data for _, data in events}
    for command, code in codes:
        want = m.error_event(code, command.tag) if code else m.completion_event(command.unit, command.tag, 0)
        assert seen[command.tag] == want, (command.tag, hex(seen[command.tag]), hex(want))
    cases["codes"] = (offers, 80, (), {}, ())

    # ERROR: a set in the first cycle of a clear stays, the clear acts once
    offers = [(0, cmd(7, 1)), (5, cmd(7, 2))]
    events, _ = events_of(offers, 30, clears={6: 0x0002, 9: 0x0002})
    cases["error_collision"] = (offers, 30, (), {6: 0x0002, 9: 0x0002}, (7,))
    _, _, _, last = m.run(offers, 30, clears={6: 0x0002, 9: 0x0002}, tlast_errors=(7,))
    assert last.error_bits == 0x0102, hex(last.error_bits)

    # core reset in mid-traffic, then a command in the first cycle after it
    offers = [(0, cmd(m.UNIT_CORDIC, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2), param1=30)),
              (0, cmd(m.UNIT_CORDIC, 2, src_a=bank_set(0, 0), dst=bank_set(0, 4))),
              (0, cmd(m.UNIT_SOUT, 3, src_a=bank_set(0, 8))),
              (0, cmd(m.UNIT_SOUT, 4, src_a=bank_set(0, 8)))]
    events, issues = events_of(offers, 60, resets=(12, 13, 14, 15))
    assert all(cycle < 12 or cycle > 15 for cycle, _ in events), events
    cases["reset_mid_traffic"] = (offers, 60, (12, 13, 14, 15), {}, ())
    return cases


def use_b1_rule():
    """B1 stepping of the model: a unit's source banks are released on its last-read pulse, and a
    saturating completion of the lanes or add/subtract sets ERROR bit 15"""
    step = m.Control.step

    def step_b1(self, inputs, rst_q_next=True):
        running = self.rst_q
        last_read = self.last_read_q
        out = step(self, inputs, rst_q_next)
        if running:
            for unit in range(m.UNITS):
                if last_read >> unit & 1:
                    self.source[unit] = 0
            if inputs.unit_done & inputs.unit_sat & (1 << m.UNIT_LANES | 1 << m.UNIT_ADDSUB):
                self.error |= 1 << 15
        return out
    m.Control.step = step_b1


# directed cases of the B1 rule
def directed_b1():
    cases = {}

    # a writer into a source set issues two cycles after the last-read pulse, which the stub units give a
    # cycle before completion
    offers = [(0, cmd(m.UNIT_CORDIC, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2), param1=20)),
              (0, cmd(m.UNIT_SIN, 2, dst=bank_set(0, 0)))]
    events, issues = events_of(offers, 60)
    last_read = issues[0][0] + 19
    assert issues[1] == (last_read + 3, 2), (issues, last_read)
    cases["b1_writer_after_last_read"] = (offers, 60, (), {}, ())

    # the lane group's source set is free at its last read, its twiddle set only at completion
    lanes_product = dict(op=2, length=64, param1=20)
    offers = [(0, cmd(m.UNIT_LANES, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2), **lanes_product)),
              (0, cmd(m.UNIT_SIN, 2, dst=bank_set(0, 0)))]
    events, issues = events_of(offers, 60)
    assert issues[1] == (issues[0][0] + 19 + 3, 2), issues
    cases["b1_lanes_source"] = (offers, 60, (), {}, ())
    offers = [(0, cmd(m.UNIT_LANES, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2), **lanes_product)),
              (0, cmd(m.UNIT_SIN, 2, dst=bank_set(m.SET_TW, 0)))]
    events, issues = events_of(offers, 60)
    assert issues[1] == (issues[0][0] + 20 + 3, 2), issues
    cases["b1_twiddle_at_completion"] = (offers, 60, (), {}, ())

    # sticky saturation: set by add/subtract and the lanes, not by CORDIC, a set wins over a clear
    saturating = 0x100 | 10
    offers = [(0, cmd(m.UNIT_CORDIC, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2), param1=saturating))]
    _, _, _, last = m.run(offers, 40)
    assert last.error_bits == 0, hex(last.error_bits)
    cases["b1_not_by_cordic"] = (offers, 40, (), {}, ())
    offers = [(0, cmd(m.UNIT_ADDSUB, 1, src_a=bank_set(0, 0), src_b=bank_set(0, 2), dst=bank_set(0, 4), param1=saturating))]
    _, issues = events_of(offers, 40)
    done = issues[0][0] + 10
    clear_cases = (("b1_set_wins", done, 0x8000, 0x8000), ("b1_clear_after", done + 1, 0x8000, 0),
                   ("b1_clear_before", done - 1, 0x8000, 0x8000), ("b1_clear_other_bits", done + 1, 0x7FFF, 0x8000))
    for name, clear, mask, want in clear_cases:
        _, _, _, last = m.run(offers, 40, clears={clear: mask})
        assert last.error_bits == want, (name, hex(last.error_bits))
        cases[name] = (offers, 40, (), {clear: mask}, ())
    offers = [(0, cmd(m.UNIT_LANES, 1, src_a=bank_set(0, 0), dst=bank_set(0, 2), op=2, length=64, param1=saturating))]
    _, _, _, last = m.run(offers, 40)
    assert last.error_bits == 0x8000, hex(last.error_bits)
    cases["b1_by_lanes"] = (offers, 40, (), {}, ())
    return cases


def random_command(rng, tag):
    sizes = [0, 0, 1, 1, 2, 3]
    c = Command(
        unit=rng.choice([0, 1, 2, 3, 4, 5, 0, 1, 2, 4, 5, 6]),
        op=rng.choice([0, 0, 0, 1, 2, 3, 5]),
        tag=tag,
        src_a=bank_set(rng.choice(sizes), rng.randrange(16)),
        src_b=bank_set(rng.choice(sizes), rng.randrange(16)),
        dst=bank_set(rng.choice(sizes), rng.randrange(16)),
        chain=int(rng.random() < 0.25),
        chain_unit=rng.choice([0, 1, 2, 3, 4, 5, 7]),
        length=rng.choice([0, 1, 3, 16, 32, 64, 100, 256, 512, 1024, 2048, 3000]),
        src_pattern=rng.randrange(4),
        dst_pattern=rng.randrange(4),
        src_shift=rng.randrange(4),
        dst_shift=rng.randrange(4),
        param1=rng.randrange(2, 40) | (rng.random() < 0.3) << 8,
    )
    if rng.random() < 0.6:
        base = rng.randrange(8) * 2
        c.src_a = bank_set(0, base)
        c.dst = bank_set(0, (base + 2 + 2 * rng.randrange(7)) % 16)
        c.src_b = bank_set(0, (base + 4) % 16)
        c.src_pattern = c.dst_pattern = m.LINEAR
        c.length = rng.choice([16, 64, 256, 512])
    return c


def good_command(rng, unit, tag, length):
    sets = rng.sample(range(8), 3)
    c = Command(unit=unit, tag=tag, length=length, src_a=bank_set(0, 2 * sets[0]), src_b=bank_set(0, 2 * sets[1]),
                dst=bank_set(0, 2 * sets[2]), param1=rng.randrange(2, 30) | (rng.random() < 0.3) << 8)
    if unit == m.UNIT_LANES:
        c.op = 2
    if unit == m.UNIT_CODEGEN:
        c.op = rng.randrange(2)
    if unit == m.UNIT_SIN and rng.random() < 0.3:
        c.dst = bank_set(m.SET_TW, 0)
        c.length = min(length, 256)
    return c


def good_offers(rng, first_tag):
    length = rng.choice([64, 128, 256])
    if rng.random() < 0.5:
        return [good_command(rng, rng.randrange(6), first_tag, length)]
    consumer = good_command(rng, rng.choice([m.UNIT_LANES, m.UNIT_ADDSUB, m.UNIT_CORDIC, m.UNIT_SOUT]),
                            first_tag, length)
    producer_units = [u for u in (m.UNIT_LANES, m.UNIT_ADDSUB, m.UNIT_CORDIC, m.UNIT_SIN) if u != consumer.unit]
    producer = good_command(rng, rng.choice(producer_units), first_tag + 1, length)
    consumer.chain = 1
    consumer.chain_unit = producer.unit
    return [consumer, producer]


def random_case(rng):
    count = rng.randrange(4, 24)
    commands = []
    while len(commands) < count:
        if rng.random() < 0.5:
            commands.extend(good_offers(rng, len(commands)))
        else:
            commands.append(random_command(rng, len(commands)))
    offers = [(rng.choice([0, 0, 0, 1, 2, 5]), command) for command in commands]
    cycles = 400
    resets = ()
    if rng.random() < 0.3:
        start = rng.randrange(10, 200)
        resets = tuple(range(start, start + rng.randrange(1, 6)))
    clears = {rng.randrange(5, 300): rng.randrange(1 << 16) for _ in range(rng.randrange(3))}
    clears = {cycle: mask for cycle, mask in clears.items() if cycle - 1 not in clears and cycle + 1 not in clears}
    tlast_errors = tuple(rng.randrange(5, 300) for _ in range(rng.randrange(3)))
    return offers, cycles, resets, clears, tlast_errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/control/bench"))
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--break-model", action="store_true",
                        help="release a cycle early in the model, to see the comparison fail")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("--stepping", choices=("a0", "b1"), default="a0", help="release rule and ERROR bits of the model")
    args = parser.parse_args()
    folder = pathlib.Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl).resolve()

    if args.stepping == "b1":
        use_b1_rule()
    cases = directed()
    if args.stepping == "b1":
        cases.update(directed_b1())
    if args.break_model:
        decide = m.Control.decide

        def early(self):
            saved = self.busy, list(self.source), list(self.destination)
            for unit in range(m.UNITS):
                if self.done_q >> unit & 1:
                    self.busy &= ~(1 << unit)
                    self.source[unit] = self.destination[unit] = 0
            result = decide(self)
            self.busy, self.source, self.destination = saved[0], saved[1], saved[2]
            return result
        m.Control.decide = early

    # a bench that cannot be built proves nothing either way
    try:
        binary = build(folder, rtl)
    except (subprocess.CalledProcessError, OSError) as reason:
        print(f"cannot build the bench: {reason}")
        return 2
    failures = 0
    for name, case in cases.items():
        failures += not compare(binary, folder, name, *case)
    for seed in range(args.seeds):
        rng = random.Random(seed)
        failures += not compare(binary, folder, f"random{seed}", *random_case(rng))
    total = len(cases) + args.seeds
    print(f"{total - failures} of {total} cases match")
    failures += not register_bench(folder, rtl)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
