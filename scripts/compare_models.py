#!/usr/bin/env python3
"""Timing models against flat timing"""

import argparse
import os
import re
import sys

GROUPS = ("store", "load", "forward", "drain", "tag", "config", "scan", "reset")
FIGURES = ("input setup", "input hold", "output max", "output min")


def write_wrapper(netlist, output):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+vanth_stb\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        sys.exit(f"compare: {netlist} holds no module vanth_stb")
    declarations = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", module.group(2), flags=re.M)
    names = [name.strip() for _, _, names in declarations for name in names.split(",")]
    if not names:
        sys.exit(f"compare: {netlist} declares no ports")

    lines = [f"module vanth_stb_wrapper ({', '.join(names)});"]
    for direction, bounds, group in declarations:
        lines.append(f"  {direction} {bounds or ''}{group.strip()};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += ["  vanth_stb u_block (", connections, "  );", "endmodule", ""]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"compare: wrapper {output} with {len(names)} ports of {netlist}")


def read_figures(path):
    figures = {}
    ports = {}
    through = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "ports":
                ports[words[1]] = (int(words[2]), int(words[3]))
            elif words[0] == "slack":
                group, figure, slack = words[1], words[2], words[3]
                figures[(group, figure)] = None if slack == "none" else float(slack)
                if len(words) > 4:
                    through[(group, figure)] = words[4]
            elif words[0] == "internal":
                through["internal"] = [None if value == "none" else float(value) for value in words[1:4]]
            elif words[0] == "done":
                return ports, figures, through
    raise ValueError(f"{path} ends before its 'done' line")


def table(work, modes, corners):
    failures = []
    rows = []
    largest = None
    sram = set()
    internal = []
    for mode in modes:
        for corner in corners:
            sessions = {}
            for design in ("flat", "model"):
                path = os.path.join(work, f"{design}_{mode}_{corner}.txt")
                try:
                    sessions[design] = read_figures(path)
                except (OSError, ValueError, IndexError) as error:
                    failures.append(f"{mode} {corner}: {design} figures can't be read: {error}")
            if len(sessions) < 2:
                continue
            (flat_ports, flat, flat_through), (model_ports, model, _) = sessions["flat"], sessions["model"]
            if "internal" not in flat_through or None in flat_through["internal"]:
                failures.append(f"{mode} {corner}: the flat session has no register or macro paths")
            else:
                internal.append((mode, corner, *flat_through["internal"]))
            for group in GROUPS:
                if group not in flat_ports or group not in model_ports or sum(flat_ports[group]) == 0:
                    failures.append(f"{mode} {corner}: group {group} has no ports in a session")
                    continue
                if flat_ports[group] != model_ports[group]:
                    failures.append(f"{mode} {corner}: group {group} has ports {flat_ports[group]} flat and "
                                    f"{model_ports[group]} in the model")
                inputs, outputs = flat_ports[group]
                for figure in FIGURES:
                    if (inputs if figure.startswith("input") else outputs) == 0:
                        continue
                    key = (group, figure)
                    if key not in flat or key not in model:
                        failures.append(f"{mode} {corner}: {group} {figure} is missing from a session")
                        continue
                    if flat[key] is None and model[key] is None:
                        rows.append((mode, corner, group, figure, None, None, None, ""))
                        continue
                    if flat[key] is None or model[key] is None:
                        failures.append(f"{mode} {corner}: {group} {figure} is timed in one session only "
                                        f"(flat {flat[key]}, model {model[key]})")
                        continue
                    difference = model[key] - flat[key]
                    mark = flat_through.get(key, "")
                    if mark == "sram":
                        sram.add((group, figure))
                    rows.append((mode, corner, group, figure, flat[key], model[key], difference, mark))
                    if largest is None or abs(difference) > abs(largest[-2]):
                        largest = (mode, corner, group, figure, difference, mark)

    print(f"{'mode':6} {'corner':6} {'group':8} {'figure':12} {'flat':>9} {'model':>9} {'model-flat':>10}  macro")
    for mode, corner, group, figure, flat_slack, model_slack, difference, mark in rows:
        if difference is None:
            print(f"{mode:6} {corner:6} {group:8} {figure:12} {'untimed':>9} {'untimed':>9} {'':>10}")
            continue
        path = "SRAM" if mark == "sram" else ""
        print(f"{mode:6} {corner:6} {group:8} {figure:12} {flat_slack:9.1f} {model_slack:9.1f} {difference:10.1f}  {path}")
    for figure in FIGURES:
        compared = [row for row in rows if row[3] == figure and row[6] is not None]
        if compared:
            mode, corner, group, _, _, _, difference, _ = max(compared, key=lambda row: abs(row[6]))
            print(f"compare: {figure}: largest difference {difference:+.1f} ps, {group}, mode {mode} at {corner}")
    for group, figure in sorted(sram):
        print(f"compare: {group} {figure} reaches the typical-only SRAM view without a register between")
    if not sram:
        print("compare: no port reaches the typical-only SRAM view without a register between")
    for mode, corner, registers, from_macros, to_macros in internal:
        limit = "the SRAM view" if min(from_macros, to_macros) < registers else "register paths"
        print(f"compare: {mode} {corner}: worst slack inside the block {registers:.1f} ps, from the SRAMs "
              f"{from_macros:.1f} ps, into them {to_macros:.1f} ps, so the minimum period rests on {limit}")
    if largest:
        mode, corner, group, figure, difference, mark = largest
        print(f"compare: largest difference {difference:+.1f} ps, {group} {figure}, mode {mode} at {corner}")
    for failure in failures:
        print(f"compare: FAIL {failure}")
    if failures or largest is None:
        print(f"compare: FAIL, {len(failures)} findings")
        return 1
    print(f"compare: {len(rows)} figures of {len(modes)} modes at {len(corners)} corners compared")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a design holding the block as one cell")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--output", required=True)
    compare = commands.add_parser("table", help="print model against flat slack by port group")
    compare.add_argument("--work", required=True)
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.output)
        return 0
    return table(args.work, args.modes, args.corners)


if __name__ == "__main__":
    sys.exit(main())
