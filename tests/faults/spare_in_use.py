#!/usr/bin/env python3
"""Spare cell taken into use by a change."""

import argparse
import csv
import os

from layout_def import Layout, fail, say

OUTPUTS = {"flop": "QN", "icg": "GCLK"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
parser.add_argument("--spare", default="spare_03_04_nand2", help="spare to use")
parser.add_argument("--use", required=True, help="use list to write (instance,pin,net)")
parser.add_argument("--net", default="eco_spare_output", help="fresh net for the spare's output")
parser.add_argument("--omit", help="pin to leave out of the use list")
args = parser.parse_args()

layout = Layout(args.def_file)
nets = layout.nets_by_pin()
if args.spare not in layout.components:
    fail(f"no spare {args.spare} in the layout")

# Find the spare's inputs, all on its tie net in a layout of free spares
tie = f"{args.spare.rsplit('_', 1)[0]}_tielo"
inputs = sorted(pin for (inst, pin), net in nets.items() if inst == args.spare and net == tie)
output = OUTPUTS.get(args.spare.rsplit("_", 1)[1], "Y")
if not inputs:
    fail(f"{args.spare} has no input on its tie net {tie}")
if (args.spare, output) in nets:
    fail(f"{args.spare} {output} is already on net {nets[(args.spare, output)]}")
if args.omit and args.omit not in inputs + [output]:
    fail(f"{args.omit} is no pin of {args.spare} that the change connects")

# Take one logic net driven by a gate output for each input, clear of clock, scan and spare nets
logic = []
for net in layout.nets:
    pins = layout.connections(net)
    if net.startswith("spare_") or len(pins) < 2 or any(pin in ("CLK", "SI", "SE", "GCLK") for _, pin in pins):
        continue
    if any(pin == "Y" and inst in layout.components for inst, pin in pins):
        logic.append(net)
        if len(logic) == len(inputs):
            break
else:
    fail(f"fewer than {len(inputs)} logic nets driven by a gate output")

# Move each input to its logic net and put the output on a fresh net
connections = []
for pin, net in zip(inputs, logic):
    layout.move_pin(args.spare, pin, tie, net)
    connections.append((args.spare, pin, net))
    say(f"fault: {args.spare} {pin} moved from tie net {tie} to logic net {net}")
layout.add_net(args.net, [(args.spare, output)])
connections.append((args.spare, output, args.net))
say(f"fault: {args.spare} {output} put on the fresh net {args.net}")
layout.save()

# Write the use list, less the omitted pin
os.makedirs(os.path.dirname(os.path.abspath(args.use)), exist_ok=True)
with open(args.use, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["instance", "pin", "net"])
    writer.writerows(row for row in connections if row[1] != args.omit)
say(f"fault: use list {args.use} written with {len(connections) - bool(args.omit)} pins"
    + (f", {args.omit} left out" if args.omit else ""))
