"""A reader for the parts of a placed DEF and of LEF that the floorplan check needs."""
import re
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list = field(default_factory=list)
    shapes: list = field(default_factory=list)
    place: tuple = None

    def boxes(self):
        """Absolute shapes of the pin's first port, for pins placed in orientation N."""
        if not self.place:
            return []
        x, y, _ = self.place
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in self.shapes]


@dataclass
class Component:
    name: str
    master: str
    status: str
    place: tuple
    orient: str


@dataclass
class Design:
    units: int = 1000
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: set = field(default_factory=set)
    special_layers: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


def statements(text):
    """DEF statements of a section, each up to its semicolon."""
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design.die = tuple(int(value) for value in match.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    for statement in statements(section(text, "COMPONENTS")):
        words = statement.lstrip("-").split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            status, x, y, orient = place.groups()
            design.components[words[0]] = Component(words[0], words[1], status, (int(x), int(y)), orient)
        else:
            design.components[words[0]] = Component(words[0], words[1], "UNPLACED", None, None)

    for statement in statements(section(text, "PINS")):
        words = statement.lstrip("-").split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pin = Pin(words[0], net.group(1) if net else words[0], direction.group(1) if direction else "INPUT",
                  use.group(1) if use else "SIGNAL")
        pin.layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        for shape in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 statement):
            pin.shapes.append((shape.group(1), *map(int, shape.groups()[1:])))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            pin.place = (int(place.group(1)), int(place.group(2)), place.group(3))
        design.pins[pin.name] = pin

    for statement in statements(section(text, "NETS")):
        words = statement.lstrip("-").split()
        name = words[0]
        head = statement.split("+", 1)[0]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design.net_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", statement))

    for statement in statements(section(text, "SPECIALNETS")):
        name = statement.lstrip("-").split()[0]
        design.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+|Pad)\b", statement))

    for statement in statements(section(text, "BLOCKAGES")):
        for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design.blockages.append((statement.split()[1] if len(statement.split()) > 1 else "", *map(int, box.groups())))
    return design


def read_lef_sizes(paths):
    """Width, height and class of each macro, in microns."""
    sizes = {}
    for path in paths:
        name = None
        kind = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, kind = words[1], ""
                elif name and words[:1] == ["CLASS"]:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]), kind)
    return sizes


def read_lef_layers(path):
    """Routing layers of a technology LEF in order, with their directions."""
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.append([name, None])
            elif name and words[:1] == ["DIRECTION"] and layers and layers[-1][0] == name:
                layers[-1][1] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return layers
