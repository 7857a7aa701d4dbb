#!/usr/bin/env python3
"""Control output register without reset."""

import argparse
import re

from layout_def import Layout, fail, say

CONTROLS = ["st_empty", "st_ready", "dr_valid", "tg_valid", "fw0_valid", "fw1_valid", "axi_bvalid", "axi_rvalid"]
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}
TREE_CELL = re.compile(r"^(BUF|INV|HB)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/final/vanth_stb.def")
args = parser.parse_args()

layout = Layout(args.def_file)
nets = layout.nets_by_pin()


def driver(net):
    return next(((inst, pin) for inst, pin in layout.connections(net) if inst != "PIN" and pin in OUTPUTS), None)


# Walk back from each control output through buffers and inverters to a register
for port in CONTROLS:
    if port not in layout.nets:
        continue
    source = driver(port)
    while source is not None and TREE_CELL.match(layout.component(source[0])[0]):
        source = driver(nets[(source[0], "A")]) if (source[0], "A") in nets else None
    if source is not None and re.match(r"^(SDF|DFF)", layout.component(source[0])[0]) and source[1] == "QN":
        break
else:
    fail(f"no control output among {CONTROLS} is driven by a register")

# Feed the register from its own output, so that reset never reaches it
flop = source[0]
data = nets.get((flop, "D"))
if data is None:
    fail(f"{flop} D is not connected")
layout.move_pin(flop, "D", data, nets[(flop, "QN")])
say(f"fault: {flop}, which drives {port}, now takes D from its own output instead of net {data}")
layout.save()
