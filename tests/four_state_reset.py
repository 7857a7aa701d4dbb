#!/usr/bin/env python3
"""Four-state reset simulation of the netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import prepare_netlist, run_simulator, say, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "four_state", "four_state_reset_tb.sv")
MACRO_MODEL = os.path.join(ROOT, "tb", "fakeregfile_64x64.v")
CONTROLS = 19


def run_one(design, simulator, work):
    os.makedirs(work, exist_ok=True)
    say(f"four state: {design}, work in {work}")
    netlist = prepare_netlist(design, work)
    models = os.path.join(work, "cells.v")
    write_cell_models(models)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([models, MACRO_MODEL, netlist, BENCH]) + "\n")

    log = os.path.join(work, "simulation.log")
    code = run_simulator(simulator, file_list, "four_state_reset_tb", [], log)
    with open(log) as handle:
        text = handle.read()
    known = re.findall(r"^PASS  (\S+) known", text, re.M)
    faults = re.findall(r"^FAIL  ", text, re.M)
    passed = code == 0 and not faults and len(known) == CONTROLS
    say(f"{'PASS' if passed else 'FAIL'}  four state on {design}: {len(known)} of {CONTROLS} control "
        f"outputs known after reset, {len(faults)} faults, simulator exit {code} (log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="netlists (.v) or layouts (.def)")
    parser.add_argument("--simulator", required=True, help="command that runs a file list and a top")
    parser.add_argument("--work", default="build/checks/four_state", help="folder for the runs")
    args = parser.parse_args()

    for path in (BENCH, MACRO_MODEL):
        if not os.path.isfile(path):
            say(f"FAIL  input {path} not found")
            return 1

    # Run each design in a folder of its own
    results = []
    for index, design in enumerate(args.designs):
        name = re.sub(r"\W+", "_", os.path.splitext(design)[0]).strip("_")
        results.append(run_one(design, args.simulator, os.path.join(os.path.abspath(args.work), f"{index}_{name}")))

    passed = sum(results)
    say(f"four state: {passed} of {len(results)} designs passed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
