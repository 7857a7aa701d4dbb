#!/usr/bin/env python3
"""Spare cell connected to a logic net."""

import argparse
import re

from layout_def import Layout, fail, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
parser.add_argument("--pin", choices=("input", "output"), default="input",
                    help="put the spare's input or its output on the logic net")
args = parser.parse_args()

layout = Layout(args.def_file)
nets = layout.nets_by_pin()

# Take the NAND2 spare of the first cluster
spares = sorted(name for name in layout.components if re.match(r"spare_\d\d_\d\d_nand2$", name))
if not spares:
    fail("no spare nand2 in the layout")
spare = spares[0]

# Find a logic net driven by a gate output, far from the clock, scan and spare nets
for net in layout.nets:
    pins = layout.connections(net)
    if net.startswith("spare_") or len(pins) < 2 or any(pin in ("CLK", "SI", "SE", "GCLK") for _, pin in pins):
        continue
    if any(pin == "Y" and inst in layout.components for inst, pin in pins):
        break
else:
    fail("no logic net driven by a gate output")

# Move input B off the tie net, or hang output Y on the net
if args.pin == "input":
    tie = nets.get((spare, "B"))
    if tie is None:
        fail(f"{spare} B is on no net")
    layout.move_pin(spare, "B", tie, net)
    say(f"fault: {spare} B moved from tie net {tie} to logic net {net}")
else:
    layout.connect_pin(spare, "Y", net)
    say(f"fault: {spare} Y put on logic net {net}")
layout.save()
