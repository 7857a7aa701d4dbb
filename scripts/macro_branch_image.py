#!/usr/bin/env python3
"""Macro clock branches on the layout"""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "eco"))
from def_layout import Def, fail, net_widths, place_rect, read_lef, say, statement_shapes  # noqa: E402
from eco_image import PHYSICAL, legend, read_header, text  # noqa: E402

BANKS = 4
PORTS = {"rclk": "read", "wclk": "write"}
BRANCH_CELL = re.compile(r"^macro_(rclk|wclk)_(root|bank_\d+|bank_\d+_repeater_\d+|pin_\d+)$")

# Layers from bottom to top of the drawing: fill colour, frame colour, frame width and whether hollow
STYLE = {
    "die": (0x000000, 0x000000, 1, True),
    "cells": (0xdcdcdc, 0xdcdcdc, 1, False),
    "macros": (0x9090a8, 0x9090a8, 1, False),
    "tree": (0x303030, 0x303030, 1, False),
    "rclk_wire": (0x1f5fe0, 0x1f5fe0, 1, False),
    "wclk_wire": (0xf07800, 0xf07800, 1, False),
    "rclk_cell": (0x1f5fe0, 0x002070, 1, False),
    "wclk_cell": (0xf07800, 0x703000, 1, False),
    "rclk_gate": (0x0030b0, 0x001860, 1, False),
    "wclk_gate": (0xc02000, 0x601000, 1, False),
    "paper": (0xffffff, 0xffffff, 1, False),
    "label": (0x000000, 0x000000, 1, False),
}
LEGEND = (
    (("cells", "standard cell"), ("macros", "SRAM macro"), ("tree", "register tree net")),
    (("rclk_gate", "read clock gate"), ("rclk_cell", "read branch buffer"), ("rclk_wire", "read branch wire")),
    (("wclk_gate", "write clock gate"), ("wclk_cell", "write branch buffer"), ("wclk_wire", "write branch wire")),
)


def plain(name):
    return name.replace("\\", "")


def gate_names():
    """Clock gate of each bank and port, as (bank prefix, port, name)"""
    found = []
    for bank in range(BANKS):
        prefix = f"g_bank[{bank}].u_bank."
        for port, kind in PORTS.items():
            found.append((prefix, port, f"{prefix}u_{kind}_clock_gate.u_cell"))
    return found


def connections(design, lef, wanted):
    """Nets on the pins of the wanted instances: by (instance, pin), and each net's loads and driver"""
    pin_nets = {}
    loads = {}
    drivers = {}
    for name, entry in design.nets.items():
        pins = [(plain(owner), pin) for owner, pin in entry.pins]
        if not any(owner in wanted for owner, _ in pins):
            continue
        loads[name] = []
        for owner, pin in pins:
            if owner in wanted:
                pin_nets[(owner, pin)] = name
            master = lef.macros.get(wanted.get(owner, ("", None))[0])
            direction = master["direction"].get(pin) if master else None
            if owner == "PIN" or direction == "INPUT":
                loads[name].append((owner, pin))
            elif direction == "OUTPUT":
                drivers[name] = owner
            else:
                loads[name].append((owner, pin))
    return pin_nets, loads, drivers


def trace(gate, port, pin_nets, loads, components, macros):
    """Nets and cells of one gate's branch, down through its buffers to the macro clock pins"""
    nets = []
    cells = []
    reached = []
    start = pin_nets.get((gate, "GCLK"))
    if start is None:
        fail(f"clock gate {gate} drives no net")
    pending = [start]
    while pending:
        net = pending.pop(0)
        nets.append(net)
        for owner, pin in loads.get(net, []):
            if owner not in components:
                fail(f"net {net} of the {PORTS[port]} branch of {gate} reaches {owner}, which the DEF does not place")
            if owner in macros:
                reached.append((owner, pin))
                continue
            match = BRANCH_CELL.match(owner)
            if match is None or match.group(1) != port or match.group(2) == "root":
                fail(f"net {net} below {gate} reaches {owner} {pin}, neither a {port} branch buffer nor a macro "
                     "clock pin")
            output = pin_nets.get((owner, "Y"))
            if output is None:
                fail(f"branch buffer {owner} drives no net")
            cells.append(owner)
            pending.append(output)
    return nets, cells, reached


def marker(box, side):
    """Square of the given side about the centre of a box, or the box itself where it is larger"""
    centre = box.center()
    half = side // 2
    square = kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    return square + box if box.width() > side and box.height() > side else square


def draw(layout, cell, out, frame, width):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.select_cell(cell.cell_index(), 0)
    view.clear_layers()
    for kind, (fill, edge, edge_width, hollow) in STYLE.items():
        properties = klay.LayerPropertiesNode()
        properties.source = kind
        properties.fill_color = fill
        properties.frame_color = edge
        properties.width = edge_width
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = frame.to_dtype(layout.dbu)
    view.zoom_box(box)
    height = round(width * box.height() / box.width())
    view.save_image(out, width, height)
    say(f"branch image: {out} ({width} x {height} pixels, {os.path.getsize(out) // 1024} kB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=600, help="pixels across the picture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the kit and the layout
    lef = read_lef(args.lef)
    say(f"branch image: reading {args.def_path}")
    design = Def(args.def_path)
    title, die = read_header(design)
    components = {plain(name): value for name, value in design.components.items()}
    macros = {name for name, (master, _) in components.items() if lef.macros.get(master, {}).get("class") == "BLOCK"}

    # Check that every clock gate and the buffers that the branches must hold are placed
    gates = gate_names()
    missing = [name for _, _, name in gates if name not in components]
    if missing:
        fail(f"clock gates not in the DEF: {' '.join(missing)}")
    for prefix, port, name in gates:
        if not any(macro.startswith(prefix) for macro in macros):
            fail(f"no macro of bank {prefix.rstrip('.')} in the DEF")
    required = []
    for port in PORTS:
        port_gates = [name for _, gate_port, name in gates if gate_port == port]
        required += [f"macro_{port}_bank_{index}" for index in range(len(port_gates))]
        required += [f"macro_{port}_pin_{index}" for index in range(len(macros))]
    missing = [name for name in required if name not in components]
    if missing:
        fail(f"branch cells not in the DEF: {' '.join(missing)}")
    branch_cells = {name for name in components if BRANCH_CELL.match(name)}
    say(f"branch image: {len(gates)} clock gates, {len(branch_cells)} branch cells and {len(macros)} macros placed")

    # Follow each gate's branch down to its macros' clock pins
    wanted = {name: components[name] for name in branch_cells | macros | {name for _, _, name in gates}}
    pin_nets, loads, drivers = connections(design, lef, wanted)
    wires = {"rclk_wire": [], "wclk_wire": [], "tree": []}
    marks = {kind: [] for kind in ("rclk_cell", "wclk_cell", "rclk_gate", "wclk_gate")}
    reached_cells = set()
    for prefix, port, gate in gates:
        feed = pin_nets.get((gate, "CLK"))
        if feed is None:
            fail(f"clock gate {gate} has no clock")
        root = drivers.get(feed)
        if root is not None and BRANCH_CELL.match(root) and root.endswith("_root"):
            if root != f"macro_{port}_root":
                fail(f"{gate} is clocked by {root}, the root of the other port's branch")
            if root not in reached_cells:
                marks[f"{port}_cell"].append(root)
                wires[f"{port}_wire"].append(feed)
            reached_cells.add(root)
        else:
            wires["tree"].append(feed)
        marks[f"{port}_gate"].append(gate)

        nets, cells, reached = trace(gate, port, pin_nets, loads, components, macros)
        expected = sorted((macro, port) for macro in macros if macro.startswith(prefix))
        if sorted(reached) != expected:
            fail(f"{gate} reaches {' '.join(map('/'.join, sorted(reached))) or 'no macro pin'}, not "
                 f"{' '.join(map('/'.join, expected))}")
        wires[f"{port}_wire"] += nets
        marks[f"{port}_cell"] += cells
        reached_cells.update(cells)
        say(f"branch image: {gate} drives {len(cells)} buffers on {len(nets)} nets to "
            f"{' '.join(map('/'.join, reached))}")
    stray = sorted(branch_cells - reached_cells)
    if stray:
        fail(f"branch cells on no gate's branch: {' '.join(stray)}")

    # Collect the routed metal of the branch nets
    layout = kdb.Layout()
    layout.dbu = 0.001
    microns = round(1 / layout.dbu)
    margin = 3 * microns
    pixel = (die.width() + 2 * margin) // args.width
    regions = {kind: kdb.Region() for kind in wires}
    for kind, names in wires.items():
        for name in dict.fromkeys(names):
            entry = design.nets[name]
            statements = entry.routing()
            if not statements:
                fail(f"branch net {name} has no routed wire")
            widths = net_widths(design, entry)
            for statement in statements:
                for _, layer, rect in statement_shapes(statement, lef, design.vias, widths):
                    if lef.layers.get(layer, {}).get("type") == "ROUTING":
                        regions[kind].insert(kdb.Box(*rect))
        count = len(set(names))
        say(f"branch image: {dict(LEGEND[0] + LEGEND[1] + LEGEND[2])[kind]}, {count} net{'' if count == 1 else 's'}")

    # Draw the cells, the macros, the branches' wire and the markers
    top = layout.create_cell("branches")
    layers = {kind: layout.layer(kdb.LayerInfo(kind)) for kind in STYLE}
    top.shapes(layers["die"]).insert(die)
    boxes = {}
    for name, (master, location) in components.items():
        if location is None or PHYSICAL.match(master):
            continue
        macro = lef.macros.get(master)
        if macro is None:
            fail(f"master {master} of {name} not in the LEF")
        x, y, orient = location
        boxes[name] = kdb.Box(*place_rect((0, 0) + macro["size"], macro["size"], (x, y), orient))
        top.shapes(layers["macros" if name in macros else "cells"]).insert(boxes[name])
    for kind, region in regions.items():
        top.shapes(layers[kind]).insert(region.merged().sized(pixel))
    for kind, names in marks.items():
        side = (9 if kind.endswith("gate") else 5) * pixel
        for name in names:
            top.shapes(layers[kind]).insert(marker(boxes[name], side))

    # Title above the die and the legend below it in columns
    sheet = layout.create_cell("sheet")
    sheet.insert(kdb.CellInstArray(top.cell_index(), kdb.Trans()))
    label = 9 * pixel
    counts = {port: len(marks[f"{port}_cell"]) for port in PORTS}
    nets = sum(len(set(names)) for names in wires.values())
    summary = (f"{len(gates)} clock gates, {counts['rclk']} read and {counts['wclk']} write branch buffers, "
               f"{nets} routed nets")
    heading = text(layout, sheet, layers["label"], summary, die.left, die.top + label, label)
    heading = text(layout, sheet, layers["label"], args.title or f"{title} macro clock branches", die.left,
                   heading.top + label, label * 3 // 2)
    right = die.left
    for column in LEGEND:
        key = legend(layout, sheet, layers, right, die.bottom - label, label, column)
        right = key.right + 3 * label
    frame = kdb.Box(die.left - margin, key.bottom - margin, die.right + margin, heading.top + margin)
    draw(layout, sheet, args.out, frame, args.width)


if __name__ == "__main__":
    main()
