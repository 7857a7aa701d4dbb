#!/usr/bin/env python3
"""Spare cell removed from the layout."""

import argparse

from layout_def import Layout, fail, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
parser.add_argument("--kind", default="ao21", help="kind of spare to remove")
args = parser.parse_args()

layout = Layout(args.def_file)

# Remove the spare of this kind in the first cluster
names = sorted(name for name in layout.components if name.startswith("spare_") and name.endswith(f"_{args.kind}"))
if not names:
    fail(f"no spare {args.kind} in the layout")
master, x, y, _ = layout.component(names[0])
layout.remove_component(names[0])
say(f"fault: {names[0]} ({master}) at {x / layout.units:.3f} {y / layout.units:.3f} um removed")
layout.save()
