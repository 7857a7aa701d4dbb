#!/usr/bin/env python3
"""Scan chain link broken."""

import argparse

from layout_def import Layout, fail, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
args = parser.parse_args()

layout = Layout(args.def_file)
nets = layout.nets_by_pin()

# Find a scan flop fed straight from the output of the flop before it
for net in layout.nets:
    pins = layout.connections(net)
    drivers = [inst for inst, pin in pins if pin == "QN" and layout.component(inst)[0].startswith("SDF")]
    loads = [inst for inst, pin in pins if pin == "SI"]
    if drivers and loads:
        break
else:
    fail("no scan flop fed by another one")

# Feed its scan input from its own output instead
flop = loads[0]
own = nets.get((flop, "QN"))
if own is None:
    fail(f"{flop} QN is not connected")
layout.move_pin(flop, "SI", net, own)
say(f"fault: {flop} SI moved from net {net} ({drivers[0]} QN) to its own output net {own}")
layout.save()
