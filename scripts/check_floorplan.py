#!/usr/bin/env python3
"""Vanth-STB floorplan and scan check."""

import argparse
import os
import re
import sys
from collections import defaultdict

ASPECT = 1.3
START_UTILIZATION = 0.46
# Placement adds the scan_en tree, port buffers and repair; more than this over the start means the
# outline no longer fits the netlist.
UTILIZATION_GROWTH = 0.08
BAND = (0.50, 0.90)
CHANNEL = (12.0, 18.0)
HALO = 1.0
CHAINS = 8
CHAIN_SPREAD = 0.10
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
STRIPE_TRACKS = 16
STRIPE_PERIOD = 64
EDGES = [
    ("west", ["st_", "ld0_", "ld1_"]),
    ("east", ["fw0_", "fw1_", "dr_", "tg_"]),
    ("south", ["axi_", "clk_", "rst_", "scan_"]),
]
LEGALIZING_HOOKS = ["PRE_DETAIL_PLACE_TCL", "PRE_CTS_TCL", "PRE_GLOBAL_ROUTE_TCL"]

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

failures = []


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def read_lefs(paths):
    masters = {}
    widths = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and name is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters, widths


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "tracks": {}, "special": []}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, count_x, step_x))
    for track in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].setdefault((layer, axis), (int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        shapes = [tuple(int(value) for value in shape) for shape in
                  re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)]
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "shapes": shapes,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        routed = re.findall(r"(?:ROUTED|NEW) (M\d+)", rest)
        design["nets"][unescape(name)] = {"pins": connections, "layers": routed}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for shape in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) "
                                 r"\( (\*|-?\d+) (\*|-?\d+)", section.group(1)):
            layer, width, x1, y1, x2, y2 = shape.groups()
            x1, y1, width = int(x1), int(y1), int(width)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            design["special"].append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                      max(x1, x2) + half, max(y1, y2) + half))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for blockage in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                    section.group(1)):
            layer, *box = blockage.groups()
            design["blockages"].append((layer, *(int(value) for value in box)))
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def pads(hook, config_path):
    """Tell whether a hook is the padding script or sources it."""
    if "padding.tcl" in hook:
        return True
    flow_dir = os.path.dirname(os.path.abspath(config_path))
    path = os.path.join(flow_dir, os.path.basename(hook.split()[0])) if hook else ""
    try:
        with open(path) as handle:
            return any(re.match(r"\s*source\s.*padding\.tcl", line) for line in handle)
    except OSError:
        return False


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    try:
        masters, widths = read_lefs(args.lef)
        design = read_def(args.def_file)
        settings = read_config(args.config)
    except (OSError, AttributeError) as error:
        item("inputs", False, f"cannot read the inputs ({error})")
        return 1
    units = design["units"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    item("inputs", not unknown, "every master has a LEF" if not unknown else f"no LEF for {unknown[:5]}")
    if unknown:
        return 1

    # Outline
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    die_width = (die_x2 - die_x1) / units
    die_height = (die_y2 - die_y1) / units
    aspect = die_height / die_width
    item("outline", abs(aspect - ASPECT) <= 0.01 * ASPECT,
         f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2, "
         f"aspect {aspect:.3f} (target {ASPECT})")

    # Utilization over the core, with taps and macros, without fill
    row_ys = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (min(row[0] for row in design["rows"]), row_ys[0],
            max(row[2] for row in design["rows"]), row_ys[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    item("utilization", START_UTILIZATION - 0.005 <= utilization <= START_UTILIZATION + UTILIZATION_GROWTH,
         f"{100 * utilization:.1f}% of {core_area:.0f} um2 (start {100 * START_UTILIZATION:.0f}%, "
         f"at most {100 * (START_UTILIZATION + UTILIZATION_GROWTH):.0f}% placed)")

    # Macros: count, columns, orientation, band and channel
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    names = sorted(macros, key=natural_key)
    item("macro count", len(names) == 8, f"{len(names)} macros")
    if len(names) == 8:
        core_width = core[2] - core[0]
        columns = []
        for half, orient in ((names[:4], "FN"), (names[4:], "N")):
            xs = {macros[name]["x"] for name in half}
            orients = {macros[name]["orient"] for name in half}
            columns.append(min(xs))
            item(f"macro column {ORIENT_NAMES[orient]}", len(xs) == 1 and orients == {orient},
                 f"{', '.join(half)} at x {sorted(x / units for x in xs)} as "
                 f"{sorted(ORIENT_NAMES.get(o, o) for o in orients)}")
        west = box_of(macros[names[0]], masters, units)
        east = box_of(macros[names[4]], masters, units)
        channel = (east[0] - west[2]) / units
        item("macro channel", columns[0] < columns[1] and CHANNEL[0] <= channel <= CHANNEL[1],
             f"{channel:.2f} um between the columns, pins facing it")
        band = ((west[0] - core[0]) / core_width, (east[2] - core[0]) / core_width)
        item("macro band", BAND[0] <= band[0] and band[1] <= BAND[1],
             f"{100 * band[0]:.0f}% to {100 * band[1]:.0f}% of the core width")
        boxes = [box_of(macros[name], masters, units) for name in names]
        clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                 if overlaps(boxes[names.index(a)], boxes[names.index(b)])]
        inside = all(core[0] <= b[0] and b[2] <= core[2] and core[1] <= b[1] and b[3] <= core[3]
                     for b in boxes)
        item("macro legality", not clash and inside and all(macros[n]["status"] == "FIXED" for n in names),
             "fixed, inside the core, no overlap" if not clash else f"overlap {clash[:2]}")

        # Keep-outs around the macros
        halo = round(HALO * units)
        halos = [macros[name]["halo"] for name in names]
        keepouts = []
        for box, margin in zip(boxes, halos):
            if margin:
                keepouts.append((box[0] - margin[0], box[1] - margin[1], box[2] + margin[2], box[3] + margin[3]))
        intruders = []
        for name, component in components.items():
            if name in macros or component["x"] is None:
                continue
            box = box_of(component, masters, units)
            if any(overlaps(box, keepout) for keepout in keepouts):
                intruders.append(name)
        item("macro halos", all(m and min(m) >= halo for m in halos) and not intruders,
             f"halo of {HALO} um on every side, {len(intruders)} cells inside"
             + (f" ({intruders[:3]})" if intruders else ""))

    # Pin sides
    def nearest_edge(x, y):
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        return min(distances, key=distances.get)

    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        side = next((edge for edge, prefixes in EDGES if any(name.startswith(p) for p in prefixes)), None)
        actual = nearest_edge(pin["x"], pin["y"]) if pin["x"] is not None else "unplaced"
        counted[actual] += 1
        if side is None or actual != side:
            wrong.append(f"{name} on {actual}")
    item("pin sides", not wrong,
         ", ".join(f"{count} {side}" for side, count in counted.items())
         + (f"; misplaced {wrong[:5]}" if wrong else ""))

    # Routing layers
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    high_pins = [n for n, p in design["pins"].items()
                 if p["net"] not in ("VDD", "VSS") and any(layer_number(l) > TOP_SIGNAL_LAYER for l in p["layers"])]
    high_wires = [n for n, net in design["nets"].items()
                  if any(layer_number(l) > TOP_SIGNAL_LAYER for l in net["layers"])]
    supply_layers = {l for n, p in design["pins"].items() if p["net"] in ("VDD", "VSS") for l in p["layers"]}
    setting = settings.get("MAX_ROUTING_LAYER")
    item("routing layers", setting == f"M{TOP_SIGNAL_LAYER}" and not high_pins and not high_wires
         and supply_layers == {SUPPLY_LAYER},
         f"MAX_ROUTING_LAYER {setting}, {len(high_pins)} signal pins and {len(high_wires)} nets above "
         f"M{TOP_SIGNAL_LAYER}, supply pins on {sorted(supply_layers)}")

    # Reserved M7 stripes: blocked, and free of supply shapes and pins
    start, count, step = design["tracks"].get(("M7", "X"), (0, 0, 0))
    half = round(widths.get("M7", 0.0) * units / 2)
    stripes = []
    for first in range(0, count, STRIPE_PERIOD):
        last = min(first + STRIPE_TRACKS - 1, count - 1)
        stripes.append((start + first * step, start + last * step))
    blocked = [b for b in design["blockages"] if b[0] == "M7"]
    uncovered = [s for s in stripes
                 if not any(b[1] <= s[0] - half and s[1] + half <= b[3] and b[2] <= die_y1 and b[4] >= die_y2
                            for b in blocked)]
    intruding = [s for s in design["special"] if s[0] == "M7"
                 and any(s[1] < stripe[1] + half and stripe[0] - half < s[3] for stripe in stripes)]
    pins_in = [n for n, p in design["pins"].items() if "M7" in p["layers"]
               and any(stripe[0] - half <= p["x"] <= stripe[1] + half for stripe in stripes)]
    item("reserved M7 stripes", count > 0 and half > 0 and not uncovered and not intruding and not pins_in,
         f"{len(stripes)} stripes of {STRIPE_TRACKS} in {STRIPE_PERIOD} tracks, {len(uncovered)} unblocked, "
         f"{len(intruding)} supply shapes and {len(pins_in)} pins inside")

    # Padding beside cells with four or more signal inputs
    def signal_inputs(master):
        return sum(1 for pin in masters[master]["pins"].values()
                   if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
    site = min(row[4] for row in design["rows"])
    by_row = defaultdict(list)
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        width = round(master["size"][0] * units)
        by_row[component["y"]].append((component["x"], component["x"] + width, name))
    padded = 0
    tight = []
    for cells in by_row.values():
        cells.sort()
        for index, (x1, x2, name) in enumerate(cells):
            if signal_inputs(components[name]["master"]) < 4:
                continue
            padded += 1
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if (left is not None and x1 - left < site) or (right is not None and right - x2 < site):
                tight.append(name)
    hooks = [hook for hook in LEGALIZING_HOOKS if not pads(settings.get(hook, ""), args.config)]
    item("padding", padded > 0 and not tight and not hooks,
         f"{padded} cells with four or more signal inputs, {len(tight)} without a free site beside them"
         + (f" ({tight[:3]})" if tight else "") + (f"; no padding in {hooks}" if hooks else ""))

    # Scan chains, traced from scan_in[k] through SI pins and lockup latches to scan_out[k]
    pin_net = {}
    for net_name, net in design["nets"].items():
        for connection in net["pins"]:
            pin_net[connection] = net_name

    def master_of(inst):
        return masters[components[inst]["master"]]

    def is_scan_flop(inst):
        pins = master_of(inst)["pins"]
        return "SI" in pins and "SE" in pins

    def is_buffer(inst):
        pins = master_of(inst)["pins"]
        return set(p for p, v in pins.items() if v["use"] == "SIGNAL") == {"A", "Y"}

    def driver(net_name):
        for inst, pin in design["nets"][net_name]["pins"]:
            if inst != "PIN" and master_of(inst)["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None

    def clock_root(inst):
        net_name = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net_name is None:
                return None
            ports = [pin for i, pin in design["nets"][net_name]["pins"] if i == "PIN"]
            if ports:
                return ports[0]
            source = driver(net_name)
            if source is None:
                return None
            upstream = source[0]
            pins = master_of(upstream)["pins"]
            net_name = pin_net.get((upstream, "CLK" if "CLK" in pins else "A"))
        return None

    def next_in_chain(net_name, out_port):
        # Follow buffers and inverters from a net to the SI or latch D pin, or the scan output, that it feeds
        seen = set()
        queue = [net_name]
        found = []
        while queue:
            current = queue.pop()
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]["pins"]:
                if inst == "PIN":
                    if pin == out_port:
                        found.append(("PIN", pin))
                elif pin == "SI" and is_scan_flop(inst):
                    found.append((inst, pin))
                elif pin == "D" and components[inst]["master"].startswith("DLL"):
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(inst) and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return found

    first_stages = set()
    for inst, component in components.items():
        if "RESETN" in masters[component["master"]]["pins"] and (inst, "QN") in pin_net:
            queue = [pin_net[(inst, "QN")]]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, pin in design["nets"][current]["pins"]:
                    if load == "PIN":
                        continue
                    if pin == "D" and is_scan_flop(load):
                        first_stages.add(load)
                    elif pin == "A" and (load, "Y") in pin_net and len(master_of(load)["pins"]) <= 4:
                        queue.append(pin_net[(load, "Y")])

    lengths = []
    problems = []
    latches = 0
    stitched = set()
    for k in range(CHAINS):
        in_port, out_port = f"scan_in[{k}]", f"scan_out[{k}]"
        if in_port not in design["pins"] or out_port not in design["pins"]:
            problems.append(f"chain {k}: no {in_port} or {out_port}")
            continue
        net_name = design["pins"][in_port]["net"]
        flops = []
        previous_clock = None
        latch_pending = False
        ended = False
        while not ended:
            found = next_in_chain(net_name, out_port)
            if len(found) != 1:
                problems.append(f"chain {k}: {len(found)} successors after {flops[-1] if flops else in_port}")
                break
            inst, pin = found[0]
            if inst == "PIN":
                ended = True
                break
            if pin == "D":
                latches += 1
                latch_pending = True
                net_name = pin_net.get((inst, "Q"))
                continue
            clock = clock_root(inst)
            if previous_clock is not None and clock != previous_clock and not latch_pending:
                problems.append(f"chain {k}: {flops[-1]} ({previous_clock}) to {inst} ({clock}) without a lockup latch")
            latch_pending = False
            if inst in stitched:
                problems.append(f"chain {k}: {inst} twice")
                break
            stitched.add(inst)
            flops.append(inst)
            previous_clock = clock
            net_name = pin_net.get((inst, "QN"))
        if ended and flops and flops[-1] in first_stages:
            problems.append(f"chain {k} ends on synchronizer stage {flops[-1]}")
        lengths.append(len(flops) if ended else 0)
    # Spare flops stay off the chains and the scan_en tree
    scan_flops = [inst for inst in components if is_scan_flop(inst) and not inst.startswith("spare_")]
    missing = len(scan_flops) - len(stitched)
    spread_ok = len(lengths) == CHAINS and min(lengths) > 0 and max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths)
    item("scan chains", spread_ok and not problems and missing == 0,
         f"lengths {lengths}, {latches} lockup latches, {missing} scan flops off the chains"
         + (f"; {problems[:3]}" if problems else ""))

    # scan_en through a buffer tree to every scan flop
    reached = set()
    widest = 0
    queue = [design["pins"]["scan_en"]["net"]] if "scan_en" in design["pins"] else []
    while queue:
        current = queue.pop()
        loads = [(i, p) for i, p in design["nets"][current]["pins"] if i != "PIN" and (i, p) != driver(current)]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "SE":
                reached.add(inst)
            elif pin == "A" and is_buffer(inst) and (inst, "Y") in pin_net:
                queue.append(pin_net[(inst, "Y")])
    unreached = [inst for inst in scan_flops if inst not in reached]
    item("scan enable tree", queue == [] and not unreached and 0 < widest <= 64,
         f"{len(reached)} scan pins reached, {len(unreached)} scan flops not, widest net {widest} loads")

    print(f"check_floorplan: {len(failures)} of the items failed" if failures else "check_floorplan: every item passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
