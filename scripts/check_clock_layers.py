#!/usr/bin/env python3
"""Vanth-STB clock routing layer check."""

import argparse
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = {"M5", "M6"}
LEAF_LAYERS = {"M2", "M3", "M4"}
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "GCLK"}


def read_def(path):
    """Return components, net connections and each net's wire segments."""
    units = 1000
    components = {}
    connections = {}
    segments = defaultdict(list)
    section = None
    net = None
    listing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    connections[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])
                    listing = "+" not in line and ";" not in line
                    continue
                if listing:
                    connections[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])
                    listing = "+" not in line and ";" not in line
                    continue
                found = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?\s+(.*)", line)
                if found:
                    layer = found.group(1)
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", found.group(2))
                    if "RECT" in found.group(2) or len(points) < 2:
                        continue
                    x, y = (int(value) for value in points[0])
                    length = 0
                    for px, py in points[1:]:
                        nx = x if px == "*" else int(px)
                        ny = y if py == "*" else int(py)
                        length += abs(nx - x) + abs(ny - y)
                        x, y = nx, ny
                    segments[net].append((layer, length / units))
    return components, connections, segments


def classify(components, connections, roots):
    """Walk each clock from its port: trunk nets drive only tree cells and gates, leaves drive more."""
    driven = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUT_PINS:
                driven[(inst, pin)] = net
    trunks, leaves = set(), set()
    pending = [net for net in connections if any(inst == "PIN" and pin in roots for inst, pin in connections[net])]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        cells = 0
        for inst, pin in connections[net]:
            if inst == "PIN" or pin in OUTPUT_PINS:
                continue
            master = components.get(inst, "")
            if TREE_CELL.match(master) or CLOCK_GATE.match(master):
                cells += 1
                for output in OUTPUT_PINS:
                    if (inst, output) in driven:
                        pending.append(driven[(inst, output)])
            else:
                sinks += 1
        if sinks:
            leaves.add(net)
        elif cells:
            trunks.add(net)
    return trunks, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, once each")
    # The router reaches M1 pins through short jogs on M2 to M4 beside the via stack; a jog longer
    # than about two cell tracks would be a trunk routed below M5.
    parser.add_argument("--stub", type=float, default=0.5,
                        help="longest wire off a net's own layers, in um, taken as a way into a pin")
    args = parser.parse_args()

    print(f"check_clock_layers: reading {args.def_file}", flush=True)
    components, connections, segments = read_def(args.def_file)
    roots = set(args.clock)
    trunks, leaves = classify(components, connections, roots)
    print(f"check_clock_layers: {len(trunks)} trunk nets, {len(leaves)} leaf nets from {sorted(roots)}")
    if not trunks or not leaves:
        print("FAIL  clock nets: no clock tree found")
        return 1

    failed = False
    for name, nets, allowed in (("trunk", trunks, TRUNK_LAYERS), ("leaf", leaves, LEAF_LAYERS)):
        length = defaultdict(float)
        stray = []
        unrouted = 0
        for net in nets:
            if not segments[net]:
                unrouted += 1
            for layer, wire in segments[net]:
                length[layer] += wire
                if layer not in allowed and wire > args.stub:
                    stray.append((wire, layer, net))
        stray.sort(reverse=True)
        own = sum(length[layer] for layer in allowed)
        total = sum(length.values())
        summary = ", ".join(f"{layer} {length[layer]:.0f}" for layer in sorted(length))
        passed = not stray and not unrouted
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name} nets: {len(nets)} nets, wire by layer (um) {summary}; "
              f"{100.0 * own / max(total, 1e-9):.2f}% on {'-'.join(sorted(allowed))}; "
              f"{len(stray)} segments longer than {args.stub} um elsewhere, {unrouted} unrouted"
              + (f"; longest {stray[0][0]:.2f} um on {stray[0][1]} ({stray[0][2]})" if stray else ""))
    print("check_clock_layers: " + ("some items failed" if failed else "every item passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
