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


def clock_nets(block, ports=CLOCK_PORTS):
    """Walk each clock from its port through buffers, inverters and clock gates.

    Return {net name: (net, port, kind)}, where kind is "trunk" for a net that drives only buffers,
    inverters and clock gates, and "leaf" for one that reaches a register, latch or macro pin. A clock
    gate is the last cell above its leaf cluster, so the net that feeds it belongs to the trunk.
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
            loads = input_loads(net)
            sinks = [iterm for iterm in loads if not is_buffer(iterm.getInst())
                     and not (is_clock_gate(iterm.getInst()) and iterm.getMTerm().getName() == "CLK")]
            found[net.getName()] = (net, port, "leaf" if sinks else "trunk")
            for iterm in loads:
                inst = iterm.getInst()
                if is_buffer(inst) or (is_clock_gate(inst) and iterm.getMTerm().getName() == "CLK"):
                    following = output_of(inst)
                    if following is not None:
                        queue.append(following)
    return found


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
