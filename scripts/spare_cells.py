"""Spare cells of a layout."""

import csv
import os
import re
from collections import Counter, defaultdict

from layout_db import BUFFER, PHYSICAL_ONLY, clock_nets

PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{2})_(\d{2})_(\w+)$")
TIE_KIND = "tie"
TIE_OUTPUT = "L"
SETTINGS = ("columns", "rows", "max_distance")
USE_COLUMNS = ["instance", "pin", "net"]
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MXR90": "FW", "MX": "FS",
                "MYR90": "FE"}


def tie_net_name(cluster):
    return f"{PREFIX}{cluster}_tielo"


class Cluster:
    def __init__(self, name):
        self.name = name
        self.tie = None
        self.cells = {}


def find_clusters(block, masters):
    """Group the spare instances by cluster. masters maps each kind, the tie included, to its master.

    Return the clusters by name and a list of naming problems.
    """
    clusters = {}
    problems = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(PREFIX):
            continue
        found = SPARE_NAME.match(name)
        if found is None or found.group(3) not in masters:
            problems.append(f"{name} ({inst.getMaster().getName()}) is no spare kind of the convention")
            continue
        cluster_name = f"{found.group(1)}_{found.group(2)}"
        cluster = clusters.setdefault(cluster_name, Cluster(cluster_name))
        kind = found.group(3)
        if inst.getMaster().getName() != masters[kind]:
            problems.append(f"{name} is a {inst.getMaster().getName()}, not a {masters[kind]}")
        if kind == TIE_KIND:
            cluster.tie = inst
        else:
            cluster.cells[kind] = inst
    return clusters, problems


def read_use_list(path):
    """Read a change's use list, which gives the net of every pin of each spare that the change uses.

    Return {instance: {pin: net}} and a list of problems with its rows.
    """
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  spare use list {path} not found")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != USE_COLUMNS:
        raise SystemExit(f"FAIL  spare use list {path} does not begin with the header {','.join(USE_COLUMNS)}")
    use = {}
    problems = []
    for number, row in enumerate(rows[1:], 2):
        cells = [cell.strip() for cell in row]
        if not any(cells):
            continue
        if len(cells) != len(USE_COLUMNS) or not all(cells):
            problems.append(f"use list line {number} is no instance, pin and net: {','.join(row)}")
            continue
        instance, pin, net = cells
        pins = use.setdefault(instance, {})
        if pin in pins:
            problems.append(f"use list line {number} names {instance} {pin} a second time")
            continue
        pins[pin] = net
    return use, problems


def used_spares(clusters, use):
    """Return the spares of the use list by kind, as {kind: [instance names]}."""
    used = {}
    for _, cluster in sorted(clusters.items()):
        for kind, inst in sorted(cluster.cells.items()):
            if inst.getName() in (use or {}):
                used.setdefault(kind, []).append(inst.getName())
    return used


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin_nets(inst):
    """The signal pins of an instance that are on a net, as "A=net B=net"."""
    return " ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}" for iterm in signal_pins(inst)
                    if iterm.getNet() is not None)


def check_ties(block, clusters, use=None):
    """Return the connection problems: a cluster without its tie, a spare input off its cluster's tie net,
    a spare output on a net, a tie net that reaches anything but its own spares, a spare not fixed.

    A pin that the use list names must be on the list's net instead, and every row of the list must name a
    signal pin of a spare other than a tie.
    """
    use = use or {}
    problems = []

    # Every row of the use list on a pin of a spare
    spares = {inst.getName(): inst for cluster in clusters.values() for inst in cluster.cells.values()}
    ties = {cluster.tie.getName() for cluster in clusters.values() if cluster.tie is not None}
    for instance, pins in sorted(use.items()):
        if instance in ties:
            problems.append(f"use list names {instance}, a tie cell, which stays on its own tie net")
            continue
        if instance not in spares:
            problems.append(f"use list names {instance}, which is no spare cell of the layout")
            continue
        own = {iterm.getMTerm().getName() for iterm in signal_pins(spares[instance])}
        for pin in sorted(set(pins) - own):
            problems.append(f"use list names {instance} {pin}, which is no signal pin of "
                            f"{spares[instance].getMaster().getName()}")

    for name, cluster in sorted(clusters.items()):
        tie_net = None
        if cluster.tie is None:
            problems.append(f"cluster {name} has no tie cell {PREFIX}{name}_{TIE_KIND}")
        else:
            output = cluster.tie.findITerm(TIE_OUTPUT)
            tie_net = output.getNet() if output is not None else None
            if tie_net is None:
                problems.append(f"{cluster.tie.getName()} {TIE_OUTPUT} drives no net")
            elif tie_net.getName() != tie_net_name(name):
                problems.append(f"{cluster.tie.getName()} {TIE_OUTPUT} drives {tie_net.getName()}, "
                                f"not {tie_net_name(name)}")

        # Listed pins on their listed nets, other inputs on the tie net, other outputs open
        for kind, inst in sorted(cluster.cells.items()):
            if not inst.isFixed():
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not FIXED")
            listed = use.get(inst.getName(), {})
            for iterm in signal_pins(inst):
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if pin in listed:
                    if net is None:
                        problems.append(f"{inst.getName()} {pin} is open, not on net {listed[pin]} of the use list")
                    elif net.getName() != listed[pin]:
                        problems.append(f"{inst.getName()} {pin} is on net {net.getName()}, not on net "
                                        f"{listed[pin]} of the use list")
                elif iterm.getIoType() == "OUTPUT":
                    if net is not None:
                        problems.append(f"{inst.getName()} {pin} drives net {net.getName()}")
                elif net is None:
                    problems.append(f"{inst.getName()} {pin} is open, not on its tie net")
                elif net.getName() != tie_net_name(name):
                    problems.append(f"{inst.getName()} {pin} is on net {net.getName()}, not on its tie net "
                                    f"{tie_net_name(name)}")

        # Nothing else on the tie net, save a used spare's pin that the list puts there
        tie_net = tie_net or block.findNet(tie_net_name(name))
        if tie_net is not None:
            own = {inst.getName() for inst in list(cluster.cells.values()) + [cluster.tie] if inst is not None}
            for iterm in tie_net.getITerms():
                inst_name = iterm.getInst().getName()
                pin = iterm.getMTerm().getName()
                if inst_name not in own and use.get(inst_name, {}).get(pin) != tie_net.getName():
                    problems.append(f"tie net {tie_net.getName()} reaches {inst_name} {pin}, which is no spare of "
                                    f"cluster {name}")
            for bterm in tie_net.getBTerms():
                problems.append(f"tie net {tie_net.getName()} reaches port {bterm.getName()}")

    # Every net of the spare prefix is a tie net of a cluster or a net of the use list
    known = {tie_net_name(name) for name in clusters} | {net for pins in use.values() for net in pins.values()}
    for net in block.getNets():
        if net.getName().startswith(PREFIX) and net.getName() not in known:
            problems.append(f"net {net.getName()} belongs to no spare cluster")
    return problems


def count_kinds(clusters):
    counts = Counter()
    for cluster in clusters.values():
        counts.update(cluster.cells.keys())
        if cluster.tie is not None:
            counts[TIE_KIND] += 1
    return counts


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def classify(block):
    """Sort every instance into spare, tap, fill, macro, clock tree or logic.

    Logic is every placed standard cell that is no spare, spare tie, tap, fill, decap, or buffer or
    inverter of a clock tree.
    """
    clock_drivers = set()
    for net, _, _ in clock_nets(block).values():
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
                clock_drivers.add(iterm.getInst().getName())
    classes = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if name.startswith(PREFIX):
            kind = "spare"
        elif master.isBlock():
            kind = "macro"
        elif PHYSICAL_ONLY.match(master.getName()):
            kind = "fill"
        elif master.getType() == "CORE_WELLTAP":
            kind = "tap"
        elif name in clock_drivers:
            kind = "clock tree"
        elif not inst.isPlaced():
            kind = "unplaced"
        else:
            kind = "logic"
        classes[kind].append(inst)
    return classes


class Settings:
    def __init__(self, masters, columns, rows, distance=None):
        self.masters = masters
        self.clusters = columns * rows
        self.grid = (columns, rows)
        self.per_cluster = {kind: 1 for kind in masters}
        self.distance = {kind: distance for kind in masters}


def read_settings(path, specification=None):
    """Read the grid and the cluster's kinds and masters from the placement script, and the distance
    bound from the specification's spare-cell section."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  spare-cell settings {path} not found")
    with open(path) as handle:
        text = handle.read()
    values = dict(re.findall(r"^set\s+(\w+)\s+(\d+)\s*$", text, re.M))
    cluster = re.search(r"^set\s+cluster\s+\{(.*?)\}", text, re.M | re.S)
    missing = [name for name in ("columns", "rows") if name not in values] + ([] if cluster else ["cluster"])
    if missing:
        raise SystemExit(f"FAIL  spare-cell settings {path} lack {', '.join(missing)}")
    words = cluster.group(1).split()
    masters = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or len(masters) != len(words) // 2 or TIE_KIND not in masters:
        raise SystemExit(f"FAIL  spare-cell settings {path}: the cluster is no list of kinds and masters "
                         f"with one {TIE_KIND}")
    distance = read_distance(specification) if specification else None
    return Settings(masters, int(values["columns"]), int(values["rows"]), distance)


def read_distance(path):
    """The largest distance from a logic cell to the nearest spare of each kind, in um."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  specification {path} not found")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Spare cells\n-+\n(.*?)(?=^[^\n]+\n-+\n|\Z)", text, re.M | re.S)
    found = section and re.search(r"largest Manhattan distance\b.{0,300}?(\d[\d.]*)\s+um\.(?:\s|$)",
                                  section.group(1), re.S)
    if not found:
        raise SystemExit(f"FAIL  {path} states no largest Manhattan distance to a spare in its section Spare cells")
    return float(found.group(1))
