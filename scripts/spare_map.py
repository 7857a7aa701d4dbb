"""Spare-cell map of the final layout."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CELL_LEFS, TECH_LEF, micron, read_layout, say
from spare_cells import (ORIENTATIONS, TIE_KIND, check_ties, count_kinds, find_clusters, pin_nets, read_settings,
                         read_use_list, used_spares)

COLUMNS = ["instance", "master", "kind", "cluster", "x_um", "y_um", "orientation", "tie_net", "tie_cell"]
USE_COLUMNS = ["state", "nets"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="spare-cell settings of the flow")
    parser.add_argument("--output", required=True, help="map to write, as CSV")
    parser.add_argument("--use", help="use list of a change (instance,pin,net for every pin of each used spare)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    use, problems = read_use_list(args.use) if args.use else (None, [])
    # Keep the tech and design alive, since the block goes with them
    tech, design, block = read_layout(args.def_file, args.tech_lef, args.lef)

    # Find the clusters and check their ties
    clusters, found = find_clusters(block, settings.masters)
    problems += found + check_ties(block, clusters, use)
    counts = count_kinds(clusters)
    say(f"spare map: {len(clusters)} clusters, " + ", ".join(f"{counts[kind]} {kind}" for kind in settings.masters))
    if use is not None:
        used = used_spares(clusters, use)
        say(f"spare map: {sum(len(names) for names in used.values())} spares in use by {args.use}: "
            + (", ".join(" ".join(names) for _, names in sorted(used.items())) or "none"))
    if not clusters:
        problems.append(f"no spare cell in {args.def_file}")
    for problem in problems:
        say(f"FAIL  {problem}")
    if problems:
        say(f"spare map: FAIL, {len(problems)} found, no map written")
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1

    # One row per cell, the tie first in each cluster, with its state and nets when a use list is given
    rows = []
    for name, cluster in sorted(clusters.items()):
        tie = cluster.tie.getName()
        net = cluster.tie.findITerm("L").getNet().getName()
        cells = [(TIE_KIND, cluster.tie)] + [(kind, cluster.cells[kind]) for kind in settings.masters
                                             if kind in cluster.cells]
        for kind, inst in cells:
            x, y = inst.getLocation()
            row = [inst.getName(), inst.getMaster().getName(), kind, name, f"{micron(block, x):.3f}",
                   f"{micron(block, y):.3f}", ORIENTATIONS[inst.getOrient()], net, tie]
            if use is not None:
                if kind == TIE_KIND:
                    row += ["tie", ""]
                elif inst.getName() in use:
                    row += ["used", pin_nets(inst)]
                else:
                    row += ["free", ""]
            rows.append(row)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS + (USE_COLUMNS if use is not None else []))
        writer.writerows(rows)
    say(f"spare map: {len(rows)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
