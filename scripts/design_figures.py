"""Design figures against the specification's targets."""

import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import BUFFER, CELL_LEFS, PHYSICAL_ONLY, TECH_LEF, clock_nets, micron, read_layout, say
from spare_cells import (TIE_KIND, centre, check_ties, classify, count_kinds, find_clusters, read_settings,
                         read_use_list, used_spares)

ASPECT = 1.3
ASPECT_TOLERANCE = 0.005
START_UTILIZATION = 46.0
# The outline is frozen at RTL freeze, so later netlists may drift a little from the start
START_TOLERANCE = 1.0
SLVT_LIMIT = 35.0
CHAINS = 8
CHAIN_SPREAD = 0.10
INTERFACES = [
    ("store", ["st_"], "west"),
    ("load pipes", ["ld0_", "ld1_"], "west"),
    ("forwarded data", ["fw0_", "fw1_"], "east"),
    ("line drain", ["dr_"], "east"),
    ("tag drain", ["tg_"], "east"),
    ("configuration", ["axi_"], "south"),
    ("clocks", ["clk_"], "south"),
    ("resets", ["rst_"], "south"),
    ("test", ["scan_"], "south"),
]
NOT_FUNCTIONAL = ("clk_", "rst_", "scan_")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
# Release 3.0's count, the ceiling from release 4.0 on
HOLD_BUFFER_LIMIT = 1699
HOLD_BUFFER = re.compile(r"^hold\d+$")

rows = []
# Missed targets listed on the pending list as design-figures:ITEM, with their reason
pending = {}


def figure(name, value, limit, passed, item=None):
    verdict = "-" if passed is None else ("PASS" if passed else "FAIL")
    if verdict == "FAIL" and item in pending:
        verdict = "OPEN"
    rows.append((name, value, limit, verdict))
    say(f"{verdict:4}  {name}: {value} (target {limit})")
    if verdict == "OPEN":
        say(f"      listed as pending: {pending[item]}")


def read_pending(path):
    """Rows of the pending list that name a design figure."""
    if not os.path.exists(path):
        return
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^design-figures:(\S+)\s+(.+)$", line.strip())
            if match:
                pending[match.group(1)] = match.group(2)


def start_utilization(netlist, tech, core_area):
    """Cell area of a synthesized netlist, with every flop as its scan twin, over the core."""
    with open(netlist) as handle:
        cells = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s+\S+\s*\(", handle.read(), re.M))
    db = tech.getDB()
    area = 0
    missing = set()
    for cell, count in cells.items():
        cell = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
        master = db.findMaster(cell)
        if master is None:
            missing.add(cell)
            continue
        area += master.getWidth() * master.getHeight() * count
    return area, missing, sum(cells.values())


def start_supply_pins(path):
    """Supply pin shapes of the start layout by net: use and sorted (layer, x1, y1, x2, y2) in DEF units."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        return None
    pins = {}
    for statement in section.group(1).split(";"):
        use = re.search(r"\+ USE (POWER|GROUND)", statement)
        if not use:
            continue
        name = statement.split()[1]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place or place.group(3) != "N":
            raise ValueError(f"supply pin {name} of {path} is not placed unturned")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, int(x1) + x, int(y1) + y, int(x2) + x, int(y2) + y) for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        pins[name] = (use.group(1), sorted(shapes))
    return pins


def layout_supply_pins(block):
    """Supply pin shapes of the layout, in the form of start_supply_pins."""
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = (bterm.getSigType(), sorted(shapes))
    return pins


def shape_text(block, shape):
    layer, *box = shape
    return f"{layer} ({micron(block, box[0]):.3f}, {micron(block, box[1]):.3f}) " \
           f"({micron(block, box[2]):.3f}, {micron(block, box[3]):.3f})"


def cell_area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def trace_chains(block):
    """Follow each chain from scan_in[k] through SI pins and lockup latches to scan_out[k]."""
    lengths = []
    on_chain = set()
    limit = len(block.getInsts())
    for k in range(CHAINS):
        port = block.findBTerm(f"scan_in[{k}]")
        out = block.findBTerm(f"scan_out[{k}]")
        if port is None or out is None or port.getNet() is None or out.getNet() is None:
            lengths.append(0)
            continue
        out_net = out.getNet().getName()
        net = port.getNet()
        flops = 0
        while net is not None:
            stops = []
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                if current.getName() == out_net:
                    stops.append(None)
                for iterm in current.getITerms():
                    pin = iterm.getMTerm().getName()
                    master = iterm.getInst().getMaster().getName()
                    if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                        stops.append(iterm)
                    elif pin == "A" and BUFFER.match(master):
                        following = iterm.getInst().findITerm("Y").getNet()
                        if following is not None:
                            queue.append(following)
            if len(stops) != 1:
                say(f"chain {k}: {len(stops)} chain pins after {flops} flops")
                flops = 0
                break
            if stops[0] is None:
                break
            inst = stops[0].getInst()
            if stops[0].getMTerm().getName() == "SI":
                flops += 1
                on_chain.add(inst.getName())
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
            if flops > limit:
                flops = 0
                break
        lengths.append(flops)
    return lengths, on_chain


def port_registers(block):
    """Registers that take an input port through logic, or drive an output port."""
    found = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name.startswith(NOT_FUNCTIONAL) or bterm.getNet() is None:
            continue
        queue = [bterm.getNet()]
        seen = set()
        forward = bterm.getIoType() == "INPUT"
        while queue:
            net = queue.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster()
                if forward and iterm.isInputSignal():
                    if REGISTER.match(master.getName()):
                        if iterm.getMTerm().getName() == "D":
                            found.add(inst.getName())
                    elif not master.isBlock():
                        for output in inst.getITerms():
                            if output.isOutputSignal() and output.getNet() is not None:
                                queue.append(output.getNet())
                elif not forward and iterm.isOutputSignal():
                    if REGISTER.match(master.getName()):
                        found.add(inst.getName())
                    elif not master.isBlock():
                        for source in inst.getITerms():
                            if source.isInputSignal() and source.getNet() is not None \
                                    and source.getMTerm().getSigType() != "CLOCK":
                                queue.append(source.getNet())
    return found


def nearest_spare(logic, spares):
    """Largest Manhattan distance from a logic cell to its nearest spare, and that cell's index."""
    nearest = numpy.full(len(logic), numpy.inf)
    for x, y in spares:
        numpy.minimum(nearest, numpy.abs(logic[:, 0] - x) + numpy.abs(logic[:, 1] - y), out=nearest)
    worst = int(numpy.argmax(nearest))
    return nearest[worst], worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the start utilization")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty, macro last")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--spef", help="extracted parasitics of the final layout")
    parser.add_argument("--spare-settings", required=True, help="spare-cell settings of the flow")
    parser.add_argument("--specification", required=True, help="specification with the spare-cell distance bound")
    parser.add_argument("--start", required=True, help="start layout, whose supply pins the layout keeps")
    parser.add_argument("--use", help="use list of a change (instance,pin,net for every pin of each used spare)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--report", default="build/reports/design_figures.txt")
    parser.add_argument("--pending", default="tb/pending", help="pending list, whose design-figures rows are open")
    args = parser.parse_args()
    read_pending(args.pending)

    for path in [args.netlist, args.sdc, args.start] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            say(f"FAIL  input {path} not found")
            return 1
    settings = read_settings(args.spare_settings, args.specification)
    spare_use, use_problems = read_use_list(args.use) if args.use else (None, [])
    tech, design, block = read_layout(args.def_file, args.tech_lef, args.lef, args.liberty)
    units = block.getDbUnitsPerMicron()

    # Outline
    die = block.getDieArea()
    width, height = micron(block, die.dx()), micron(block, die.dy())
    aspect = height / width
    figure("outline aspect", f"{width:.3f} x {height:.3f} um, {aspect:.4f}", f"{ASPECT} +- {ASPECT_TOLERANCE:.1%}",
           abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE)

    # Supply pins against the start layout, shape by shape
    try:
        start_pins = start_supply_pins(args.start)
    except ValueError as error:
        start_pins = None
        say(f"FAIL  {error}")
    layout_pins = layout_supply_pins(block)
    if not start_pins:
        figure("supply pins", f"none read from {args.start}", "those of the start layout", False)
    for net in sorted(set(start_pins or {}) | set(layout_pins)):
        use, start_shapes = (start_pins or {}).get(net, ("none", []))
        layout_use, shapes = layout_pins.get(net, ("none", []))
        layers = ", ".join(sorted({shape[0] for shape in shapes})) or "no layer"
        missing = [shape for shape in start_shapes if shape not in shapes]
        extra = [shape for shape in shapes if shape not in start_shapes]
        if use == layout_use and shapes == start_shapes:
            value = f"{len(shapes)} shapes on {layers}, as in the start layout"
        else:
            value = f"{layout_use} with {len(shapes)} shapes on {layers}, start {use} with {len(start_shapes)}"
            if missing:
                value += f", first missing {shape_text(block, missing[0])}"
            if extra:
                value += f", first added {shape_text(block, extra[0])}"
        figure(f"supply pins {net}", value, "equal to the start layout's", use == layout_use and shapes == start_shapes)

    # Cells by class, spares apart
    classes = classify(block)
    figure("cells", ", ".join(f"{len(classes[kind])} {kind}" for kind in
                              ("logic", "clock tree", "spare", "macro", "tap", "fill", "unplaced")), "none", None)
    if classes["unplaced"]:
        figure("unplaced cells", f"{len(classes['unplaced'])}, such as {classes['unplaced'][0].getName()}", "none",
               False)

    # Hold buffers, by the name that hold repair gives them
    holds = [inst for inst in block.getInsts() if HOLD_BUFFER.match(inst.getName())]
    masters = Counter(inst.getMaster().getName().split("_")[0] for inst in holds)
    figure("hold buffers", f"{len(holds):,} ({sum(cell_area(inst) for inst in holds) / units ** 2:.1f} um2; "
           + ", ".join(f"{count} {master}" for master, count in masters.most_common()) + ")",
           f"at most {HOLD_BUFFER_LIMIT:,}", len(holds) <= HOLD_BUFFER_LIMIT, "hold_buffers")

    # Utilization with and without the spares
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    area, missing, count = start_utilization(args.netlist, tech, core_area)
    spare_area = sum(cell_area(inst) for inst in classes["spare"])
    value = 100.0 * area / core_area
    figure("start utilization", f"{value:.1f}% ({count} cells of {args.netlist}, flops as scan flops, "
           f"over {core_area / units ** 2:.0f} um2)", f"{START_UTILIZATION:.0f}% +- {START_TOLERANCE:.0f}",
           not missing and abs(value - START_UTILIZATION) <= START_TOLERANCE)
    if missing:
        say(f"FAIL  no LEF for {sorted(missing)[:5]}")
    figure("start utilization with spares", f"{100.0 * (area + spare_area) / core_area:.1f}% "
           f"({len(classes['spare'])} spare cells, {spare_area / units ** 2:.1f} um2)", "none", None)
    placed = sum(cell_area(inst) for kind in ("logic", "clock tree", "macro", "tap") for inst in classes[kind])
    figure("final utilization", f"{100.0 * (placed + spare_area) / core_area:.1f}% with spares, "
           f"{100.0 * placed / core_area:.1f}% without (fill and decap left out)", "none", None)

    # Vt mix of the logic, spares left out
    flavours = Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for kind in ("logic", "clock tree")
                       for inst in classes[kind])
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 100.0
    figure("SLVT share", f"{share:.1f}% of {total} cells ({flavours['SL']} SLVT, {flavours['L']} LVT, "
           f"{len(classes['spare'])} spares apart)", f"at most {SLVT_LIMIT:.0f}%", total > 0 and share <= SLVT_LIMIT)

    # Spare count by kind
    clusters, problems = find_clusters(block, settings.masters)
    counts = count_kinds(clusters)
    used = used_spares(clusters, spare_use)
    for kind in settings.masters:
        wanted = settings.clusters * settings.per_cluster.get(kind, 1)
        value = f"{counts[kind]} {settings.masters[kind]} in {len(clusters)} clusters"
        if spare_use is not None and kind != TIE_KIND:
            value += f", {counts[kind] - len(used.get(kind, []))} free"
        figure(f"spare {kind}", value, f"{wanted} ({settings.clusters} clusters x {settings.per_cluster.get(kind, 1)})",
               counts[kind] == wanted)
    if spare_use is not None:
        figure("spares used", f"{sum(len(names) for names in used.values())}"
               + "".join(f", {len(names)} {kind} ({' '.join(names)})" for kind, names in sorted(used.items())),
               f"those of {args.use}", None)

    # Spare ties and open outputs, used spares as listed
    problems += use_problems + check_ties(block, clusters, spare_use)
    for problem in problems:
        say(f"FAIL  spare: {problem}")
    if spare_use is None:
        figure("spare connections", f"{len(problems)} wrong, first: {problems[0]}" if problems else "all as tied",
               "inputs on the cluster's tie net, outputs open", not problems)
    else:
        figure("spare connections", f"{len(problems)} wrong, first: {problems[0]}" if problems else
               f"free spares as tied, {sum(len(names) for names in used.values())} used as listed",
               "free spares' inputs on the cluster's tie net and outputs open, used spares on the listed nets",
               not problems)

    # Largest distance from a logic cell to the nearest spare of each kind
    logic = numpy.array([centre(inst) for inst in classes["logic"]], dtype=float) / units
    for kind in settings.masters:
        if kind == TIE_KIND:
            continue
        spares = numpy.array([centre(cluster.cells[kind]) for cluster in clusters.values() if kind in cluster.cells],
                             dtype=float).reshape(-1, 2) / units
        bound = settings.distance[kind]
        if len(logic) == 0 or len(spares) == 0:
            figure(f"spare distance {kind}", f"{len(logic)} logic cells, {len(spares)} spares", f"at most {bound} um",
                   False)
            continue
        distance, worst = nearest_spare(logic, spares)
        figure(f"spare distance {kind}", f"{distance:.1f} um Manhattan, from {classes['logic'][worst].getName()} "
               f"at ({logic[worst][0]:.1f}, {logic[worst][1]:.1f})", f"at most {bound:.1f} um", distance <= bound)

    # Same distance to the spares that a change left free. The bound holds for the grid as placed, so a
    # used spare may stretch it and the figure is reported only.
    if spare_use is not None:
        for kind in settings.masters:
            if kind == TIE_KIND:
                continue
            free = [cluster.cells[kind] for cluster in clusters.values()
                    if kind in cluster.cells and cluster.cells[kind].getName() not in spare_use]
            spares = numpy.array([centre(inst) for inst in free], dtype=float).reshape(-1, 2) / units
            if len(logic) == 0 or len(spares) == 0:
                figure(f"free spare distance {kind}", f"{len(logic)} logic cells, {len(spares)} free spares", "none",
                       None)
                continue
            distance, worst = nearest_spare(logic, spares)
            figure(f"free spare distance {kind}", f"{distance:.1f} um Manhattan to {len(spares)} free, from "
                   f"{classes['logic'][worst].getName()} at ({logic[worst][0]:.1f}, {logic[worst][1]:.1f})",
                   f"none ({settings.distance[kind]:.1f} um with every spare)", None)

    # Scan chains, spare flops left out
    lengths, on_chain = trace_chains(block)
    spread = max(lengths) / min(lengths) - 1 if min(lengths) > 0 else float("inf")
    figure("scan chains", f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {spread:.1%}",
           f"{CHAINS} within {CHAIN_SPREAD:.0%}", min(lengths) > 0 and spread <= CHAIN_SPREAD)
    spare_flops = sorted(inst.getName() for inst in classes["spare"] if REGISTER.match(inst.getMaster().getName()))
    if spare_use is None:
        chained = [name for name in spare_flops if name in on_chain]
        figure("spare flops off the chains", f"{len(spare_flops) - len(chained)} of {len(spare_flops)}"
               + (f", {chained[0]} is on a chain" if chained else ""), "all", not chained)
    else:
        # A used flop joins a chain through its listed SI, which the connection check holds to the list
        free_flops = [name for name in spare_flops if name not in spare_use]
        chained = [name for name in free_flops if name in on_chain]
        used_chained = [name for name in spare_flops if name in spare_use and name in on_chain]
        figure("spare flops off the chains", f"{len(free_flops) - len(chained)} of {len(free_flops)} free"
               + (f", {chained[0]} is on a chain" if chained else "")
               + f", {len(used_chained)} of {len(spare_flops) - len(free_flops)} used on a chain",
               "every free one", not chained)

    # Pin edges
    edges = defaultdict(Counter)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        interface = next((entry for entry in INTERFACES if name.startswith(tuple(entry[1]))), None)
        location = bterm.getFirstPinLocation()
        if interface is None or location is None:
            edges[("other", "none")]["unplaced" if location is None else "unlisted"] += 1
            continue
        x, y = location[1], location[2]
        distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        edges[(interface[0], interface[2])][min(distance, key=distance.get)] += 1
    for (interface, wanted), sides in edges.items():
        text = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
        figure(f"pin edge {interface}", text, wanted, set(sides) == {wanted})

    # Clock arrival at the port registers
    registers = sorted(port_registers(block))
    say(f"timing: {len(registers)} port registers; reading constraints"
        + (" and parasitics" if args.spef else ", no parasitics"))
    evaluate = design.evalTclString
    evaluate("set ::clock_tree_built 1")
    evaluate(f"read_sdc {{{args.sdc}}}")
    if args.spef:
        evaluate(f"read_spef {{{args.spef}}}")
    clock_of = {name: port for name, (net, port, kind) in clock_nets(block).items()}
    pins = " ".join(f"{{{name}/CLK}}" for name in registers)
    values = evaluate(f"set values {{}}; foreach pin {{{pins}}} {{lappend values [get_property [get_pins $pin] "
                      f"arrival_max_rise]}}; return $values").split()
    arrivals = defaultdict(list)
    for name, value in zip(registers, values):
        clock_net = block.findInst(name).findITerm("CLK").getNet()
        clock = clock_of.get(clock_net.getName() if clock_net else None, "none")
        try:
            arrivals[clock].append(float(value))
        except ValueError:
            arrivals[clock].append(None)
    if len(values) != len(registers):
        figure("port register arrivals", f"{len(values)} of {len(registers)} read", "all", False)
    source = os.path.basename(args.spef) if args.spef else "no parasitics"
    for clock, values in sorted(arrivals.items()):
        known = [value for value in values if value is not None]
        if not known:
            figure(f"port registers on {clock}", f"{len(values)} registers, no arrival", "none", False)
            continue
        figure(f"insertion delay {clock}", f"{statistics.mean(known):.1f} ps mean, {min(known):.1f} to "
               f"{max(known):.1f} ps at {len(known)} port registers, slow corner, {source}", "none", None)
        figure(f"port register skew {clock}", f"{max(known) - min(known):.1f} ps", "none", None)

    failed = [row for row in rows if row[3] == "FAIL"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(f"Design figures of {os.path.abspath(args.def_file)}\n\n")
        widths = [max(len(str(row[i])) for row in rows + [("figure", "value", "target", "result")]) for i in range(4)]
        for row in [("figure", "value", "target", "result")] + rows:
            handle.write("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip() + "\n")
    say(f"figures: table written to {args.report}")
    opened = [row for row in rows if row[3] == "OPEN"]
    say(f"figures: {len(failed)} of {sum(1 for row in rows if row[3] != '-')} targets missed"
        + (f", {len(opened)} more missed and listed as pending" if opened else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
