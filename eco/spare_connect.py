"""Spare cell reconnection in the routed DEF"""

import argparse
import csv
import json
import os
import time

from def_layout import (Def, centre, departure, fail, is_load, landing, layers_between, net_text, net_widths,
                        pin_shapes, read_lef, say, statement_shapes, touching)

# Stand-in pin on a held wire: half its length, the gap left on each side, and the wire kept beyond
ANCHOR_HALF = 18
ANCHOR_GAP = 72
ANCHOR_KEEP = 54
TRACK_CACHE = {}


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


def track_positions(design, layer, axis):
    """Coordinates of a layer's tracks across the given axis (X: vertical tracks)"""
    positions = []
    for line in design.lines[:design.sections["COMPONENTS"][0]]:
        words = line.split()
        if words[:2] == ["TRACKS", axis] and "LAYER" in words and words[words.index("LAYER") + 1] == layer:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            positions.extend(start + step * number for number in range(count))
    return sorted(set(positions))


def wire_anchor(design, lef, entry, statements, nodes, target, layers, candidates, keep=None):
    """A point on one of the net's own wires, on the routing layers, where a gap can be cut for a
    stand-in pin: the held wire ends short of it on both sides, so the branch that the router brings to
    the stand-in pin lands on the wire once the gap is closed again"""
    widths = net_widths(design, entry)
    keep = ANCHOR_KEEP if keep is None else keep
    best = None
    for number in candidates:
        statement = statements[number]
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
        reach = ANCHOR_HALF + ANCHOR_GAP + keep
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
                if last - first <= width:
                    continue
                if horizontal:
                    pieces.append(f"      NEW {layer} ( {first + half} {across} ) ( {last - half} * )")
                else:
                    pieces.append(f"      NEW {layer} ( {across} {first + half} ) ( * {last - half} )")
            pin = ((-ANCHOR_HALF, -half, ANCHOR_HALF, half) if horizontal
                   else (-half, -ANCHOR_HALF, half, ANCHOR_HALF))
            best = (cost, number, layer, point, pin, pieces)
    return best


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

    # Take each leaving pin's wiring off its old net, with the dead ends behind it
    changed = {}
    removed = {}
    floating = {}
    stubs = []
    changeable = layers_between(lef, args.bottom, args.top)
    for name in sorted(leaving):
        entry = nets[name]
        statements = entry.routing()
        loads = [terminal for terminal in entry.pins
                 if terminal not in leaving[name] and is_load(design, lef, *terminal)]
        trim = bool(loads) or name in gaining
        cut, kept_floating, pins, parts = departure(design, lef, entry, leaving[name], changeable, trim,
                                                    name in gaining)
        if parts:
            fail(f"net {name} falls apart into {len(parts)} parts once {len(leaving[name])} pins leave: "
                 + " | ".join(" ".join("/".join(terminal) for terminal in part) for part in parts))
        removed[name] = [statements[number] for number in sorted(cut)]
        changed[name] = (pins, [statement for number, statement in enumerate(statements) if number not in cut])
        if kept_floating:
            position = {number: index for index, number in
                        enumerate(number for number in range(len(statements)) if number not in cut)}
            floating[name] = [[position[number] for number in group] for group in kept_floating]
            say(f"spare connect: {name} keeps {len(kept_floating)} pieces that reach above {args.top} and "
                f"now join no pin; each is routed back to the net")
        loads = [terminal for terminal in pins if is_load(design, lef, *terminal)]
        if not loads and name not in gaining:
            stubs.append(name)
        say(f"spare connect: {name} loses {len(leaving[name])} pins, {len(cut)} routing statements removed, "
            f"{len(pins)} pins left" + (", no load left, wire kept as a stub" if name in stubs else ""))

    # Plan the routes: branches of routed nets, pieces routed back to their nets, and whole nets. A branch
    # ends on a stand-in pin in a gap cut into one of its net's own wires in the scratch layout.
    jobs = []
    bare = {}
    cuts = {}
    stand_ins = []

    def stand_in(name, statements, nodes, target, candidates, keep=None):
        taken = cuts.get(name, {})
        found = wire_anchor(design, lef, nets[name], statements, nodes, target, layers,
                            [number for number in candidates if number not in taken], keep)
        if not found:
            return None
        _, number, layer, point, pin, pieces = found
        pin_name = f"spare_route_stand_in_{len(stand_ins)}"
        cuts.setdefault(name, {})[number] = pieces
        stand_ins.append((pin_name, layer, point, pin))
        say(f"spare connect: {name}: stand-in pin on its {layer} wire at {point}")
        return ["PIN", pin_name], {"layer": layer, "point": list(point), "statement": statements[number]}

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
                island = {number for group in floating.get(name, []) for number in group}
                job = {"route": f"spare_route_branch_{len(jobs)}", "net": name, "kind": "branch",
                       "attributes": nets[name].attributes}
                found = stand_in(name, statements, nodes, target,
                                 [number for number in range(len(statements)) if number not in island])
                if found:
                    job["anchor"], job["anchor_wire"] = found
                else:
                    # The router then sees the anchor pin bare: its landing wiring stays in the layout
                    # but is left out of the held net, which would otherwise short to the branch
                    anchor = min(pins, key=lambda terminal: min(
                        abs(x - ax) + abs(y - ay) for ax, ay in [centre(pin_shapes(design, lef, *terminal))]
                        for x, y in new_centres))
                    for number in landing(design, lef, nodes, [anchor]):
                        cuts.setdefault(name, {})[number] = []
                    bare[name] = [statements[number] for number in sorted(landing(design, lef, nodes, [anchor]))]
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

    # Route each floating piece back: a stand-in pin on the net's main wiring, another on the piece
    for name in sorted(floating):
        statements = changed[name][1]
        nodes = statement_nodes(design, lef, nets[name], statements)
        islands = floating[name]
        for island in islands:
            others = {number for group in islands for number in group}
            xs = [value for number in island for _, rect in nodes[number] for value in (rect[0], rect[2])]
            ys = [value for number in island for _, rect in nodes[number] for value in (rect[1], rect[3])]
            middle = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
            main_end = stand_in(name, statements, nodes, middle,
                                [number for number in range(len(statements)) if number not in others])
            if not main_end:
                fail(f"net {name}: no free wire on {'/'.join(layers)} to join a floating piece to")
            piece_end = stand_in(name, statements, nodes, tuple(main_end[1]["point"]), island, keep=0)
            if not piece_end:
                fail(f"net {name}: the floating piece at {middle} has no wire on {'/'.join(layers)} "
                     f"long enough for a stand-in pin: {statements[island[0]].strip()}")
            jobs.append({"route": f"spare_route_rejoin_{len(jobs)}", "net": name, "kind": "rejoin",
                         "attributes": nets[name].attributes, "pins": [main_end[0], piece_end[0]],
                         "anchor": main_end[0], "anchor_wire": main_end[1], "piece_wire": piece_end[1]})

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
        if scratch and stand_ins:
            pins_start, pins_end = design.sections["PINS"]
            count_pins = int(design.lines[pins_start].split()[1])
            owner = {tuple(terminal): job["route"] for job in jobs for terminal in job["pins"]}
            added = []
            for pin_name, layer, point, rect in stand_ins:
                added.append(f"    - {pin_name} + NET {owner[('PIN', pin_name)]} + DIRECTION INPUT + USE SIGNAL\n"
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
            own = [job for job in jobs if job["net"] == name and job["kind"] in ("branch", "rejoin")]
            if scratch and own:
                routed_pins = [tuple(terminal) for job in own for terminal in job["pins"]]
                held = [terminal for terminal in pins if terminal not in routed_pins]
                kept = []
                for number, statement in enumerate(statements):
                    kept.extend(cuts.get(name, {}).get(number, [statement]))
                body.extend(net_text(name, held, entry.attributes, kept))
                count += 1
                for job in own:
                    body.extend(net_text(job["route"], [tuple(terminal) for terminal in job["pins"]],
                                         entry.attributes, []))
                    count += 1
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
            "removed": removed, "anchor_landing": bare, "stubs": stubs,
            "floating": {name: [[changed[name][1][number] for number in group] for group in groups]
                         for name, groups in floating.items()},
            "jobs": [job for job in jobs if len(job["pins"]) >= 2]}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.splitext(args.plan)[0] + ".nets", "w") as handle:
        handle.writelines(job["route"] + "\n" for job in plan["jobs"])
    say(f"spare connect: {len(moved)} pins moved, {len(leaving)} nets lose pins, {len(gaining)} nets gain pins, "
        f"{len(plan['jobs'])} routes; wrote {args.edited} and {args.scratch}")


if __name__ == "__main__":
    main()
