"""Reader for the flat gate-level netlists that the layout stages write."""
import re

STATEMENT_END = re.compile(r";")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
PORT = re.compile(rf"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?({IDENTIFIER})$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule"}


def clean(name):
    """A net or instance name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = {}
        self._read(path)

    def _read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module_count = len(re.findall(r"^\s*module\s", text, re.M))
        if module_count != 1:
            raise ValueError(f"{path}: {module_count} modules, a flat netlist has one")
        header_end = text.index(";")
        for statement in text[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "inout"):
                port = PORT.match(statement)
                width = int(port.group(2)) - int(port.group(3)) + 1 if port.group(2) else 1
                self.ports[clean(port.group(4))] = (first, width)
                continue
            if first in KEYWORDS:
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[clean(assign.group(1))] = clean(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, body = instance.group(1), clean(instance.group(2)), instance.group(3)
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = clean(net) if net else None
            self.pins[name] = pins

    def connect(self, outputs):
        """Indexes loads and drivers, where outputs(cell) names a cell's output pins."""
        self.loads.clear()
        self.drivers.clear()
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append(("assign", target))
        for name, pins in self.pins.items():
            driven = outputs(self.cells[name])
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in driven:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def asap7_outputs(cell):
    """Output pins of an ASAP7 standard cell or of the SRAM macro."""
    if cell.startswith("fakeram"):
        return {"rd_out"}
    if cell.startswith(("SDF", "DFF")):
        return {"QN", "Q"}
    if cell.startswith("ICG"):
        return {"GCLK"}
    if cell.startswith(("FA", "HA")):
        return {"CON", "SN"}
    if cell.startswith("TIEHI"):
        return {"H"}
    if cell.startswith("TIELO"):
        return {"L"}
    return {"Y"}
