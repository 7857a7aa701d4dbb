#!/usr/bin/env python3
"""Outline stretched off its aspect ratio."""

import argparse

from layout_def import Layout, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
parser.add_argument("--stretch", type=float, default=1.02, help="factor on the die height")
args = parser.parse_args()

layout = Layout(args.def_file)
x1, y1, x2, y2 = layout.die()

# Raise the north edge, which holds no ports
top = y1 + round((y2 - y1) * args.stretch)
layout.set_die(x1, y1, x2, top)
say(f"fault: die height {(y2 - y1) / layout.units:.3f} to {(top - y1) / layout.units:.3f} um, aspect "
    f"{(y2 - y1) / (x2 - x1):.4f} to {(top - y1) / (x2 - x1):.4f}")
layout.save()
