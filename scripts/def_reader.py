import os
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name: (direction, use)

    def signal_pins(self, direction):
        return [name for name, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    placed: bool = False


@dataclass
class Design:
    name: str = ""
    dbu: int = 1000
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)  # name: (net, direction)
    nets: dict = field(default_factory=dict)  # name: [(component or "PIN", pin)]
    pin_net: dict = field(default_factory=dict)  # (component, pin): net


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL LEF {path} is missing")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif pin is None and key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif pin is None and key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ("INPUT", "SIGNAL")
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin] = (words[1], macro.pins[pin][1])
                elif pin is not None and key == "USE":
                    macro.pins[pin] = (macro.pins[pin][0], words[1])
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF
# Statements are read a token at a time. Routing follows the first '+' of a
# net, so a net's connections end there and the rest of it is skipped.
def read_def(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL DEF {path} is missing")
    design = Design()
    section = None
    statement = []
    skipping = False
    with open(path) as handle:
        for line in handle:
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
            if section == "NETS" and "+" in words:
                statement.extend(words[:words.index("+")])
                add_net(design, statement)
                statement = []
                skipping = not line.rstrip().endswith(";")
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if section == "COMPONENTS":
                    add_component(design, statement)
                elif section == "PINS":
                    add_port(design, statement)
                else:
                    add_net(design, statement)
                statement = []
    return design


def add_component(design, words):
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component.x = float(words[index + 2]) / design.dbu
            component.y = float(words[index + 3]) / design.dbu
            component.orient = words[index + 5]
            component.placed = True
    design.components[component.name] = component


def add_port(design, words):
    net = words[1]
    direction = "INPUT"
    for index, word in enumerate(words[:-1]):
        if word == "NET":
            net = words[index + 1]
        elif word == "DIRECTION":
            direction = words[index + 1]
    design.ports[words[1]] = (net, direction)


def add_net(design, words):
    name = words[1]
    connections = design.nets.setdefault(name, [])
    index = 2
    while index < len(words):
        if words[index] == "(" and index + 2 < len(words):
            connection = (words[index + 1], words[index + 2])
            connections.append(connection)
            design.pin_net[connection] = name
            index += 3
        else:
            index += 1


def footprint(component, macro):
    if component.orient in ("E", "W", "FE", "FW"):
        return macro.height, macro.width
    return macro.width, macro.height


def centre(component, macro):
    width, height = footprint(component, macro)
    return component.x + width / 2.0, component.y + height / 2.0
