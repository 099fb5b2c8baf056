"""Reader for the parts of a placed DEF and the platform LEFs that the floorplan checks need."""
import glob
import os
import re

ROW_HEIGHT = 0.27
ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False,
                "E": True, "W": True, "FE": True, "FW": True}


def lef_sizes():
    """Width and height in um of every LEF macro of the ASAP7 platform."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        raise SystemExit(f"no LEF found under {platform}")
    return sizes


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self._read(path)

    def _read(self, path):
        section = None
        current = None
        statement = ""
        with open(path) as text:
            for raw in text:
                line = raw.strip()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y = float(words[3]) / self.units, float(words[4]) / self.units
                    count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                    step = float(words[11]) / self.units if len(words) > 11 else 0.0
                    self.rows.append((x, y, x + count * step, y + ROW_HEIGHT))
                elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+", line):
                    section = line.split()[0]
                elif line.startswith("END ") and section and line.split()[1] == section:
                    section = None
                elif section:
                    statement += " " + line
                    if line.endswith(";"):
                        self._statement(section, statement.strip())
                        statement = ""

    def _statement(self, section, text):
        if not text.startswith("-"):
            return
        words = text.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            if placed:
                entry.update(status=placed.group(1), x=int(placed.group(2)) / self.units,
                             y=int(placed.group(3)) / self.units, orient=placed.group(4))
            self.components[name] = entry
        elif section == "PINS":
            layer = re.search(r"\+\s+LAYER\s+(\w+)", text)
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / self.units if placed else None,
                "y": int(placed.group(3)) / self.units if placed else None,
                "net": net.group(1).replace("\\", "") if net else None,
                "special": "+ SPECIAL" in text,
            }
        elif section == "NETS":
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in members]
        elif section == "SPECIALNETS":
            self.special_layers.update(re.findall(r"\b(M\d+)\b", text))

    def box(self, name, sizes):
        entry = self.components[name]
        width, height = sizes[entry["master"]]
        if ORIENT_SWAPS.get(entry["orient"], False):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def core(self):
        """Core box from the placement rows."""
        if not self.rows:
            return tuple(self.die)
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))
