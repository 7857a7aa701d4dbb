"""Gate-level netlist helpers for the scan and reset simulations."""

import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
KIT_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
KIT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)]
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL", "R"]
# Clock-to-output delay of flops and latches, in ns
OUTPUT_DELAY = "0.02"


def say(message):
    print(message, flush=True)


def fail(message):
    say(f"FAIL  {message}")
    sys.exit(1)


def write_cell_models(path):
    """Write the kit's cell models once for every Vt flavour used in the netlists."""
    texts = []
    for name in MODEL_FILES:
        source = os.path.join(KIT_MODELS, name)
        if not os.path.isfile(source):
            fail(f"cell model {source} not found")
        with open(source) as handle:
            texts.append(handle.read())

    # Keep one copy of each primitive, since several files define the same ones
    primitives = {}
    modules = []
    for text in texts:
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(found.group(1), found.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.M | re.S)
        modules.append(text)
    modules = "\n".join(modules)

    # Delay the outputs of flops and latches. The clock tree has no delay in these runs, so without it a
    # flop behind a deeper branch can take the new value of its driver in the same time step.
    def delay_outputs(found):
        body = found.group(0)
        if re.match(r"module (DFF|SDF|DLL|DHL)", body):
            body = re.sub(r"\bbuf \((QN?),", rf"buf #({OUTPUT_DELAY}) (\1,", body)
        return body
    modules = re.sub(r"^module\s+\w+.*?^endmodule", delay_outputs, modules, flags=re.M | re.S)

    with open(path, "w") as handle:
        handle.write("// Generated from the kit's cell models for the gate-level checks, not committed\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            handle.write(modules.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    say(f"models: {len(primitives)} primitives and the kit's cells in flavours {', '.join(FLAVOURS)} -> {path}")


def netlist_from_def(def_path, netlist_path, work):
    """Write a layout's Verilog netlist with the open router's database."""
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        for lef in KIT_LEFS:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {def_path}\n")
        handle.write(f"write_verilog {netlist_path}\n")
    say(f"netlist: writing {netlist_path} from {def_path}")
    log = os.path.join(work, "write_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist_path):
        fail(f"netlist: could not write {netlist_path} (see {log})")


def prepare_netlist(design, work):
    """Return a Verilog netlist for a netlist or a DEF given on the command line."""
    if not os.path.isfile(design):
        fail(f"input {design} not found")
    if design.endswith(".def"):
        netlist = os.path.join(work, "netlist.v")
        netlist_from_def(os.path.abspath(design), netlist, work)
        return netlist
    return os.path.abspath(design)


def run_simulator(simulator, file_list, top, plusargs, log):
    """Run the simulator wrapper on a file list, print its output and return its exit code."""
    command = simulator.split() + [file_list, top] + plusargs
    say(f"simulate: {' '.join(command)}")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            print(f"  | {line.rstrip()}", flush=True)
        return process.wait()


def read_instances(netlist):
    """Parse a flat netlist into instances: name -> (cell, {pin: net})."""
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = []
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\)\s*;", re.S)
    for found in pattern.finditer(text):
        cell, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin] = normal_net(net)
        instances[normal_net(name)] = (cell, pins)
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
        assigns.append((normal_net(left), normal_net(right)))
    return instances, assigns


def normal_net(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)
