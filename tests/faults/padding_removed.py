#!/usr/bin/env python3
"""Neighbour moved against a padded cell."""

import argparse
import re
from collections import defaultdict

from layout_def import Layout, fail, read_masters, say

PADDED_INPUTS = 4
TAP = re.compile(r"^TAPCELL")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
args = parser.parse_args()

layout = Layout(args.def_file)
masters = read_masters()

# Sort the logic cells of each row by x
rows = defaultdict(list)
for name in layout.components:
    master, x, y, _ = layout.component(name)
    if master in masters and not re.match(r"^(FILLER|DECAP)", master):
        rows[y].append((x, x + round(masters[master][0] * layout.units), name, master))

# Find a padded cell whose east neighbour is a plain logic cell with fewer inputs
chosen = None
for y in sorted(rows):
    cells = sorted(rows[y])
    for (x1, x2, name, master), (nx1, nx2, neighbour, neighbour_master) in zip(cells, cells[1:]):
        if masters[master][1] >= PADDED_INPUTS and masters[neighbour_master][1] < PADDED_INPUTS \
                and not TAP.match(neighbour_master) and nx1 > x2:
            chosen = (name, master, x2, neighbour, neighbour_master, nx1, y)
            break
    if chosen:
        break
if chosen is None:
    fail("no padded cell with a logic cell east of it")

# Slide the neighbour west until it abuts the padded cell
name, master, x2, neighbour, neighbour_master, nx1, y = chosen
layout.move_component(neighbour, x2, y)
say(f"fault: {neighbour} ({neighbour_master}) moved from x {nx1 / layout.units:.3f} to {x2 / layout.units:.3f} um, "
    f"against the east side of {name} ({master}, {masters[master][1]} signal inputs)")
layout.save()
