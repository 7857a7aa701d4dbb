"""Hold buffers and clock skew of two releases' layouts, with trial layouts beside them."""

import argparse
import collections
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

CLASSES = ["ports", "scan", "macro", "clk_core", "clk_cfg", "between"]
CORNERS = ["SS", "TT", "FF"]
MACRO_PIN = re.compile(r"u_bank\.u_(low|high)/")


def say(message):
    print(message, flush=True)


def stop(message):
    say(f"hold skew trace: FAIL {message}")
    sys.exit(1)


def run_session(args, label, tag, corner, layout, parasitics):
    """Dump one layout at one corner with the router, or only its hold buffers without parasitics."""
    output = os.path.join(args.work, f"{label}_{tag}.txt")
    log = os.path.join(args.work, f"{label}_{tag}.log")
    environment = dict(os.environ, TRACE_LAYOUT=layout, TRACE_OUTPUT=output, TRACE_CORNER=corner,
                       TRACE_SDC=args.sdc, TRACE_WIRE_RC=args.wire_rc, PLATFORM_DIR=args.platform_dir)
    if parasitics:
        environment["TRACE_SPEF"] = parasitics
        environment["TRACE_LIBS"] = args.libs[corner]
    say(f"hold skew trace: {label} {tag}, {layout}")
    with open(log, "w") as handle:
        result = subprocess.run(args.router.split() + [args.tcl], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(output):
        stop(f"{label} {tag}: the session failed, see {log}")
    return output


def load(path):
    data = {"cell": {}, "sink": {}, "end": {}, "through": {}, "hold": {}, "spare": [], "worst": {}}
    with open(path) as handle:
        for line in handle:
            field = line.split()
            kind = field[0]
            if kind == "cell":
                data["cell"][field[1]] = dict(master=field[2], clock=field[3], x=float(field[4]), y=float(field[5]),
                                              parent=field[6], arrival=float(field[7]), output=float(field[8]),
                                              slew=float(field[9]), fanout=int(field[10]), wire=float(field[11]))
            elif kind == "sink":
                data["sink"][field[1]] = dict(kind=field[2], clock=field[3], parent=field[4], x=float(field[5]),
                                              y=float(field[6]), arrival=float(field[7]), slew=float(field[8]),
                                              wire=float(field[9]))
            elif kind in ("endpoint", "through"):
                if kind == "through":
                    key = field.pop(1)
                    if field[1] == "-":
                        data["through"][key] = None
                        continue
                else:
                    key = field[1]
                path = dict(end=field[1], start=field[2], launch=field[3], capture=field[4], slack=float(field[5]),
                            skew=float(field[6]), buffer_delay=float(field[7]),
                            buffers=[] if field[8] == "-" else field[8].split(","))
                path["class"] = path_class(path)
                path["bare"] = path["slack"] - path["buffer_delay"]
                data["end" if kind == "endpoint" else "through"][key] = path
            elif kind == "hold":
                data["hold"][field[1]] = field[2]
            elif kind == "spare":
                data["spare"].append(tuple(float(value) for value in field[2:6]))
            elif kind == "worst":
                data["worst"][field[1]] = float(field[2])
    return data


def path_class(path):
    """Class of a hold path, in the order of the flow's own hold report."""
    if MACRO_PIN.search(path["end"]):
        return "macro"
    if path["start"].startswith("port:"):
        return "ports"
    if path["end"].endswith("/SI"):
        return "scan"
    if path["launch"] != path["capture"]:
        return "between"
    return path["capture"]


def clock_pin(pin):
    return pin.rsplit("/", 1)[0] + "/CLK"


def gate_of(data, sink):
    """Clock gate above a sink, or 'ungated'."""
    name = data["sink"][sink]["parent"]
    while name in data["cell"]:
        if data["cell"][name]["master"].startswith("ICG"):
            return name
        name = data["cell"][name]["parent"]
    return "ungated"


def core_registers(data):
    return {pin: sink for pin, sink in data["sink"].items()
            if sink["kind"] == "register" and sink["clock"] == "clk_core"}


def spread(values):
    return min(values), statistics.mean(values), max(values), max(values) - min(values), statistics.pstdev(values)


def gate_groups(data):
    groups = collections.defaultdict(list)
    for pin in core_registers(data):
        groups[gate_of(data, pin)].append(pin)
    return groups


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def lef_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def hold_counts(data, tree_step):
    """Hold buffers by class of the path they serve, and by the repair that added them."""
    counts = collections.Counter()
    for name in data["hold"]:
        path = data["through"].get(name)
        kind = path["class"] if path else "none"
        counts[kind] += 1
        counts[(kind, "tree" if name in tree_step else "route")] += 1
    return counts


def macro_branch(data):
    registers = [sink["arrival"] for sink in core_registers(data).values()]
    write = [sink["arrival"] for pin, sink in data["sink"].items() if pin.endswith("/wclk")]
    read = [sink["arrival"] for pin, sink in data["sink"].items() if pin.endswith("/rclk")]
    taps = {}
    for port in ("wclk", "rclk"):
        root = data["cell"].get(f"macro_{port}_root")
        if root:
            parent = data["cell"].get(root["parent"])
            taps[port] = (root["parent"], parent["output"] if parent else 0.0)
    return statistics.mean(registers), statistics.mean(write), statistics.mean(read), taps


def write_pins(data, margin):
    pins = [path for path in data["end"].values() if path["class"] == "macro" and "/w" in path["end"]]
    under = [path for path in pins if path["bare"] < margin]
    return len(pins), len(under)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="router session command")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_skew_trace.tcl"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="CORNER='files' for SS, TT and FF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", nargs="+", required=True,
                        help="LABEL=final.odb,final.spef,tree_step.odb")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="router sessions at once")
    parser.add_argument("--reuse", action="store_true", help="read the dumps of an earlier run")
    args = parser.parse_args()
    args.libs = dict(entry.split("=", 1) for entry in args.libs)
    for corner in CORNERS:
        if not args.libs.get(corner, "").split():
            stop(f"no Liberty for {corner}")
    os.makedirs(args.work, exist_ok=True)

    # Dump every layout at FF, the two releases at every corner and at their tree step
    layouts = {}
    for entry in args.layout:
        label, fields = entry.split("=", 1)
        final, spef, tree = fields.split(",")
        layouts[label] = dict(final=final, spef=spef, tree=tree)
        for path in (final, spef, tree):
            if not os.path.isfile(path):
                stop(f"{label}: missing input {path}")
    if args.base not in layouts or args.new not in layouts:
        stop("the base and new releases need a layout each")
    sessions = []
    for label, layout in layouts.items():
        releases = label in (args.base, args.new)
        for corner in CORNERS if releases else ["SS", "FF"]:
            sessions.append((label, corner, corner, layout["final"], layout["spef"]))
        sessions.append((label, "tree", "FF", layout["tree"], ""))
        if releases:
            sessions.append((label, "estimate", "FF", layout["tree"], "placement"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        waiting = [pool.submit(run_session, args, *session) for session in sessions
                   if not (args.reuse and os.path.isfile(os.path.join(args.work, f"{session[0]}_{session[1]}.txt")))]
        for future in waiting:
            future.result()
    dumps = collections.defaultdict(dict)
    for label, tag, *rest in sessions:
        dumps[label][tag] = load(os.path.join(args.work, f"{label}_{tag}.txt"))
    areas = lef_areas(args.lef)
    base, new = dumps[args.base], dumps[args.new]
    margin = args.margin
    out = ["Hold buffers and clock skew, written by scripts/hold_skew_trace.py", ""]
    for label, layout in layouts.items():
        out.append(f"{label:<6} {layout['final']}")
        out.append(f"{'':<6} {layout['spef']}")
    out += ["", f"Func mode, the router's timer on each layout's own extraction, hold margin {margin:.0f} ps.",
            "Latency is the rising edge's, midway between early and late arrival, in ps.", ""]

    # Hold buffers by class and repair step
    out.append("Hold buffers by the class of the worst hold path through each (FF)")
    rows = []
    counts = {label: hold_counts(dumps[label]["FF"], dumps[label]["tree"]["hold"]) for label in (args.base, args.new)}
    for kind in CLASSES + ["none"]:
        if not any(counts[label][kind] for label in counts):
            continue
        row = [kind]
        for label in (args.base, args.new):
            row += [counts[label][kind], counts[label][(kind, "tree")], counts[label][(kind, "route")]]
        rows.append(row)
    row = ["all"]
    for label in (args.base, args.new):
        holds = dumps[label]["FF"]["hold"]
        tree = sum(1 for name in holds if name in dumps[label]["tree"]["hold"])
        row += [len(holds), tree, len(holds) - tree]
    rows.append(row)
    header = ["class"]
    for label in (args.base, args.new):
        header += [f"{label} all", f"{label} tree step", f"{label} global route"]
    out += table(rows, header)
    for label in (args.base, args.new):
        holds = dumps[label]["FF"]["hold"]
        area = sum(areas.get(master, 0.0) for master in holds.values())
        masters = collections.Counter(holds.values())
        out.append(f"{label}: {len(holds)} hold buffers, {area:.1f} um2, "
                   + ", ".join(f"{count} {master.split('_')[0]}" for master, count in masters.most_common()))
    out.append("")

    # Endpoints that would miss the margin without their hold buffers
    out.append(f"Endpoints under {margin:.0f} ps of hold slack at FF with their hold buffers' delay taken off the path")
    rows = []
    for kind in CLASSES:
        row = [kind]
        for data in (base["FF"], new["FF"]):
            ends = [path for path in data["end"].values() if path["class"] == kind]
            under = [path for path in ends if path["bare"] < margin]
            buffered = sum(1 for path in ends if path["buffers"])
            row += [len(ends), buffered, len(under), f"{sum(margin - path['bare'] for path in under):.0f}"]
        rows.append(row)
    header = ["class"]
    for label in (args.base, args.new):
        header += [f"{label} endpoints", "buffered", "under", "deficit ps"]
    out += table(rows, header)
    out.append("")

    # Register latency by corner
    out.append("clk_core register clock pins: latency and skew, and the spread of the clock gates' group means")
    rows = []
    for corner in CORNERS:
        for label in (args.base, args.new):
            data = dumps[label][corner]
            low, mean, high, skew, deviation = spread([sink["arrival"] for sink in core_registers(data).values()])
            groups = gate_groups(dumps[label]["FF"])
            means = [statistics.mean(data["sink"][pin]["arrival"] for pin in pins) for pins in groups.values()]
            rows.append([corner, label, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}", f"{deviation:.2f}",
                         f"{max(means) - min(means):.1f}", f"{statistics.pstdev(means):.2f}"])
    out += table(rows, ["corner", "layout", "min", "mean", "max", "skew", "sd", "gate means range", "gate means sd"])
    for label in (args.base, args.new):
        estimate, final = dumps[label]["estimate"], dumps[label]["FF"]
        pins = [pin for pin in core_registers(final) if pin in estimate["sink"]]
        before = [estimate["sink"][pin]["arrival"] for pin in pins]
        change = [final["sink"][pin]["arrival"] - estimate["sink"][pin]["arrival"] for pin in pins]
        out.append(f"{label}: at the tree step (placement estimate) FF skew {max(before) - min(before):.1f}, sd "
                   f"{statistics.pstdev(before):.2f}; routing moved each register by {statistics.mean(change):+.1f} "
                   f"on average, sd {statistics.pstdev(change):.2f}")
    out.append("")

    # Gate groups at FF: arrival at the gate, the gate, and the tree below it
    out.append("clk_core at FF by clock gate: arrival at the gate (above), gate delay, tree below the gate (below)")
    rows = []
    for label in (args.base, args.new):
        data = base["FF"] if label == args.base else new["FF"]
        parts = collections.defaultdict(list)
        for pin, sink in core_registers(data).items():
            gate = gate_of(data, pin)
            if gate == "ungated":
                continue
            cell = data["cell"][gate]
            parts["above"].append(cell["arrival"])
            parts["gate"].append(cell["output"] - cell["arrival"])
            parts["below"].append(sink["arrival"] - cell["output"])
            parts["total"].append(sink["arrival"])
        for part in ("above", "gate", "below", "total"):
            low, mean, high, skew, deviation = spread(parts[part])
            rows.append([label, part, f"{mean:.1f}", f"{skew:.1f}", f"{deviation:.2f}"])
        rows.append([label, "cov(above, below)", f"{statistics.covariance(parts['above'], parts['below']):.1f}", "", ""])
    out += table(rows, ["layout", "part", "mean", "range", "sd"])
    out.append("")

    # Gate pairs that the new layout's functional hold buffers serve
    out.append(f"Gate pairs of the clk_core endpoints under the margin in {args.new} (FF), launch minus capture latency")
    pairs = collections.defaultdict(list)
    for pin, path in new["FF"]["end"].items():
        if path["class"] != "clk_core" or path["bare"] >= margin:
            continue
        launch, capture = clock_pin(path["start"]), clock_pin(pin)
        pairs[(gate_of(new["FF"], launch), gate_of(new["FF"], capture))].append(
            (new["FF"]["sink"][launch]["arrival"] - new["FF"]["sink"][capture]["arrival"],
             base["FF"]["sink"][launch]["arrival"] - base["FF"]["sink"][capture]["arrival"]))
    rows = []
    for (launch, capture), values in sorted(pairs.items(), key=lambda item: -len(item[1]))[:10]:
        rows.append([len(values), launch.replace(".u_cell", "").replace("\\", ""),
                     capture.replace(".u_cell", "").replace("\\", ""),
                     f"{statistics.mean(value[1] for value in values):+.1f}",
                     f"{statistics.mean(value[0] for value in values):+.1f}"])
    out += table(rows, ["endpoints", "launch gate", "capture gate", args.base, args.new])
    out.append("")

    # Clock gates' trees from the root, for the gates of those pairs
    out.append("Path from the root to the busiest gates of those pairs (FF, output arrival of each cell)")
    gates = []
    for launch, capture in sorted(pairs, key=lambda pair: -len(pairs[pair]))[:3]:
        for gate in (launch, capture):
            if gate not in gates and gate != "ungated":
                gates.append(gate)
    for gate in gates:
        for label in (args.base, args.new):
            data = dumps[label]["FF"]
            chain = []
            name = gate
            while name in data["cell"]:
                cell = data["cell"][name]
                chain.append(f"{name.replace('_clk_core', '').replace('clkbuf_', '').replace(chr(92), '')} "
                             f"{cell['master'].split('_')[0]} {cell['output']:.0f}")
                name = cell["parent"]
            out.append(f"{label:<4} {' < '.join(chain)}")
    out.append("")

    # Macro branch
    out.append("Macro clock branch at FF")
    rows = []
    for label in (args.base, args.new):
        data = dumps[label]["FF"]
        registers, write, read, taps = macro_branch(data)
        pins, under = write_pins(data, margin)
        rows.append([label, f"{registers:.1f}", f"{write:.1f}", f"{read:.1f}", f"{registers - write:.1f}",
                     f"{under} of {pins}", " ".join(f"{port} on {net} ({time:.0f})" for port, (net, time) in taps.items())])
    out += table(rows, ["layout", "registers", "write clock", "read clock", "write lead", "write pins under",
                        "root taps"])
    out.append("")

    # Spares beside the leaf buffers of the new layout
    spares = new["FF"]["spare"]
    if spares:
        leaves = collections.defaultdict(list)
        for sink in core_registers(new["FF"]).values():
            leaves[sink["parent"]].append(sink)
        near = []
        for name, sinks in leaves.items():
            cell = new["FF"]["cell"].get(name)
            if not cell:
                continue
            gap = min(max(box[0] - cell["x"], cell["x"] - box[2], 0.0) + max(box[1] - cell["y"], cell["y"] - box[3], 0.0)
                      for box in spares)
            near.append((gap, name, sinks))
        close = [entry for entry in near if entry[0] < 2.0]
        rest = [entry for entry in near if entry[0] >= 2.0]
        wire = lambda group: statistics.mean(entry[2][0]["wire"] for entry in group)
        out.append(f"Leaf buffers of {args.new} within 2 um of a spare cell: {len(close)} of {len(near)}, mean leaf net "
                   f"{wire(close):.1f} um against {wire(rest):.1f} um for the others")
        for label in (args.base, args.new):
            data = dumps[label]["FF"]
            nets = {}
            for sink in core_registers(data).values():
                nets[sink["parent"]] = sink["wire"]
            out.append(f"{label}: {len(nets)} register leaf nets, mean {statistics.mean(nets.values()):.1f} um, "
                       f"largest {max(nets.values()):.1f} um")
        out.append("")

    # Every layout side by side
    out.append("Layouts side by side (hold buffers from the final layout, skew and lead at FF, slew at SS)")
    rows = []
    for label, layout in layouts.items():
        data, slow = dumps[label]["FF"], dumps[label]["SS"]
        count = hold_counts(data, dumps[label]["tree"]["hold"])
        tree = sum(1 for name in data["hold"] if name in dumps[label]["tree"]["hold"])
        registers, write, read, taps = macro_branch(data)
        low, mean, high, skew, deviation = spread([sink["arrival"] for sink in core_registers(data).values()])
        slews = [cell["slew"] for cell in slow["cell"].values()] + [sink["slew"] for sink in slow["sink"].values()]
        root = [cell for cell in data["cell"].values() if cell["parent"] == "port:clk_core"]
        rows.append([label, len(data["hold"]), tree, len(data["hold"]) - tree] + [count[kind] for kind in
                    ["ports", "scan", "macro", "clk_core"]] +
                    [f"{sum(areas.get(master, 0.0) for master in data['hold'].values()):.1f}",
                     f"{skew:.1f}", f"{deviation:.2f}", f"{registers - write:.1f}", f"{max(slews):.1f}",
                     f"{slow['worst']['setup']:.1f}", f"{data['worst']['hold']:.1f}",
                     root[0]["master"].split("_")[0] if root else "-"])
    out += table(rows, ["layout", "holds", "tree", "route", "ports", "scan", "macro", "clk_core", "um2", "skew", "sd",
                        "write lead", "slew SS", "setup SS", "hold FF", "root"])

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    say("\n".join(out))
    say(f"hold skew trace: wrote {args.report}")


if __name__ == "__main__":
    main()
