#!/usr/bin/env python3
"""Cone patch of a functional ECO"""

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

SEGMENT_BITS = 1024
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
SCAN_PORTS = re.compile(r"^scan_(in|out)\[")


def say(message):
    print(f"cone patch: {message}", flush=True)


def fail(message):
    print(f"cone patch: FAIL {message}", flush=True)
    sys.exit(1)


# Liberty cell functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.latch = False
        self.clock_gate = False
        self.area = 0.0

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        bus_widths = {}
        for name, body in re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            width = re.search(r"bit_width\s*:\s*(\d+)", body)
            if width:
                bus_widths[name] = int(width.group(1))
        cell = None
        stack = []
        for line in text.split("\n"):
            opened = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            if opened:
                group, argument = opened.group(1), opened.group(2).strip().strip('"')
                if group == "cell":
                    cell = Cell(argument)
                    cells[cell.name] = cell
                elif cell is not None and group in ("ff", "latch"):
                    cell.state = [part.strip() for part in argument.split(",")]
                    cell.latch = group == "latch"
                stack.append((group, argument))
                for _ in range(line.count("{") - 1):
                    stack.append(("", ""))
            else:
                for _ in range(line.count("{")):
                    stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            if opened or cell is None or not stack:
                continue
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$", line)
            if not attribute:
                continue
            key, value = attribute.groups()
            group, argument = stack[-1]
            if group == "cell" and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif group == "cell" and key == "area":
                cell.area = float(value)
            elif group in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                name = argument
                if key == "direction":
                    if value.strip() == "input":
                        cell.inputs.append(name)
                    elif value.strip() == "output":
                        cell.outputs.setdefault(name, None)
                elif key == "function" and name in cell.outputs:
                    cell.outputs[name] = value.strip()
                elif key == "bus_type":
                    cell.buses[name] = bus_widths.get(value.strip(), 1)
            elif group in ("ff", "latch") and key in ("next_state", "data_in"):
                cell.next_state = value.strip()
    return cells


def compile_function(text):
    """Turn a Liberty function into Python over bit-parallel integers; M is the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()+*&|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    return disjunction()


# Gate netlists

def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    inputs, outputs = [], []
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        bits = [""]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        for name in names.split(","):
            for bit in bits:
                (inputs if kind == "input" else outputs).append(normal_name(name) + bit)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\)\s*;", re.S | re.M)
    for found in pattern.finditer(text, header.end()):
        master, name, body = found.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            net = net.strip()
            if net.startswith("{"):
                parts = [normal_name(part) for part in net.strip("{} \n").split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net:
                pins[pin] = normal_name(net)
        if master not in cells:
            fail(f"{path}: no Liberty cell {master} for {normal_name(name)}")
        instances[normal_name(name)] = (master, pins)
    return Netlist(path, inputs, outputs, instances, cells)


class Netlist:
    def __init__(self, path, inputs, outputs, instances, cells):
        self.path = path
        self.inputs = inputs
        self.outputs = outputs
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in inputs:
            self.driver[port] = (None, port)
        say(f"{os.path.basename(path)}: {len(instances)} cells, {len(inputs)} input and {len(outputs)} output bits")

    def registers(self):
        return {name for name, (master, _) in self.instances.items()
                if self.cells[master].state is not None and not self.cells[master].latch}


# Random patterns shared by both netlists

class Patterns:
    """Bits for a source name, in four segments: uniform; whole families, then whole buses at 0, 1 or
    random; buses nearly all equal to one shared value with a few bits flipped, so that a comparator
    of part of a bus is told from one of the whole bus; then the counterexamples of earlier proofs."""

    def __init__(self, seed):
        self.seed = seed
        self.extra = []
        self.width = 4 * SEGMENT_BITS
        self.mask = (1 << self.width) - 1

    def add(self, assignment):
        self.extra.append(assignment)
        self.width = 4 * SEGMENT_BITS + len(self.extra)
        self.mask = (1 << self.width) - 1

    def _bits(self, key):
        return random.Random(hashlib.sha256(f"{self.seed}:{key}".encode()).digest()).getrandbits(SEGMENT_BITS)

    def value(self, name):
        stem = re.sub(r"\$.*$", "", name)
        family = re.sub(r"\[\d+\]", "", stem)
        bus = re.sub(r"\[\d+\]$", "", stem)
        total = self._bits(f"uniform:{name}")
        for segment, group in ((1, family), (2, bus)):
            zero = self._bits(f"zero:{segment}:{group}")
            one = self._bits(f"one:{segment}:{group}") & ~zero
            free = ~(zero | one)
            bits = (self._bits(f"bits:{segment}:{name}") & free) | one
            total |= (bits & ((1 << SEGMENT_BITS) - 1)) << (segment * SEGMENT_BITS)
        if stem != bus:
            flips = self._bits(f"flip:{name}")
            for _ in range(5):
                flips &= self._bits(f"flip:{name}:{_}")
            near = self._bits("base") ^ flips
        else:
            near = self._bits(f"control:{name}")
        total |= near << (3 * SEGMENT_BITS)
        for index, assignment in enumerate(self.extra):
            total |= assignment.get(name, 0) << (4 * SEGMENT_BITS + index)
        return total


def simulate(netlist, patterns):
    """Signatures of every net, the stored value of each register, and the next state of each sequential element."""
    cells = netlist.cells
    mask = patterns.mask
    value = {}
    for port in netlist.inputs:
        if port in HELD_INPUTS:
            value[port] = mask if HELD_INPUTS[port] else 0
        else:
            value[port] = patterns.value(port) & mask

    functions = {}

    def compiled(text):
        if text not in functions:
            functions[text] = eval(f"lambda v, M: {compile_function(text)}")
        return functions[text]

    # Sources: registers and latches by name, macro and clock-gate outputs by pin
    inverting = {}
    pending = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.state is not None:
            stored = patterns.value(name) & mask
            probe = {pin: 0 for pin in cell.inputs}
            probe.update({pin: HELD_INPUTS.get(pins.get(pin), 0) for pin in cell.inputs})
            probe["D"] = mask
            invert = compiled(cell.next_state)(probe, mask) == 0 if "D" in cell.inputs else False
            inverting[name] = invert
            state = {cell.state[0]: stored ^ (mask if invert else 0)}
            state[cell.state[1]] = state[cell.state[0]] ^ mask
            for pin, function in cell.outputs.items():
                if pin in pins:
                    value[pins[pin]] = compiled(function)(state, mask)
        elif cell.clock_gate or not cell.outputs or all(function is None for function in cell.outputs.values()):
            for pin, net in pins.items():
                if net in netlist.driver and netlist.driver[net][0] == name:
                    value[net] = patterns.value(f"{name}/{pin}") & mask
        else:
            pending.append(name)

    # Combinational gates in order of their inputs
    waiting = {}
    users = defaultdict(list)
    ready = []
    for name in pending:
        master, pins = netlist.instances[name]
        cell = cells[master]
        missing = {pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in value}
        waiting[name] = len(missing)
        for net in missing:
            users[net].append(name)
        if not missing:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pin in pins and function is not None:
                net = pins[pin]
                value[net] = compiled(function)(inputs, mask)
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    if done != len(pending):
        stuck = [name for name in pending if waiting.get(name, 0) > 0][:5]
        fail(f"{netlist.path}: {len(pending) - done} gates in a loop or without a driver, such as {stuck}")

    # Next state of each register, as the value it will store; enables of clock gates; macro inputs
    targets = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.state is not None and not cell.latch:
            inputs = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
            following = compiled(cell.next_state)(inputs, mask)
            targets[("register", name)] = (following ^ mask) if inverting[name] else following
        elif cell.clock_gate:
            targets[("clock gate", name)] = value.get(pins.get("ENA"), 0) | value.get(pins.get("SE"), 0)
        elif not cell.outputs or all(function is None for function in cell.outputs.values()):
            for pin in sorted(pins):
                if pin.split("[")[0] in cell.inputs and "clk" not in pin:
                    targets[(f"macro {name}", pin)] = value.get(pins[pin], 0)
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            targets[("output", port)] = value.get(port, 0)
    return value, targets, inverting


# Placement of the layout's cells, to choose among equal nets

def read_locations(def_path):
    locations = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    locations[name] = (int(found.group(3)), int(found.group(4)))
    return locations


class Patch:
    def __init__(self):
        self.changed = []
        self.cells = {}
        self.nets = []
        self.flops = []
        self.rewired = []
        self.removed = []
        self.cuts = []


def find_patch(layout, patched, cells, locations, patterns, prefix):
    """Registers whose next state changed, and the least logic that gives the layout the new ones."""
    mask = patterns.mask
    layout_value, layout_targets, _ = simulate(layout, patterns)
    patched_value, patched_targets, _ = simulate(patched, patterns)
    patch = Patch()
    for key in sorted(patched_targets):
        if key not in layout_targets:
            patch.changed.append((key, "new"))
        elif layout_targets[key] != patched_targets[key]:
            patch.changed.append((key, "changed"))
    lost = sorted(key for key in layout_targets if key not in patched_targets)
    if lost:
        fail(f"{len(lost)} points of the layout are gone in the patched netlist, such as {lost[:5]}")
    unsupported = [key for key, _ in patch.changed if key[0] != "register"]
    if unsupported:
        fail(f"only registers are patched; these also differ: {unsupported}")

    # Index the layout's data nets by signature; clock and constant nets never serve as cut points
    clock_nets = set()
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK", "rclk", "wclk"):
                clock_nets.add(net)
    by_signature = defaultdict(list)
    for net, signature in layout_value.items():
        if net in clock_nets or signature in (0, mask):
            continue
        by_signature[signature].append(net)

    def distance(net, anchor):
        driver = layout.driver.get(net, (None, None))[0]
        where = locations.get(driver) if driver else None
        if where is None or anchor is None:
            return 10 ** 12
        return abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])

    def best_net(candidates, anchor):
        return min(candidates, key=lambda net: (distance(net, anchor), len(layout.loads[net]), net))

    inverter = min((cell for cell in cells.values()
                    if cell.name.startswith("INVx") and cell.name.endswith("_L") and len(cell.inputs) == 1
                    and list(cell.outputs.values()) == ["!A"]),
                   key=lambda cell: cell.area).name
    realized = {}
    new_registers = {name for (kind, name), how in patch.changed if how == "new"}

    def new_net():
        name = f"{prefix}_net_{len(patch.nets) + 1}"
        patch.nets.append(name)
        return name

    def realize(net, anchor):
        """Name of the layout net that carries the patched netlist's net, copying gates where none does."""
        if net in realized:
            return realized[net]
        signature = patched_value.get(net)
        driver, pin = patched.driver.get(net, (None, None))
        if driver is None and pin is None:
            fail(f"patched net {net} has no driver")
        if driver is None:
            candidates = by_signature.get(signature, [net])
            realized[net] = best_net(candidates, anchor) if net in layout.driver else net
            return realized[net]
        master, pins = patched.instances[driver]
        cell = cells[master]

        # Registers of both netlists: the same output pin of the same name
        if driver in new_registers:
            name = f"{driver}_{pin}"
            patch.nets.append(name)
            realized[net] = name
            return name
        if cell.state is not None and driver in layout.instances:
            layout_pins = layout.instances[driver][1]
            if pin in layout_pins and layout_value.get(layout_pins[pin]) == signature:
                realized[net] = layout_pins[pin]
                return realized[net]

        # Cut where the layout has the same function, or its complement behind a new inverter
        if signature in by_signature:
            chosen = best_net(by_signature[signature], anchor)
            patch.cuts.append((net, chosen, "equal", len(by_signature[signature])))
            realized[net] = chosen
            return chosen
        complement = signature ^ mask
        if complement in by_signature:
            chosen = best_net(by_signature[complement], anchor)
            patch.cuts.append((net, chosen, "complement", len(by_signature[complement])))
            output = new_net()
            patch.cells[f"{prefix}_{len(patch.cells) + 1}"] = (inverter, {"A": chosen, "Y": output})
            realized[net] = output
            return output
        if cell.state is not None or not cell.outputs or None in cell.outputs.values():
            fail(f"patched net {net} (driven by {driver} {master}) has no equal in the layout and cannot be copied")

        # Copy the driving gate, with its inputs realized first
        name = f"{prefix}_{len(patch.cells) + 1}"
        patch.cells[name] = None
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = realize(pins[input_pin], anchor)
        output = new_net()
        connections[pin] = output
        patch.cells[name] = (master, connections)
        realized[net] = output
        return output

    # Walk each changed or new register's next state
    for (kind, name), how in patch.changed:
        master, pins = patched.instances[name]
        gate = clock_gate_of(patched, pins.get("CLK"))
        anchor = locations.get(name, locations.get(gate))
        data = realize(pins["D"], anchor)
        if how == "changed":
            patch.rewired.append((name, "D", layout.instances[name][1]["D"], data))
        else:
            outputs = {pin: realized.get(net, f"{name}_{pin}") for pin, net in pins.items()
                       if pin in cells[master].outputs}
            patch.flops.append((name, master, data, outputs, gate))

    # Sweep gates of the layout left without loads once the old next states are cut off
    uses = defaultdict(int)
    for net, loads in layout.loads.items():
        uses[net] = len(loads)
    for name, _, old, _ in patch.rewired:
        uses[old] -= 1
    for master, connections in patch.cells.values():
        for pin, net in connections.items():
            if pin in cells[master].inputs:
                uses[net] += 1
    queue = [old for _, _, old, _ in patch.rewired]
    removed = set()
    while queue:
        net = queue.pop()
        if uses[net] > 0 or net in layout.outputs:
            continue
        driver, _ = layout.driver.get(net, (None, None))
        if driver is None or driver in removed:
            continue
        master, pins = layout.instances[driver]
        cell = cells[master]
        if cell.sequential or any(uses[pins[pin]] > 0 for pin in cell.outputs if pin in pins):
            continue
        removed.add(driver)
        patch.removed.append((driver, master))
        for pin in cell.inputs:
            if pin in pins:
                uses[pins[pin]] -= 1
                queue.append(pins[pin])
    return patch


def apply_patch(layout, patch, cells):
    """The layout's netlist with the patch in it, scan left out."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
    for name, _ in patch.removed:
        del instances[name]
    for name, pin, old, new in patch.rewired:
        instances[name][1][pin] = new
    for name, (master, connections) in patch.cells.items():
        instances[name] = (master, dict(connections))
    for name, master, data, outputs, gate in patch.flops:
        clock = [pins["GCLK"] for gate_name, (_, pins) in instances.items() if gate_name == gate]
        instances[name] = (master, dict(outputs, D=data, CLK=clock[0] if clock else None))
    return Netlist("patched layout", layout.inputs, layout.outputs, instances, cells)


# Proof of the patch with ABC: both netlists as combinational logic, each register's stored value an
# input and its next state an output, compared by name

def blif_name(text):
    return re.sub(r"[^\w]", "_", text)


def truth_rows(function, inputs, cache={}):
    key = (function, tuple(inputs))
    if key not in cache:
        evaluate = eval(f"lambda v, M: {compile_function(function)}")
        cache[key] = ["".join(map(str, bits)) for bits in itertools.product((0, 1), repeat=len(inputs))
                      if evaluate(dict(zip(inputs, bits)), 1) & 1]
    return cache[key]


def blif_logic(netlist):
    """Inputs (BLIF name to source name), outputs and lines of a netlist."""
    cells = netlist.cells
    inputs = {}
    outputs = []
    lines = []

    def net(name):
        return "n_" + blif_name(name)

    def gate(ins, out, rows):
        if ins:
            lines.append(f".names {' '.join(ins)} {out}\n" + "".join(f"{row} 1\n" for row in rows))
        else:
            lines.append(f".names {out}\n" + ("1\n" if rows else ""))

    for port in netlist.inputs:
        if port in HELD_INPUTS:
            gate([], net(port), [""] if HELD_INPUTS[port] else [])
        else:
            inputs[net(port)] = port
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            gate([net(port)], "po_" + blif_name(port), ["1"])
            outputs.append("po_" + blif_name(port))
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.state is not None:
            stored = "reg_" + blif_name(name)
            inputs[stored] = name
            probe = {pin: 0 for pin in cell.inputs}
            probe["D"] = 1
            invert = "D" in cell.inputs and eval(f"lambda v, M: {compile_function(cell.next_state)}")(probe, 1) == 0
            for pin, function in cell.outputs.items():
                if pin in pins and function:
                    inverted = invert != (function.strip("()") == cell.state[1])
                    gate([stored], net(pins[pin]), ["0" if inverted else "1"])
            if not cell.latch:
                ins = [pin for pin in cell.inputs if pin in pins and pin not in ("CLK", "RESETN", "SETN")]
                following = "nx_" + blif_name(name)
                gate([net(pins[pin]) for pin in ins], following + "_raw", truth_rows(cell.next_state, ins))
                gate([following + "_raw"], following, ["0" if invert else "1"])
                outputs.append(following)
        elif cell.clock_gate:
            enable = "en_" + blif_name(name)
            lines.append(f".names {net(pins['ENA'])} {net(pins['SE'])} {enable}\n1- 1\n-1 1\n")
            outputs.append(enable)
        elif not cell.outputs or None in cell.outputs.values():
            for pin, target in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    source = "mac_" + blif_name(f"{name}/{pin}")
                    inputs[source] = f"{name}/{pin}"
                    gate([source], net(target), ["1"])
                elif pin.split("[")[0] in cell.inputs and "clk" not in pin:
                    gate([net(target)], "mi_" + blif_name(f"{name}/{pin}"), ["1"])
                    outputs.append("mi_" + blif_name(f"{name}/{pin}"))
        else:
            for pin, function in cell.outputs.items():
                if pin in pins:
                    ins = [input_pin for input_pin in cell.inputs if input_pin in pins]
                    gate([net(pins[input_pin]) for input_pin in ins], net(pins[pin]), truth_rows(function, ins))
    return inputs, outputs, lines


def prove(first, second, work):
    """None if every common output is equal, or else a counterexample as source names set to 1."""
    abc = shutil.which("yosys-abc")
    if abc is None:
        fail("yosys-abc is not on the path, so the patch cannot be proved")
    logic = [blif_logic(first), blif_logic(second)]
    names = {}
    for inputs, _, _ in logic:
        names.update(inputs)
    common = [output for output in logic[0][1] if output in set(logic[1][1])]
    ordered = sorted(names)
    os.makedirs(work, exist_ok=True)
    for index, (inputs, outputs, lines) in enumerate(logic):
        with open(os.path.join(work, f"netlist{index}.blif"), "w") as handle:
            handle.write(".model top\n.inputs " + " ".join(ordered) + "\n.outputs " + " ".join(common) + "\n")
            handle.write("".join(lines) + ".end\n")
    result = subprocess.run([abc, "-c", "cec -n netlist0.blif netlist1.blif"], cwd=work,
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    if "NOT EQUIVALENT" not in text:
        fail(f"the proof of the patch ended without an answer:\n{text[-2000:]}")
    ones = {ordered[int(index)] for index in re.findall(r"\bpi(\d+)=1\b", text)}
    differing = [common[int(index)] if index.isdigit() and int(index) < len(common) else index
                 for index in re.findall(r"Output po(\d+): Value", text)]
    say(f"proof: outputs differ ({', '.join(differing)}), counterexample with {len(ones)} sources at 1")
    return {names[name]: 1 for name in ones}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--rounds", type=int, default=20, help="most proofs, each adding its counterexample")
    parser.add_argument("--out", required=True, help="patch for the layout script (Tcl)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    say(f"{len(cells)} Liberty cells")
    layout = read_netlist(args.layout, cells)
    patched = read_netlist(args.patched, cells)
    locations = read_locations(args.def_path)
    patterns = Patterns(args.seed)
    work = os.path.join(os.path.dirname(os.path.abspath(args.out)), "proof")

    # Choose cut points by simulation, prove the patched layout equal to the patched netlist, and
    # simulate again with each counterexample until the proof holds
    for round_index in range(args.rounds):
        say(f"round {round_index + 1}: simulating {patterns.width} patterns")
        patch = find_patch(layout, patched, cells, locations, patterns, args.prefix)
        say(f"round {round_index + 1}: {len(patch.changed)} registers changed, {len(patch.cells)} gates, "
            f"{len(patch.cuts)} cut points")
        counterexample = prove(apply_patch(layout, patch, cells), patched, work)
        if counterexample is None:
            say(f"round {round_index + 1}: the patched layout is proved equal to the patched netlist")
            break
        patterns.add(counterexample)
    else:
        fail(f"no patch was proved in {args.rounds} rounds")

    # Write the patch for the layout script
    with open(args.out, "w") as handle:
        handle.write("# Cone patch, written by eco/cone_patch.py\n")
        handle.write(f"# layout {args.layout}\n# patched {args.patched}\n\n")
        handle.write("set eco_nets {\n")
        for net in patch.nets:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n\nset eco_cells {\n")
        for name, (master, connections) in patch.cells.items():
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            handle.write(f"  {{{name} {master} {{{pairs}}}}}\n")
        handle.write("}\n\nset eco_flops {\n")
        for name, master, data, outputs, gate in patch.flops:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in outputs.items())
            handle.write(f"  {{{{{name}}} {master} {{{data}}} {{{pairs}}} {{{gate}}}}}\n")
        handle.write("}\n\nset eco_rewired {\n")
        for name, pin, old, new in patch.rewired:
            handle.write(f"  {{{{{name}}} {pin} {{{old}}} {{{new}}}}}\n")
        handle.write("}\n\nset eco_removed {\n")
        for name, master in patch.removed:
            handle.write(f"  {{{{{name}}} {master}}}\n")
        handle.write("}\n")

    lines = [f"Cone patch of {args.patched} onto {args.layout}",
             f"{patterns.width} patterns, seed {args.seed}, {len(patterns.extra)} of them counterexamples",
             f"proof: the patched layout equals the patched netlist in every register's next state, "
             f"clock gate enable, macro input and output (ABC cec, scan_en = 0, scan_mode = 0)", ""]
    for (kind, name), how in patch.changed:
        lines.append(f"{how:8} {kind} {name}")
    lines.append("")
    kinds = defaultdict(int)
    for master, _ in patch.cells.values():
        kinds[master] += 1
    for _, master, _, _, _ in patch.flops:
        kinds[master] += 1
    lines.append(f"new cells: {len(patch.cells) + len(patch.flops)} ({len(patch.flops)} registers)")
    for master in sorted(kinds):
        lines.append(f"  {kinds[master]:4} {master}")
    lines.append(f"cut points: {len(patch.cuts)}")
    for net, chosen, how, count in patch.cuts:
        lines.append(f"  {net} -> {chosen} ({how}, {count} candidates)")
    lines.append(f"rewired: {len(patch.rewired)}")
    for name, pin, old, new in patch.rewired:
        lines.append(f"  {name}/{pin}: {old} -> {new}")
    lines.append(f"dead gates removed: {len(patch.removed)}")
    for name, master in patch.removed:
        lines.append(f"  {name} {master}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)


def clock_gate_of(netlist, net):
    while net is not None:
        driver, pin = netlist.driver.get(net, (None, None))
        if driver is None:
            return None
        master, pins = netlist.instances[driver]
        cell = netlist.cells[master]
        if cell.clock_gate:
            return driver
        net = pins.get("A")
    return None


if __name__ == "__main__":
    main()
