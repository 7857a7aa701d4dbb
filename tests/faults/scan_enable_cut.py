#!/usr/bin/env python3
"""Scan enable of one chain flop tied low."""

import argparse

from layout_def import Layout, fail, say

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
args = parser.parse_args()

layout = Layout(args.def_file)
nets = layout.nets_by_pin()

# Find a tie-low output
ties = [nets[(name, "L")] for name in sorted(layout.components)
        if (name, "L") in nets and layout.component(name)[0].startswith("TIELO")]
if not ties:
    fail("no tie-low cell in the layout")

# Take the scan flop in the middle of the sorted list, with its data and scan inputs on different nets
flops = sorted(name for name in layout.components if layout.component(name)[0].startswith("SDF"))
for flop in flops[len(flops) // 2:]:
    if (flop, "SE") in nets and nets.get((flop, "D")) != nets.get((flop, "SI")):
        break
else:
    fail("no scan flop with its scan enable connected")

# Hold its scan enable low, so that it captures D while the chain shifts
layout.move_pin(flop, "SE", nets[(flop, "SE")], ties[0])
say(f"fault: {flop} SE moved from net {nets[(flop, 'SE')]} to tie-low net {ties[0]}")
layout.save()
