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


# Pin access. A trunk may leave M5 and M6 only to reach a pin of a cell on its net, on M2 to M4, and a
# leaf may leave M2 to M4 only on M1. Each such wire is at most PIN_ACCESS_LENGTH_UM long and lies
# within PIN_ACCESS_REACH_UM of a pin of its net.
CLOCK_LAYERS = {"trunk": ("M5", "M6"), "leaf": ("M2", "M3", "M4")}
PIN_ACCESS_LAYERS = {"trunk": ("M2", "M3", "M4"), "leaf": ("M1",)}
PIN_ACCESS_LENGTH_UM = 0.5
PIN_ACCESS_REACH_UM = 0.25


def clock_wires(block, net, kind):
    """Sort a clock net's wires off its own layers into pin access and stray wires.

    Return (access, stray), each a list of (layer, length in um, (x1, y1, x2, y2) in um), where the
    length is the wire's long side.
    """
    reach = PIN_ACCESS_REACH_UM * block.getDbUnitsPerMicron()
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    access = []
    stray = []
    for layer, box in wire_segments(net):
        if layer in CLOCK_LAYERS[kind]:
            continue
        length = micron(block, max(box.xMax() - box.xMin(), box.yMax() - box.yMin()))
        near = any(max(pin.xMin() - box.xMax(), box.xMin() - pin.xMax(), 0)
                   + max(pin.yMin() - box.yMax(), box.yMin() - pin.yMax(), 0) <= reach for pin in pins)
        corners = tuple(micron(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if layer in PIN_ACCESS_LAYERS[kind] and length <= PIN_ACCESS_LENGTH_UM and near:
            access.append((layer, length, corners))
        else:
            stray.append((layer, length, corners))
    return access, stray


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
