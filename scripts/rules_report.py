"""Manufacturability rules report."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (CELL_LEFS, CLOCK_LAYERS, PHYSICAL_ONLY, PIN_ACCESS_LAYERS, PIN_ACCESS_LENGTH_UM,
                       TECH_LEF, clock_nets, clock_sinks, clock_wires, micron, read_layout, say, signal_inputs,
                       wire_shapes_on)

STRIPE_LAYER = "M7"
STRIPE_TRACKS = 16
STRIPE_PERIOD = 64
PADDED_INPUTS = 4
PADDING_SITES = 1
lines = []
violations = []


def report(message):
    say(message)
    lines.append(message)


def violation(rule, message):
    violations.append((rule, message))


def check_clock_layers(block):
    nets = clock_nets(block)
    counts = defaultdict(int)
    access = defaultdict(list)
    mixed = []
    unrouted = []
    for name, (net, port, kind) in sorted(nets.items()):
        counts[kind] += 1
        if kind == "trunk" and clock_sinks(net):
            mixed.append(name)
            violation("clock trunk pins", f"trunk net {name} ({port}) drives {len(clock_sinks(net))} clock pins")
        if net.getWire() is None:
            unrouted.append(name)
            continue
        allowed, faults = clock_wires(block, net, kind)
        access[kind] += [(name, layer, length) for layer, length, _ in allowed]
        for layers, length, (x1, y1, x2, y2), reason in faults:
            violation(f"clock {kind} layers",
                      f"{kind} net {name} ({port}) has {length:.3f} um of wire on {layers} within "
                      f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) that {reason}")
    for name in unrouted:
        violation("clock routing", f"clock net {name} has no routing")
    for kind in ("trunk", "leaf"):
        faults = sum(1 for rule, _ in violations if rule == f"clock {kind} layers")
        longest = max((length for _, _, length in access[kind]), default=0.0)
        report(f"clock {'trunks' if kind == 'trunk' else 'leaves'}: {counts[kind]} nets on "
               f"{'/'.join(CLOCK_LAYERS[kind])}, {faults} pieces of wiring off them that are not pin access; "
               f"{len(access[kind])} pin-access wires on {'/'.join(PIN_ACCESS_LAYERS[kind])}, each in a piece "
               f"that reaches one pin, rises to {CLOCK_LAYERS[kind][0]} and holds or spans at most "
               f"{PIN_ACCESS_LENGTH_UM} um, the longest wire {longest:.3f} um")
    report(f"clock trunks that drive register, latch or macro clock pins: {len(mixed)}")
    report(f"clock routing: {len(unrouted)} clock nets without routing")
    return access


def check_stripes(tech, block):
    layer = tech.getDB().getTech().findLayer(STRIPE_LAYER)
    pitch = layer.getPitch()
    offset = layer.getOffset()
    if pitch <= 0:
        violation("reserved stripes", f"no {STRIPE_LAYER} pitch in the technology LEF")
        return
    die = block.getDieArea()

    # A stripe spans its 16 tracks and half a pitch beyond the outer two
    stripes = []
    track = 0
    while offset + track * pitch <= die.xMax():
        first = offset + track * pitch
        last = offset + (track + STRIPE_TRACKS - 1) * pitch
        stripes.append((first - pitch // 2, last + pitch // 2))
        track += STRIPE_PERIOD
    report(f"reserved stripes: {len(stripes)} stripes of {STRIPE_TRACKS} in every {STRIPE_PERIOD} "
           f"{STRIPE_LAYER} tracks, pitch {micron(block, pitch):.3f} um, first track at "
           f"{micron(block, offset):.3f} um from the block origin")
    grid = block.findTrackGrid(layer)
    if grid is not None and grid.getGridX():
        xs = grid.getGridX()
        report(f"reserved stripes: the block's own {STRIPE_LAYER} grid starts at {micron(block, xs[0]):.3f} um "
               f"with pitch {micron(block, xs[1] - xs[0]):.3f} um")

    def inside(box):
        return [stripe for stripe in stripes if box[0] < stripe[1] and stripe[0] < box[2]]

    counts = defaultdict(int)
    found = defaultdict(int)

    def look(kind, owner, box):
        counts[kind] += 1
        hits = inside(box)
        if hits:
            found[kind] += 1
            violation("reserved stripes",
                      f"{kind} of {owner} on {STRIPE_LAYER} at x {micron(block, box[0]):.3f} to "
                      f"{micron(block, box[2]):.3f}, y {micron(block, box[1]):.3f} to {micron(block, box[3]):.3f} "
                      f"lies in the stripe from {micron(block, hits[0][0]):.3f}")

    # Signal wires and their vias
    for net in block.getNets():
        for box in wire_shapes_on(net, layer):
            look("wire", net.getName(), box)

    # Supply straps and vias
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    if sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == STRIPE_LAYER:
                        look("power", net.getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                origin = sbox.getViaXY()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() is not None and via_box.getTechLayer().getName() == STRIPE_LAYER:
                        look("power via", net.getName(),
                             (via_box.xMin() + origin[0], via_box.yMin() + origin[1],
                              via_box.xMax() + origin[0], via_box.yMax() + origin[1]))

    # Pins, fill and cell shapes
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == STRIPE_LAYER:
                    look("pin", bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for fill in block.getFills():
        if fill.getTechLayer().getName() == STRIPE_LAYER:
            rect = fill.getRect()
            look("fill", "fill", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    masters_on_layer = set()
    for lib in tech.getDB().getLibs():
        for master in lib.getMasters():
            shapes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    shapes += list(mpin.getGeometry())
            if any(shape.getTechLayer() is not None and shape.getTechLayer().getName() == STRIPE_LAYER
                   for shape in shapes):
                masters_on_layer.add(master.getName())
    for inst in block.getInsts():
        if inst.getMaster().getName() not in masters_on_layer:
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        shapes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes += list(mpin.getGeometry())
        for shape in shapes:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != STRIPE_LAYER:
                continue
            rect = shape.getBox()
            transform.apply(rect)
            look("cell shape", inst.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    for kind in ("wire", "power", "power via", "pin", "fill", "cell shape"):
        report(f"reserved stripes: {counts[kind]} {kind} shapes on {STRIPE_LAYER}, {found[kind]} inside a stripe")


def check_padding(block):
    rows = list(block.getRows())
    if not rows:
        violation("padding", "the layout has no rows")
        return
    site = rows[0].getSite().getWidth()
    row_at = {}
    for row in rows:
        origin = row.getOrigin()
        box = row.getBBox()
        row_at[origin[1]] = (box.xMin(), box.xMax())

    cells = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cells[box.yMin()].append((box.xMin(), box.xMax(), inst))

    padded = 0
    at_row_end = 0
    for y, row_cells in cells.items():
        row_cells.sort(key=lambda cell: cell[0])
        for index, (x1, x2, inst) in enumerate(row_cells):
            if signal_inputs(inst.getMaster()) < PADDED_INPUTS:
                continue
            padded += 1
            gaps = []
            if index > 0:
                gaps.append(("west", x1 - row_cells[index - 1][1], row_cells[index - 1][2].getName()))
            if index + 1 < len(row_cells):
                gaps.append(("east", row_cells[index + 1][0] - x2, row_cells[index + 1][2].getName()))
            if len(gaps) < 2:
                at_row_end += 1
            for side, gap, neighbour in gaps:
                if gap < PADDING_SITES * site:
                    violation("padding",
                              f"{inst.getName()} ({inst.getMaster().getName()}) has {gap / site:.0f} sites to "
                              f"{neighbour} on its {side} side at ({micron(block, x1):.3f}, {micron(block, y):.3f})")
    faults = sum(1 for rule, _ in violations if rule == "padding")
    report(f"padding: {padded} cells with {PADDED_INPUTS} or more signal inputs, {faults} sides closer than "
           f"{PADDING_SITES} site ({micron(block, site):.3f} um) to a placed neighbour, {at_row_end} at a row end "
           f"or beside no other cell on one side")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS, help="cell and macro LEFs")
    parser.add_argument("--report", default="build/reports/rules.txt")
    args = parser.parse_args()

    report(f"Rules report of {os.path.abspath(args.def_file)}")
    report(f"technology LEF {args.tech_lef}")
    tech, design, block = read_layout(args.def_file, args.tech_lef, args.lef)

    say("rules: clock layers")
    access = check_clock_layers(block)
    say("rules: reserved stripes")
    check_stripes(tech, block)
    say("rules: padding")
    check_padding(block)

    report("")
    for kind in ("trunk", "leaf"):
        for name, layer, length in access[kind]:
            lines.append(f"PIN ACCESS  {kind} {name} {layer} {length:.3f} um")
    say(f"rules: {sum(len(wires) for wires in access.values())} pin-access wires listed in the report")

    report("")
    for rule, message in violations:
        report(f"VIOLATION  {rule}: {message}")
    verdict = "CLEAN" if not violations else f"{len(violations)} VIOLATIONS"
    report(f"rules: {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"rules: report written to {args.report}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
