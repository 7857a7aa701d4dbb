#!/usr/bin/env python3
"""Signal wire in a reserved M7 stripe."""

import argparse
import re

from layout_def import Layout, fail, say

STRIPE_TRACKS = 16
STRIPE_PERIOD = 64

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
args = parser.parse_args()

layout = Layout(args.def_file)

# Take the middle track of the second stripe
text = "\n".join(layout.lines[:min(layout.components.values())])
tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not tracks or not die:
    fail("no M7 tracks or die area in the layout")
start, step = int(tracks.group(1)), int(tracks.group(3))
x = start + (STRIPE_PERIOD + STRIPE_TRACKS // 2) * step
y = (int(die.group(2)) + int(die.group(4))) // 2

# Add a 5 um wire there to the first routed signal net that already uses M7
for net, (start_line, header_end, end) in layout.nets.items():
    header = " ".join(layout.lines[start_line:header_end + 1])
    if "USE SIGNAL" in header and any(" M7 " in layout.lines[index] for index in layout.routing(net)):
        break
else:
    fail("no routed signal net on M7")
layout.add_routing(net, f"M7 ( {x} {y} ) ( * {y + 5 * layout.units} )")
say(f"fault: net {net} has an M7 wire at x {x / layout.units:.3f} um, track "
    f"{STRIPE_PERIOD + STRIPE_TRACKS // 2} of the grid, from y {y / layout.units:.3f} um")
layout.save()
