"""Routed DEF and LEF reading for the spare-cell reconnection"""

import re
import sys

ROUTING_START = ("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")
PIN_PATTERN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def say(message):
    print(message, flush=True)


# LEF

class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name]["type"] == "ROUTING"]

    def layer_index(self, name):
        return self.layer_order.index(name)


def read_lef(paths):
    lef = Lef()
    for path in paths:
        _read_lef_file(lef, path)
    return lef


def _read_lef_file(lef, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"LEF {path}: {error}")
    scale = 1000
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layer = {"type": None, "width": 0}
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["TYPE"]:
                    layer["type"] = inner[1]
                elif inner[:1] == ["WIDTH"] and len(inner) >= 2 and not layer["width"]:
                    layer["width"] = round(float(inner[1]) * scale)
            if name not in lef.layers:
                lef.layer_order.append(name)
            lef.layers[name] = layer
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            shapes = []
            layer = None
            while index < len(lines):
                inner = lines[index].replace(";", " ").split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["LAYER"]:
                    layer = inner[1]
                elif inner[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value) * scale) for value in inner[1:5])))
            lef.vias[name] = shapes
        elif words[0] == "MACRO":
            index = _read_macro(lef, lines, index, words[1], scale)


def _read_macro(lef, lines, index, name, scale):
    macro = {"size": (0, 0), "class": None, "pins": {}, "use": {}, "direction": {}}
    pin = None
    layer = None
    in_obs = False
    while index < len(lines):
        words = lines[index].replace(";", " ").split()
        index += 1
        if not words:
            continue
        if words[:2] == ["END", name]:
            break
        if words[0] == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
            in_obs = False
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "USE" and pin is not None:
            macro["use"][pin] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            macro["direction"][pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not in_obs:
            values = [word for word in words[1:] if word != "MASK"]
            macro["pins"][pin].append((layer, tuple(round(float(value) * scale) for value in values[-4:])))
    lef.macros[name] = macro
    return index


# Orientation of a placed master: the point transform, then the shift that puts the turned outline's
# lower left corner at the placement point
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, size, origin, orient):
    turn = TURNS.get(orient)
    if turn is None:
        fail(f"orientation {orient} not known")
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    outline = [turn(0, 0), turn(size[0], size[1])]
    shift_x = origin[0] - min(x for x, _ in outline)
    shift_y = origin[1] - min(y for _, y in outline)
    xs = [x + shift_x for x, _ in corners]
    ys = [y + shift_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF

class NetEntry:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        self.header_count = 0
        for index, line in enumerate(lines):
            if line.strip().startswith(ROUTING_START):
                break
            self.header_count = index + 1
        header = " ".join(line.strip() for line in lines[:self.header_count])
        if header.endswith(";"):
            header = header[:-1].rstrip()
        body = header[len("- " + name):]
        plus = body.find(" + ")
        pin_text = body if plus < 0 else body[:plus]
        self.attributes = "" if plus < 0 else body[plus:].strip()
        self.pins = [tuple(pair) for pair in PIN_PATTERN.findall(pin_text)]

    def routing(self):
        """Routing statements as the file holds them, without the entry's closing semicolon"""
        statements = [line.rstrip("\n") for line in self.lines[self.header_count:]]
        if statements:
            if not statements[-1].endswith(" ;"):
                fail(f"net {self.name} does not end with a semicolon")
            statements[-1] = statements[-1][:-2]
        return statements

    def attribute(self, key):
        words = self.attributes.split()
        for index, word in enumerate(words[:-1]):
            if word == key:
                return words[index + 1]
        return None


def net_text(name, pins, attributes, statements):
    """One NETS entry in the writer's layout: seven pins on the first line, eight on each further line"""
    text = f"    - {name}"
    for count, (owner, pin) in enumerate(pins, start=1):
        if count % 8 == 0:
            text += "\n     "
        text += f" ( {owner} {pin} )"
    if attributes:
        text += " " + attributes
    lines = text.split("\n")
    for index, statement in enumerate(statements):
        indent = statement[:len(statement) - len(statement.lstrip())]
        body = statement.lstrip()
        if index == 0 and body.startswith("NEW "):
            body = "+ ROUTED " + body[4:]
        elif index > 0 and body.startswith("+ ROUTED "):
            body = "NEW " + body[len("+ ROUTED "):]
        lines.append(indent + body)
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


class Def:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = open(path).readlines()
        except OSError as error:
            fail(f"DEF {path}: {error}")
        self.sections = {}
        opened = {}
        for index, line in enumerate(self.lines):
            if line[:1].isspace() or not line.strip():
                continue
            words = line.split()
            if words[0] == "END" and len(words) == 2 and words[1] in opened:
                self.sections[words[1]] = (opened.pop(words[1]), index)
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES",
                              "BLOCKAGES", "REGIONS", "GROUPS") and len(words) >= 2:
                opened[words[0]] = index
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                fail(f"{path} has no {name} section")
        self._components = None
        self._nets = None
        self._pins = None
        self._vias = None
        self._rules = None

    def section_lines(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start:end + 1]

    def entries(self, name):
        """Entries of a section as (first line index, last line index); an entry starts with '- '"""
        start, end = self.sections[name]
        found = []
        first = None
        for index in range(start + 1, end):
            stripped = self.lines[index].lstrip()
            if stripped.startswith("- "):
                if first is not None:
                    found.append((first, index - 1))
                first = index
        if first is not None:
            found.append((first, end - 1))
        return found

    @property
    def components(self):
        if self._components is None:
            self._components = {}
            for first, last in self.entries("COMPONENTS"):
                words = " ".join(self.lines[index] for index in range(first, last + 1)).split()
                name, master = words[1], words[2]
                location = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        break
                self._components[name] = (master, location)
        return self._components

    @property
    def nets(self):
        if self._nets is None:
            self._nets = {}
            self.net_order = []
            for first, last in self.entries("NETS"):
                name = self.lines[first].split()[1]
                entry = NetEntry(name, self.lines[first:last + 1])
                entry.first = first
                entry.last = last
                self._nets[name] = entry
                self.net_order.append(name)
        return self._nets

    @property
    def block_pins(self):
        """Block pins by name: (net, [(layer, rect)], direction)"""
        if self._pins is None:
            self._pins = {}
            for first, last in self.entries("PINS"):
                text = " ".join(self.lines[index] for index in range(first, last + 1))
                words = text.replace(";", " ").split()
                name = words[1]
                net = words[words.index("NET") + 1] if "NET" in words else None
                shapes = []
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                        r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                placed = []
                if place:
                    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                    turn = TURNS[orient]
                    for layer, rect in shapes:
                        a = turn(rect[0], rect[1])
                        b = turn(rect[2], rect[3])
                        placed.append((layer, (min(a[0], b[0]) + x, min(a[1], b[1]) + y,
                                               max(a[0], b[0]) + x, max(a[1], b[1]) + y)))
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                self._pins[name] = (net, placed, direction)
        return self._pins

    @property
    def vias(self):
        """Vias that the DEF defines, as [(layer, rect)] about the via's origin"""
        if self._vias is None:
            self._vias = {}
            if "VIAS" in self.sections:
                for first, last in self.entries("VIAS"):
                    text = " ".join(self.lines[index] for index in range(first, last + 1))
                    name = text.split()[1]
                    self._vias[name] = def_via_shapes(text)
        return self._vias

    @property
    def rules(self):
        """Non-default rule widths by rule name and layer"""
        if self._rules is None:
            self._rules = {}
            rule = None
            for line in self.section_lines("NONDEFAULTRULES")[1:-1]:
                words = line.split()
                if words[:1] == ["-"]:
                    rule = words[1]
                    self._rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    self._rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
        return self._rules


def def_via_shapes(text):
    words = text.replace(";", " ").split()
    if "VIARULE" in words:
        def values(key, count):
            index = words.index(key)
            return [words[index + 1 + offset] for offset in range(count)]
        cut_x, cut_y = (int(value) for value in values("CUTSIZE", 2))
        bottom, cut, top = values("LAYERS", 3)
        space_x, space_y = (int(value) for value in values("CUTSPACING", 2))
        enc_bx, enc_by, enc_tx, enc_ty = (int(value) for value in values("ENCLOSURE", 4))
        rows, columns = (int(value) for value in values("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
        origin_x, origin_y = (int(value) for value in values("ORIGIN", 2)) if "ORIGIN" in words else (0, 0)
        offsets = [int(value) for value in values("OFFSET", 4)] if "OFFSET" in words else [0, 0, 0, 0]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left = origin_x - width // 2
        low = origin_y - height // 2
        shapes = [
            (bottom, (left - enc_bx + offsets[0], low - enc_by + offsets[1],
                      left + width + enc_bx + offsets[0], low + height + enc_by + offsets[1])),
            (top, (left - enc_tx + offsets[2], low - enc_ty + offsets[3],
                   left + width + enc_tx + offsets[2], low + height + enc_ty + offsets[3])),
        ]
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        return shapes
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(
            r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
    return shapes


# Routing geometry

def statement_shapes(statement, lef, vias, widths):
    """Shapes of one routing statement: [(kind, layer, rect)], kind wire, via or patch"""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    else:
        fail(f"routing statement not understood: {statement.strip()}")
    layer = words.pop(0)
    shapes = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("TAPER",):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "VIRTUAL":
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            index = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            width = widths.get(layer) or lef.layers[layer]["width"]
            point = (x, y, extension)
            if last is not None:
                half = width // 2
                ends = sorted([(last[0], last[1], half if last[2] is None else last[2]),
                               (x, y, half if extension is None else extension)])
                (x1, y1, low_ext), (x2, y2, high_ext) = ends
                if x1 == x2:
                    rect = (x1 - half, y1 - low_ext, x1 + half, y2 + high_ext)
                elif y1 == y2:
                    rect = (x1 - low_ext, y1 - half, x2 + high_ext, y1 + half)
                else:
                    fail(f"diagonal wire in {statement.strip()}")
                shapes.append(("wire", layer, rect))
            last = point
            continue
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            index += 7
            shapes.append(("patch", layer, (last[0] + values[0], last[1] + values[1],
                                            last[0] + values[2], last[1] + values[3])))
            continue
        via = vias.get(word) or lef.vias.get(word)
        if via is None:
            fail(f"via {word} is neither in the DEF nor in the LEF")
        index += 1
        metals = []
        for via_layer, rect in via:
            shapes.append(("via", via_layer, (rect[0] + last[0], rect[1] + last[1],
                                              rect[2] + last[0], rect[3] + last[1])))
            if lef.layers.get(via_layer, {}).get("type") == "ROUTING" and via_layer not in metals:
                metals.append(via_layer)
        others = [name for name in metals if name != layer]
        if others:
            layer = others[0]
    return shapes


def net_widths(design, entry):
    rule = entry.attribute("NONDEFAULTRULE")
    return design.rules.get(rule, {}) if rule else {}


def pin_shapes(design, lef, owner, pin):
    """Shapes of one net terminal: an instance pin, or a block pin for owner PIN"""
    if owner == "PIN":
        if pin not in design.block_pins:
            fail(f"block pin {pin} not in the DEF")
        return design.block_pins[pin][1]
    if owner not in design.components:
        fail(f"instance {owner} not in the DEF")
    master_name, location = design.components[owner]
    master = lef.macros.get(master_name)
    if master is None:
        fail(f"master {master_name} of {owner} not in the LEF")
    if pin not in master["pins"]:
        fail(f"{owner} ({master_name}) has no pin {pin}")
    x, y, orient = location
    return [(layer, place_rect(rect, master["size"], (x, y), orient)) for layer, rect in master["pins"][pin]]


def is_load(design, lef, owner, pin):
    """True for a terminal that the net drives: a cell input or an output port"""
    if owner == "PIN":
        return design.block_pins[pin][2] == "OUTPUT"
    master = lef.macros[design.components[owner][0]]
    return master["direction"].get(pin) == "INPUT"


def centre(shapes):
    xs = [value for _, rect in shapes for value in (rect[0], rect[2])]
    ys = [value for _, rect in shapes for value in (rect[1], rect[3])]
    return ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlapping(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def components_of(nodes, lef):
    """Group nodes, each a list of (layer, rect), into connected sets by touching metal"""
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_layer = {}
    for number, shapes in enumerate(nodes):
        for layer, rect in shapes:
            if lef.layers.get(layer, {}).get("type") == "ROUTING":
                by_layer.setdefault(layer, []).append((rect, number))
    for layer, items in by_layer.items():
        items.sort(key=lambda item: item[0][0])
        active = []
        for rect, number in items:
            active = [item for item in active if item[0][2] >= rect[0]]
            for other, other_number in active:
                if touching(rect, other):
                    first, second = root(number), root(other_number)
                    if first != second:
                        parent[first] = second
            active.append((rect, number))
    groups = {}
    for number in range(len(nodes)):
        groups.setdefault(root(number), []).append(number)
    return list(groups.values())


def layers_between(lef, bottom, top):
    """Layers that new wiring from bottom to top may change: those routing layers, the pin layer below
    them and the cuts between"""
    order = lef.layer_order
    routing = lef.routing_layers()
    low = routing[max(routing.index(bottom) - 1, 0)]
    return set(order[order.index(low):order.index(top) + 1])


def landing(design, lef, nodes, terminals):
    """Routing statements with a shape on a terminal's pin layer that touches the pin"""
    found = set()
    for owner, pin in terminals:
        for pin_layer, pin_rect in pin_shapes(design, lef, owner, pin):
            for number, shapes in enumerate(nodes):
                if any(layer == pin_layer and touching(rect, pin_rect) for layer, rect in shapes):
                    found.add(number)
    return found


def departure(design, lef, entry, terminals, changeable, trim=True, gains=False):
    """What goes with pins that leave a net: the statements that land on them, then with trim the dead
    ends that this leaves, back to where the net still needs its wire, and any piece then joined to no
    remaining pin that lies wholly on the changeable layers. A piece that reaches another layer stays.
    Returns the statement numbers removed, the floating pieces kept, the pins left and, where the rest
    falls apart, its parts. A net that keeps a single pin and gains others loses all its wire on the
    changeable layers, to be routed whole."""
    statements = entry.routing()
    widths = net_widths(design, entry)
    nodes = [[(layer, rect) for _, layer, rect in statement_shapes(statement, lef, design.vias, widths)]
             for statement in statements]
    removed = landing(design, lef, nodes, terminals)
    pins = [terminal for terminal in entry.pins if terminal not in terminals]
    pin_nodes = [pin_shapes(design, lef, *terminal) for terminal in pins]

    def split(kept):
        groups = components_of([nodes[number] for number in kept] + pin_nodes, lef)
        parts = []
        floating = []
        for group in groups:
            members = [pins[index - len(kept)] for index in group if index >= len(kept)]
            numbers = [kept[index] for index in group if index < len(kept)]
            if members:
                parts.append(members)
            else:
                floating.append(numbers)
        return parts, floating

    def movable(number):
        return ({layer for layer, _ in nodes[number]} <= changeable
                and not any(touching(rect, pin_rect) and layer == pin_layer for layer, rect in nodes[number]
                            for shapes in pin_nodes for pin_layer, pin_rect in shapes))

    # Trim the dead ends from the removed wiring inwards, a piece at a time, while every pin stays joined
    # and nothing is left floating but what hangs on the piece itself
    if trim and pins:
        neighbours = [set() for _ in statements]
        for group_a in range(len(statements)):
            for group_b in range(group_a + 1, len(statements)):
                if any(layer_a == layer_b and touching(rect_a, rect_b)
                       for layer_a, rect_a in nodes[group_a] for layer_b, rect_b in nodes[group_b]
                       if lef.layers.get(layer_a, {}).get("type") == "ROUTING"):
                    neighbours[group_a].add(group_b)
                    neighbours[group_b].add(group_a)
        def touch_layers(first, second):
            return {layer_a for layer_a, rect_a in nodes[first] for layer_b, rect_b in nodes[second]
                    if layer_a == layer_b and touching(rect_a, rect_b)
                    and lef.layers.get(layer_a, {}).get("type") == "ROUTING"}

        base_parts = len(split([number for number in range(len(statements)) if number not in removed])[0])
        frontier = sorted({other for number in removed for other in neighbours[number]} - removed)
        while frontier:
            number = frontier.pop(0)
            if number in removed or not movable(number):
                continue
            # Stop short of the last wire that a piece on another layer lands on, so that it keeps some
            if any(not movable(other) and not any(
                    third not in removed and third != number and touch_layers(other, third) & layers
                    for third in neighbours[other])
                   for other in neighbours[number] if other not in removed
                   for layers in [touch_layers(number, other)]):
                continue
            kept = [other for other in range(len(statements)) if other not in removed and other != number]
            parts, floating = split(kept)
            hanging = {other for group in floating for other in group}
            if len(parts) > base_parts or any(other not in neighbours[number] or not movable(other)
                                              for other in hanging):
                continue
            removed.add(number)
            removed.update(hanging)
            frontier.extend(sorted(neighbours[number] - removed))

    kept = [number for number in range(len(statements)) if number not in removed]
    if gains and len(pins) == 1 and all({layer for layer, _ in nodes[number]} <= changeable for number in kept):
        removed.update(kept)
        kept = []
    parts, floating_groups = split(kept)
    floating = []
    for numbers in floating_groups:
        if {layer for number in numbers for layer, _ in nodes[number]} <= changeable:
            removed.update(numbers)
        else:
            floating.append(sorted(numbers))
    return removed, floating, pins, parts if len(parts) > 1 else []
