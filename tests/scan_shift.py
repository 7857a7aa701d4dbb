#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import fail, prepare_netlist, read_instances, run_simulator, say, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MACRO_MODEL = os.path.join(ROOT, "tb", "fakeregfile_64x64.v")
CHAINS = 8
SPARE_PREFIX = "spare_"
EXTRA_CYCLES = 256


def read_use(path):
    """Spare flops that a change's use list puts into a chain (their SI on a net)."""
    used = set()
    if not path:
        return used
    if not os.path.isfile(path):
        fail(f"spare use list {path} not found")
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["pin"] == "SI" and not row["net"].startswith(SPARE_PREFIX):
                used.add(row["instance"])
    return used


def trace_chains(netlist, used=frozenset()):
    """Follow each chain from scan_in[k] to scan_out[k] and return its flops and polarity."""
    instances, assigns = read_instances(netlist)
    say(f"trace: {len(instances)} instances in {netlist}")

    # Join nets that an assign makes equal
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net
    for left, right in assigns:
        if root(left) != root(right):
            alias[root(left)] = root(right)

    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = root(net)
            if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "SN", "CON"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Find the scan pins, lockup latches or scan output that a net reaches through buffers and inverters
    def next_stops(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == out:
                found.append((None, None, current, inverted))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append((name, pin, current, inverted))
                elif pin == "D" and cell.startswith("DLL"):
                    found.append((name, pin, current, inverted))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", cell) and "Y" in pins:
                    queue.append((root(pins["Y"]), inverted ^ cell.startswith("INV")))
        return found

    scan_flops = {name for name, (cell, pins) in instances.items() if cell.startswith("SDF")}
    chains = []
    on_chain = set()
    for k in range(CHAINS):
        net = root(f"scan_in[{k}]")
        out = root(f"scan_out[{k}]")
        flops = []
        latches = 0
        inverting = 0
        while True:
            ends = next_stops(net)
            if len(ends) != 1:
                fail(f"trace: chain {k} branches or ends after {flops[-1] if flops else 'its input'} "
                     f"({len(ends)} chain pins reached from net {net})")
            name, pin, net, inverted = ends[0]
            inverting ^= inverted
            if name is None:
                break
            if pin == "D":
                latches += 1
                net = root(instances[name][1]["Q"])
                continue
            if name in on_chain:
                fail(f"trace: chain {k} meets {name} a second time")
            on_chain.add(name)
            flops.append(name)
            inverting ^= 1
            net = root(instances[name][1]["QN"])
        chains.append((flops, inverting, latches))
        say(f"trace: chain {k}: {len(flops)} flops, {latches} lockup latches, "
            f"{'inverting' if inverting else 'not inverting'}")

    # Free spare flops stay out of the chains, every other scan flop is on one, the used spares too
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)} - set(used)
    unknown = sorted(set(used) - scan_flops)
    if unknown:
        fail(f"trace: the use list names spare flops that the netlist lacks, such as {unknown[:3]}")
    chained = sorted(spares & on_chain)
    if chained:
        fail(f"trace: {len(chained)} spare flops are on a chain, such as {chained[:3]}")
    off_chain = sorted(scan_flops - spares - on_chain)
    if off_chain:
        fail(f"trace: {len(off_chain)} scan flops are on no chain, such as {off_chain[:3]}")
    say(f"trace: all {len(scan_flops) - len(spares)} scan flops are on the {CHAINS} chains "
        f"({len(used)} used spare flops among them), {len(spares)} free spare flops on none")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="scan-inserted netlist (.v) or layout (.def)")
    parser.add_argument("--simulator", required=True, help="command that runs a file list and a top")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the run")
    parser.add_argument("--spare-use", help="use list of a change's spares, whose flops must be on a chain")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    say(f"scan shift: {args.design}, work in {work}")
    for path in (BENCH, MACRO_MODEL):
        if not os.path.isfile(path):
            fail(f"input {path} not found")

    netlist = prepare_netlist(args.design, work)
    chains = trace_chains(netlist, read_use(args.spare_use))
    lengths = [len(flops) for flops, _, _ in chains]
    if min(lengths) == 0:
        fail("trace: a chain holds no flop")

    models = os.path.join(work, "cells.v")
    write_cell_models(models)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([models, MACRO_MODEL, netlist, BENCH]) + "\n")

    cycles = max(lengths) + EXTRA_CYCLES
    plusargs = [f"+cycles={cycles}"]
    for k, (flops, inverting, _) in enumerate(chains):
        plusargs += [f"+length{k}={len(flops)}", f"+invert{k}={inverting}"]
    log = os.path.join(work, "simulation.log")
    code = run_simulator(args.simulator, file_list, "scan_shift_tb", plusargs, log)

    with open(log) as handle:
        text = handle.read()
    passed = re.findall(r"^PASS  chain (\d+)", text, re.M)
    failed = re.findall(r"^FAIL  chain (\d+)", text, re.M)
    if code != 0 or failed or len(passed) != CHAINS:
        fail(f"scan shift: {len(passed)} of {CHAINS} chains passed, simulator exit {code} (log {log})")
    say(f"PASS  scan shift: all {CHAINS} chains shift {cycles} cycles on {args.design}, "
        f"lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
