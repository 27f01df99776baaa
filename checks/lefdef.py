# ============================================================================
# lefdef.py
# LEF and DEF readers shared by the layout checks
# ============================================================================

import os
import re


class CheckError(Exception):
    """An input that a check cannot read or that lacks a section."""


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    return os.path.join(flow_home, "platforms", "asap7")


def kit_lefs():
    lef_dir = os.path.join(kit_dir(), "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for tag in ("L", "SL", "R"):
        files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    for macro in ("fakeram_256x128", "fakeram7_64x256"):
        files.append(os.path.join(lef_dir, f"{macro}.lef"))
    return files


def unescape(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# ============================================================================
# LEF
# ============================================================================
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []

    def read(self, path):
        lines = read_text(path).splitlines()
        macro = None
        pin = None
        in_port = False
        port_layer = None
        in_properties = False
        layer_name = None
        for raw in lines:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "LAYER" and len(words) >= 2:
                    layer_name = words[1]
                    continue
                if key == "TYPE" and len(words) >= 2 and words[1] == "ROUTING":
                    if layer_name not in self.layers:
                        self.layers.append(layer_name)
                    continue
                if key == "MACRO":
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                continue
            if pin is not None:
                if key == "END" and len(words) >= 2 and words[1] == pin.name:
                    pin = None
                elif key == "PORT":
                    in_port = True
                elif key == "END" and in_port:
                    in_port = False
                elif key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key == "LAYER" and in_port:
                    port_layer = words[1]
                elif key == "RECT" and in_port:
                    values = [float(value) for value in words[-4:]]
                    pin.rects.append((port_layer, values))
                continue
            if key == "END" and len(words) >= 2 and words[1] == macro.name:
                macro = None
            elif key == "CLASS":
                macro.kind = " ".join(words[1:])
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif key == "OBS":
                pin = None
        return self

    def macro(self, name):
        if name not in self.macros:
            raise CheckError(f"no LEF view of cell {name}")
        return self.macros[name]

    def layer_index(self, name):
        if name not in self.layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)


def read_library(extra=()):
    library = Library()
    for path in list(kit_lefs()) + list(extra):
        library.read(path)
    if not library.layers:
        raise CheckError("the technology LEF gave no routing layers")
    return library


# ============================================================================
# DEF
# ============================================================================
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = None
        self.rect = None
        self.status = ""
        self.x = None
        self.y = None
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_wires = {}
        self.special_vias = {}
        self.sections = set()

    def pin_box(self, pin):
        """Pin shape in die coordinates (DBU), after its orientation."""
        (x0, y0), (x1, y1) = pin.rect
        corners = [rotate(x, y, pin.orient) for x, y in ((x0, y0), (x1, y1))]
        xs = [pin.x + x for x, _ in corners]
        ys = [pin.y + y for _, y in corners]
        return min(xs), min(ys), max(xs), max(ys)

    def side_of(self, pin):
        """Die edge that a placed pin touches, or None."""
        x0, y0, x1, y1 = self.pin_box(pin)
        (die_x0, die_y0), (die_x1, die_y1) = self.die
        sides = []
        if y0 <= die_y0:
            sides.append("south")
        if y1 >= die_y1:
            sides.append("north")
        if x0 <= die_x0:
            sides.append("west")
        if x1 >= die_x1:
            sides.append("east")
        return sides[0] if len(sides) == 1 else None


def rotate(x, y, orient):
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def placed_box(component, macro, dbu):
    """Bounding box (DBU) of a placed component of the given LEF size."""
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


TOKEN = re.compile(r"\S+")


def split_statements(tokens, start, section):
    """Statements ('- ... ;') of a section, and the index after its END."""
    found = []
    current = None
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if current is None:
            if token == "END":
                if index + 1 >= count or tokens[index + 1] != section:
                    raise CheckError(f"DEF section {section} ends badly")
                return found, index + 2
            if token != "-":
                raise CheckError(f"unparsed text in DEF section {section}: {token}")
            current = []
        elif token == ";":
            found.append(current)
            current = None
        else:
            current.append(token)
        index += 1
    raise CheckError(f"DEF section {section} has no END")


def parse_point(words, index):
    """'( x y )' at index; returns (x, y) and the index after it."""
    if words[index] != "(" or words[index + 3] != ")":
        raise CheckError(f"bad DEF point near {' '.join(words[index:index + 4])}")
    return (int(float(words[index + 1])), int(float(words[index + 2]))), index + 4


def read_def(path, want_nets=True):
    text = "\n".join(line for line in read_text(path).splitlines() if not line.lstrip().startswith("#"))
    design = Design()
    # Semicolons and parentheses are tokens of their own in every section
    tokens = TOKEN.findall(text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) "))
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "DESIGN" and not design.name:
            design.name = tokens[index + 1]
            index += 3
        elif token == "UNITS":
            design.dbu = int(tokens[index + 3])
            index += 5
        elif token == "DIEAREA":
            first, after = parse_point(tokens, index + 1)
            second, after = parse_point(tokens, after)
            design.die = (first, second)
            index = after + 1
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index + 2] == ";":
            section = token
            found, index = split_statements(tokens, index + 3, section)
            design.sections.add(section)
            reader = {"COMPONENTS": read_component, "PINS": read_pin,
                      "NETS": read_net, "SPECIALNETS": read_special}[section]
            if section == "NETS" and not want_nets:
                continue
            for words in found:
                reader(design, words)
        elif token in ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                       "FILLS", "STYLES", "SCANCHAINS") and index + 2 < count and tokens[index + 2] == ";":
            index = skip_section(tokens, index + 3, token)
        else:
            index += 1
    for required in ("COMPONENTS", "PINS"):
        if required not in design.sections:
            raise CheckError(f"{path} has no {required} section")
    if not design.dbu or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def skip_section(tokens, index, section):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == section:
            return index + 2
        index += 1
    raise CheckError(f"DEF section {section} has no END")


def read_component(design, words):
    if len(words) < 2:
        raise CheckError(f"unparsed DEF component: {' '.join(words)}")
    component = Component(words[0], words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                (component.x, component.y), after = parse_point(words, index + 2)
                component.status = key
                component.orient = words[after]
                index = after + 1
                continue
            if key == "HALO":
                values = words[index + 2:index + 7]
                if values and values[0] == "SOFT":
                    values = values[1:]
                component.halo = tuple(int(value) for value in values[:4])
                index += 6
                continue
        index += 1
    design.components[component.name] = component


def read_pin(design, words):
    pin = DefPin(words[0])
    index = 1
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "NET":
            pin.net = words[index + 2]
            index += 3
        elif key == "DIRECTION":
            pin.direction = words[index + 2]
            index += 3
        elif key == "USE":
            pin.use = words[index + 2]
            index += 3
        elif key == "LAYER":
            layer = words[index + 2]
            after = index + 3
            if words[after] == "MASK":
                after += 2
            if words[after] == "SPACING" or words[after] == "DESIGNRULEWIDTH":
                after += 2
            first, after = parse_point(words, after)
            second, after = parse_point(words, after)
            if pin.layer is None:
                pin.layer = layer
                pin.rect = (first, second)
            index = after
        elif key in ("PLACED", "FIXED", "COVER"):
            (x, y), after = parse_point(words, index + 2)
            if pin.x is None:
                pin.x, pin.y = x, y
                pin.status = key
                pin.orient = words[after]
            index = after + 1
        else:
            index += 2
    design.pins[pin.name] = pin


def read_net(design, words):
    name = words[0]
    connections = []
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"unparsed connection of DEF net {name}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            raise CheckError(f"unparsed text in DEF net {name}: {words[index]}")
    design.nets[name] = connections


def read_special(design, words):
    """Counts of wire segments and vias by layer, for each special net."""
    name = words[0]
    wires = design.special_wires.setdefault(name, {})
    vias = design.special_vias.setdefault(name, {})
    index = 1
    count = len(words)
    while index < count:
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = words[index + 1]
        after = index + 3
        points = 0
        via = False
        while after < count:
            word = words[after]
            if word == "NEW" or (word == "+" and words[after + 1] not in ("SHAPE", "MASK", "STYLE")):
                break
            if word == "+":
                after += 3
            elif word == "(":
                points += 1
                after += 4
            else:
                via = True
                after += 1
        if via or points < 2:
            vias[layer] = vias.get(layer, 0) + 1
        else:
            wires[layer] = wires.get(layer, 0) + 1
        index = after


# ============================================================================
# Settings of the flow
# ============================================================================
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a settings script."""
    values = {}
    for line in read_text(path).splitlines():
        if line.lstrip().startswith("#"):
            continue
        match = SETTING.match(line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            values[match.group(1)] = value
    return values
