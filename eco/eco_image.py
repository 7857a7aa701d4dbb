#!/usr/bin/env python3
"""Picture of the cells that an ECO added"""

import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_components(def_path):
    components = {}
    units = 1000
    die = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
    return components, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start, _ = read_components(args.start)
    final, die = read_components(args.def_path)
    added = {name for name in final if name not in start}
    resized = {name for name in final if name in start and final[name][0] != start[name][0]}
    print(f"eco image: {len(added)} cells added, {len(resized)} resized")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in
              enumerate(("die", "cells", "macros", "fill", "new", "marker", "resized"), start=1)}
    top.shapes(layers["die"]).insert(kdb.DBox(die[0], die[1], die[2], die[3]))
    for name, (master, x, y, orient) in final.items():
        width, height = sizes.get(master, (0.2, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        if name in added:
            kind = "fill" if PHYSICAL.match(master) else "new"
        elif name in resized:
            kind = "resized"
        elif master.startswith("fakeregfile"):
            kind = "macros"
        elif PHYSICAL.match(master):
            continue
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(box)
        if kind in ("new", "resized"):
            top.shapes(layers["marker"]).insert(box.enlarged(1.2, 1.2))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {"die": 0x000000, "cells": 0xc8c8c8, "macros": 0x8080a0, "fill": 0x2060ff, "new": 0xe00000,
               "marker": 0xe00000, "resized": 0xff9000}
    for kind, layer in layers.items():
        properties = klay.LayerPropertiesNode()
        properties.source_layer = layer + 1
        properties.source_datatype = 0
        properties.source = f"{layer + 1}/0"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind in ("die", "marker") else 0
        properties.width = 2 if kind == "marker" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco image: {args.out}")


if __name__ == "__main__":
    main()
