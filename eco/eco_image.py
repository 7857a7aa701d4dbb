#!/usr/bin/env python3
"""Picture of a metal-only change on the spare cells"""

import argparse
import csv
import re

import klayout.db as kdb
import klayout.lay as klay

from def_layout import Def, fail, net_widths, place_rect, read_lef, say, statement_shapes

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
WIRE_LAYERS = ("M1", "V1", "M2", "V2", "M3")

# Layers from bottom to top of the drawing: fill colour, frame colour, frame width and whether hollow
STYLE = {
    "die": (0x000000, 0x000000, 1, True),
    "cells": (0xd4d4d4, 0xd4d4d4, 1, False),
    "macros": (0x9090a8, 0x9090a8, 1, False),
    "free": (0xbcd4f0, 0xbcd4f0, 1, False),
    "used": (0xe00000, 0xe00000, 1, False),
    "kept": (0xf0c8e8, 0xf0c8e8, 1, False),
    "M1": (0x2f6bff, 0x2f6bff, 1, False),
    "M2": (0x00a040, 0x00a040, 1, False),
    "M3": (0xff8c00, 0xff8c00, 1, False),
    "V1": (0x001a70, 0x001a70, 1, False),
    "V2": (0x004018, 0x004018, 1, False),
    "ring": (0xe00000, 0xe00000, 2, True),
    "halo": (0xe00000, 0xe00000, 2, True),
    "window": (0x6000a0, 0x6000a0, 2, True),
    "paper": (0xffffff, 0xffffff, 1, False),
    "label": (0x000000, 0x000000, 1, False),
}
LEGEND = (
    ("cells", "standard cell"),
    ("macros", "SRAM macro"),
    ("free", "free spare"),
    ("used", "used spare"),
    ("M1", "M1 new wire"),
    ("V1", "V1 new via"),
    ("M2", "M2 new wire"),
    ("V2", "V2 new via"),
    ("M3", "M3 new wire"),
    ("kept", "wire kept, changed net"),
)


def read_header(design):
    name = None
    for line in design.lines[:design.sections["COMPONENTS"][0]]:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            name = words[1]
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and words[3] != "1000":
            fail(f"{design.path} has {words[3]} units a micron, not 1000")
        if words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = kdb.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            return name, die
    fail(f"{design.path} has no DIEAREA")


def read_spares(spares_path, use_path):
    with open(spares_path) as handle:
        spares = {row["instance"]: row["kind"] for row in csv.DictReader(handle)}
    with open(use_path) as handle:
        used = {row["instance"] for row in csv.DictReader(handle)}
    unknown = sorted(used - set(spares))
    if unknown:
        fail(f"{use_path} names instances that are no spares: {' '.join(unknown)}")
    if not used:
        fail(f"{use_path} lists no used spare")
    return spares, used


def statement_key(statement):
    words = statement.split()
    if words[:2] == ["+", "ROUTED"]:
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    return " ".join(words)


def changed_nets(start, final):
    before = start.nets
    after = final.nets
    new = [name for name in final.net_order if name not in before]
    changed = [name for name in final.net_order
               if name in before and after[name].lines != before[name].lines]
    lost = [name for name in start.net_order if name not in after]
    if lost:
        fail(f"nets of the start missing from the result: {' '.join(lost[:10])}")
    if not new and not changed:
        fail("no net differs between the start and the result")
    return new, changed


def wiring(start, final, lef, names):
    """Shapes on the wire layers of the named nets, split into those the change added and those kept,
    with the extent of each net's added wire and the pins that each net gained"""
    added = {layer: kdb.Region() for layer in WIRE_LAYERS}
    kept = kdb.Region()
    counts = {"added": 0, "kept": 0}
    extents = {}
    gained = {}
    above = set()
    for name in names:
        entry = final.nets[name]
        before = set()
        old_pins = set()
        if name in start.nets:
            before = {statement_key(statement) for statement in start.nets[name].routing()}
            old_pins = set(start.nets[name].pins)
        gained[name] = [pin for pin in entry.pins if pin not in old_pins]
        widths = net_widths(final, entry)
        for statement in entry.routing():
            fresh = statement_key(statement) not in before
            for _, layer, rect in statement_shapes(statement, lef, final.vias, widths):
                if layer not in WIRE_LAYERS:
                    if fresh:
                        above.add(layer)
                    continue
                box = kdb.Box(*rect)
                if fresh:
                    added[layer].insert(box)
                    extents[name] = extents.get(name, kdb.Box()) + box
                elif not layer.startswith("V"):
                    kept.insert(box)
                counts["added" if fresh else "kept"] += 1
    return added, kept, counts, extents, gained, sorted(above)


def cell_boxes(final, lef, spares, used):
    groups = {"cells": [], "macros": [], "free": [], "used": []}
    boxes = {}
    for name, (master, location) in final.components.items():
        if location is None or PHYSICAL.match(master):
            continue
        macro = lef.macros.get(master)
        if macro is None:
            fail(f"master {master} of {name} not in the LEF")
        x, y, orient = location
        box = kdb.Box(*place_rect((0, 0) + macro["size"], macro["size"], (x, y), orient))
        boxes[name] = box
        if name in used:
            groups["used"].append(box)
        elif name in spares:
            groups["free"].append(box)
        elif master.startswith("fakeregfile"):
            groups["macros"].append(box)
        else:
            groups["cells"].append(box)
    missing = sorted(used - set(boxes))
    if missing:
        fail(f"used spares not placed in the result: {' '.join(missing)}")
    return groups, boxes


def join(boxes, distance):
    found = list(boxes)
    merging = True
    while merging:
        merging = False
        for first in range(len(found)):
            for second in range(first + 1, len(found)):
                if found[first].enlarged(distance, distance).overlaps(found[second]):
                    found[first] = found[first] + found.pop(second)
                    merging = True
                    break
            if merging:
                break
    return sorted(found, key=lambda box: (box.bottom, box.left))


def windows(boxes, used, extents, gained, margin, distance):
    """Areas around the used spares and the cells that gained a pin, joined within the distance. An area
    then takes in the new wire of each net whose gained pins all lie in it. The wire of a net that
    reaches two areas, such as a new register's output, is left out, because it would merge them into
    one that covers most of the die."""
    region = kdb.Region()
    for name in used:
        region.insert(boxes[name].enlarged(margin, margin))
    for pins in gained.values():
        for owner, _ in pins:
            if owner in boxes:
                region.insert(boxes[owner].enlarged(margin, margin))
    areas = join([polygon.bbox() for polygon in region.merged().each()], distance)
    grown = list(areas)
    for name, extent in extents.items():
        owners = [boxes[owner] for owner, _ in gained.get(name, []) if owner in boxes]
        holders = {number for number, area in enumerate(areas) for box in owners if area.contains(box.center())}
        if len(holders) == 1:
            number = holders.pop()
            grown[number] = grown[number] + extent.enlarged(margin // 2, margin // 2)
    return join(grown, distance)


def clusters(spares, used, boxes):
    """Used spares by cluster, with the outline and the kinds used in each"""
    found = {}
    for name in sorted(used):
        cluster = name.rsplit("_", 1)[0]
        box, kinds = found.get(cluster, (kdb.Box(), []))
        found[cluster] = (box + boxes[name], kinds + [spares[name]])
    return found


def text(layout, cell, layer, words, x, y, height, right=None, taken=None):
    """Insert a text as polygons from its lower left corner, with the cap height given in dbu. The text
    moves left where it would pass the right limit, and up while it overlaps a box in taken."""
    generator = kdb.TextGenerator.default_generator()
    scale = height / generator.text("X", layout.dbu, 1.0).bbox().height()
    region = generator.text(words, layout.dbu, scale).moved(x, y)
    if right is not None and region.bbox().right > right:
        region.move(right - region.bbox().right, 0)

    # Lift a label clear of those before it and lay it on white, so that wire under it does not hide it
    if taken is not None:
        while any(region.bbox().enlarged(height // 4, height // 4).overlaps(box) for box in taken):
            region.move(0, height * 3 // 2)
        taken.append(region.bbox())
        cell.shapes(layout.layer(kdb.LayerInfo("paper"))).insert(region.bbox().enlarged(height // 6, height // 6))
    cell.shapes(layer).insert(region)
    return region.bbox()


def legend(layout, cell, layers, x, top, size, rows):
    right = x
    for row, (kind, words) in enumerate(rows):
        y = top - (row + 1) * int(size * 1.8)
        cell.shapes(layers[kind]).insert(kdb.Box(x, y, x + 2 * size, y + size))
        right = max(right, text(layout, cell, layers["label"], words, x + 3 * size, y, size).right)
    return kdb.Box(x, top - len(rows) * int(size * 1.8), right, top)


def show(layout, cell, source, layers, area, corner, width, caption, size):
    """Clip an area from the source cell into a panel of the given width with its lower left corner at
    corner, captioned above with a scale bar at the right of a quarter of the width or less"""
    magnification = width / area.width()
    place = kdb.ICplxTrans(magnification, 0, False, corner.x - magnification * area.left,
                           corner.y - magnification * area.bottom)
    cell.insert(kdb.CellInstArray(layout.clip(source.cell_index(), area), place))
    panel = place * area
    cell.shapes(layers["die"]).insert(panel)
    text(layout, cell, layers["label"], caption, panel.left, panel.top + size // 2, size)
    bar = next((value for value in (10, 5, 2, 1) if value / layout.dbu * magnification <= width / 4), 0.5)
    length = round(bar / layout.dbu * magnification)
    cell.shapes(layers["label"]).insert(kdb.Box(panel.right - length, panel.top + size // 2,
                                                panel.right, panel.top + size // 2 + size // 3))
    text(layout, cell, layers["label"], f"{bar:g} um", panel.right - length - size // 2, panel.top + size // 2,
         size, right=panel.right - length - size // 2)
    return panel, place


def draw(view, layout, cell, out, box, width, hidden, changes):
    """Render one cell without the hidden layers, and with the style of some layers changed"""
    view.select_cell(cell.cell_index(), 0)
    view.clear_layers()
    for kind, style in STYLE.items():
        if kind in hidden:
            continue
        fill, frame, frame_width, hollow = changes.get(kind, style)
        properties = klay.LayerPropertiesNode()
        properties.source = kind
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = frame_width
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    dbox = box.to_dtype(layout.dbu)
    view.zoom_box(dbox)
    height = round(width * dbox.height() / dbox.width())
    view.save_image(out, width, height)
    say(f"eco image: {out} ({width} x {height} pixels)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--spares", required=True, help="spare map of the start layout")
    parser.add_argument("--use", required=True, help="pins of the used spares")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--zoom", required=True, help="picture of the areas around the change")
    parser.add_argument("--width", type=int, default=1400, help="pixels across the die picture")
    parser.add_argument("--zoom-width", type=int, default=2000, help="pixels across the zoom")
    args = parser.parse_args()

    # Read the kit, both layouts and the spares
    lef = read_lef(args.lef)
    spares, used = read_spares(args.spares, args.use)
    say(f"eco image: reading {args.start} and {args.def_path}")
    start = Def(args.start)
    final = Def(args.def_path)
    design, die = read_header(final)

    # Find the nets that the change made or edited, and their wire on M1 to M3
    new, changed = changed_nets(start, final)
    added, kept, counts, extents, gained, above = wiring(start, final, lef, new + changed)
    drawn = [layer for layer in WIRE_LAYERS if not added[layer].is_empty()]
    say(f"eco image: {len(new)} nets new, {len(changed)} changed, {counts['added']} shapes added on "
        f"{' '.join(drawn)} and {counts['kept']} kept")
    if above:
        say(f"eco image: new wire on {' '.join(above)} is not drawn")
    if all(region.is_empty() for region in added.values()):
        fail("the changed nets have no new wire on M1 to M3")

    # Draw the die, the cells and the change into one cell
    layout = kdb.Layout()
    layout.dbu = 0.001
    microns = round(1 / layout.dbu)
    top = layout.create_cell("change")
    layers = {kind: layout.layer(kdb.LayerInfo(kind)) for kind in STYLE}
    top.shapes(layers["die"]).insert(die)
    groups, boxes = cell_boxes(final, lef, spares, used)
    for kind, items in groups.items():
        for box in items:
            top.shapes(layers[kind]).insert(box)
    for layer, region in added.items():
        top.shapes(layers[layer]).insert(region.merged() if layer.startswith("M") else region)
    top.shapes(layers["kept"]).insert(kept.merged())
    say(f"eco image: {len(groups['used'])} used spares, {len(groups['free'])} free, "
        f"{len(groups['cells'])} cells, {len(groups['macros'])} macros")

    # Ring the used spares, wide for the die and close for the zoom
    rings = kdb.Region()
    halos = kdb.Region()
    for name in used:
        rings.insert(boxes[name].enlarged(2 * microns, 2 * microns))
        halos.insert(boxes[name].enlarged(microns // 5, microns // 5))
    top.shapes(layers["ring"]).insert(rings.merged())
    top.shapes(layers["halo"]).insert(halos.merged())
    found = clusters(spares, used, boxes)
    for cluster, (box, kinds) in sorted(found.items()):
        say(f"eco image: {cluster} uses {' '.join(sorted(kinds))}")

    # Mark the areas of the zoom
    label = die.width() // 80
    areas = windows(boxes, used, extents, gained, 4 * microns, 6 * microns)
    for number, area in enumerate(areas, start=1):
        top.shapes(layers["window"]).insert(area)
        text(layout, top, layers["label"], str(number), area.left, area.top + label // 2, label)
        say(f"eco image: area {number} is x {area.left / microns:.1f} to {area.right / microns:.1f} um, "
            f"y {area.bottom / microns:.1f} to {area.top / microns:.1f} um")

    # Full view with its title and legend beside the die
    summary = f"{len(used)} spares used, {len(new)} nets new and {len(changed)} changed, new wire on {' '.join(drawn)}"
    if above:
        summary += f", not drawn on {' '.join(above)}"
    sheet = layout.create_cell("sheet")
    sheet.insert(kdb.CellInstArray(top.cell_index(), kdb.Trans()))
    margin = 3 * microns
    heading = text(layout, sheet, layers["label"], summary, die.left, die.top + label, label)
    heading = text(layout, sheet, layers["label"], args.title or design, die.left, heading.top + label, label * 3 // 2)
    key = legend(layout, sheet, layers, die.right + margin, die.top, label,
                 LEGEND + (("window", "area of the zoom"),))
    frame = kdb.Box(die.left - margin, die.bottom - margin, key.right + margin, heading.top + margin)

    # Zoom: the areas magnified to one width and stacked as on the die, with the legend and a close-up
    # of every cluster of three or more used spares beside them
    zoom = layout.create_cell("zoom")
    widest = max(area.width() for area in areas)
    zoom_label = max(sum(area.height() * widest // area.width() for area in areas) // 90, microns // 3)
    y = 0
    for number, area in enumerate(areas, start=1):
        caption = (f"{number}: x {area.left / microns:.0f} to {area.right / microns:.0f} um, "
                   f"y {area.bottom / microns:.0f} to {area.top / microns:.0f} um")
        panel, place = show(layout, zoom, top, layers, area, kdb.Point(0, y), widest, caption, zoom_label)
        taken = []
        for cluster, (box, kinds) in sorted(found.items()):
            if area.contains(box.center()):
                spot = place * box
                text(layout, zoom, layers["label"], f"{cluster}: {' '.join(sorted(kinds))}", spot.left,
                     spot.top + zoom_label, zoom_label, right=panel.right, taken=taken)
        y = panel.top + 3 * zoom_label

    # Close-ups in the right column from the bottom up, each used spare named by its kind
    column = widest + margin
    stacked = 0
    for cluster, (box, kinds) in sorted(found.items()):
        if len(kinds) < 3:
            continue
        area = box.enlarged(3 * microns, 3 * microns)
        area = area.enlarged(max(area.height() - area.width() // 2, 0), 0)
        caption = (f"{cluster}: x {area.left / microns:.0f} to {area.right / microns:.0f} um, "
                   f"y {area.bottom / microns:.0f} to {area.top / microns:.0f} um")
        panel, place = show(layout, zoom, top, layers, area, kdb.Point(column, stacked), widest, caption, zoom_label)
        taken = []
        for name in sorted(used, key=lambda name: boxes[name].left):
            if name.startswith(cluster + "_"):
                spot = place * boxes[name]
                text(layout, zoom, layers["label"], spares[name], spot.left, spot.top + zoom_label // 2,
                     zoom_label * 4 // 5, right=panel.right, taken=taken)
        stacked = panel.top + 3 * zoom_label

    # Legend at the top of the right column
    rows = len(LEGEND) * int(zoom_label * 1.8)
    key_top = max(y - 3 * zoom_label, stacked + rows)
    legend(layout, zoom, layers, column, key_top, zoom_label, LEGEND)
    heading = text(layout, zoom, layers["label"], f"{args.title or design}, areas of the change", 0,
                   max(y, key_top + zoom_label), zoom_label * 3 // 2)
    zoom_frame = kdb.Box(-margin // 2, -margin // 2, column + widest + margin // 2, heading.top + zoom_label)

    # Render the zoom with cell outlines and thicker wire, then the die. One view draws both, because
    # the view owns the layout. The die picture comes last, so that a failure leaves no target behind.
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    changes = {kind: STYLE[kind][:2] + (2, False) for kind in WIRE_LAYERS + ("kept",)}
    changes["cells"] = (0xdcdcdc, 0xb4b4b4, 1, False)
    changes["free"] = (0xbcd4f0, 0x8cb0e0, 1, False)
    draw(view, layout, zoom, args.zoom, zoom_frame, args.zoom_width, {"ring", "window"}, changes)
    draw(view, layout, sheet, args.out, frame, args.width, {"halo"}, {})


if __name__ == "__main__":
    main()
