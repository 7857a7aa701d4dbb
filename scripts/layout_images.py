#!/usr/bin/env python3
"""Worst paths and placement density on the layout"""

import argparse
import csv
import math
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "eco"))
from def_layout import Def, fail, place_rect, read_lef, say  # noqa: E402
from eco_image import PHYSICAL, read_header, text  # noqa: E402

COLUMNS = ["rank", "slack_ps", "pin", "x_um", "y_um"]

# A pin's point may lie this far outside its instance or port shape, in um
PIN_TOLERANCE = 0.5

# Least magnification that is worth a zoom beside the die
ZOOM_LEAST = 2.0

# One colour a path, from rank 1 on, none of them grey so that they stand out from the cells
PATH_COLOURS = (0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0xe377c2, 0x8c564b, 0xbcbd22,
                0x000000)

# Density levels in steps of a tenth, from pale yellow to dark red
DENSITY_COLOURS = (0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xc40024, 0x990026,
                   0x5c0017)

BASE_STYLE = {
    "paper": (0xffffff, 0xffffff, 1, False),
    "die": (0x000000, 0x000000, 1, True),
    "cells": (0xd8d8d8, 0xd8d8d8, 1, False),
    "zoom_cells": (0xe0e0e0, 0xb0b0b0, 1, False),
    "macros": (0x9090a8, 0x9090a8, 1, False),
    "window": (0x404040, 0x404040, 2, True),
    "key_mark": (0xffffff, 0x000000, 1, False),
    "label": (0x000000, 0x000000, 1, False),
}


def plain(name):
    return name.replace("\\", "")


def read_paths(path):
    """Paths of the TSV by rank: slack and [(pin, x, y)] in um, in path order"""
    if not os.path.isfile(path):
        fail(f"worst path table {path} not found")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        fail(f"{path} is empty")
    if rows[0] != COLUMNS:
        fail(f"{path} header is {' '.join(rows[0])!r}, not {' '.join(COLUMNS)!r}")
    paths = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
        try:
            rank = int(row[0])
            slack, x, y = float(row[1]), float(row[3]), float(row[4])
        except ValueError:
            fail(f"{path} line {number} has a field that is not a number: {' '.join(row)}")
        if not all(math.isfinite(value) for value in (slack, x, y)):
            fail(f"{path} line {number} has a value that is not finite: {' '.join(row)}")
        if not row[2]:
            fail(f"{path} line {number} names no pin")
        if rank in paths and paths[rank][0] != slack:
            fail(f"{path} line {number} gives path {rank} a slack of {slack} ps after {paths[rank][0]} ps")
        if paths and rank not in paths and rank != max(paths) + 1:
            fail(f"{path} line {number} starts path {rank} after path {max(paths)}")
        paths.setdefault(rank, (slack, []))[1].append((row[2], x, y))
    if not paths:
        fail(f"{path} holds no path")
    if min(paths) != 1:
        fail(f"{path} starts at rank {min(paths)}, not 1")
    if len(paths) > len(PATH_COLOURS):
        fail(f"{path} holds {len(paths)} paths, more than the {len(PATH_COLOURS)} colours")
    for rank, (slack, pins) in paths.items():
        if len(pins) < 2:
            fail(f"path {rank} in {path} has {len(pins)} pin, not a start and an end")
    return paths


def pin_box(design, lef, components, ports, name):
    """Box of an instance or block pin in dbu: the placed instance, or the port's shapes"""
    if "/" not in name:
        if name not in ports:
            fail(f"block pin {name} not in {design.path}")
        shapes = ports[name][1]
        if not shapes:
            fail(f"block pin {name} is not placed")
        box = kdb.Box()
        for _, rect in shapes:
            box += kdb.Box(*rect)
        return box
    instance, pin = name.rsplit("/", 1)
    if instance not in components:
        fail(f"instance {instance} of pin {name} not in {design.path}")
    master_name, location = components[instance]
    master = lef.macros.get(master_name)
    if master is None:
        fail(f"master {master_name} of {instance} not in the LEF")
    if pin not in master["pins"]:
        fail(f"{instance} ({master_name}) has no pin {pin}")
    if location is None:
        fail(f"instance {instance} is not placed")
    x, y, orient = location
    return kdb.Box(*place_rect((0, 0) + master["size"], master["size"], (x, y), orient))


def check_pins(design, lef, components, paths, microns):
    """Check that every pin is in the DEF and its point on its instance or port, and return the points"""
    ports = {plain(name): value for name, value in design.block_pins.items()}
    tolerance = round(PIN_TOLERANCE * microns)
    points = {}
    for rank, (slack, pins) in paths.items():
        points[rank] = []
        for name, x, y in pins:
            point = kdb.Point(round(x * microns), round(y * microns))
            box = pin_box(design, lef, components, ports, name)
            if not box.enlarged(tolerance, tolerance).contains(point):
                fail(f"pin {name} of path {rank} is given at ({x:.3f}, {y:.3f}) um, off its place in "
                     f"{design.path} (x {box.left / microns:.3f} to {box.right / microns:.3f}, "
                     f"y {box.bottom / microns:.3f} to {box.top / microns:.3f} um)")
            points[rank].append(point)
        say(f"layout images: path {rank}, slack {slack:+.1f} ps, {len(pins)} pins from {pins[0][0]} to "
            f"{pins[-1][0]}")
    return points


def read_core(design):
    """Rows of the DEF as a region, in dbu"""
    rows = []
    for line in design.lines[:design.sections["COMPONENTS"][0]]:
        words = line.split()
        if words[:1] == ["ROW"] and len(words) >= 12:
            if words[9] != "1":
                fail(f"{design.path} row {words[1]} has {words[9]} sites in y, not one")
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
    if not rows:
        fail(f"{design.path} has no rows")
    heights = sorted({y for _, y, _, _, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        fail(f"{design.path} has a single row height, so the row pitch is not known")
    region = kdb.Region()
    for x, y, count, _, step in rows:
        region.insert(kdb.Box(x, y, x + count * step, y + pitch))
    return region.merged()


def placed_boxes(design, lef, components):
    """Placed outlines of the macros, the standard cells, and the fillers, decaps and tap cells apart"""
    groups = {"macros": [], "cells": [], "physical": []}
    for name, (master, location) in components.items():
        if location is None:
            continue
        macro = lef.macros.get(master)
        if macro is None:
            fail(f"master {master} of {name} not in the LEF")
        x, y, orient = location
        box = kdb.Box(*place_rect((0, 0) + macro["size"], macro["size"], (x, y), orient))
        if macro["class"] == "BLOCK":
            groups["macros"].append(box)
        elif PHYSICAL.match(master):
            groups["physical"].append(box)
        else:
            groups["cells"].append(box)
    if not groups["cells"]:
        fail(f"{design.path} places no standard cell")
    return groups


def style_layers(layout, styles):
    return {kind: layout.layer(kdb.LayerInfo(kind)) for kind in styles}


def render(layout, cell, styles, out, frame, width, tag):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.select_cell(cell.cell_index(), 0)
    view.clear_layers()
    for kind, (fill, edge, edge_width, hollow) in styles.items():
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
    view.save_image(out + ".new", width, height)
    say(f"layout images: {tag} picture {width} x {height} pixels")


def draw_paths(layout, cell, layers, points, place, pixel):
    """Each path as a line through its pins with a square at the start and a circle at the end, drawn
    through the given transformation with sizes in pixels of the picture"""
    line = 3 * pixel
    mark = 5 * pixel
    for rank, pins in points.items():
        placed = [place * point for point in pins]
        for first, second in zip(placed, placed[1:]):
            segment = kdb.Path([first, second], line, line // 2, line // 2, True)
            cell.shapes(layers[f"path_{rank}"]).insert(segment)
        start, end = placed[0], placed[-1]
        cell.shapes(layers[f"mark_{rank}"]).insert(kdb.Box(start.x - mark, start.y - mark, start.x + mark,
                                                           start.y + mark))
        ring = kdb.Box(end.x - mark, end.y - mark, end.x + mark, end.y + mark)
        cell.shapes(layers[f"mark_{rank}"]).insert(kdb.Polygon.ellipse(ring, 24))


def key_row(layout, cell, layers, kind, words, x, y, size, shape="box"):
    """One legend entry: a sample of the layer and its words, returning the right edge"""
    if shape == "line":
        cell.shapes(layers[kind]).insert(kdb.Box(x, y + size * 3 // 8, x + 3 * size, y + size * 5 // 8))
    elif shape == "circle":
        cell.shapes(layers[kind]).insert(kdb.Polygon.ellipse(kdb.Box(x + size, y, x + 2 * size, y + size), 24))
    elif shape == "square":
        cell.shapes(layers[kind]).insert(kdb.Box(x + size, y, x + 2 * size, y + size))
    else:
        cell.shapes(layers[kind]).insert(kdb.Box(x, y, x + 3 * size, y + size))
    return text(layout, cell, layers["label"], words, x + 4 * size, y, size).right


def paths_image(args, title, die, groups, paths, points, microns):
    styles = dict(BASE_STYLE)
    for rank in sorted(paths, reverse=True):
        colour = PATH_COLOURS[rank - 1]
        styles[f"path_{rank}"] = (colour, colour, 1, False)
    for rank in sorted(paths, reverse=True):
        styles[f"mark_{rank}"] = (PATH_COLOURS[rank - 1], 0x000000, 1, False)
    layout = kdb.Layout()
    layout.dbu = 1 / microns
    layers = style_layers(layout, styles)

    # Draw the die with its cells and macros
    base = layout.create_cell("layout")
    base.shapes(layers["die"]).insert(die)
    for kind in ("cells", "macros"):
        for box in groups[kind]:
            base.shapes(layers[kind]).insert(box)

    # Zoom on the paths where they keep to a small part of the die
    margin = 3 * microns
    extent = kdb.Box()
    for pins in points.values():
        for point in pins:
            extent += point
    area = extent.enlarged(margin, margin) & die
    magnification = min(die.height() / area.height(), 1.5 * die.width() / area.width())
    zoomed = magnification >= ZOOM_LEAST
    sheet = layout.create_cell("sheet")
    sheet.insert(kdb.CellInstArray(base.cell_index(), kdb.Trans()))
    right = die.right
    if not zoomed:
        say(f"layout images: no zoom, because the paths span x {area.left / microns:.1f} to "
            f"{area.right / microns:.1f} um, y {area.bottom / microns:.1f} to {area.top / microns:.1f} um")
    else:
        left = die.right + margin
        place = kdb.ICplxTrans(magnification, 0, False, left - magnification * area.left,
                               die.bottom - magnification * area.bottom)
        panel = place * area
        right = panel.right
        say(f"layout images: zoom on x {area.left / microns:.1f} to {area.right / microns:.1f} um, "
            f"y {area.bottom / microns:.1f} to {area.top / microns:.1f} um, {magnification:.1f} times")
    pixel = max((right - die.left + 2 * margin) // args.width, 1)

    # Draw the paths over the die, and over the zoom with the cells outlined
    draw_paths(layout, sheet, layers, points, kdb.ICplxTrans(), pixel)
    if zoomed:
        sheet.shapes(layers["window"]).insert(area)
        zoom = layout.create_cell("zoom")
        for box in groups["cells"]:
            if box.overlaps(area):
                zoom.shapes(layers["zoom_cells"]).insert(box & area)
        for box in groups["macros"]:
            if box.overlaps(area):
                zoom.shapes(layers["macros"]).insert(box & area)
        sheet.insert(kdb.CellInstArray(zoom.cell_index(), place))
        sheet.shapes(layers["die"]).insert(panel)
        draw_paths(layout, sheet, layers, points, place, pixel)

    # Title above and the legend below, five paths a column
    label = 11 * pixel
    slacks = [slack for slack, _ in paths.values()]
    summary = (f"{len(paths)} worst setup paths, slack {min(slacks):+.1f} to {max(slacks):+.1f} ps, "
               f"from {os.path.basename(args.paths)}")
    heading = text(layout, sheet, layers["label"], summary, die.left, die.top + label, label)
    heading = text(layout, sheet, layers["label"], args.title or f"{title} worst setup paths", die.left,
                   heading.top + label, label * 3 // 2)
    step = int(label * 1.8)
    top = die.bottom - label
    x = die.left
    bottom = top
    ranks = sorted(paths)
    for column in (ranks[:5], ranks[5:]):
        widest = x
        for row, rank in enumerate(column):
            y = top - (row + 1) * step
            slack, pins = paths[rank]
            words = f"{rank}: {slack:+.1f} ps, {len(pins)} pins"
            widest = max(widest, key_row(layout, sheet, layers, f"path_{rank}", words, x, y, label, "line"))
            bottom = min(bottom, y)
        x = widest + 3 * label
    marks = (("key_mark", "path start", "square"), ("key_mark", "path end", "circle"),
             ("cells", "standard cell", "box"), ("macros", "SRAM macro", "box"))
    if zoomed:
        marks += (("window", "area of the zoom", "box"),)
    for row, (kind, words, shape) in enumerate(marks):
        y = top - (row + 1) * step
        key_row(layout, sheet, layers, kind, words, x, y, label, shape)
        bottom = min(bottom, y)
    frame = kdb.Box(die.left - margin, bottom - margin, right + margin, heading.top + margin)
    return layout, sheet, styles, frame


def density_image(args, title, die, core, groups, microns):
    styles = dict(BASE_STYLE)
    for level, colour in enumerate(DENSITY_COLOURS):
        styles[f"level_{level}"] = (colour, colour, 1, False)
    styles["outline"] = (0x000000, 0x1030a0, 2, True)
    layout = kdb.Layout()
    layout.dbu = 1 / microns
    layers = style_layers(layout, styles)

    # Sum the cell area and the row area in each bin
    size = round(args.bin * microns)
    if size <= 0:
        fail(f"bin of {args.bin} um is too small")
    bounds = core.bbox()
    columns = math.ceil(bounds.width() / size)
    rows = math.ceil(bounds.height() / size)
    origin = kdb.Point(bounds.left, bounds.bottom)
    cells = kdb.Region()
    for box in groups["cells"]:
        cells.insert(box)
    cells.merge()
    cell_area = cells.rasterize(origin, kdb.Vector(size, size), columns, rows)
    row_area = core.rasterize(origin, kdb.Vector(size, size), columns, rows)
    say(f"layout images: {len(groups['cells'])} standard cells in {columns} x {rows} bins of {args.bin:g} um")

    # Draw each bin that holds a tenth of a bin of rows at its level
    top = layout.create_cell("density")
    top.shapes(layers["die"]).insert(die)
    values = []
    for row in range(rows):
        for column in range(columns):
            free = row_area[row][column]
            if free < 0.1 * size * size:
                continue
            value = min(cell_area[row][column] / free, 1.0)
            values.append(value)
            if cell_area[row][column] == 0:
                continue
            level = min(int(value * len(DENSITY_COLOURS)), len(DENSITY_COLOURS) - 1)
            x = bounds.left + column * size
            y = bounds.bottom + row * size
            top.shapes(layers[f"level_{level}"]).insert(kdb.Box(x, y, x + size, y + size) & bounds)
    for box in groups["macros"]:
        top.shapes(layers["outline"]).insert(box)
    mean = cells.area() / core.area()
    peak = max(values)
    full = sum(1 for value in values if value >= 0.9)
    physical = sum(box.area() for box in groups["physical"]) / core.area()
    say(f"layout images: cell area {cells.area() / microns ** 2:.1f} um2 on {core.area() / microns ** 2:.1f} um2 "
        f"of rows, {100 * mean:.1f}%, peak bin {100 * peak:.1f}%, {full} of {len(values)} bins at 90% or more")
    say(f"layout images: {len(groups['physical'])} fillers, decaps and tap cells left out, "
        f"{100 * physical:.1f}% of the rows")

    # Title above and the scale below
    sheet = layout.create_cell("sheet")
    sheet.insert(kdb.CellInstArray(top.cell_index(), kdb.Trans()))
    margin = 3 * microns
    pixel = max((die.width() + 2 * margin) // args.width, 1)
    label = 11 * pixel
    summary = (f"standard cell area over row area in {args.bin:g} x {args.bin:g} um bins, mean "
               f"{100 * mean:.1f}%, peak {100 * peak:.0f}%")
    heading = text(layout, sheet, layers["label"], "fillers, decaps and tap cells left out", die.left,
                   die.top + label, label)
    heading = text(layout, sheet, layers["label"], summary, die.left, heading.top + label // 2, label)
    heading = text(layout, sheet, layers["label"], args.title or f"{title} placement density", die.left,
                   heading.top + label, label * 3 // 2)
    width = (die.width() // 2) // len(DENSITY_COLOURS)
    y = die.bottom - 2 * label
    for level in range(len(DENSITY_COLOURS)):
        x = die.left + level * width
        sheet.shapes(layers[f"level_{level}"]).insert(kdb.Box(x, y - label, x + width, y))
    for level in range(0, len(DENSITY_COLOURS) + 1, 2):
        x = die.left + level * width
        sheet.shapes(layers["label"]).insert(kdb.Box(x - pixel // 2, y - label - label // 2, x + pixel // 2,
                                                     y - label))
        words = f"{100 * level // len(DENSITY_COLOURS)}%"
        text(layout, sheet, layers["label"], words, x - label * len(words) // 3, y - 3 * label, label)
    x = die.left + len(DENSITY_COLOURS) * width + 3 * label
    key_row(layout, sheet, layers, "outline", "SRAM macro", x, y - label, label)
    key_row(layout, sheet, layers, "paper", "no standard cell", x, y - label - int(label * 1.8), label)
    sheet.shapes(layers["die"]).insert(kdb.Box(x, y - label - int(label * 1.8), x + 3 * label,
                                               y - int(label * 1.8)))
    frame = kdb.Box(die.left - margin, y - 3 * label - margin, die.right + margin, heading.top + margin)
    return layout, sheet, styles, frame


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--paths", required=True, help="worst setup paths: rank, slack_ps, pin, x_um, y_um")
    parser.add_argument("--paths-image", required=True)
    parser.add_argument("--density-image", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="side of a density bin in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800, help="pixels across the pictures")
    args = parser.parse_args()

    # Read the table before the layout, so that a bad table stops at once
    paths = read_paths(args.paths)
    say(f"layout images: {len(paths)} paths in {args.paths}")
    lef = read_lef(args.lef)
    say(f"layout images: reading {args.def_path}")
    design = Def(args.def_path)
    title, die = read_header(design)
    microns = 1000
    components = {plain(name): value for name, value in design.components.items()}
    points = check_pins(design, lef, components, paths, microns)
    core = read_core(design)
    groups = placed_boxes(design, lef, components)
    say(f"layout images: {len(groups['cells'])} standard cells, {len(groups['physical'])} fillers, decaps and "
        f"tap cells, {len(groups['macros'])} macros")

    # Build and render both pictures before either takes its name, so that a failure leaves neither
    pictures = [
        ("paths", args.paths_image, paths_image(args, title, die, groups, paths, points, microns)),
        ("density", args.density_image, density_image(args, title, die, core, groups, microns)),
    ]
    for tag, out, (layout, sheet, styles, frame) in pictures:
        render(layout, sheet, styles, out, frame, args.width, tag)
    for tag, out, _ in pictures:
        os.replace(out + ".new", out)
        say(f"layout images: wrote {out} ({os.path.getsize(out) // 1024} kB)")


if __name__ == "__main__":
    main()
