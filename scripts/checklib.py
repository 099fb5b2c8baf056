"""Result line, guarded entry and tool runs shared by the project's own checks."""
import os
import re
import shlex
import subprocess
import sys
import traceback


class CannotRun(Exception):
    pass


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return 0 if passed else 1


def guarded(name, limit, body):
    """Runs body() and exits with its code; anything that stops it is a failure, never a pass."""
    try:
        code = body()
    except CannotRun as reason:
        print(f"cannot run: {reason}")
        result(name, False, "none", limit)
        code = 2
    except Exception:
        traceback.print_exc()
        result(name, False, "none", limit)
        code = 2
    sys.exit(code)


def need(*paths):
    for path in paths:
        if not path or not os.path.exists(path):
            raise CannotRun(f"missing {path}")


def run(command, log, timeout, cwd=None, env=None):
    """Runs a command with its output in log; a time-out or a missing program cannot pass."""
    words = shlex.split(command) if isinstance(command, str) else list(command)
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    print("run: " + " ".join(shlex.quote(word) for word in words))
    try:
        with open(log, "w") as output:
            finished = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                      timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"time-out after {timeout} s, log in {log}")
    except FileNotFoundError:
        raise CannotRun(f"no program {words[0]}")
    with open(log, errors="replace") as output:
        text = output.read()
    return finished.returncode, text


def simulator_command(template, files, top, **fields):
    if not template:
        raise CannotRun("no simulator command given")
    return template.format(files=files, top=top, **fields)


def rtl_file_list(root, output, extra=()):
    """Writes a file list of the RTL under root, the bench and the models of the macro and the clock gate."""
    listing = os.path.join(root, "rtl", "files.f")
    need(listing)
    with open(listing) as source:
        files = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    # the SRAM model is the one that the wrapper instantiates
    macros = set()
    for path in files:
        need(os.path.join(root, path))
        with open(os.path.join(root, path)) as source:
            macros.update(re.findall(r"^\s*(fakeram\w+)\s+\w+\s*\(", source.read(), re.M))
    if len(macros) != 1:
        raise CannotRun(f"the RTL under {root} instantiates {len(macros)} kinds of SRAM macro "
                        f"({', '.join(sorted(macros))}), not one")
    files += ["tb/vdsp_tile_tb.sv", f"tests/models/{macros.pop()}.sv", "tests/models/ICGx2_ASAP7_75t_L.sv"]
    paths = [os.path.abspath(os.path.join(root, path)) for path in files] + [os.path.abspath(path) for path in extra]
    need(*paths)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as listing_out:
        listing_out.write("".join(path + "\n" for path in paths))
    return output
