#!/usr/bin/env python3
"""Vanth-STB hand-off view checks"""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
import tomllib

OPEN_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
DELAY_TYPES = {"rising_edge", "combinational"}
RULES_SECTIONS = ("clock trunks:", "clock leaves:", "reserved stripes:", "padding:")
MAX_TRANSITION = re.compile(r"^\s*set_max_transition\b(.*)$")
SET_UNITS = re.compile(r"^\s*set_units\b.*-time\s+(\S+)")
TIME_SCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
SPARE_COLUMNS = ("instance", "master", "kind", "cluster", "x_um", "y_um", "orientation", "tie_net", "tie_cell")

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}")


def fail_list(message, names):
    if names:
        fail(f"{message} ({len(names)}): {' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")


def readable(path, what):
    if not path:
        fail(f"no {what} was given")
        return False
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")
        return False
    return True


def on_bus(name, buses):
    return any(name == bus or name.startswith(bus + "[") for bus in buses)


# Layout reference

def orient(box, orientation):
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orientation]
    return turned


def read_def(path):
    ports = {}
    tracks = None
    die = None
    units = None
    with open(path) as handle:
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(NUMBER.findall(line)[0])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in NUMBER.findall(line)]
            elif line.startswith("TRACKS X") and line.rstrip().endswith("LAYER M7 ;"):
                tracks = int(NUMBER.findall(line)[2])
            elif line.startswith("PINS"):
                text = []
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        body = " ".join(words)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        shapes = []
        for layer, *box in re.findall(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if place:
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                left, bottom, right, top = orient([int(value) for value in box], orientation)
                shapes.append((layer, left + x, bottom + y, right + x, top + y))
        ports[name] = {"direction": direction.group(1) if direction else "",
                       "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return ports, tracks, die, units


def edge(shapes, die):
    sides = set()
    for _, left, bottom, right, top in shapes:
        if left <= die[0]:
            sides.add("west")
        if right >= die[2]:
            sides.add("east")
        if bottom <= die[1]:
            sides.add("south")
        if top >= die[3]:
            sides.add("north")
    return "+".join(sorted(sides)) or "inside"


def read_config_die(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                return [float(value) for value in found.group(1).split()]
    return None


def check_outline(config, die, units):
    outline = read_config_die(config)
    print(f"views: frozen outline {outline} um in {config}, DEF die {die} at {units} per um")
    if outline is None or len(outline) != 4:
        fail(f"{config} sets no DIE_AREA")
        return
    if die is None or units is None:
        fail("the DEF has no die area or units")
        return
    if any(abs(frozen * units - value) > 1 for frozen, value in zip(outline, die)):
        fail(f"DEF die {die} differs from the frozen outline {outline}")


# Abstract

def reserved_stripes(pitch, die_right):
    stripes = []
    first = 0
    while first <= die_right:
        stripes.append((first - pitch // 2, first + 15 * pitch + pitch // 2))
        first += 64 * pitch
    return stripes


def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    origin = None
    macro = None
    closed = False
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
                pins[words[1]] = {"use": "", "direction": "", "shapes": []}
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] in ("USE", "DIRECTION") and section and section[0] == "pin":
                pins[section[1]][words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section:
                box = [round(float(value) * 1000) for value in words[1:5]]
                if section[0] == "pin":
                    pins[section[1]]["shapes"].append((layer, *box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif words[0] == "POLYGON" and section:
                fail(f"LEF {path} has a polygon on {layer}, which this check does not read")
            elif words[0] == "END" and len(words) == 2 and macro and words[1] == macro:
                closed = True
                section = None
            elif words[0] == "END" and len(words) == 2 and section and words[1] == section[1]:
                section = None
    return macro, closed, size, origin, pins, obstructions


def check_lef(path, ports, tracks, die, units, start_ports):
    macro, closed, size, origin, pins, obstructions = read_lef(path)
    print(f"views: {path}: macro {macro}, size {size}, {len(pins)} pins, obstructions on {len(obstructions)} layers")
    if macro != "vanth_stb" or not closed:
        fail(f"LEF {path} holds no complete macro vanth_stb")
    if origin not in (None, (0.0, 0.0)):
        fail(f"LEF origin {origin} is not the block origin")
    if size is None or die is None or abs(size[0] * units - (die[2] - die[0])) > 1 \
            or abs(size[1] * units - (die[3] - die[1])) > 1:
        fail(f"LEF size {size} differs from the DEF's die {die}")

    # Pins against the DEF's ports: names, directions, shapes and edges
    fail_list("DEF ports without a LEF pin", sorted(set(ports) - set(pins)))
    fail_list("LEF pins that are no DEF port", sorted(set(pins) - set(ports)))
    moved = []
    turned = []
    wrong_edge = []
    for name in sorted(set(ports) & set(pins)):
        port = ports[name]
        pin = pins[name]
        if not pin["shapes"]:
            fail(f"LEF pin {name} has no shape")
            continue
        if pin["direction"] != port["direction"]:
            turned.append(name)
        if port["use"] != "SIGNAL":
            continue
        if edge(pin["shapes"], die) != edge(port["shapes"], die):
            wrong_edge.append(f"{name}({edge(pin['shapes'], die)}/{edge(port['shapes'], die)})")
        elif sorted(pin["shapes"]) != port["shapes"]:
            moved.append(name)
    fail_list("LEF pins on another edge than the DEF's (LEF/DEF)", wrong_edge)
    fail_list("LEF pins whose shapes differ from the DEF's", moved)
    fail_list("LEF pins whose direction differs from the DEF's", turned)
    signals = [name for name, port in ports.items() if port["use"] == "SIGNAL" and name in pins]
    sides = {}
    for name in signals:
        side = edge(pins[name]["shapes"], die)
        sides[side] = sides.get(side, 0) + 1
    print(f"views: LEF signal pins by edge: {', '.join(f'{side} {count}' for side, count in sorted(sides.items()))}")

    # Supplies on M9 only, shape for shape those of the start layout
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        layers = {shape[0] for shape in pin["shapes"]} if pin else set()
        if pin is None or pin["use"] != use or layers != {"M9"}:
            fail(f"LEF supply pin {supply} is not a {use} pin on M9 only")
            continue
        print(f"views: LEF {supply}: {len(pin['shapes'])} shapes on M9")
        start = start_ports.get(supply)
        if start is None or start["use"] != use or not start["shapes"]:
            fail(f"the start layout has no {use} pin {supply} to hold the LEF to")
            continue
        missing = [shape for shape in start["shapes"] if shape not in pin["shapes"]]
        added = [shape for shape in pin["shapes"] if shape not in start["shapes"]]
        if sorted(pin["shapes"]) != start["shapes"]:
            fail(f"LEF supply pin {supply} differs from the start layout: {len(pin['shapes'])} shapes against "
                 f"{len(start['shapes'])}, first missing {missing[:1]}, first added {added[:1]}")
        else:
            print(f"views: LEF {supply}: all {len(pin['shapes'])} shapes equal to the start layout's")
    for needed in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if needed not in obstructions:
            fail(f"LEF has no obstruction on {needed}")

    # Keep every M7 obstruction out of the reserved stripes, counted from the block origin
    if tracks is None:
        fail("the DEF has no M7 tracks to place the reserved stripes")
        return
    stripes = reserved_stripes(tracks, die[2])
    blocked = [box for box in obstructions.get("M7", [])
               if any(box[0] < high and low < box[2] for low, high in stripes)]
    print(f"views: {len(obstructions.get('M7', []))} M7 obstructions, {len(blocked)} in the {len(stripes)} "
          f"reserved stripes of pitch {tracks / units:.3f} um")
    if blocked:
        fail(f"{len(blocked)} M7 obstructions of the abstract lie in reserved stripes, first at x "
             f"{blocked[0][0] / units:.3f} um")


# Layout, netlist and parasitics

def check_gds(path, die, units):
    try:
        import klayout.db
    except ImportError as error:
        fail(f"cannot read the GDS without KLayout's Python module: {error}")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"GDS {path} does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views: {path}: top cells {' '.join(tops)}, {layout.cells()} cells")
    if tops != ["vanth_stb"]:
        fail(f"GDS top cells are {tops}, not vanth_stb alone")
        return
    box = layout.top_cell().dbbox()
    extent = [round(value * units) for value in (box.left, box.bottom, box.right, box.top)]
    if die is None or any(abs(value - reference) > 1 for value, reference in zip(extent, die)):
        fail(f"GDS extent {extent} differs from the DEF's die {die}")


def expand(name, bounds):
    if not bounds:
        return [name]
    high, low = (int(value) for value in NUMBER.findall(bounds)[:2])
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def check_netlist(path, ports):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+vanth_stb\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        fail(f"netlist {path} holds no complete module vanth_stb")
        return
    found = {}
    for direction, bounds, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);",
                                               module.group(2), flags=re.M):
        for name in names.replace(",", " ").split():
            for bit in expand(name.strip(), bounds):
                found[bit] = direction.upper()
    instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(", module.group(2), flags=re.M))
    print(f"views: {path}: {len(found)} port bits, about {instances} instances")
    signals = {name: port["direction"] for name, port in ports.items() if port["use"] == "SIGNAL"}
    fail_list("DEF ports missing from the netlist", sorted(set(signals) - set(found)))
    fail_list("netlist ports that are no DEF signal port", sorted(set(found) - set(signals)))
    fail_list("netlist ports whose direction differs from the DEF's",
              sorted(name for name in set(signals) & set(found) if signals[name] != found[name]))
    if instances == 0:
        fail(f"netlist {path} has no instances")


def check_spef(path, ports):
    names = {}
    spef_ports = {}
    design = None
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif section == "map" and line.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif section == "ports" and line.strip():
                words = line.split()
                spef_ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    print(f"views: {path}: design {design}, {len(spef_ports)} ports, {nets} nets")
    if design != "vanth_stb":
        fail(f"SPEF {path} names design {design}, not vanth_stb")
    if nets == 0:
        fail(f"SPEF {path} has no nets")
    signals = {name for name, port in ports.items() if port["use"] == "SIGNAL"}
    fail_list("DEF ports missing from the SPEF", sorted(signals - set(spef_ports)))
    fail_list("SPEF ports that are no DEF signal port", sorted(set(spef_ports) - signals))


def check_sdc(mode, corner, path, clocks):
    with open(path) as handle:
        text = handle.read()
    # Written for its corner alone: the mean latencies that its reference registers stand for name that corner
    means = re.findall(r"^# Mean (\w+) register latency (.*)$", text, flags=re.M)
    named_corners = {found.lower() for _, figures in means for found in re.findall(r"(\w+) -?[\d.]+ ps", figures)}
    if not means:
        fail(f"{mode}: SDC {path} names no mean register latency for its reference registers")
    elif named_corners != {corner}:
        fail(f"{mode}: SDC {path} is given for corner {corner.upper()}, but its reference registers stand for "
             f"{', '.join(sorted(found.upper() for found in named_corners))}")
    mode = f"{mode}:{corner}"
    script = f"set handle [open {{{path}}}]\nexit [expr {{![info complete [read $handle]]}}]\n"
    complete = subprocess.run(["tclsh"], input=script, text=True, capture_output=True)
    if complete.returncode != 0:
        fail(f"{mode}: SDC {path} is no complete Tcl script: {complete.stderr.strip()}")
    created = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
    print(f"views: {mode}: {path}: clocks {' '.join(sorted(created))}")
    fail_list(f"{mode}: SDC creates no clock", sorted(set(clocks) - created))
    # Stand alone: source nothing from outside the hand-off folder
    folder = os.path.realpath(os.path.dirname(path))
    for sourced in re.findall(r"^\s*source\s+(\S+)", text, flags=re.M):
        if os.path.dirname(os.path.realpath(os.path.join(folder, sourced))) != folder:
            fail(f"{mode}: SDC sources {sourced}, which lies outside the hand-off folder")
        elif not os.path.isfile(os.path.join(folder, sourced)):
            fail(f"{mode}: SDC sources {sourced}, which is missing")

    # Take the smallest clock-path transition limit, and the time unit where the SDC sets one
    limits = []
    unit = None
    for line in text.splitlines():
        code = line.split("#")[0]
        units = SET_UNITS.match(code)
        if units:
            unit = units.group(1)
        found = MAX_TRANSITION.match(code)
        if found and "-clock_path" in found.group(1):
            words = [word for word in found.group(1).split() if not word.startswith("-")]
            if not words or not NUMBER.fullmatch(words[0]):
                fail(f"{mode}: SDC clock-path transition limit without a number: {line.strip()}")
                continue
            limits.append(float(words[0]))
    if not limits:
        fail(f"{mode}: SDC sets no transition limit on clock paths")
        return None
    print(f"views: {mode}: clock-path transition limit {min(limits):g} "
          f"{'in ' + unit if unit else 'in the unit of the libraries'}")
    return min(limits), unit


def check_rules(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("rules: ")]
    print(f"views: {path}: {verdicts[-1] if verdicts else 'no verdict'}")
    for section in RULES_SECTIONS:
        if not any(line.startswith(section) for line in lines):
            fail(f"rules report {path} has no '{section}' lines")
    violations = [line for line in lines if line.startswith("VIOLATION")]
    if violations or verdicts != ["rules: CLEAN"]:
        fail(f"rules report {path} is not clean: {len(violations)} violations, verdict {verdicts}")


def read_spares(path):
    """Return each spare component of a DEF as {name: (master, x, y, orientation)}."""
    spares = {}
    inside = False
    component = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = component.match(line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    spares[name] = (master, int(x), int(y), orientation)
    return spares


def check_spare_map(path, layout, units):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    missing = [column for column in SPARE_COLUMNS if rows and column not in rows[0]]
    if not rows or missing:
        fail(f"spare map {path} has {len(rows)} rows and lacks columns {missing}")
        return
    placed = read_spares(layout)
    mapped = {row["instance"]: row for row in rows}
    fail_list("spare cells of the DEF missing from the map", sorted(set(placed) - set(mapped)))
    fail_list("map rows that are no spare cell of the DEF", sorted(set(mapped) - set(placed)))
    moved = []
    for name in sorted(set(placed) & set(mapped)):
        master, x, y, orientation = placed[name]
        row = mapped[name]
        if (row["master"], row["orientation"]) != (master, orientation) \
                or round(float(row["x_um"]) * units) != x or round(float(row["y_um"]) * units) != y:
            moved.append(name)
    fail_list("map rows whose master or place differs from the DEF", moved)
    clusters = {row["cluster"] for row in rows}
    print(f"views: {path}: {len(rows)} spare cells in {len(clusters)} clusters, {len(placed)} in the DEF")


# Timing models

def read_liberty(path):
    names = {}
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
            if kind in ("library", "cell") and len(stack) == (1 if kind == "library" else 2):
                names.setdefault(kind, []).append(name)
            if kind == "pin" and "cell" in stack[:-1]:
                pin = pins.setdefault(name, {"direction": "", "clock": False, "max_transition": None, "arcs": []})
            elif kind == "timing" and pin is not None:
                arc = {"related_pin": "", "timing_type": "combinational", "early": False, "values": {}}
                pin["arcs"].append(arc)
            elif kind in TABLES and arc is not None:
                table = arc["values"].setdefault(kind, [])
            if line.endswith("}"):
                stack.pop()
            continue
        if line.startswith("}"):
            if not stack:
                raise ValueError(f"{path}: a group closes that never opened")
            kind = stack.pop()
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
            elif pin is not None and arc is None and key == "max_transition":
                pin["max_transition"] = float(value)
            elif stack == ["library"] and key == "time_unit":
                names.setdefault("time_unit", []).append(value.strip())
            continue
        if table is not None and (line.startswith("values") or line.startswith('"')):
            table.extend(float(value) for value in NUMBER.findall(line.replace("values", "")))
    if stack:
        raise ValueError(f"{path}: groups {' '.join(stack)} never close")
    return names, pins


def late_worst(pin, types, tables):
    values = [value for arc in pin["arcs"] if arc["timing_type"] in types and not arc["early"]
              for name in tables for value in arc["values"].get(name, [])]
    return max(values) if values else None


def arc_types(pin, early=None):
    return {arc["timing_type"] for arc in pin["arcs"] if early is None or arc["early"] == early}


def seconds(unit):
    found = re.fullmatch(r"\s*(\d*\.?\d*)\s*([fpnu]s)\s*", unit)
    if not found:
        raise ValueError(f"unknown time unit {unit}")
    return float(found.group(1) or 1) * TIME_SCALES[found.group(2)]


def check_clock_limit(label, names, pins, clocks, sdc_limit):
    units = names.get("time_unit", [])
    if len(units) != 1:
        fail(f"{label}: Liberty gives {len(units)} time units")
        return
    if sdc_limit is None:
        fail(f"{label}: no clock-path transition limit from the SDC of the mode to hold the clock pins to")
        return
    # Without set_units the SDC's times are in the unit of the libraries read with it, which the model keeps
    limit, sdc_unit = sdc_limit
    if sdc_unit:
        limit *= seconds(sdc_unit) / seconds(units[0])
    carried = []
    for clock in clocks:
        value = pins.get(clock, {}).get("max_transition")
        if value is None:
            fail(f"{label}: {clock} has no max_transition, and the SDC's clock-path limit is "
                 f"{limit:g} ({units[0]})")
        elif abs(value - limit) > 1e-3:
            fail(f"{label}: {clock} has max_transition {value:g}, not the SDC's clock-path limit "
                 f"{limit:g} ({units[0]})")
        else:
            carried.append(clock)
    print(f"views: {label}: max_transition {limit:g} ({units[0]}) on {len(carried)} of {len(clocks)} clock pins")


def check_liberty(mode, corner, path, ports, clocks, untimed, scan_in, scan_out, sdc_limit):
    label = f"{mode}:{corner}"
    names, pins = read_liberty(path)
    print(f"views: {label}: {path}: library {' '.join(names.get('library', []))}, "
          f"cell {' '.join(names.get('cell', []))}, {len(pins)} pins")
    if names.get("cell") != ["vanth_stb"] or len(names.get("library", [])) != 1:
        fail(f"{label}: Liberty {path} holds no single library with the one cell vanth_stb")
    if names.get("library") and not names["library"][0].endswith(f"_{mode}_{corner}"):
        fail(f"{label}: Liberty {path} names library {names['library'][0]}, not one of mode {mode} at {corner}")
    signals = {name: port["direction"] for name, port in ports.items() if port["use"] == "SIGNAL"}
    fail_list(f"{label}: DEF ports without a Liberty pin", sorted(set(signals) - set(pins)))
    fail_list(f"{label}: Liberty pins that are no DEF port", sorted(set(pins) - set(signals)))
    fail_list(f"{label}: Liberty pins whose direction differs from the DEF's",
              sorted(name for name in set(signals) & set(pins) if pins[name]["direction"].upper() != signals[name]))
    for clock in clocks:
        if not pins.get(clock, {}).get("clock"):
            fail(f"{label}: {clock} is not a clock pin")
        elif "max_clock_tree_path" not in arc_types(pins[clock]):
            fail(f"{label}: clock {clock} has no clock tree latency")
    check_clock_limit(label, names, pins, clocks, sdc_limit)

    # Arcs: every port in the functional mode, the scan ports in shift
    required = {name: direction for name, direction in signals.items()
                if name in pins and name not in clocks and name not in untimed}
    if mode == "shift":
        required = {name: direction for name, direction in required.items()
                    if on_bus(name, scan_in) or on_bus(name, scan_out)}
        chains = [name for name in required if on_bus(name, scan_in)]
        if not chains or len(chains) == len(required):
            fail(f"{label}: shift model has {len(chains)} scan inputs and {len(required) - len(chains)} scan outputs")
    no_setup = sorted(name for name, direction in required.items()
                      if direction == "INPUT" and not arc_types(pins[name]) & SETUP_TYPES)
    no_hold = sorted(name for name, direction in required.items()
                     if direction == "INPUT" and on_bus(name, scan_in) and not arc_types(pins[name]) & HOLD_TYPES)
    no_late = sorted(name for name, direction in required.items()
                     if direction == "OUTPUT" and not arc_types(pins[name], early=False) & DELAY_TYPES)
    no_early = sorted(name for name, direction in required.items()
                      if direction == "OUTPUT" and not arc_types(pins[name], early=True) & DELAY_TYPES)
    fail_list(f"{label}: inputs without a setup or recovery arc", no_setup)
    fail_list(f"{label}: scan inputs without a hold arc", no_hold)
    fail_list(f"{label}: outputs without a late delay arc", no_late)
    fail_list(f"{label}: outputs without an early delay arc", no_early)
    timed = sum(1 for name in signals if name in pins and pins[name]["arcs"])
    print(f"views: {label}: {len(required)} ports required to be timed, {timed} of {len(signals)} ports with arcs")
    return pins


def corner_figures(pins):
    delays = {name: late_worst(pin, DELAY_TYPES, ("cell_rise", "cell_fall"))
              for name, pin in pins.items() if pin["direction"] == "output"}
    setups = {name: late_worst(pin, {"setup_rising"}, ("rise_constraint", "fall_constraint"))
              for name, pin in pins.items() if pin["direction"] == "input"}
    latency = {name: late_worst(pin, {"max_clock_tree_path"}, ("cell_rise", "cell_fall"))
               for name, pin in pins.items() if pin["clock"]}
    return ({name: value for name, value in delays.items() if value is not None},
            {name: value for name, value in setups.items() if value is not None},
            {name: value for name, value in latency.items() if value is not None})


def compare_corners(mode, slow_name, slow, fast_name, fast):
    slow_figures = corner_figures(slow)
    fast_figures = corner_figures(fast)
    for kind, slow_values, fast_values in zip(("clock-to-output", "setup", "clock latency"), slow_figures, fast_figures):
        common = sorted(set(slow_values) & set(fast_values))
        if not common:
            fail(f"{mode}: no {kind} arcs to compare between {slow_name} and {fast_name}")
            continue
        print(f"views: {mode}: {kind}, worst value of each pin, median over {len(common)} pins: "
              f"{slow_name} {statistics.median(slow_values[name] for name in common):.1f} ps, "
              f"{fast_name} {statistics.median(fast_values[name] for name in common):.1f} ps")
        # Setup falls with a longer clock latency too, so only delays are compared pin by pin
        if kind == "setup":
            continue
        fail_list(f"{mode}: {kind} not slower at {slow_name} than at {fast_name}",
                  [name for name in common if slow_values[name] <= fast_values[name]])


def guarded(what, check, *arguments):
    try:
        return check(*arguments)
    except (OSError, ValueError, IndexError, KeyError, UnicodeDecodeError) as error:
        fail(f"{what} could not be read: {type(error).__name__}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", help="hand-off folder, which must hold nothing but the views named here")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, the reference port list")
    parser.add_argument("--config", required=True, help="flow settings with the frozen DIE_AREA")
    parser.add_argument("--start", required=True, help="start layout, whose supply pins the abstract keeps")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="hand-off constraints of a mode and corner")
    parser.add_argument("--liberty", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="timing model of a mode and corner, slowest corner first and fastest last")
    parser.add_argument("--rules", help="rules report of the routed layout")
    parser.add_argument("--spares", help="spare-cell map of the routed layout")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT",
                        help="port held by case analysis, which has no arc")
    parser.add_argument("--scan-in", action="append", default=[], metavar="BUS")
    parser.add_argument("--scan-out", action="append", default=[], metavar="BUS")
    parser.add_argument("--signoff", help="sign-off configuration whose unread inputs and constant outputs have no arc")
    args = parser.parse_args()

    untimed = set(args.untimed)
    if args.signoff:
        with open(args.signoff, "rb") as handle:
            for allowed in tomllib.load(handle).get("allow", []):
                if allowed.get("what") in ("unread_input", "constant_output"):
                    untimed.update(allowed.get("names", []))

    print(f"views: reference layout {args.layout}")
    ports, tracks, die, units = {}, None, None, None
    if readable(args.layout, "DEF"):
        ports, tracks, die, units = guarded("DEF", read_def, args.layout) or ({}, None, None, None)
    signals = sum(1 for port in ports.values() if port["use"] == "SIGNAL")
    print(f"views: {len(ports)} DEF ports, {signals} signals")
    if not signals:
        fail("the DEF has no signal ports")
    guarded("outline", check_outline, args.config, die, units)
    start_ports = {}
    if readable(args.start, "start layout"):
        start_ports = (guarded("start layout", read_def, args.start) or ({},))[0]

    named = [args.gds, args.lef, args.netlist, args.spef, args.rules, args.spares]
    if readable(args.gds, "GDS"):
        guarded("GDS", check_gds, args.gds, die, units)
    if readable(args.lef, "LEF"):
        guarded("LEF", check_lef, args.lef, ports, tracks, die, units, start_ports)
    if readable(args.netlist, "netlist"):
        guarded("netlist", check_netlist, args.netlist, ports)
    if readable(args.spef, "SPEF"):
        guarded("SPEF", check_spef, args.spef, ports)
    if readable(args.rules, "rules report"):
        guarded("rules report", check_rules, args.rules)
    if readable(args.spares, "spare map") and units:
        guarded("spare map", check_spare_map, args.spares, args.layout, units)

    modes = []
    sdc_limits = {}
    constrained = set()
    for entry in args.sdc:
        label, _, path = entry.partition("=")
        mode, _, corner = label.partition(":")
        if not corner:
            fail(f"SDC {path} is given for no corner ({entry}); give MODE:CORNER=FILE")
            continue
        if mode not in modes:
            modes.append(mode)
        constrained.add((mode, corner))
        named.append(path)
        if readable(path, f"{label} SDC"):
            sdc_limits[(mode, corner)] = guarded(f"{label} SDC", check_sdc, mode, corner, path, args.clock)
    if not modes:
        fail("no mode SDC was given")

    # Models of every mode at every corner
    models = {}
    corners = []
    for entry in args.liberty:
        label, _, path = entry.partition("=")
        mode, _, corner = label.partition(":")
        named.append(path)
        if corner not in corners:
            corners.append(corner)
        if readable(path, f"{label} Liberty"):
            pins = guarded(f"{label} Liberty", check_liberty, mode, corner, path, ports, args.clock, untimed,
                           args.scan_in, args.scan_out, sdc_limits.get((mode, corner)))
            if pins is not None:
                models[(mode, corner)] = pins
    print(f"views: modes {' '.join(modes)}, corners {' '.join(corners)}, {len(models)} models read")
    fail_list("timing models missing", [f"{mode}:{corner}" for mode in modes for corner in corners
                                        if (mode, corner) not in models])
    fail_list("constraints missing", [f"{mode}:{corner}" for mode in modes for corner in corners
                                      if (mode, corner) not in constrained])
    if len(corners) < 2:
        fail("slow and fast timing models are needed")
    for mode in modes:
        if (mode, corners[0]) in models and (mode, corners[-1]) in models:
            compare_corners(mode, corners[0], models[(mode, corners[0])], corners[-1], models[(mode, corners[-1])])

    # Nothing in the hand-off folder but these views
    if args.folder:
        present = {os.path.realpath(os.path.join(args.folder, name)) for name in os.listdir(args.folder)}
        expected = {os.path.realpath(path) for path in named if path}
        fail_list(f"files in {args.folder} that are no view", sorted(os.path.basename(path) for path in present - expected))

    if failures:
        print(f"views: FAIL, {len(failures)} findings")
        return 1
    print(f"views: PASS, {len(named)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
