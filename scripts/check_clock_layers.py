"""Vanth-STB clock routing layer check."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (CELL_LEFS, CLOCK_LAYERS, PIN_ACCESS_LAYERS, PIN_ACCESS_LENGTH_UM, TECH_LEF, clock_nets,
                       clock_sinks, clock_wires, micron, read_layout, say, wire_segments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, once each")
    args = parser.parse_args()

    say(f"check_clock_layers: reading {args.def_file}")
    tech, design, block = read_layout(args.def_file, TECH_LEF, CELL_LEFS)
    nets = clock_nets(block, args.clock)
    by_kind = defaultdict(list)
    for name, (net, port, kind) in sorted(nets.items()):
        by_kind[kind].append((name, net))
    say(f"check_clock_layers: {len(by_kind['trunk'])} trunk nets, {len(by_kind['leaf'])} leaf nets "
        f"from {sorted(args.clock)}")
    if not by_kind["trunk"] or not by_kind["leaf"]:
        say("FAIL  clock nets: no clock tree found")
        return 1

    # Stop on a trunk that also drives clock pins, since the tree is built without one
    mixed = [(name, len(clock_sinks(net))) for name, net in by_kind["trunk"] if clock_sinks(net)]
    say(f"{'FAIL' if mixed else 'PASS'}  trunk nets that also drive register, latch or macro clock pins: "
        f"{len(mixed)}" + "".join(f"\n      {name} with {count} clock pins" for name, count in mixed))
    failed = bool(mixed)

    for kind in ("trunk", "leaf"):
        length = defaultdict(float)
        access = []
        faults = []
        unrouted = 0
        for name, net in by_kind[kind]:
            if net.getWire() is None:
                unrouted += 1
                continue
            for layer, box in wire_segments(net):
                length[layer] += micron(block, max(box.xMax() - box.xMin(), box.yMax() - box.yMin()))
            allowed, wrong = clock_wires(block, net, kind)
            access += [wire for _, wire, _ in allowed]
            faults += [(name,) + fault for fault in wrong]
        own = sum(length[layer] for layer in CLOCK_LAYERS[kind])
        total = sum(length.values())
        summary = ", ".join(f"{layer} {length[layer]:.0f}" for layer in sorted(length))
        passed = not faults and not unrouted
        failed |= not passed
        say(f"{'PASS' if passed else 'FAIL'}  {kind} nets: {len(by_kind[kind])} nets, wire by layer (um) {summary}; "
            f"{100.0 * own / max(total, 1e-9):.2f}% on {'-'.join(CLOCK_LAYERS[kind])}; {len(access)} pin-access "
            f"wires on {'-'.join(PIN_ACCESS_LAYERS[kind])}, longest {max(access, default=0.0):.3f} um; "
            f"{len(faults)} other pieces off {'-'.join(CLOCK_LAYERS[kind])}, {unrouted} unrouted")
        for name, layers, wire, (x1, y1, x2, y2), reason in faults[:30]:
            say(f"      {name}: {wire:.3f} um on {layers} within ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}), {reason}")
    say(f"check_clock_layers: pin access is a piece of wiring on {'-'.join(PIN_ACCESS_LAYERS['trunk'])} for a "
        f"trunk or {'-'.join(PIN_ACCESS_LAYERS['leaf'])} for a leaf that reaches one pin, rises to the net's "
        f"layers and holds or spans at most {PIN_ACCESS_LENGTH_UM} um")
    say("check_clock_layers: " + ("some items failed" if failed else "every item passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
