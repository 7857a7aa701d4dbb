"""DEF editing for planted faults."""

import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = [os.path.join(FLOW_HOME, "platforms", "asap7", "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def say(message):
    print(message, flush=True)


def fail(message):
    say(f"FAIL  {message}")
    sys.exit(1)


def read_masters(paths=KIT_LEFS):
    """Return {master: (width in um, signal inputs)} from the kit's cell LEFs."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cell LEF {path} not found")
        name = pin = None
        pins = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, width, pins = words[1], 0.0, {}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    width = float(words[1])
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = ["", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pins[pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    inputs = sum(1 for direction, use in pins.values() if direction == "INPUT" and use == "SIGNAL")
                    masters[name] = (width, inputs)
                    name = None
    return masters


class Layout:
    """A DEF held as lines, with its components and nets indexed by name."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"layout {path} not found")
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        entry = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and words[-1] == ";":
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                self.components[words[1]] = index
            elif section == "PINS" and words[0] == "-":
                self.pins[words[1]] = index
            elif section == "NETS":
                if words[0] == "-":
                    entry = [index, index, index]
                    self.nets[words[1]] = entry
                if entry is not None:
                    if words[0] == "-" or (words[0] == "(" and entry[1] == index - 1):
                        entry[1] = index
                    entry[2] = index
                    if line.rstrip().endswith(";"):
                        entry = None
        say(f"layout: read {path}, {len(self.components)} components, {len(self.nets)} nets")

    def component(self, name):
        """Return master, x, y and orientation of a placed component."""
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                         self.lines[self.components[name]])
        if not found:
            fail(f"component {name} is not placed")
        return found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)

    def move_component(self, name, x, y):
        line = self.lines[self.components[name]]
        self.lines[self.components[name]] = re.sub(r"(\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                                                   rf"\g<1>{x} {y}\g<2>", line, count=1)

    def die(self):
        for line in self.lines:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                return tuple(int(value) for value in found.groups())
        fail("no die area in the layout")

    def set_die(self, x1, y1, x2, y2):
        for index, line in enumerate(self.lines):
            if line.startswith("DIEAREA "):
                self.lines[index] = f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;"
                return
        fail("no die area in the layout")

    def pin_place(self, name):
        """Return the line index and x, y of a port's placement."""
        index = self.pins[name]
        while True:
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", self.lines[index])
            if found:
                return index, int(found.group(1)), int(found.group(2))
            if self.lines[index].rstrip().endswith(";"):
                fail(f"port {name} is not placed")
            index += 1

    def connections(self, net):
        start, header_end, _ = self.nets[net]
        text = " ".join(self.lines[start:header_end + 1]).split(" + ")[0]
        return CONNECTION.findall(text.split(None, 2)[2] if len(text.split()) > 2 else "")

    def routing(self, net):
        """Return the line indices of a net's routing."""
        start, header_end, end = self.nets[net]
        return list(range(header_end + 1, end + 1))

    def nets_by_pin(self):
        found = {}
        for net in self.nets:
            for inst, pin in self.connections(net):
                found[(inst, pin)] = net
        return found

    def move_pin(self, inst, pin, source, target):
        """Take a component pin off one net and put it on another."""
        self.disconnect_pin(inst, pin, source)
        self.connect_pin(inst, pin, target)

    def disconnect_pin(self, inst, pin, net):
        start, header_end, _ = self.nets[net]
        pattern = re.compile(rf"\s*\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)")
        for index in range(start, header_end + 1):
            line, count = pattern.subn("", self.lines[index], count=1)
            if count:
                self.lines[index] = line
                return
        fail(f"{inst} {pin} is not on net {net}")

    def connect_pin(self, inst, pin, net):
        index = self.nets[net][0]
        self.lines[index] = re.sub(r"^(\s*-\s+\S+)", lambda found: f"{found.group(1)} ( {inst} {pin} )",
                                   self.lines[index], count=1)

    def remove_component(self, name):
        """Delete a component and take its pins off their nets."""
        for (inst, pin), net in self.nets_by_pin().items():
            if inst == name:
                self.disconnect_pin(inst, pin, net)
        self.lines[self.components.pop(name)] = ""
        for index, line in enumerate(self.lines):
            found = re.match(r"COMPONENTS (\d+) ;", line)
            if found:
                self.lines[index] = f"COMPONENTS {int(found.group(1)) - 1} ;"
                return
        fail("no COMPONENTS section in the layout")

    def add_net(self, name, pins):
        """Add an unrouted net on the (instance, pin) pairs, last in the NETS section."""
        if name in self.nets:
            fail(f"net {name} is already in the layout")
        header = next((index for index, line in enumerate(self.lines) if re.match(r"NETS \d+ ;", line)), None)
        end = next((index for index, line in enumerate(self.lines) if line.startswith("END NETS")), None)
        if header is None or end is None:
            fail("no NETS section in the layout")
        count = int(self.lines[header].split()[1])
        self.lines[header] = f"NETS {count + 1} ;"
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        self.lines[end] = f"    - {name} {connections} + USE SIGNAL ;\n" + self.lines[end]

    def add_routing(self, net, text):
        """Append a wire to a routed net, before the semicolon that ends it."""
        end = self.nets[net][2]
        last = self.lines[end].rstrip()
        if not last.endswith(";") or "ROUTED" not in " ".join(self.lines[self.nets[net][1]:end + 1]):
            fail(f"net {net} has no routing to add to")
        self.lines[end] = last[:-1].rstrip() + f"\n      NEW {text} ;"

    def save(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines))
        say(f"layout: wrote {self.path}")
