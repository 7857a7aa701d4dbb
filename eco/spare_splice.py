"""Routed spare connections spliced into the edited DEF"""

import argparse
import json
import time

from def_layout import Def, fail, net_text, net_widths, read_lef, say, statement_shapes


def inside(rect, other):
    return other[0] <= rect[0] and other[1] <= rect[1] and rect[2] <= other[2] and rect[3] <= other[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    lef = read_lef(args.lef)
    edited = Def(args.edited)
    routed = Def(args.routed)
    plan = json.load(open(args.plan))
    nets = edited.nets
    routed_nets = routed.nets
    say(f"spare splice: read {args.edited} and {args.routed}, {time.time() - start:.1f} s")

    # Take each routed net's wiring, on the pins that the plan gave it
    spliced = {}
    new_vias = {}
    for job in plan["jobs"]:
        entry = routed_nets.get(job["route"])
        if entry is None:
            fail(f"routed layout has no net {job['route']}")
        if sorted(map(list, entry.pins)) != sorted(job["pins"]):
            fail(f"routed net {job['route']} has pins {entry.pins}, planned {job['pins']}")
        statements = entry.routing()
        if not statements:
            fail(f"net {job['route']} of {job['net']} is not routed")
        for statement in statements:
            for word in statement.split():
                if word in routed.vias and word not in edited.vias and word not in lef.vias:
                    new_vias[word] = routed.vias[word]
            statement_shapes(statement, lef, {**edited.vias, **routed.vias}, {})
        target = nets.get(job["net"])
        if target is None:
            fail(f"edited layout has no net {job['net']}")
        if job["kind"] in ("branch", "rejoin"):
            # Leave out the branch's wire and patches on the stand-in pin, which lie on the net's own
            # wire once its gap is closed, and any via that the net already has
            vias = {**edited.vias, **routed.vias}
            held = [shape for statement in target.routing()
                    for shape in statement_shapes(statement, lef, vias, net_widths(edited, target))]
            kept = []
            present = {statement.strip().replace("+ ROUTED ", "NEW ", 1) for statement in target.routing()}
            for statement in statements:
                if statement.strip().replace("+ ROUTED ", "NEW ", 1) in present:
                    continue
                shapes = statement_shapes(statement, lef, vias, net_widths(edited, target))
                if all(kind != "via" and any(layer == held_layer and inside(rect, held_rect)
                                             for _, held_layer, held_rect in held)
                       for kind, layer, rect in shapes):
                    continue
                kept.append(statement)
            if len(kept) < len(statements):
                say(f"spare splice: {job['net']}: {len(statements) - len(kept)} statements on its own wire left out")
            statements = kept
            spliced[job["net"]] = spliced.get(job["net"], target.routing()) + statements
        elif target.routing():
            fail(f"net {job['net']} is to be routed whole but has wiring")
        else:
            spliced[job["net"]] = statements
        say(f"spare splice: {job['net']} gets {len(statements)} routing statements ({job['kind']})")

    # Write the edited DEF with the spliced nets, and any via definition the router made
    out = []
    index = 0
    lines = edited.lines
    vias_span = edited.sections.get("VIAS")
    nets_start, nets_end = edited.sections["NETS"]
    if new_vias and vias_span is None:
        fail("the routed wiring needs via definitions and the DEF has no VIAS section")
    while index < len(lines):
        if vias_span and index == vias_span[0] and new_vias:
            count = int(lines[index].split()[1])
            out.append(f"VIAS {count + len(new_vias)} ;\n")
            out.extend(lines[index + 1:vias_span[1]])
            start_line, end_line = routed.sections["VIAS"]
            for first, last in routed.entries("VIAS"):
                if routed.lines[first].split()[1] in new_vias:
                    out.extend(routed.lines[first:last + 1])
            index = vias_span[1]
            continue
        if nets_start < index < nets_end and lines[index].lstrip().startswith("- "):
            name = lines[index].split()[1]
            entry = nets[name]
            if name in spliced:
                out.extend(net_text(name, entry.pins, entry.attributes, spliced[name]))
            else:
                out.extend(lines[entry.first:entry.last + 1])
            index = entry.last + 1
            continue
        out.append(lines[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    say(f"spare splice: {len(spliced)} nets spliced, {len(new_vias)} via definitions added; wrote {args.out}")


if __name__ == "__main__":
    main()
