#!/usr/bin/env python3
"""Supply strap moved by one M9 track"""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

parser = argparse.ArgumentParser(description=__doc__)
view = parser.add_mutually_exclusive_group(required=True)
view.add_argument("--def", dest="def_file", help="layout whose supply pin to change")
view.add_argument("--lef", help="abstract whose supply pin to change")
parser.add_argument("--net", default="VDD")
parser.add_argument("--strap", type=int, default=6, help="index of the shape in the pin, from its first")
args = parser.parse_args()

# Read the M9 track pitch
with open(TECH_LEF) as handle:
    layer = re.search(r"^LAYER M9\b(.*?)^END M9", handle.read(), re.S | re.M)
pitch = float(re.search(r"PITCH ([\d.]+)", layer.group(1)).group(1)) if layer else None
if pitch is None:
    sys.exit(f"fault: no M9 pitch in {TECH_LEF}")

path = args.def_file or args.lef
with open(path) as handle:
    lines = handle.read().split("\n")

# Find the pin's shapes
if args.def_file:
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"\s*- {args.net} .*\+ USE (POWER|GROUND)", line)), None)
    ends = re.compile(r"\s*(- |END PINS)")
    shape = re.compile(r"(\+ LAYER M9 \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \))")
    units = int(next(re.search(r"\d+", line).group() for line in lines if line.startswith("UNITS DISTANCE")))
    step = round(pitch * units)
else:
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", args.net]), None)
    ends = re.compile(rf"\s*END {args.net}\s*$")
    shape = re.compile(r"(RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)(\s+-?[\d.]+)")
    step = pitch
if start is None:
    sys.exit(f"fault: {path} has no supply pin {args.net}")
end = next((index for index in range(start + 1, len(lines)) if ends.match(lines[index])), len(lines))
found = [index for index in range(start, end) if shape.search(lines[index])]
if len(found) <= args.strap:
    sys.exit(f"fault: supply pin {args.net} has {len(found)} M9 shapes, no shape {args.strap}")

# Move one strap east by one track
index = found[args.strap]
before = lines[index].strip()


def moved(match):
    if args.def_file:
        left, right = int(match.group(2)) + step, int(match.group(4)) + step
    else:
        left, right = f"{float(match.group(2)) + step:.3f}", f"{float(match.group(4)) + step:.3f}"
    return f"{match.group(1)}{left}{match.group(3)}{right}{match.group(5)}"


lines[index] = shape.sub(moved, lines[index], count=1)
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"fault: {args.net} strap {args.strap} of {path} moved by {pitch} um: '{before}' to '{lines[index].strip()}'")
