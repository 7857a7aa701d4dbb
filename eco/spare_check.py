"""Spare connection check of the changed DEF against its start"""

import argparse
import csv
import os
import time
from collections import Counter

from def_layout import (Def, components_of, departure, fail, is_load, layers_between, net_widths, pin_shapes,
                        read_lef, say, statement_shapes, touching)

SECTIONS_HELD = ("COMPONENTS", "PINS", "SPECIALNETS")


def normal(statement):
    body = statement.strip()
    return "NEW " + body[len("+ ROUTED "):] if body.startswith("+ ROUTED ") else body


def shapes_of(design, lef, entry, statements):
    widths = net_widths(design, entry)
    return [statement_shapes(statement, lef, design.vias, widths) for statement in statements]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bottom", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--route-log", help="the route step's log, for its time and figures")
    parser.add_argument("--region", required=True, help="written: the box around every change, for a rule check")
    parser.add_argument("--lost", required=True, help="written: the nets that lost pins")
    args = parser.parse_args()
    lines = []

    def note(text=""):
        lines.append(text)

    # Read both layouts
    began = time.time()
    lef = read_lef(args.lef)
    start = Def(args.start)
    final = Def(args.final)
    say(f"spare check: read {args.start} and {args.final}, {time.time() - began:.1f} s")
    allowed = layers_between(lef, args.bottom, args.top)

    # Every section but NETS and VIAS is the start's text
    outside = []
    for design in (start, final):
        nets_start, nets_end = design.sections["NETS"]
        vias = design.sections.get("VIAS", (nets_start, nets_start - 1))
        head = design.lines[:vias[0]] + design.lines[vias[1] + 1:nets_start]
        outside.append((head, design.lines[nets_end + 1:]))
    if outside[0] != outside[1]:
        for name in SECTIONS_HELD + ("ROWS", "TRACKS"):
            if name in start.sections and start.section_lines(name) != final.section_lines(name):
                fail(f"section {name} differs from the start")
        fail("the DEF differs from the start outside NETS and VIAS")
    start_vias = start.section_lines("VIAS")
    final_vias = final.section_lines("VIAS")
    if start_vias[1:-1] != final_vias[1:1 + len(start_vias) - 2]:
        fail("a via definition of the start was changed or removed")
    added_vias = [line.split()[1] for line in final_vias[len(start_vias) - 1:-1] if line.lstrip().startswith("- ")]

    # Expected pins of every net after the list's moves
    rows = list(csv.DictReader(open(args.list, newline="")))
    present = {}
    for name, entry in start.nets.items():
        for terminal in entry.pins:
            present[terminal] = name
    expected = {}
    moves = []
    for row in rows:
        instance = row["instance"].strip()
        if instance not in start.components:
            escaped = instance.replace("[", "\\[").replace("]", "\\]")
            instance = escaped if escaped in start.components else instance
        net = row["net"].strip()
        if net not in start.nets:
            escaped = net.replace("[", "\\[").replace("]", "\\]")
            net = escaped if escaped in start.nets else net
        terminal = (instance, row["pin"].strip())
        old = present.get(terminal)
        if old == net:
            continue
        moves.append((terminal, old, net))
        if old is not None:
            expected.setdefault(old, set(start.nets[old].pins)).discard(terminal)
        expected.setdefault(net, set(start.nets[net].pins) if net in start.nets else set()).add(terminal)

    # Nets outside the list keep their exact text
    final_nets = final.nets
    same = 0
    for name, entry in start.nets.items():
        if name not in final_nets:
            fail(f"net {name} is missing from the changed layout")
        if name in expected:
            continue
        if entry.lines != final_nets[name].lines:
            fail(f"net {name} is not in the list and its NETS entry differs from the start")
        same += 1
    created = sorted(name for name in final_nets if name not in start.nets)
    for name in created:
        if name not in expected:
            fail(f"net {name} is new and not in the list")

    # Changed nets: pins as the list says, wiring taken off only the pins that left, added only on the
    # allowed layers, and joined to every pin
    removed_by_layer = Counter()
    added_by_layer = Counter()
    length_by_layer = Counter()
    layers_changed = set()
    stubs = []
    floating = []
    changes = []
    boxes = {}
    for name in sorted(expected):
        entry = final_nets.get(name)
        if entry is None:
            fail(f"net {name} of the list is missing from the changed layout")
        if set(entry.pins) != expected[name]:
            fail(f"net {name} has pins {sorted(set(entry.pins) ^ expected[name])} against the list")
        old_entry = start.nets.get(name)
        if old_entry is not None and old_entry.attributes != entry.attributes:
            fail(f"net {name} changed its attributes to {entry.attributes}")
        old = Counter(normal(statement) for statement in old_entry.routing()) if old_entry else Counter()
        new = Counter(normal(statement) for statement in entry.routing())
        left = [terminal for terminal, source, _ in moves if source == name]
        gains = any(target == name for _, _, target in moves)
        kept_floating = []
        expected_removal = Counter()
        if left:
            loads = [terminal for terminal in old_entry.pins
                     if terminal not in left and is_load(start, lef, *terminal)]
            numbers, kept_floating, _, _ = departure(start, lef, old_entry, left, allowed, bool(loads) or gains,
                                                     gains)
            statements = old_entry.routing()
            expected_removal = Counter(normal(statements[number]) for number in numbers)
            kept_floating = [{normal(statements[number]) for number in group} for group in kept_floating]

        # What stays of the start's wiring must all be there; the rest of the net is new
        staying = old - expected_removal
        missing = list((staying - new).elements())
        if missing:
            fail(f"net {name} lost wiring other than what went with its departed pins: {missing[0]}")
        removed = list(expected_removal.elements())
        added = list((new - staying).elements())
        for statement, shapes in zip(removed, shapes_of(start, lef, old_entry, removed) if removed else []):
            for _, layer, rect in shapes:
                removed_by_layer[layer] += 1
                layers_changed.add(layer)
                boxes.setdefault(name, []).append(rect)
        gained = [terminal for terminal, _, target in moves if target == name]
        if added and not gained and not kept_floating:
            fail(f"net {name} gained wiring but no pin and has no piece to join again")
        for statement, shapes in zip(added, shapes_of(final, lef, entry, added) if added else []):
            for kind, layer, rect in shapes:
                if layer not in allowed:
                    fail(f"net {name} has new wiring on {layer}, outside {sorted(allowed)}: {statement}")
                added_by_layer[layer] += 1
                layers_changed.add(layer)
                boxes.setdefault(name, []).append(rect)
                if kind == "wire":
                    length_by_layer[layer] += max(rect[2] - rect[0], rect[3] - rect[1])
        statements = entry.routing()
        nodes = [[(layer, rect) for _, layer, rect in shapes] for shapes in shapes_of(final, lef, entry, statements)]
        pins = sorted(entry.pins)
        groups = components_of(nodes + [pin_shapes(final, lef, *terminal) for terminal in pins], lef)
        joined = [group for group in groups if any(number >= len(nodes) for number in group)]
        if len(pins) > 1 and len(joined) > 1:
            parts = [" ".join("/".join(pins[number - len(nodes)]) for number in group if number >= len(nodes))
                     for group in joined]
            fail(f"net {name} is open: " + " | ".join(parts))
        for group in groups:
            if all(number < len(nodes) for number in group) and pins:
                if {normal(statements[number]) for number in group} not in kept_floating:
                    fail(f"net {name} has wiring joined to none of its pins: {statements[group[0]].strip()}")
                floating.append((name, len(group)))
        loads = [terminal for terminal in pins if is_load(final, lef, *terminal)]
        if not loads:
            stubs.append(name)
        changes.append((name, "new" if name in created else "changed", len(left), len(gained), len(removed),
                        len(added), len(pins)))

    # New wiring on the pin layer must touch no other net's pin
    pin_layer = lef.routing_layers()[0]
    nearby = {}
    for name, master in ((name, value[0]) for name, value in final.components.items()):
        location = final.components[name][1]
        if location:
            nearby.setdefault((location[0] // 5000, location[1] // 5000), []).append(name)
    for name in sorted(expected):
        entry = final_nets[name]
        old_entry = start.nets.get(name)
        old = Counter(normal(statement) for statement in old_entry.routing()) if old_entry else Counter()
        added = list((Counter(normal(statement) for statement in entry.routing()) - old).elements())
        own = set(entry.pins)
        for shapes in shapes_of(final, lef, entry, added) if added else []:
            for _, layer, rect in shapes:
                if layer != pin_layer:
                    continue
                cell_x, cell_y = rect[0] // 5000, rect[1] // 5000
                for key in ((cell_x + dx, cell_y + dy) for dx in (-2, -1, 0, 1) for dy in (-2, -1, 0, 1)):
                    for instance in nearby.get(key, []):
                        master = lef.macros.get(final.components[instance][0])
                        if master is None:
                            continue
                        for pin, pin_list in master["pins"].items():
                            if (instance, pin) in own or master["use"].get(pin) in ("POWER", "GROUND"):
                                continue
                            for shape_layer, shape_rect in pin_shapes(final, lef, instance, pin):
                                if shape_layer == layer and touching(shape_rect, rect):
                                    fail(f"net {name}'s new {layer} wiring touches {instance}/{pin}")

    # Box around each net's changes, with a margin for the rule check, and the nets that lost pins
    margin = 2000
    lost = sorted({source for _, source, _ in moves if source is not None})
    for path in (args.region, args.lost):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(args.region, "w") as handle:
        for name, rects in sorted(boxes.items()):
            handle.write(f"{min(box[0] for box in rects) - margin} {min(box[1] for box in rects) - margin} "
                         f"{max(box[2] for box in rects) + margin} {max(box[3] for box in rects) + margin}\n")
    with open(args.lost, "w") as handle:
        handle.writelines(name + "\n" for name in lost)

    # Report
    note("Spare connection check")
    note("======================")
    note()
    note(f"start:  {args.start}")
    note(f"result: {args.final}")
    note(f"list:   {args.list} ({len(rows)} rows, {len(moves)} pins moved)")
    may_change = " ".join(sorted(allowed, key=lef.layer_order.index))
    note(f"routing layers: {args.bottom} to {args.top}; layers that may change: {may_change}")
    if args.route_log and os.path.isfile(args.route_log):
        for line in open(args.route_log):
            if line.startswith("spare route:"):
                note(line.rstrip())
    note()
    note(f"nets created: {len(created)}")
    note(f"nets changed: {len([change for change in changes if change[1] == 'changed'])}")
    note(f"nets with the start's exact NETS entry: {same} of {len(start.nets)}")
    note("COMPONENTS, PINS, SPECIALNETS, ROWS, TRACKS and every other section outside NETS and VIAS: identical")
    note(f"VIAS: the start's {len(start_vias) - 2} definitions kept, {len(added_vias)} added {' '.join(added_vias)}")
    note()
    note(f"{'net':40} {'kind':8} {'pins out':>8} {'pins in':>8} {'removed':>8} {'added':>8} {'pins':>6}")
    for name, kind, out_count, in_count, removed_count, added_count, pin_count in changes:
        note(f"{name:40} {kind:8} {out_count:8} {in_count:8} {removed_count:8} {added_count:8} {pin_count:6}")
    note()
    note("pins moved:")
    for (instance, pin), old, new in moves:
        note(f"  {instance}/{pin}: {old or '(open)'} -> {new}")
    note()
    note(f"{'layer':8} {'shapes removed':>15} {'shapes added':>13} {'wire added (um)':>16}")
    for layer in sorted(layers_changed, key=lef.layer_order.index):
        note(f"{layer:8} {removed_by_layer[layer]:15} {added_by_layer[layer]:13} {length_by_layer[layer] / 1000:16.2f}")
    note()
    note(f"layers changed: {' '.join(sorted(layers_changed, key=lef.layer_order.index)) or 'none'}")
    note("nets left without a load (wire kept as a stub): " + (" ".join(stubs) if stubs else "none"))
    note("floating wire kept, because it reaches above the layers that may change: "
         + (" ".join(f"{name} ({count} statements)" for name, count in floating) if floating else "none"))
    note()
    note("PASS  every change is one the list asks for")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)


if __name__ == "__main__":
    main()
