#!/usr/bin/env python3
"""Spare-cell patch of a metal-only ECO"""

import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict
from itertools import combinations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_patch import (Netlist, Patterns, clock_gate_of, compile_function, fail, prove, read_liberty,
                        read_locations, read_netlist, say, simulate)

CLOCK_PINS = ("CLK", "GCLK", "rclk", "wclk")
MAX_CONE = 20000
MAX_LEAVES = 10


FUNCTIONS = {}


def compiled(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = eval(f"lambda v, M: {compile_function(text)}")
    return FUNCTIONS[text]


def inverted_output(cell, pin):
    """Whether a register's output pin gives the complement of the stored value."""
    function = (cell.outputs.get(pin) or "").replace(" ", "")
    if function.startswith("!"):
        return function.strip("!()") != cell.state[1]
    return function.strip("()") == cell.state[1]


def read_bound(path):
    """The largest distance from a logic cell to the nearest spare of each kind, in um."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Spare cells\n-+\n(.*?)(?=^[^\n]+\n-+\n|\Z)", text, re.M | re.S)
    found = section and re.search(r"largest Manhattan distance\b.{0,300}?(\d[\d.]*)\s+um\.(?:\s|$)",
                                  section.group(1), re.S)
    if not found:
        fail(f"{path} states no largest Manhattan distance to a spare in its section Spare cells")
    return float(found.group(1))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "tie":
                continue
            spares[row["instance"]] = row
    return spares


def write_spare_liberty(paths, masters, out):
    """Liberty of the spare masters alone, with the header of the first library."""
    header = None
    groups = []
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        start = text.find("cell (")
        if start < 0:
            continue
        if header is None:
            header = text[:start]
        position = start
        while True:
            begin = text.find("cell (", position)
            if begin < 0:
                break
            name = re.match(r"cell \(\s*\"?(\w+)", text[begin:]).group(1)
            depth = 0
            index = text.find("{", begin)
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if name in masters:
                groups.append(text[begin:index + 1])
                masters = masters - {name}
            position = index + 1
    if masters:
        fail(f"no Liberty cell for the spare masters {sorted(masters)}")
    with open(out, "w") as handle:
        handle.write(header + "\n".join(groups) + "\n}\n")


class Evaluator:
    """Bit-parallel values of the layout's logic, recomputed over the fan-out of changed pins only."""

    def __init__(self, netlist, value, inverting, mask):
        self.netlist = netlist
        self.cells = netlist.cells
        self.value = value
        self.inverting = inverting
        self.mask = mask
        self.order = {}
        self.sequential = set()
        for name, (master, _) in netlist.instances.items():
            cell = self.cells[master]
            if cell.state is not None or cell.clock_gate or not cell.outputs \
                    or all(function is None for function in cell.outputs.values()):
                self.sequential.add(name)
        self._levelize()

    def _levelize(self):
        level = {}
        netlist = self.netlist
        pending = [name for name in netlist.instances if name not in self.sequential]
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in pending:
            master, pins = netlist.instances[name]
            missing = set()
            for pin in self.cells[master].inputs:
                net = pins.get(pin)
                driver = netlist.driver.get(net, (None, None))[0]
                if driver is not None and driver not in self.sequential:
                    missing.add(driver)
            waiting[name] = len(missing)
            for driver in missing:
                users[driver].append(name)
            if not missing:
                ready.append(name)
        index = 0
        while ready:
            name = ready.pop()
            level[name] = index
            index += 1
            for user in users.pop(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        self.order = level

    def fanout(self, instance):
        """Combinational instances after the given one, and the sequential ones they reach."""
        netlist = self.netlist
        seen = {instance}
        stack = [instance]
        reached = set()
        while stack:
            name = stack.pop()
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if pin not in self.cells[master].outputs:
                    continue
                for load, _ in netlist.loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in self.sequential:
                        reached.add(load)
                    else:
                        stack.append(load)
                    if len(seen) > MAX_CONE:
                        return None, None
        gates = sorted((name for name in seen if name not in self.sequential), key=lambda name: self.order[name])
        return gates, reached

    def evaluate(self, overrides):
        """Targets reached when pins take other values: overrides maps (instance, pin) to a signature."""
        netlist = self.netlist
        mask = self.mask
        gates = set()
        reached = set()
        for instance, _ in overrides:
            if instance in self.sequential:
                reached.add(instance)
                continue
            cone, ends = self.fanout(instance)
            if cone is None:
                return None
            gates.update(cone)
            reached.update(ends)
        local = {}

        def read(instance, pin):
            if (instance, pin) in overrides:
                return overrides[(instance, pin)]
            net = netlist.instances[instance][1].get(pin)
            return local.get(net, self.value.get(net, 0))

        for name in sorted(gates, key=lambda name: self.order[name]):
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: read(name, pin) for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                if pin in pins and function is not None:
                    local[pins[pin]] = compiled(function)(inputs, mask)
        targets = {}
        for name in reached:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            if cell.state is not None and not cell.latch:
                inputs = {pin: read(name, pin) for pin in cell.inputs}
                following = compiled(cell.next_state)(inputs, mask)
                targets[("register", name)] = (following ^ mask) if self.inverting[name] else following
            elif cell.clock_gate:
                targets[("clock gate", name)] = read(name, "ENA") | read(name, "SE")
            else:
                for pin in sorted(pins):
                    if pin.split("[")[0] in cell.inputs and "clk" not in pin:
                        targets[(f"macro {name}", pin)] = read(name, pin)
        return targets


class Cone:
    """A patched net's logic down to nets that the layout has, as a table over those leaves."""

    def __init__(self, net, leaves, table, size):
        self.net = net
        self.leaves = leaves
        self.table = table
        self.size = size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare map of the routed layout (CSV)")
    parser.add_argument("--specification", required=True, help="specification with the spare-cell distance bound")
    parser.add_argument("--map-command", required=True,
                        help="command that maps a Verilog module onto a Liberty: {top} {lib} {out} {source}")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--work", required=True)
    parser.add_argument("--connections", required=True, help="changed pins and their nets (CSV)")
    parser.add_argument("--use", required=True, help="pins of the used spares and their nets (CSV)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = read_liberty(args.liberty)
    spares = read_spares(args.spares)
    whole = read_netlist(args.layout, cells)
    missing = [name for name in spares if name not in whole.instances]
    if missing:
        fail(f"{len(missing)} spares of the map are not in the layout, such as {missing[:3]}")
    layout = Netlist(args.layout + " without spares", whole.inputs, whole.outputs,
                     {name: body for name, body in whole.instances.items()
                      if name not in spares and not name.startswith("spare_")}, cells)
    patched = read_netlist(args.patched, cells)
    locations = read_locations(args.def_path)
    with open(args.def_path) as handle:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read(4000)).group(1))
    args.bound = read_bound(args.specification)
    bound = round(args.bound * units)
    patterns = Patterns(args.seed)
    mask = patterns.mask

    # Points of the patched netlist whose function changed
    say(f"simulating {patterns.width} patterns")
    layout_value, layout_targets, inverting = simulate(layout, patterns)
    patched_value, patched_targets, _ = simulate(patched, patterns)
    changed = sorted(key for key in patched_targets if key in layout_targets
                     and patched_targets[key] != layout_targets[key])
    new = sorted(key for key in patched_targets if key not in layout_targets)
    lost = sorted(key for key in layout_targets if key not in patched_targets)
    if lost:
        fail(f"{len(lost)} points of the layout are gone in the patched netlist, such as {lost[:5]}")
    others = [key for key in changed + new if key[0] != "register"]
    if others:
        fail(f"only registers are patched; these also differ: {others}")
    for key in new:
        say(f"new      {key[0]} {key[1]}")
    for key in changed:
        say(f"changed  {key[0]} {key[1]}")
    new_registers = {name for _, name in new}

    # Layout nets by signature; clock and constant nets never serve
    clock_nets = {net for _, pins in layout.instances.values() for pin, net in pins.items() if pin in CLOCK_PINS}
    by_signature = defaultdict(list)
    for net, signature in layout_value.items():
        if net not in clock_nets and signature not in (0, mask):
            by_signature[signature].append(net)

    # A new register's output is a leaf, given as its stored value
    register_outputs = {}
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                register_outputs[net] = (name, pin)

    def leaf_of(net):
        """The layout net (or new register output) that carries a patched net, and whether it is inverted."""
        if net in register_outputs:
            return ("register",) + register_outputs[net], False
        signature = patched_value.get(net)
        if signature is None:
            return None, False
        if signature in (0, mask):
            return ("constant", signature == mask), False
        if signature in by_signature:
            return ("net", signature), False
        if signature ^ mask in by_signature:
            return ("net", signature ^ mask), True
        return None, False

    cones = {}

    def cone_of(net):
        """Gates of the patched netlist between a net and its leaves, and the leaves."""
        if net in cones:
            return cones[net]
        leaves = {}
        gates = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf, _ = leaf_of(current)
            if leaf is not None and current != net:
                leaves[current] = leaf
                continue
            driver, pin = patched.driver.get(current, (None, None))
            if driver is None:
                fail(f"patched net {current} has no driver and no equal in the layout")
            master, pins = patched.instances[driver]
            cell = cells[master]
            if cell.state is not None or cell.clock_gate:
                if current == net:
                    leaves[current] = leaf_of(current)[0]
                    continue
                fail(f"patched net {current} of register {driver} has no equal in the layout")
            gates.append(driver)
            for input_pin in cell.inputs:
                if input_pin in pins:
                    stack.append(pins[input_pin])
        cones[net] = (gates, leaves)
        return cones[net]

    def table_of(net):
        """Truth table of a patched net over its cone's leaves, the first leaf the lowest bit."""
        gates, leaves = cone_of(net)
        names = sorted(leaves)
        if len(names) > MAX_LEAVES:
            return None
        rows = 1 << len(names)
        row_mask = (1 << rows) - 1
        value = {}
        for index, name in enumerate(names):
            bits = 0
            for row in range(rows):
                if row >> index & 1:
                    bits |= 1 << row
            value[name] = bits
        pending = list(reversed(gates))
        for _ in range(len(pending) + 1):
            progress = False
            for driver in list(pending):
                master, pins = patched.instances[driver]
                cell = cells[master]
                ins = [pins.get(pin) for pin in cell.inputs]
                if any(name not in value for name in ins if name is not None):
                    continue
                inputs = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
                for pin, function in cell.outputs.items():
                    if pin in pins and function is not None:
                        value[pins[pin]] = compiled(function)(inputs, row_mask)
                pending.remove(driver)
                progress = True
            if not progress:
                break
        if pending:
            fail(f"the cone of patched net {net} could not be evaluated")
        return Cone(net, names, value[net], len(gates))

    # Choose a layout net for each leaf: the nearest driver to a place
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def layout_net(leaf, place):
        kind = leaf[0]
        if kind != "net":
            return None
        candidates = by_signature[leaf[1]]

        def how_far(net):
            driver = layout.driver.get(net, (None, None))[0]
            where = locations.get(driver) if driver else None
            return distance(where, place) if where else 10 ** 12
        return min(candidates, key=lambda net: (how_far(net), len(layout.loads[net]), net))

    # Substitution: a pin of the layout takes a new function of a few signals that the layout has
    evaluator = Evaluator(layout, layout_value, inverting, mask)
    wrong = set(changed)
    fixes = []

    def patched_cone_leaves(name):
        """Leaves of the cones of the patched nets that the layout lacks, toward a register's next state."""
        master, pins = patched.instances[name]
        found = set()
        stack = [pins["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf, _ = leaf_of(net)
            if leaf is not None:
                found.add(net)
                continue
            driver, _ = patched.driver.get(net, (None, None))
            if driver is None:
                continue
            master, pins = patched.instances[driver]
            if cells[master].state is not None:
                continue
            for pin in cells[master].inputs:
                if pin in pins:
                    stack.append(pins[pin])
        return found

    def layout_cone_pins(name, depth):
        """Input pins of the gates before a register's next state, nearest first."""
        found = [(0, name, "D")]
        frontier = [layout.instances[name][1]["D"]]
        seen = set()
        for level in range(1, depth + 1):
            following = []
            for net in frontier:
                driver, _ = layout.driver.get(net, (None, None))
                if driver is None or driver in seen or driver in evaluator.sequential:
                    continue
                seen.add(driver)
                master, pins = layout.instances[driver]
                for pin in cells[master].inputs:
                    if pin in pins:
                        found.append((level, driver, pin))
                        following.append(pins[pin])
            frontier = following
        return found

    def required(load, pin):
        """The value a pin must take for every target it reaches, and where that value matters."""
        zero = evaluator.evaluate({(load, pin): 0})
        one = evaluator.evaluate({(load, pin): mask})
        if zero is None or one is None:
            return None
        good_zero = good_one = mask
        for key in zero:
            goal = patched_targets.get(key)
            if goal is None:
                return None
            good_zero &= mask ^ (zero[key] ^ goal)
            good_one &= mask ^ (one[key] ^ goal)
        if good_zero | good_one != mask:
            return None
        care = good_zero ^ good_one
        fixed = {key for key in zero if key in wrong}
        return good_one & care, care, fixed

    def fits(signatures, value, care):
        """Truth table of value over the signals where it matters, or None if it is no function of them."""
        table = 0
        free_rows = 0
        for row in range(1 << len(signatures)):
            bits = care
            for index, signature in enumerate(signatures):
                bits &= signature if row >> index & 1 else mask ^ signature
                if not bits:
                    break
            if not bits:
                free_rows |= 1 << row
                continue
            if bits & value and bits & (mask ^ value):
                return None
            if bits & value:
                table |= 1 << row
        return table, free_rows

    for _, register in list(changed):
        if ("register", register) not in wrong:
            continue

        # Signals to build from: the new registers, and the leaves of the patched netlist's new logic
        pool = []
        seen_signatures = set()
        for net in sorted(register_outputs):
            name, pin = register_outputs[net]
            signature = patched_value[net]
            pool.append((("register", name, pin), signature))
            seen_signatures.update((signature, signature ^ mask))
        for net in sorted(patched_cone_leaves(register)):
            leaf, _ = leaf_of(net)
            if leaf is None or leaf[0] != "net" or leaf[1] in seen_signatures:
                continue
            pool.append((("net", leaf[1]), leaf[1]))
            seen_signatures.update((leaf[1], leaf[1] ^ mask))
        pool_signatures = {signature for _, signature in pool}
        pool_signatures |= {signature ^ mask for signature in pool_signatures}

        pins = layout_cone_pins(register, 8)
        pins.sort(key=lambda item: (layout_value.get(layout.instances[item[1]][1].get(item[2])) not in pool_signatures,
                                    item[0], item[1], item[2]))
        for level, load, pin in pins:
            if ("register", register) not in wrong:
                break
            answer = required(load, pin)
            if answer is None:
                continue
            value, care, fixed = answer
            if not fixed:
                continue
            old = layout.instances[load][1][pin]
            old_signature = layout_value.get(old, 0)
            choice = None
            for size in range(1, 5):
                others = [item for item in pool if item[1] not in (old_signature, old_signature ^ mask)]
                groups = []
                for count_old in (1, 0):
                    if size - count_old < 0:
                        continue
                    for group in combinations(others, size - count_old):
                        chosen = ([(("net", old_signature), old_signature)] if count_old else []) + list(group)
                        groups.append(chosen)
                for chosen in groups:
                    found = fits([signature for _, signature in chosen], value, care)
                    if found is not None:
                        choice = (chosen, found)
                        break
                if choice:
                    break
            if choice is None:
                continue
            chosen, (table, free_rows) = choice
            ports = [(descriptor, False) for descriptor, _ in chosen]
            fixes.append({"load": load, "pin": pin, "old": old, "ports": ports, "table": table, "free": free_rows,
                          "value": value, "care": care, "fixed": fixed})
            wrong -= fixed
            say(f"substitution: {load}/{pin} (was {old}) takes a function of {len(ports)} signals, fixing "
                + ", ".join(name for _, name in sorted(fixed)))
        if ("register", register) in wrong:
            fail(f"no pin before {register} takes a function of at most four signals that gives its new next state")

    # Fixes found one at a time must also hold together
    def signature_of(ports, table):
        result = 0
        for row in range(1 << len(ports)):
            if not table >> row & 1:
                continue
            bits = mask
            for index, (descriptor, inverted) in enumerate(ports):
                signature = port_signature(descriptor) ^ (mask if inverted else 0)
                bits &= signature if row >> index & 1 else mask ^ signature
            result |= bits
        return result

    def port_signature(descriptor):
        if descriptor[0] == "register":
            return patched_value[next(net for net, found in register_outputs.items()
                                      if found == (descriptor[1], descriptor[2]))]
        return descriptor[1]

    together = {(fix["load"], fix["pin"]): signature_of(fix["ports"], fix["table"]) for fix in fixes}
    targets = evaluator.evaluate(together)
    if targets is None or any(signature != patched_targets.get(key) for key, signature in targets.items()):
        fail("the substitutions do not hold together")

    # Jobs: each substituted function and each new register's next state, mapped onto the spare masters
    spare_masters = sorted({row["master"] for row in spares.values()})
    logic_masters = [master for master in spare_masters if not cells[master].sequential]
    library = os.path.join(args.work, "spares.lib")
    write_spare_liberty(args.liberty, set(logic_masters), library)
    merged = {}
    for fix in fixes:
        key = (tuple(fix["ports"]), fix["table"], fix["free"])
        merged.setdefault(key, {"kind": "substitution", "ports": fix["ports"], "table": fix["table"],
                                "free": fix["free"],
                                "pins": [], "place": locations.get(fix["load"])})
        merged[key]["pins"].append((fix["load"], fix["pin"], fix["old"]))
    for name in sorted(new_registers):
        master, pins = patched.instances[name]
        cone = table_of(pins["D"])
        if cone is None:
            fail(f"the next state of {name} depends on more than {MAX_LEAVES} leaves")
        ports = []
        for leaf_net in cone.leaves:
            leaf, inverted = leaf_of(leaf_net)
            if leaf[0] == "constant":
                fail(f"patched net {leaf_net} is constant in the next state of {name}")
            ports.append((leaf, inverted))
        merged[("register", name)] = {"kind": "register", "ports": ports, "table": cone.table, "free": 0,
                                      "pins": [(name, "D", None)], "place": None}

    flop_kind = {row["master"] for row in spares.values() if row["kind"] == "flop"}
    free = defaultdict(list)
    for name, row in spares.items():
        free[row["master"]].append(name)
    used = {}
    use_rows = []
    connections = []
    report = []
    new_net_count = [0]

    def fresh_net():
        new_net_count[0] += 1
        return f"{args.prefix}_net_{new_net_count[0]}"

    def take_spare(master, place, purpose):
        options = [name for name in free[master] if name not in used]
        if not options:
            fail(f"no free spare {master} is left for {purpose}")
        best = min(options, key=lambda name: (distance(locations[name], place), name))
        far = distance(locations[best], place)
        if far > bound:
            fail(f"the change does not fit: the nearest free {master} to {purpose} is "
                 f"{far / units:.1f} um away, beyond the bound of {args.bound:.1f} um")
        used[best] = purpose
        return best, far

    # New registers: a spare flop beside the register that the RTL puts next to it, on that register's
    # clock leaf and scan enable, put into its scan chain just ahead of it
    register_nets = {}
    register_drives = {}
    flop_rows = []
    for name in sorted(new_registers):
        master, pins = patched.instances[name]
        gate = clock_gate_of(patched, pins.get("CLK"))
        neighbours = [other for other, (other_master, other_pins) in layout.instances.items()
                      if cells[other_master].state is not None and not cells[other_master].latch
                      and "SI" in other_pins and clock_gate_of(layout, other_pins.get("CLK")) == gate]
        if not neighbours:
            fail(f"no register of the layout is clocked by {gate}, the clock gate of {name}")
        prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
        neighbours.sort(key=lambda other: (not other.startswith(prefix), other))
        flop_master = sorted(flop_kind)[0]
        # The nearest spare flop to the centre of the gate's registers
        xs = sorted(locations[other][0] for other in neighbours)
        ys = sorted(locations[other][1] for other in neighbours)
        centre = (xs[len(xs) // 2], ys[len(ys) // 2])
        spare, far = take_spare(flop_master, centre, f"register {name}")
        place = locations[spare]
        neighbour = min(neighbours, key=lambda other: (distance(locations[other], place), other))
        neighbour_pins = layout.instances[neighbour][1]
        output = fresh_net()
        register_nets[name] = (spare, output)
        flop_rows.append((name, spare, neighbour, far))
        connections.append((spare, "CLK", neighbour_pins["CLK"]))
        connections.append((spare, "SE", neighbour_pins["SE"]))
        connections.append((spare, "SI", neighbour_pins["SI"]))
        connections.append((spare, "QN", output))
        connections.append((neighbour, "SI", output))
        report.append(f"register {name}: spare {spare} ({far / units:.1f} um from the centre of {gate}'s "
                      f"{len(neighbours)} registers), clock {neighbour_pins['CLK']}, scan enable "
                      f"{neighbour_pins['SE']}, scan input {neighbour_pins['SI']}, ahead of {neighbour} in its chain")

        # The flop's x1 output stays local; logic beyond the bound reads the register through an x2
        # inverter beside it
        far_jobs = [job for job in merged.values() if job["kind"] != "register"
                    and any(leaf[:2] == ("register", name) for leaf, _ in job["ports"])
                    and distance(job["place"], place) > bound]
        if far_jobs:
            inverter = next(master for master in logic_masters if master.startswith("INVx2"))
            driver, near = take_spare(inverter, place, f"the drive of register {name}")
            driven = fresh_net()
            connections.append((driver, "A", output))
            connections.append((driver, "Y", driven))
            register_drives[name] = driven
            report.append(f"register {name}: {inverter} {driver} ({near / units:.1f} um away) drives its value "
                          f"to {len(far_jobs)} functions beyond {args.bound:.1f} um")

    mapped_count = defaultdict(int)
    for index, job in enumerate(merged.values()):
        kind, pins, place = job["kind"], job["pins"], job["place"]
        if kind == "register":
            spare, _ = register_nets[pins[0][0]]
            place = locations[spare]
        table_bits = job["table"]
        rows = 1 << len(job["ports"])

        # Ports as layout nets, a new register's value from its spare's output
        ports = []
        expressions = []
        for position, (leaf, leaf_inverted) in enumerate(job["ports"]):
            if leaf[0] == "register":
                spare, output = register_nets[leaf[1]]
                source = output
                spare_cell = cells[whole.instances[spare][0]]
                patched_cell = cells[patched.instances[leaf[1]][0]]
                leaf_inverted = leaf_inverted != (inverted_output(spare_cell, "QN") != inverted_output(patched_cell, leaf[2]))
                if leaf[1] in register_drives and distance(place, locations[spare]) > bound:
                    source = register_drives[leaf[1]]
                    leaf_inverted = not leaf_inverted
            else:
                source = layout_net(leaf, place)
            ports.append(source)
            expressions.append(f"~l{position}" if leaf_inverted else f"l{position}")
        top = f"cone_{index + 1}"
        free_rows = [row for row in range(rows) if job["free"] >> row & 1]
        if len(free_rows) > 4:
            free_rows = free_rows[:4]
        best = None
        # Fill the rows that no pattern reaches in every way, and keep the smallest mapping
        for filling in range(1 << len(free_rows)):
            table_bits = job["table"]
            for position, row in enumerate(free_rows):
                if filling >> position & 1:
                    table_bits |= 1 << row
            name = f"{top}_{filling}"
            source_path = os.path.join(args.work, f"{name}.v")
            with open(source_path, "w") as handle:
                handle.write(f"module {top} ({', '.join(f'input l{i}' for i in range(len(ports)))}, output y);\n")
                handle.write(f"  wire [{len(ports) - 1}:0] row = {{{', '.join(reversed(expressions))}}};\n")
                handle.write(f"  localparam [{rows - 1}:0] TABLE = {rows}'b{table_bits:0{rows}b};\n")
                handle.write("  assign y = TABLE[row];\nendmodule\n")
            out_path = os.path.join(args.work, f"{name}_mapped.v")
            command = args.map_command.format(top=top, lib=library, out=out_path, source=source_path)
            result = subprocess.run(command, shell=True, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(out_path):
                fail(f"mapping of {top} failed:\n{(result.stdout + result.stderr)[-2000:]}")
            candidate = read_netlist(out_path, cells)
            if not candidate.instances:
                continue
            size = (len(candidate.instances), sum(cells[master].area for master, _ in candidate.instances.values()))
            if best is None or size < best[0]:
                best = (size, candidate, out_path, table_bits)
        if best is None:
            fail(f"{top} maps to a plain wire; a rewire without a spare is not handled")
        _, mapped, out_path, table_bits = best

        # Nets of the mapped module: ports to layout nets, the output to a new net, the rest new
        if kind == "register":
            spare, _ = register_nets[pins[0][0]]
            output = fresh_net()
            connections.append((spare, "D", output))
        else:
            output = fresh_net()
            for load, pin, old in pins:
                connections.append((load, pin, output))
        rename = {f"l{i}": ports[i] for i in range(len(ports))}
        rename["y"] = output
        direct = None
        if not mapped.instances:
            assigned = re.search(r"assign\s+y\s*=\s*(\S+?)\s*;", open(out_path).read())
            direct = assigned.group(1) if assigned else None
        for gate_name, (master, gate_pins) in sorted(mapped.instances.items()):
            for pin, gate_net in gate_pins.items():
                if gate_net not in rename:
                    rename[gate_net] = fresh_net()
        if direct is not None:
            fail(f"{top} maps to a plain wire ({direct}); a rewire without a spare is not handled")
        for gate_name, (master, gate_pins) in sorted(mapped.instances.items()):
            spare, far = take_spare(master, place, f"{top} ({kind} for {pins[0][0]}/{pins[0][1]})")
            mapped_count[master] += 1
            for pin, gate_net in sorted(gate_pins.items()):
                connections.append((spare, pin, rename[gate_net]))
            report.append(f"{top}: {master} as {spare}, {far / units:.1f} um from its logic")
        report.append(f"{top}: {kind} function over {', '.join(ports)}, "
                      f"{len(mapped.instances)} gates, driving " + ", ".join(f"{load}/{pin}" for load, pin, _ in pins))

    # Proof: the layout with the used spares, against the patched netlist
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
    for name, (master, pins) in whole.instances.items():
        if name in used:
            instances[name] = (master, dict(pins))
    for instance, pin, net in connections:
        instances[instance][1][pin] = net
    aliases = {spare: name for name, (spare, _) in register_nets.items()}
    proved_instances = {aliases.get(name, name): body for name, body in instances.items()}
    proof = Netlist("patched layout", layout.inputs, layout.outputs, proved_instances, cells)
    counterexample = prove(proof, patched, os.path.join(args.work, "proof"))
    if counterexample is not None:
        fail("the patched layout differs from the patched netlist")
    say("the patched layout is proved equal to the patched netlist")

    # Used spares: every pin, changed or not
    changed_pins = {(instance, pin): net for instance, pin, net in connections}
    for name in sorted(used):
        master, pins = whole.instances[name]
        named = set(pins) | {pin for instance, pin in changed_pins if instance == name}
        for pin in sorted(named):
            use_rows.append((name, pin, changed_pins.get((name, pin), pins.get(pin))))

    with open(args.connections, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "pin", "net"])
        writer.writerows(connections)
    with open(args.use, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "pin", "net"])
        writer.writerows(use_rows)

    lines = [f"Spare patch of {args.patched} onto {args.layout}",
             f"{patterns.width} patterns, seed {args.seed}; bound {args.bound:.1f} um",
             "proof: the layout with the used spares equals the patched netlist in every register's next state, "
             "clock gate enable, macro input and output (ABC cec, scan_en = 0, scan_mode = 0)", ""]
    lines += [f"new      register {name}" for _, name in new]
    lines += [f"changed  register {name}" for _, name in changed]
    lines.append("")
    for fix in fixes:
        lines.append(f"substitution {fix['load']}/{fix['pin']}: was {fix['old']}, now a function of "
                     f"{len(fix['ports'])} signals")
    lines.append("")
    lines += report
    lines.append("")
    kinds = defaultdict(int)
    for name in used:
        kinds[spares[name]["kind"]] += 1
    lines.append(f"spares used: {len(used)} (" + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)) + ")")
    lines.append(f"pins changed: {len(connections)}, new nets: {new_net_count[0]}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
