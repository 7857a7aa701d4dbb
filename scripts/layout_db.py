"""Layout database helpers for the project's own layout checks, run in openroad -python."""

import os
import re
import sys
import time

import odb
import openroad

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
TECH_LEF = os.path.join(KIT_LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(KIT_LEF_DIR, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)]
CLOCK_PORTS = ["clk_core", "clk_cfg"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


def say(message):
    print(message, flush=True)


def read_layout(def_path, tech_lef=TECH_LEF, cell_lefs=CELL_LEFS, liberty=()):
    """Read the LEFs, any Liberty and a DEF, and return the design. Exit on a missing file."""
    for path in [def_path, tech_lef] + list(cell_lefs) + list(liberty):
        if not os.path.isfile(path):
            say(f"FAIL  input {path} not found")
            sys.exit(1)
    start = time.time()
    tech = openroad.Tech()
    tech.readLef(tech_lef)
    for path in cell_lefs:
        tech.readLef(path)
    for path in liberty:
        tech.readLiberty(path)
    design = openroad.Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None:
        say(f"FAIL  {def_path} holds no block")
        sys.exit(1)
    say(f"layout: read {def_path}, {len(block.getInsts())} instances, {len(block.getNets())} nets, "
        f"{time.time() - start:.0f} s")
    return tech, design, block


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(inst):
    return bool(BUFFER.match(inst.getMaster().getName()))


def is_clock_gate(inst):
    return inst.findITerm("GCLK") is not None


def input_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() or iterm.getIoType() == "INPUT"]


def output_of(inst, names=("Y", "GCLK")):
    for name in names:
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def feeds_tree(iterm):
    """True for the input of a buffer, an inverter or a clock gate's clock pin."""
    inst = iterm.getInst()
    return is_buffer(inst) or (is_clock_gate(inst) and iterm.getMTerm().getName() == "CLK")


def clock_sinks(net):
    """Clock pins of registers, latches and macros on a net: every load that is not a tree cell."""
    return [iterm for iterm in input_loads(net) if not feeds_tree(iterm)]


def clock_nets(block, ports=CLOCK_PORTS):
    """Walk each clock from its port through buffers, inverters and clock gates.

    Return {net name: (net, port, kind)}, where kind is "trunk" for a net that feeds a buffer, an
    inverter or a clock gate, and "leaf" for one that feeds only register, latch and macro clock pins.
    A trunk that also feeds such pins is still a trunk; clock_sinks() finds those pins.
    """
    found = {}
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            say(f"FAIL  clock port {port} not found")
            sys.exit(1)
        queue = [bterm.getNet()]
        while queue:
            net = queue.pop()
            if net.getName() in found:
                continue
            cells = [iterm for iterm in input_loads(net) if feeds_tree(iterm)]
            found[net.getName()] = (net, port, "trunk" if cells else "leaf")
            for iterm in cells:
                following = output_of(iterm.getInst())
                if following is not None:
                    queue.append(following)
    return found


# Pin access. A trunk may leave M5 and M6 only to reach one pin, on M1 to M4, and a leaf may leave M2
# to M4 only to reach one pin on M1. Each connected piece of a net's wiring below its own layers, vias
# included, must touch exactly one pin of the net, rise to the net's own layers and hold at most
# PIN_ACCESS_LENGTH_UM of wire, counted as its wire or its long side, whichever is more. A piece that
# joins two pins, reaches none or stays below carries the net below its layers.
CLOCK_LAYERS = {"trunk": ("M5", "M6"), "leaf": ("M2", "M3", "M4")}
PIN_ACCESS_LAYERS = {"trunk": ("M1", "M2", "M3", "M4"), "leaf": ("M1",)}
PIN_ACCESS_LENGTH_UM = 0.5


def metal_level(name):
    return int(name[1:]) if re.match(r"^M[0-9]+$", name) else None


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def net_metal(net):
    """Return a routed net's metal shapes as (level, (x1, y1, x2, y2), wire length), a via's boxes with
    length 0, and the pairs of shape indices that a via joins."""
    shapes = []
    joins = []
    wire = net.getWire()
    if wire is None:
        return shapes, joins
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.append((metal_level(shape.layer.getName()), rect, max(rect[2] - rect[0], rect[3] - rect[1])))
                continue
            via = box.getTechVia() or box.getVia()
            origin = box.getViaXY()
            ends = []
            for via_box in via.getBoxes():
                layer = via_box.getTechLayer()
                if layer is None or metal_level(layer.getName()) is None:
                    continue
                shapes.append((metal_level(layer.getName()), (via_box.xMin() + origin[0], via_box.yMin() + origin[1],
                                                            via_box.xMax() + origin[0], via_box.yMax() + origin[1]), 0))
                ends.append(len(shapes) - 1)
            joins += [(first, second) for first in ends for second in ends if first < second]
    return shapes, joins


def net_pins(net):
    """Return each pin of a net as (name, level, (x1, y1, x2, y2)), one entry a shape."""
    pins = []
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, rect in iterm.getGeometries():
            if layer is not None and metal_level(layer.getName()) is not None:
                pins.append((name, metal_level(layer.getName()), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and metal_level(box.getTechLayer().getName()) is not None:
                    pins.append((bterm.getName(), metal_level(box.getTechLayer().getName()),
                                 (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pins


def clock_wires(block, net, kind):
    """Sort a clock net's wiring off its own layers into pin access and faults.

    Return (access, faults). access lists the wires of each piece below the net's layers that reaches
    one pin, as (layer, length in um, (x1, y1, x2, y2) in um). faults lists every other piece below and
    every wire above the net's layers, as (layers, wire length in um, box in um, reason).
    """
    lowest = metal_level(CLOCK_LAYERS[kind][0])
    highest = metal_level(CLOCK_LAYERS[kind][-1])
    shapes, joins = net_metal(net)
    pins = net_pins(net)

    def in_um(rect):
        return tuple(round(micron(block, value), 3) for value in rect)

    # Every shape above the net's layers is a fault, a via's landing too
    faults = [(f"M{level}", micron(block, length), in_um(rect), f"above M{highest}")
              for level, rect, length in shapes if level > highest]

    # Join the shapes below the net's layers into pieces
    below = [index for index, (level, _, _) in enumerate(shapes) if level < lowest]
    parent = {index: index for index in below}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    rising = set()
    for first, second in joins:
        first_level, second_level = shapes[first][0], shapes[second][0]
        if first_level < lowest and second_level < lowest:
            parent[root(first)] = root(second)
        elif first_level < lowest <= second_level:
            rising.add(first)
        elif second_level < lowest <= first_level:
            rising.add(second)
    for position, first in enumerate(below):
        for second in below[position + 1:]:
            if shapes[first][0] == shapes[second][0] and touches(shapes[first][1], shapes[second][1]):
                parent[root(first)] = root(second)
    pieces = {}
    for index in below:
        pieces.setdefault(root(index), []).append(index)

    access = []
    for members in pieces.values():
        reached = {name for name, level, rect in pins for index in members
                   if level == shapes[index][0] and touches(rect, shapes[index][1])}
        # Take the piece's reach, its long side, where that exceeds its wire, so that a chain of vias counts
        box = (min(shapes[index][1][0] for index in members), min(shapes[index][1][1] for index in members),
               max(shapes[index][1][2] for index in members), max(shapes[index][1][3] for index in members))
        length = micron(block, max(sum(shapes[index][2] for index in members),
                                   box[2] - box[0], box[3] - box[1]))
        wires = [index for index in members if shapes[index][2] > 0]
        reasons = []
        if len(reached) != 1:
            reasons.append(f"reaches {len(reached)} pins" + (f" ({', '.join(sorted(reached))})" if reached else ""))
        if not any(index in rising for index in members):
            reasons.append(f"does not rise to M{lowest}")
        if length > PIN_ACCESS_LENGTH_UM:
            reasons.append(f"holds or spans {length:.3f} um")
        if reasons:
            layers = "-".join(f"M{level}" for level in sorted({shapes[index][0] for index in members}))
            faults.append((layers, length, in_um(box), ", ".join(reasons)))
        else:
            access += [(f"M{shapes[index][0]}", micron(block, shapes[index][2]), in_um(shapes[index][1]))
                       for index in wires]
    return access, faults


def wire_segments(net):
    """Yield (layer name, box) for each wire segment of a routed net, vias left out."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                yield shape.layer.getName(), shape.shape


def wire_shapes_on(net, layer):
    """Yield every box of a routed net on one layer, via enclosures included."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                if shape.layer.getName() == layer.getName():
                    yield (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                continue
            via = box.getTechVia() or box.getVia()
            origin = box.getViaXY()
            for via_box in via.getBoxes():
                if via_box.getTechLayer() is not None and via_box.getTechLayer().getName() == layer.getName():
                    yield (via_box.xMin() + origin[0], via_box.yMin() + origin[1],
                           via_box.xMax() + origin[0], via_box.yMax() + origin[1])


def signal_inputs(master):
    return sum(1 for mterm in master.getMTerms()
               if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT")
