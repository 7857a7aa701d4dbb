#!/usr/bin/env python3
"""Clock trunk segment moved to M4."""

import argparse
import re

from layout_def import Layout, fail, say

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(M5|M6)( \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \))\s*(;?)$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
args = parser.parse_args()

layout = Layout(args.def_file)

# Find the longest trunk segment, on a clock net that feeds only tree buffers
longest = None
for net, (start, _, _) in layout.nets.items():
    if "USE CLOCK" not in " ".join(layout.lines[start:layout.nets[net][1] + 1]):
        continue
    loads = [(inst, pin) for inst, pin in layout.connections(net) if inst != "PIN" and pin != "Y"]
    if not loads or not all(pin == "A" and TREE_CELL.match(layout.component(inst)[0]) for inst, pin in loads):
        continue
    for index in layout.routing(net):
        found = SEGMENT.match(layout.lines[index])
        if not found:
            continue
        x1, y1, x2, y2 = found.group(4, 5, 6, 7)
        length = abs(int(x1 if x2 == "*" else x2) - int(x1)) + abs(int(y1 if y2 == "*" else y2) - int(y1))
        if longest is None or length > longest[0]:
            longest = (length, net, index)
if longest is None:
    fail("no routed trunk segment on M5 or M6")

# Put that segment on M4
length, net, index = longest
layout.lines[index] = SEGMENT.sub(r"\1M4\3 \8", layout.lines[index]).rstrip()
say(f"fault: trunk net {net} now has a {length / layout.units:.3f} um segment on M4: {layout.lines[index].strip()}")
layout.save()
