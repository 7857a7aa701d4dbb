"""Spare cell reconnection in the routed DEF"""

import argparse
import csv
import json
import os
import time

# Stand-in pin on a held wire: half its length, the gap left on each side, and the wire kept beyond
ANCHOR_HALF = 18
ANCHOR_GAP = 72
ANCHOR_KEEP = 54
TRACK_CACHE = {}

from def_layout import (Def, components_of, centre, fail, is_load, net_text, net_widths, pin_shapes, read_lef,
                        say, statement_shapes, touching)


def read_list(path, design):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"connection list {path}: {error}")
    reader = csv.DictReader(handle)
    if reader.fieldnames != ["instance", "pin", "net"]:
        fail(f"{path}: header is {reader.fieldnames}, not instance,pin,net")
    rows = []
    seen = set()
    for number, row in enumerate(reader, start=2):
        instance, pin, net = (row[key].strip() if row[key] else "" for key in ("instance", "pin", "net"))
        if not instance or not pin or not net:
            fail(f"{path} line {number}: empty field")
        instance = def_name(instance, design.components)
        if instance is None:
            fail(f"{path} line {number}: instance {row['instance']} is not in the layout")
        if (instance, pin) in seen:
            fail(f"{path} line {number}: {instance}/{pin} is listed twice")
        seen.add((instance, pin))
        rows.append((instance, pin, def_name(net, design.nets) or net))
    if not rows:
        fail(f"{path} lists no connection")
    return rows


def def_name(name, names):
    """The DEF's spelling of a name, which escapes brackets that are not a bus index"""
    if name in names:
        return name
    escaped = name.replace("\\[", "[").replace("\\]", "]").replace("[", "\\[").replace("]", "\\]")
    return escaped if escaped in names else None


def statement_nodes(design, lef, entry, statements):
    widths = net_widths(design, entry)
    return [[(layer, rect) for _, layer, rect in statement_shapes(statement, lef, design.vias, widths)]
            for statement in statements]


def landing(design, lef, nodes, terminals):
    """Routing statements with a shape on a terminal's pin layer that touches the pin"""
    found = set()
    for owner, pin in terminals:
        for pin_layer, pin_rect in pin_shapes(design, lef, owner, pin):
            for number, shapes in enumerate(nodes):
                if any(layer == pin_layer and touching(rect, pin_rect) for layer, rect in shapes):
                    found.add(number)
    return found


def track_positions(design, layer, axis):
    """Coordinates of a layer's tracks across the given axis (X: vertical tracks)"""
    positions = []
    for line in design.lines[:design.sections["COMPONENTS"][0]]:
        words = line.split()
        if words[:2] == ["TRACKS", axis] and "LAYER" in words and words[words.index("LAYER") + 1] == layer:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            positions.extend(start + step * number for number in range(count))
    return sorted(set(positions))


def wire_anchor(design, lef, entry, statements, nodes, target, layers):
    """A point on one of the net's own wires, on the routing layers, where a gap can be cut for a
    stand-in pin: the held wire ends short of it on both sides, so the branch that the router brings to
    the stand-in pin lands on the wire once the gap is closed again"""
    widths = net_widths(design, entry)
    best = None
    for number, statement in enumerate(statements):
        shapes = statement_shapes(statement, lef, design.vias, widths)
        if len(shapes) != 1 or shapes[0][0] != "wire" or shapes[0][1] not in layers:
            continue
        _, layer, rect = shapes[0]
        width = widths.get(layer) or lef.layers[layer]["width"]
        half = width // 2
        horizontal = rect[3] - rect[1] == width and rect[2] - rect[0] > width
        vertical = rect[2] - rect[0] == width and rect[3] - rect[1] > width
        if not horizontal and not vertical:
            continue
        along = 0 if horizontal else 1
        low, high = rect[along], rect[along + 2]
        reach = ANCHOR_HALF + ANCHOR_GAP + ANCHOR_KEEP
        if high - low < 2 * reach:
            continue
        across = (rect[1] + rect[3]) // 2 if horizontal else (rect[0] + rect[2]) // 2
        order = lef.routing_layers()
        level = order.index(layer)
        crossing = order[level + 1] if order[level + 1] in layers or level == 0 else order[level - 1]
        if (layer, along) not in TRACK_CACHE:
            TRACK_CACHE[(layer, along)] = track_positions(design, crossing, "X" if horizontal else "Y")
        tracks = TRACK_CACHE[(layer, along)]
        spots = [spot for spot in tracks if low + reach <= spot <= high - reach]
        if not spots:
            continue
        spot = min(spots, key=lambda value: abs(value - target[along]))
        point = (spot, across) if horizontal else (across, spot)
        gap = ((spot - ANCHOR_HALF - ANCHOR_GAP, rect[1], spot + ANCHOR_HALF + ANCHOR_GAP, rect[3]) if horizontal
               else (rect[0], spot - ANCHOR_HALF - ANCHOR_GAP, rect[2], spot + ANCHOR_HALF + ANCHOR_GAP))
        if any(other_layer == layer and touching(other_rect, gap)
               for other, other_shapes in enumerate(nodes) if other != number
               for other_layer, other_rect in other_shapes):
            continue
        cost = abs(point[0] - target[0]) + abs(point[1] - target[1])
        if best is None or cost < best[0]:
            pieces = []
            for first, last in ((low, gap[along]), (gap[along + 2], high)):
                if horizontal:
                    pieces.append(f"      NEW {layer} ( {first + half} {across} ) ( {last - half} * )")
                else:
                    pieces.append(f"      NEW {layer} ( {across} {first + half} ) ( * {last - half} )")
            pin = ((-ANCHOR_HALF, -half, ANCHOR_HALF, half) if horizontal
                   else (-half, -ANCHOR_HALF, half, ANCHOR_HALF))
            best = (cost, number, layer, point, pin, pieces)
    return best


def check_joined(design, lef, name, statements, nodes, pins):
    """Fail unless the wiring joins every pin and no wire floats"""
    pin_nodes = [pin_shapes(design, lef, owner, pin) for owner, pin in pins]
    groups = components_of(nodes + pin_nodes, lef)
    with_pins = [group for group in groups if any(number >= len(nodes) for number in group)]
    floating = [group for group in groups if all(number < len(nodes) for number in group)]
    if len(with_pins) > 1:
        parts = [sorted("/".join(pins[number - len(nodes)]) for number in group if number >= len(nodes))
                 for group in with_pins]
        fail(f"net {name} falls apart into {len(with_pins)} parts: " + " | ".join(" ".join(part) for part in parts))
    if floating:
        pieces = [statements[number].strip() for group in floating for number in group]
        fail(f"net {name} keeps {len(pieces)} wire pieces joined to no pin, first: {pieces[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--bottom", required=True, help="lowest routing layer of the new wiring")
    parser.add_argument("--top", required=True, help="highest routing layer of the new wiring")
    args = parser.parse_args()

    # Read the layout and the list
    start = time.time()
    lef = read_lef(args.lef)
    design = Def(args.def_path)
    nets = design.nets
    say(f"spare connect: read {args.def_path}, {len(nets)} nets, {len(design.components)} components, "
        f"{time.time() - start:.1f} s")
    rows = read_list(args.list, design)
    order = lef.routing_layers()
    if args.bottom not in order or args.top not in order or order.index(args.bottom) > order.index(args.top):
        fail(f"routing layers {args.bottom} to {args.top} are not a range of the LEF's")
    layers = order[order.index(args.bottom):order.index(args.top) + 1]
    say(f"spare connect: {len(rows)} connections in {args.list}")

    # Find each pin's present net
    present = {}
    for name, entry in nets.items():
        for terminal in entry.pins:
            present[terminal] = name
    leaving = {}
    gaining = {}
    unchanged = []
    moved = []
    for instance, pin, net in rows:
        master = lef.macros[design.components[instance][0]]
        if pin not in master["pins"]:
            fail(f"{instance} ({design.components[instance][0]}) has no pin {pin}")
        if master["use"].get(pin) in ("POWER", "GROUND"):
            fail(f"{instance}/{pin} is a supply pin")
        old = present.get((instance, pin))
        if old == net:
            unchanged.append((instance, pin, net))
            continue
        if old is not None:
            leaving.setdefault(old, []).append((instance, pin))
        gaining.setdefault(net, []).append((instance, pin))
        moved.append({"instance": instance, "pin": pin, "from": old, "to": net})
    for instance, pin, net in unchanged:
        say(f"spare connect: {instance}/{pin} is already on {net}")

    # Take each leaving pin's landing wiring off its old net
    changed = {}
    removed = {}
    stubs = []
    for name in sorted(leaving):
        entry = nets[name]
        statements = entry.routing()
        nodes = statement_nodes(design, lef, entry, statements)
        cut = landing(design, lef, nodes, leaving[name])
        kept = [number for number in range(len(statements)) if number not in cut]
        pins = [terminal for terminal in entry.pins if terminal not in leaving[name]]
        if kept:
            check_joined(design, lef, name, [statements[number] for number in kept],
                         [nodes[number] for number in kept], pins)
        removed[name] = [statements[number] for number in sorted(cut)]
        changed[name] = (pins, [statements[number] for number in kept])
        loads = [terminal for terminal in pins if is_load(design, lef, *terminal)]
        if not loads and name not in gaining:
            stubs.append(name)
        say(f"spare connect: {name} loses {len(leaving[name])} pins, {len(cut)} routing statements removed, "
            f"{len(pins)} pins left" + (", no load left, wire kept as a stub" if name in stubs else ""))

    # Plan the routes: branches of routed nets, and whole nets
    jobs = []
    bare = {}
    stand_in = {}
    for name in sorted(gaining):
        new_pins = gaining[name]
        if name in nets:
            pins, statements = changed.get(name, (list(nets[name].pins), nets[name].routing()))
            changed[name] = (pins + new_pins, statements)
            if statements and pins:
                new_centres = [centre(pin_shapes(design, lef, *terminal)) for terminal in new_pins]
                target = (sum(x for x, _ in new_centres) // len(new_centres),
                          sum(y for _, y in new_centres) // len(new_centres))
                nodes = statement_nodes(design, lef, nets[name], statements)
                route = f"spare_route_branch_{len(jobs)}"
                job = {"route": route, "net": name, "kind": "branch", "attributes": nets[name].attributes}
                found = wire_anchor(design, lef, nets[name], statements, nodes, target, layers)
                if found:
                    _, number, layer, point, pin, pieces = found
                    stand_in[name] = (number, pieces, f"{route}_anchor", layer, point, pin)
                    job["anchor"] = ["PIN", f"{route}_anchor"]
                    job["anchor_wire"] = {"layer": layer, "point": list(point), "statement": statements[number]}
                    say(f"spare connect: {name} branch anchored on its {layer} wire at {point}")
                else:
                    # The router then sees the anchor pin bare: its landing wiring stays in the layout
                    # but is left out of the held net, which would otherwise short to the branch
                    anchor = min(pins, key=lambda terminal: min(
                        abs(x - ax) + abs(y - ay) for ax, ay in [centre(pin_shapes(design, lef, *terminal))]
                        for x, y in new_centres))
                    bare[name] = sorted(landing(design, lef, nodes, [anchor]))
                    job["anchor"] = list(anchor)
                    say(f"spare connect: {name} has no free wire on {'/'.join(layers)}, "
                        f"branch anchored on pin {'/'.join(anchor)}")
                job["pins"] = [job["anchor"]] + [list(terminal) for terminal in new_pins]
                jobs.append(job)
                continue
            if statements:
                fail(f"net {name} has wiring but no pin left to join a branch to")
            jobs.append({"route": name, "net": name, "kind": "whole",
                         "pins": [list(terminal) for terminal in pins + new_pins], "anchor": None,
                         "attributes": nets[name].attributes})
        else:
            changed[name] = (list(new_pins), [])
            jobs.append({"route": name, "net": name, "kind": "new",
                         "pins": [list(terminal) for terminal in new_pins], "anchor": None,
                         "attributes": "+ USE SIGNAL"})
    for job in jobs:
        if len(job["pins"]) < 2:
            say(f"spare connect: {job['net']} has a single pin and needs no route")
    for job in jobs:
        say(f"spare connect: route {job['kind']} of {job['net']}, {len(job['pins'])} pins"
            + (f", anchored on {'/'.join(job['anchor'])}" if job["anchor"] else ""))

    # Write the edited DEF, and the scratch DEF in which each branch is a net of its own
    def write(path, scratch):
        start_line, end_line = design.sections["NETS"]
        out = design.lines[:start_line]
        if scratch and stand_in:
            pins_start, pins_end = design.sections["PINS"]
            count_pins = int(design.lines[pins_start].split()[1])
            added = []
            for name, (_, _, pin_name, layer, point, rect) in sorted(stand_in.items()):
                route = pin_name[:-len("_anchor")]
                added.append(f"    - {pin_name} + NET {route} + DIRECTION INPUT + USE SIGNAL\n"
                             f"      + PORT\n        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n"
                             f"        + FIXED ( {point[0]} {point[1]} ) N ;\n")
            out = (design.lines[:pins_start] + [f"PINS {count_pins + len(added)} ;\n"]
                   + design.lines[pins_start + 1:pins_end] + added + design.lines[pins_end:start_line])
        body = []
        count = 0
        for name in design.net_order:
            entry = nets[name]
            if name not in changed:
                body.extend(entry.lines)
                count += 1
                continue
            pins, statements = changed[name]
            job = next((job for job in jobs if job["net"] == name and job["kind"] == "branch"), None)
            if scratch and job:
                held = [terminal for terminal in pins if list(terminal) not in job["pins"]]
                kept = [statement for number, statement in enumerate(statements) if number not in bare.get(name, [])]
                if name in stand_in:
                    number, pieces = stand_in[name][:2]
                    kept = statements[:number] + pieces + statements[number + 1:]
                body.extend(net_text(name, held, entry.attributes, kept))
                body.extend(net_text(job["route"], [tuple(terminal) for terminal in job["pins"]],
                                     entry.attributes, []))
                count += 2
            else:
                body.extend(net_text(name, pins, entry.attributes, statements))
                count += 1
        for job in jobs:
            if job["kind"] == "new":
                body.extend(net_text(job["net"], [tuple(terminal) for terminal in job["pins"]],
                                     job["attributes"], []))
                count += 1
        out.append(f"NETS {count} ;\n")
        out.extend(body)
        out.extend(design.lines[end_line:])
        with open(path, "w") as handle:
            handle.writelines(out)

    for path in (args.edited, args.scratch, args.plan):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    write(args.edited, False)
    write(args.scratch, True)
    plan = {"start": args.def_path, "list": args.list, "moved": moved, "unchanged": unchanged,
            "removed": removed, "anchor_landing": {name: [changed[name][1][number] for number in numbers]
                                                          for name, numbers in bare.items()}, "stubs": stubs, "jobs": [job for job in jobs if len(job["pins"]) >= 2]}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.splitext(args.plan)[0] + ".nets", "w") as handle:
        handle.writelines(job["route"] + "\n" for job in plan["jobs"])
    say(f"spare connect: {len(moved)} pins moved, {len(leaving)} nets lose pins, {len(gaining)} nets gain pins, "
        f"{len(plan['jobs'])} routes; wrote {args.edited} and {args.scratch}")


if __name__ == "__main__":
    main()
