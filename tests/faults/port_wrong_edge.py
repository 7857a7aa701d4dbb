#!/usr/bin/env python3
"""Store port moved to the east edge."""

import argparse
import re

from layout_def import Layout, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
parser.add_argument("--port", default="st_valid")
args = parser.parse_args()

layout = Layout(args.def_file)
x1, _, x2, _ = layout.die()

# Mirror the port's placement from the west edge to the east edge
index, x, y = layout.pin_place(args.port)
east = x2 - (x - x1)
layout.lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {east} {y} )", layout.lines[index], count=1)
say(f"fault: port {args.port} moved from x {x / layout.units:.3f} to {east / layout.units:.3f} um at "
    f"y {y / layout.units:.3f} um")
layout.save()
