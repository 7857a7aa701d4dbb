#!/usr/bin/env python3
"""Vanth-STB hand-off view checks"""

import argparse
import re
import statistics
import sys
import tomllib

OPEN_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}")


def read_def_ports(path):
    ports = {}
    tracks = None
    die = None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in NUMBER.findall(line)]
            elif line.startswith("TRACKS X") and line.rstrip().endswith("LAYER M7 ;"):
                tracks = int(NUMBER.findall(line)[2])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                name = line.split()[1]
                direction = re.search(r"DIRECTION (\w+)", line)
                use = re.search(r"USE (\w+)", line)
                ports[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    return ports, tracks, die


def reserved_stripes(pitch, die_right):
    stripes = []
    first = 0
    while first <= die_right:
        stripes.append((first - pitch // 2, first + 15 * pitch + pitch // 2))
        first += 64 * pitch
    return stripes


def check_lef(path, ports, tracks, die):
    pins = {}
    obstructions = {}
    size = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
                pins[words[1]] = {"use": "", "layers": set()}
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "USE" and section and section[0] == "pin":
                pins[section[1]]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section:
                if section[0] == "pin":
                    pins[section[1]]["layers"].add(layer)
                else:
                    obstructions.setdefault(layer, []).append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) == 2 and section and words[1] == section[1]:
                section = None

    print(f"views: {path}: {len(pins)} pins, obstructions on {len(obstructions)} layers")
    missing = sorted(name for name in ports if name not in pins)
    for name in missing[:20]:
        fail(f"LEF has no pin {name}")
    if len(missing) > 20:
        fail(f"LEF misses {len(missing)} pins in all")
    for name, pin in sorted(pins.items()):
        if not pin["layers"]:
            fail(f"LEF pin {name} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use or pin["layers"] != {"M9"}:
            fail(f"LEF supply pin {supply} is not a {use} pin on M9 only")
    if size is None or die is None or abs(size[0] * 1000 - die[2]) > 1 or abs(size[1] * 1000 - die[3]) > 1:
        fail(f"LEF size {size} differs from the die area {die}")
    for needed in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if needed not in obstructions:
            fail(f"LEF has no obstruction on {needed}")

    # No M7 obstruction may reach into a reserved stripe, counted from the block origin
    if tracks is None:
        fail("the DEF has no M7 tracks to place the reserved stripes")
        return
    stripes = reserved_stripes(tracks, die[2])
    blocked = 0
    for box in obstructions.get("M7", []):
        left, right = round(box[0] * 1000), round(box[2] * 1000)
        if any(left < high and low < right for low, high in stripes):
            blocked += 1
    print(f"views: {len(obstructions.get('M7', []))} M7 obstructions, {blocked} in the {len(stripes)} reserved stripes")
    if blocked:
        fail(f"{blocked} M7 obstructions of the abstract lie in reserved stripes")


def read_liberty(path):
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for raw in text.splitlines():
        line = raw.strip()
        if not line:
            continue
        opened = OPEN_GROUP.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "pin" and "cell" in stack[:-1]:
                pin = pins.setdefault(name, {"direction": "", "clock": False, "arcs": []})
            elif kind == "timing" and pin is not None:
                arc = {"related_pin": "", "timing_type": "combinational", "early": False, "values": {}}
                pin["arcs"].append(arc)
            elif kind in TABLES and arc is not None:
                table = arc["values"].setdefault(kind, [])
            continue
        if line.startswith("}"):
            kind = stack.pop() if stack else ""
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            elif kind in TABLES:
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.groups()
            if arc is not None and key in ("related_pin", "timing_type"):
                arc[key] = value.strip()
            elif arc is not None and key == "sdf_cond":
                arc["early"] = True
            elif pin is not None and arc is None and key == "direction":
                pin["direction"] = value.strip()
            elif pin is not None and arc is None and key == "clock":
                pin["clock"] = value.strip() == "true"
            continue
        if table is not None and (line.startswith("values") or line.startswith('"')):
            table.extend(float(value) for value in NUMBER.findall(line.replace("values", "")))
    return pins


def late_worst(pin, types, tables):
    values = [value for arc in pin["arcs"] if arc["timing_type"] in types and not arc["early"]
              for name in tables for value in arc["values"].get(name, [])]
    return max(values) if values else None


def check_liberty(corner, path, ports, clocks, untimed):
    pins = read_liberty(path)
    print(f"views: {corner}: {path}: {len(pins)} pins")
    signals = {name: direction for name, (direction, use) in ports.items() if use == "SIGNAL"}
    for name in sorted(set(signals) - set(pins)):
        fail(f"{corner}: Liberty has no pin {name}")
    for name in sorted(set(pins) - set(signals)):
        fail(f"{corner}: Liberty pin {name} is no port of the layout")
    for clock in clocks:
        if not pins.get(clock, {}).get("clock"):
            fail(f"{corner}: {clock} is not a clock pin")

    setup_missing = []
    delay_missing = []
    for name, direction in sorted(signals.items()):
        pin = pins.get(name)
        if pin is None or name in clocks or name in untimed:
            continue
        types = {arc["timing_type"] for arc in pin["arcs"]}
        if direction == "INPUT" and not types & {"setup_rising", "recovery_rising"}:
            setup_missing.append(name)
        if direction == "OUTPUT" and not types & {"rising_edge", "combinational"}:
            delay_missing.append(name)
    for kind, names in (("setup or recovery arc", setup_missing), ("delay arc", delay_missing)):
        if names:
            fail(f"{corner}: {len(names)} ports without a {kind}: {' '.join(names[:12])}")
    inputs = sum(1 for direction in signals.values() if direction == "INPUT")
    outputs = sum(1 for direction in signals.values() if direction == "OUTPUT")
    print(f"views: {corner}: {inputs} inputs, {outputs} outputs, {len(clocks)} clocks, "
          f"{len(setup_missing)} inputs without setup, {len(delay_missing)} outputs without delay")
    return pins


def corner_figures(pins):
    delays = {name: late_worst(pin, {"rising_edge", "combinational"}, ("cell_rise", "cell_fall"))
              for name, pin in pins.items() if pin["direction"] == "output"}
    setups = {name: late_worst(pin, {"setup_rising"}, ("rise_constraint", "fall_constraint"))
              for name, pin in pins.items() if pin["direction"] == "input"}
    latency = {name: late_worst(pin, {"max_clock_tree_path"}, ("cell_rise", "cell_fall"))
               for name, pin in pins.items() if pin["clock"]}
    return ({name: value for name, value in delays.items() if value is not None},
            {name: value for name, value in setups.items() if value is not None},
            latency)


def compare_corners(slow_name, slow, fast_name, fast):
    slow_figures = corner_figures(slow)
    fast_figures = corner_figures(fast)
    for kind, slow_values, fast_values in zip(("clock-to-output", "setup", "clock latency"), slow_figures, fast_figures):
        common = sorted(set(slow_values) & set(fast_values))
        if not common:
            fail(f"no {kind} arcs to compare between {slow_name} and {fast_name}")
            continue
        print(f"views: {kind}, worst value of each pin, median over {len(common)} pins: "
              f"{slow_name} {statistics.median(slow_values[name] for name in common):.1f} ps, "
              f"{fast_name} {statistics.median(fast_values[name] for name in common):.1f} ps")
        # Setup falls with a longer clock latency too, so only delays are compared pin by pin
        if kind == "setup":
            continue
        not_slower = [name for name in common if slow_values[name] <= fast_values[name]]
        if not_slower:
            fail(f"{kind} of {len(not_slower)} pins is not slower at {slow_name} than at {fast_name}: "
                 f"{' '.join(not_slower[:8])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, the reference port list")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="timing model of a corner, slowest first and fastest last")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT",
                        help="port held by case analysis, which has no arc")
    parser.add_argument("--signoff", help="sign-off configuration whose unread inputs and constant outputs have no arc")
    args = parser.parse_args()

    untimed = set(args.untimed)
    if args.signoff:
        with open(args.signoff, "rb") as handle:
            for allowed in tomllib.load(handle).get("allow", []):
                if allowed.get("what") in ("unread_input", "constant_output"):
                    untimed.update(allowed.get("names", []))

    ports, tracks, die = read_def_ports(args.layout)
    print(f"views: {args.layout}: {len(ports)} ports")
    if not ports:
        fail("the DEF has no ports")
    check_lef(args.lef, ports, tracks, die)

    models = []
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        models.append((corner, check_liberty(corner, path, ports, args.clock, untimed)))
    if len(models) < 2:
        fail("slow and fast timing models are needed")
    else:
        compare_corners(*models[0], *models[-1])

    if failures:
        print(f"views: FAIL, {len(failures)} findings")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
