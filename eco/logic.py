"""Flat gate-level netlists read with the logic functions of their Liberty views."""
import gzip
import os
import re
import sys

LIBERTY_GROUP = re.compile(r'^(cell|pin|bus|ff)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^([a-z_]+)\s*:\s*"?([^";]*?)"?\s*;')
LIBERTY_KEYS = ("cell", "pin", "bus", "ff", "direction", "function", "next_state", "clocked_on", "capacitance",
                "clock_gat")


class Structure(Exception):
    """The netlist is not built the way the plan expects."""


class Pin:
    def __init__(self):
        self.direction = None
        self.function = None
        self.capacitance = 0.0
        self.role = None


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate = False

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def kind(self):
        if not hasattr(self, "_kind"):
            self._kind = self._classify()
        return self._kind

    def _classify(self):
        if self.gate:
            return "gate"
        if self.state:
            return "flop"
        if self.outputs() and all(self.pins[p].function is not None for p in self.outputs()):
            return "logic"
        return "box"


def liberty_paths(corner="SS"):
    """The views that synthesis and the layout read, at one corner."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            paths.append(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz"))
        paths.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    paths.append(os.path.join(folder, "fakeram7_256x32.lib"))
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise Structure(f"Liberty views missing: {', '.join(missing)}")
    return paths


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            lines = source.read().split("\n")
        cell = None
        pin = None
        for line in lines:
            line = line.lstrip()
            if not line.startswith(LIBERTY_KEYS):
                continue
            group = LIBERTY_GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    pin = None
                elif cell is None:
                    continue
                elif kind in ("pin", "bus"):
                    pin = cell.pins.setdefault(name, Pin())
                else:
                    cell.state = [part.strip() for part in name.split(",")]
                    pin = None
                continue
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if not attribute or cell is None:
                continue
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell.gate = True
            elif key == "next_state":
                cell.next_state = value
            elif key == "clocked_on":
                cell.clocked_on = value
            elif pin is None:
                continue
            elif key == "direction":
                pin.direction = value
            elif key == "function":
                pin.function = value
            elif key == "capacitance":
                pin.capacitance = float(value)
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                pin.role = key[len("clock_gate_"):-len("_pin")]
    return cells


# Liberty expressions become Python expressions over bit-parallel integers; MASK is all ones
class _Parser:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = []
        for name, constant, other in self.TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif other.strip():
                self.tokens.append(("op", other))
        self.position = 0
        self.names = set()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expression(self):
        left = self.xor()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            left = f"({left} | {self.xor()})"
        return left

    def xor(self):
        left = self.product()
        while self.peek() == ("op", "^"):
            self.take()
            left = f"({left} ^ {self.product()})"
        return left

    def product(self):
        left = self.factor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                return left
            left = f"({left} & {self.factor()})"

    def factor(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            result = f"(MASK ^ {self.factor()})"
        elif (kind, value) == ("op", "("):
            result = self.expression()
            if self.take() != ("op", ")"):
                raise Structure("unbalanced Liberty expression")
        elif kind == "name":
            self.names.add(value)
            result = f"v[{value!r}]"
        elif kind == "const":
            result = "MASK" if value == "1" else "0"
        else:
            raise Structure(f"unexpected '{value}' in a Liberty expression")
        while self.peek() == ("op", "'"):
            self.take()
            result = f"(MASK ^ {result})"
        return result


_COMPILED = {}


def compile_function(text):
    """A function of (values by name, mask) and the names that it reads."""
    if text not in _COMPILED:
        parser = _Parser(text)
        body = parser.expression()
        if parser.position != len(parser.tokens):
            raise Structure(f"cannot read the Liberty expression '{text}'")
        _COMPILED[text] = (eval(f"lambda v, MASK: {body}"), sorted(parser.names))
    return _COMPILED[text]


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*((?:\{[^{}]*\})|[^()]*?)\s*\)", re.S)
PORT = re.compile(rf"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",") if part.strip()]
    return [clean(text)] if text else []


class Netlist:
    """One flat module: instances, their pins by net, drivers and loads."""

    def __init__(self, path, cells):
        self.path = path
        self.library = cells
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self._read(path)
        self._index()

    def _read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise Structure(f"{path}: a flat netlist holds one module")
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout"):
                port = PORT.match(statement)
                names = [clean(name) for name in port.group(4).split(",")]
                for name in names:
                    if port.group(2):
                        high, low = int(port.group(2)), int(port.group(3))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if first == "input" else self.outputs).update(bits)
                continue
            if first in ("wire", "reg", "supply0", "supply1"):
                continue
            if first == "assign":
                target, source_net = statement[len("assign"):].split("=", 1)
                self.aliases[clean(target)] = clean(source_net)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Structure(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
            if cell not in self.library:
                # fill, decap and tap cells have no view and no signal pins
                if CONNECTION.search(connections):
                    raise Structure(f"{path}: {name} is a {cell}, which no Liberty view describes")
                continue
            pins = {}
            for pin, nets in CONNECTION.findall(connections):
                bits = split_bits(nets)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            self.cells[name] = cell
            self.pins[name] = pins

    def _index(self):
        self.drivers = {}
        self.loads = {}
        for name, pins in self.pins.items():
            cell = self.library[self.cells[name]]
            for pin, net in pins.items():
                if not net or CONSTANT.match(net):
                    continue
                direction = cell.pins.get(pin.split("[")[0])
                if direction is None:
                    raise Structure(f"{self.path}: {name} has no pin {pin}")
                if direction.direction == "output":
                    if net in self.drivers:
                        raise Structure(f"{self.path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append(("assign", target))

    def cell(self, name):
        return self.library[self.cells[name]]

    def kind(self, name):
        return self.cell(name).kind()

    def driver(self, net):
        """Driving instance and pin, following assigns."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net), net

    def registers(self):
        """Flops by register name, which is the instance name before synthesis's '$' suffix."""
        if not hasattr(self, "_registers"):
            self._registers = {}
            for name in self.cells:
                if self.kind(name) == "flop":
                    self._registers.setdefault(name.split("$")[0], []).append(name)
        return self._registers


def register_name(instance):
    return instance.split("$")[0]


def patterns(count):
    """Truth-table columns of count variables, as integers of 2**count bits."""
    width = 1 << count
    columns = []
    for index in range(count):
        half = 1 << index
        value = ((1 << half) - 1) << half
        length = half << 1
        while length < width:
            value |= value << length
            length <<= 1
        columns.append(value)
    return columns, (1 << width) - 1


class Evaluator:
    """Values of nets from values given at cut points. A register's value is its RTL value (Q)."""

    def __init__(self, netlist, mask, nets=None, registers=None, constants=None, free=None):
        self.netlist = netlist
        self.mask = mask
        self.nets = dict(nets or {})
        self.registers = registers or {}
        self.constants = constants or {}
        self.free = free
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, needed = self._try(current)
            if needed:
                stack.extend(needed)
                if len(stack) > 200000:
                    raise Structure(f"combinational loop near {current}")
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def _try(self, net):
        if net in self.nets:
            return self.nets[net], None
        constant = CONSTANT.match(net)
        if constant:
            return (self.mask if constant.group(1) == "1" else 0), None
        if net in self.constants:
            return (self.mask if self.constants[net] else 0), None
        if net in self.netlist.aliases:
            source = self.netlist.aliases[net]
            if source not in self.values:
                return None, [source]
            return self.values[source], None
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return self._free(net, "undriven")
        instance, pin = driver
        cell = self.netlist.cell(instance)
        kind = cell.kind()
        if kind == "flop":
            base = register_name(instance)
            if base not in self.registers:
                return self._free(net, "register")
            return register_output(cell, pin, self.registers[base], self.mask), None
        if kind != "logic":
            return self._free(net, kind)
        function, names = compile_function(cell.pins[pin].function)
        inputs = {}
        needed = []
        for name in names:
            source = self.netlist.pins[instance].get(name)
            if source is None:
                raise Structure(f"{instance} leaves its input {name} open")
            if source in self.values:
                inputs[name] = self.values[source]
            else:
                needed.append(source)
        if needed:
            return None, needed
        return function(inputs, self.mask) & self.mask, None

    def _free(self, net, why):
        if self.free is None:
            raise Structure(f"{net} ({why}) has no value")
        return self.free(net), None


def state_polarity(cell):
    """True where the flop's first state variable holds the complement of D."""
    function, _ = compile_function(cell.next_state)
    values = {name: 0 for name in cell.inputs()}
    values["D"] = 1
    return function(values, 1) == 0


def register_output(cell, pin, value, mask):
    inverted = state_polarity(cell)
    state = value ^ mask if inverted else value
    function, _ = compile_function(cell.pins[pin].function)
    return function({cell.state[0]: state, cell.state[1]: state ^ mask}, mask) & mask


def register_input(cell, values, mask):
    """Next RTL value from the flop's input pin values, scan held off."""
    function, names = compile_function(cell.next_state)
    state = function(values, mask) & mask
    return state ^ mask if state_polarity(cell) else state


def cut_points(netlist, net, stop=None, limit=None):
    """Nets where the combinational cone of net ends: register outputs, ports, boxes, and nets in stop."""
    stop = stop or set()
    found = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if limit is not None and len(seen) > limit:
            raise Structure(f"the cone of {net} is larger than {limit} nets")
        if current in stop or CONSTANT.match(current):
            if current in stop:
                found.add(current)
            continue
        if current in netlist.aliases:
            pending.append(netlist.aliases[current])
            continue
        driver = netlist.drivers.get(current)
        if driver is None or netlist.kind(driver[0]) != "logic":
            found.add(current)
            continue
        instance, pin = driver
        for name in compile_function(netlist.cell(instance).pins[pin].function)[1]:
            pending.append(netlist.pins[instance][name])
    return found


def source_of(netlist, net):
    """What a cut-point net is: ('register', name), ('port', name) or ('box', instance/pin)."""
    if net in netlist.inputs:
        return ("port", net)
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    instance, pin = driver
    if netlist.kind(instance) == "flop":
        return ("register", register_name(instance))
    return (netlist.kind(instance), f"{instance}/{pin}")


def log(message):
    print(message, file=sys.stderr)
