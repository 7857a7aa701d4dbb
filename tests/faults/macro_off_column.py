#!/usr/bin/env python3
"""SRAM macro moved out of its column."""

import argparse

from layout_def import Layout, fail, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/place/vanth_stb.def")
parser.add_argument("--shift", type=float, default=2.0, help="move east, in um")
args = parser.parse_args()

layout = Layout(args.def_file)

# Take the second macro from the south in the west column
macros = [(layout.component(name), name) for name in layout.components
          if layout.component(name)[0].startswith("fakeregfile")]
if len(macros) < 2:
    fail("fewer than two SRAM macros in the layout")
west = min(x for (_, x, _, _), _ in macros)
column = sorted((y, name) for (_, x, y, _), name in macros if x == west)
if len(column) < 2:
    fail("the west column holds fewer than two macros")
y, name = column[1]

# Shift it east, off the column's common x
x = west + round(args.shift * layout.units)
layout.move_component(name, x, y)
say(f"fault: macro {name} moved from x {west / layout.units:.3f} to {x / layout.units:.3f} um")
layout.save()
