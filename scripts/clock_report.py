"""Clock insertion delay, skew and slew of the routed layout."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import time

SESSION = re.compile(r"^session (\S+) (\S+)$")
SINK = re.compile(r"^sink (\S+) (register|macro|spare) (\S+) (-?[0-9.]+) (-?[0-9.]+)$")
SLEW = re.compile(r"^slew (port|buffer|gate|register|macro|output|other) (\S+) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$")
CELL = re.compile(r"^cell (\S+) (\S+)$")
SLACK = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF|-INF)"
PORT = re.compile(rf"^port (\S+) (input|output) {SLACK} {SLACK}$")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MAX_TRANSITION = re.compile(r"^\s*set_max_transition\b(.*)$")

# Pin classes of the tree, in the order of the report
CLASSES = {
    "port": "clock port",
    "buffer": "tree buffer input",
    "gate": "clock gate input",
    "register": "register clock pin",
    "macro": "macro clock pin",
    "output": "tree cell output",
    "other": "other clock input",
}

# Release 1.1, from the layout of run 16, which runs 18 and 21 rebuilt unchanged, as the release 1.1
# integration notes give it: mean latency and skew of each sink group, and the largest slew on the tree
RELEASE_1_1 = {
    ("SS", "clk_core", "register"): (266.8, 30.2),
    ("SS", "clk_core", "macro"): (201.0, 117.8),
    ("SS", "clk_cfg", "register"): (276.4, 5.1),
    ("TT", "clk_core", "register"): (202.6, 19.3),
    ("TT", "clk_core", "macro"): (156.4, 90.5),
    ("TT", "clk_cfg", "register"): (204.0, 4.5),
    ("FF", "clk_core", "register"): (167.0, 15.1),
    ("FF", "clk_core", "macro"): (132.2, 76.2),
    ("FF", "clk_cfg", "register"): (161.7, 4.0),
}
RELEASE_1_1_SLEW = {"SS": 90.2, "TT": 85.0, "FF": 83.6}

# Corner of the slew design target, which applies to both modes
TARGET_CORNER = "SS"
# Rows of the table of largest slews in each mode and corner
LARGEST = 10

failures = []
opened = []
# Missed targets listed on the pending list as clock-report:ITEM, with their reason
pending = {}


def say(message):
    print(message, flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL  {message}")


def read_pending(path):
    """Rows of the pending list that name a clock report target."""
    if not os.path.exists(path):
        return
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^clock-report:(\S+)\s+(.+)$", line.strip())
            if match:
                pending[match.group(1)] = match.group(2)


def miss(item, message):
    """Fail a missed target, or leave it open where the pending list names it."""
    if item not in pending:
        fail(message)
        return "FAIL"
    opened.append(f"{message}, listed as pending: {pending[item]}")
    say(f"OPEN  {message}")
    say(f"      listed as pending: {pending[item]}")
    return "OPEN"


def read_session(path, mode, corner):
    """Return the sinks, tree slews and tree cells of one session, or None where the file is bad."""
    if not os.path.isfile(path):
        fail(f"{mode} at {corner}: no session output {path}")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or SESSION.match(lines[0]) is None or SESSION.match(lines[0]).groups() != (mode, corner):
        fail(f"{path}: does not begin with 'session {mode} {corner}'")
        return None
    if lines[-1] != "end":
        fail(f"{path}: ends before its last line, so the session stopped early")
        return None
    sinks, slews, cells, ports = [], [], {}, []
    for number, line in enumerate(lines[1:-1], start=2):
        if match := SINK.match(line):
            clock, kind, pin, early, late = match.groups()
            sinks.append((clock, kind, pin, (float(early) + float(late)) / 2))
        elif match := SLEW.match(line):
            slews.append((match.group(1), match.group(2), float(match.group(3))))
        elif match := CELL.match(line):
            cells[match.group(1).replace("\\", "")] = match.group(2)
        elif match := PORT.match(line):
            name, direction, setup, hold = match.groups()
            ports.append((name, direction, float(setup.replace("INF", "inf")), float(hold.replace("INF", "inf"))))
        else:
            fail(f"{path} line {number}: not understood: {line[:80]}")
            return None
    if not sinks or not slews or not ports:
        fail(f"{path}: {len(sinks)} sinks, {len(slews)} tree pins and {len(ports)} ports read")
        return None
    return sinks, slews, cells, ports


def clock_slew_limit(sdc):
    """The smallest set_max_transition -clock_path of an SDC in ps, or None where it sets none."""
    if not os.path.isfile(sdc):
        fail(f"constraints {sdc} not found")
        return None
    limits = []
    with open(sdc) as handle:
        for number, line in enumerate(handle, start=1):
            match = MAX_TRANSITION.match(line.split("#")[0])
            if match is None or "-clock_path" not in match.group(1):
                continue
            words = [word for word in match.group(1).split() if not word.startswith("-")]
            try:
                limits.append(float(words[0]))
            except (IndexError, ValueError):
                fail(f"{sdc} line {number}: no number in {line.strip()}")
    if not limits:
        fail(f"{sdc} sets no transition limit on clock paths (set_max_transition -clock_path)")
        return None
    return min(limits)


def netlist_instances(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
        return None
    with open(path) as handle:
        text = handle.read()
    return {instance.lstrip("\\"): cell for cell, instance in NETLIST_INSTANCE.findall(text)}


def number(value):
    return "none" if value == float("inf") else f"{value:.1f}"


def spread(values):
    return min(values), statistics.mean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the session outputs, MODE_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=SDC", help="each mode's constraints")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist, which must hold the same tree")
    parser.add_argument("--slew-limit", type=float, help="clock slew limit in ps, in place of the SDC's")
    parser.add_argument("--slew-target", type=float, default=55.0,
                        help=f"design target in ps for the largest clock slew at {TARGET_CORNER}")
    parser.add_argument("--worst", type=int, default=3, help="worst pins listed in each class")
    parser.add_argument("--report", default="build/reports/clock_report.txt")
    parser.add_argument("--pending", default="tb/pending", help="pending list, whose clock-report rows are open")
    args = parser.parse_args()
    read_pending(args.pending)

    modes = dict(entry.split("=", 1) for entry in args.sdc)
    for path in (args.layout, args.spef):
        if not os.path.isfile(path):
            fail(f"input {path} not found")

    # Read every session
    sessions = {}
    for mode in modes:
        for corner in args.corners:
            path = os.path.join(args.work, f"{mode}_{corner}.txt")
            result = read_session(path, mode, corner)
            if result is not None:
                sessions[(mode, corner)] = result
                say(f"clock report: {mode} at {corner}: {len(result[0])} sinks, {len(result[1])} tree pins")

    # Check the netlist against the tree of the layout
    instances = netlist_instances(args.netlist)
    if instances is not None and sessions:
        cells = next(iter(sessions.values()))[2]
        missing = [name for name, cell in cells.items() if instances.get(name) != cell]
        if missing:
            fail(f"{len(missing)} of {len(cells)} tree cells are not in {args.netlist} as placed, "
                 f"first {missing[0]}")
        else:
            say(f"clock report: the netlist holds all {len(cells)} tree cells of the layout")

    # Insertion delay and skew in functional mode
    latency_rows = []
    phase_rows = []
    first_mode = next(iter(modes))
    for corner in args.corners:
        if (first_mode, corner) not in sessions:
            continue
        groups = {}
        for clock, kind, pin, latency in sessions[(first_mode, corner)][0]:
            groups.setdefault((clock, kind), []).append(latency)
        for (clock, kind), values in sorted(groups.items()):
            low, mean, high = spread(values)
            before = RELEASE_1_1.get((corner, clock, kind))
            latency_rows.append((corner, clock, f"{kind} clock pins", len(values), f"{low:.1f}", f"{mean:.1f}",
                                 f"{high:.1f}", f"{high - low:.1f}",
                                 *((f"{before[0]:.1f}", f"{before[1]:.1f}") if before else ("-", "-"))))
        for clock in sorted({clock for clock, kind in groups}):
            if (clock, "register") not in groups:
                fail(f"{first_mode} at {corner}: {clock} reaches no register")
        spares = sum(len(values) for (clock, kind), values in groups.items() if kind == "spare")
        if spares:
            say(f"clock report: {first_mode} at {corner}: {spares} spare clock pins on a clock, "
                "left out of the register figures")
        core = groups.get(("clk_core", "register"))
        config = groups.get(("clk_cfg", "register"))
        macro = groups.get(("clk_core", "macro"))
        if core and config:
            phase_rows.append((corner, "clk_cfg registers against clk_core registers",
                               f"{statistics.mean(config) - statistics.mean(core):+.1f}",
                               f"{min(config) - max(core):+.1f} to {max(config) - min(core):+.1f}"))
        if core and macro:
            phase_rows.append((corner, "clk_core macros against clk_core registers",
                               f"{statistics.mean(macro) - statistics.mean(core):+.1f}",
                               f"{min(macro) - max(core):+.1f} to {max(macro) - min(core):+.1f}"))

    # Worst slack through each port group, for the port budgets
    port_rows = []
    found = [corner for corner in args.corners if (first_mode, corner) in sessions]
    groups = {}
    for corner in found:
        for name, direction, setup, hold in sessions[(first_mode, corner)][3]:
            entry = groups.setdefault((name.split("_")[0] + "_*", direction), {})
            entry.setdefault(corner, []).append((setup, hold))
    for (group, direction), by_corner in sorted(groups.items()):
        count = len(next(iter(by_corner.values())))
        setups = [number(min(setup for setup, hold in by_corner[corner])) for corner in found]
        holds = [number(min(hold for setup, hold in by_corner[corner])) for corner in found]
        port_rows.append((group, direction, count, *setups, *holds))

    # Every clock pin against the mode's limit, with the worst pin of each class
    slew_rows = []
    class_rows = []
    largest_rows = []
    for mode, sdc in modes.items():
        limit = args.slew_limit if args.slew_limit is not None else clock_slew_limit(sdc)
        source = "option" if args.slew_limit is not None else "SDC"
        for corner in args.corners:
            if (mode, corner) not in sessions or limit is None:
                continue
            slews = sessions[(mode, corner)][1]
            _, pin, worst = max(slews, key=lambda entry: entry[2])
            over = sorted((entry for entry in slews if entry[2] > limit), key=lambda entry: -entry[2])
            before = f"{RELEASE_1_1_SLEW[corner]:.1f}" if corner in RELEASE_1_1_SLEW else "-"
            slew_rows.append((mode, corner, len(slews), f"{worst:.1f}", pin, before, f"{limit:.1f}", source,
                              len(over), "FAIL" if over else "PASS"))
            say(f"clock report: {mode} at {corner}: {len(slews)} clock pins against {limit:.1f} ps, "
                f"largest {worst:.1f} ps at {pin}, {len(over)} over")
            for rank, (kind, name, value) in enumerate(sorted(slews, key=lambda entry: -entry[2])[:LARGEST], start=1):
                largest_rows.append((mode, corner, rank, f"{value:.1f}", name, CLASSES[kind]))
            for kind, title in CLASSES.items():
                members = [entry for entry in slews if entry[0] == kind]
                if not members:
                    if kind in ("port", "buffer", "gate", "register", "macro"):
                        fail(f"{mode} at {corner}: no {title} on the clock paths")
                    continue
                members.sort(key=lambda entry: -entry[2])
                count = sum(1 for entry in members if entry[2] > limit)
                for rank, (_, name, value) in enumerate(members[:args.worst]):
                    class_rows.append((mode, corner, title if rank == 0 else "", len(members) if rank == 0 else "",
                                       f"{value:.1f}", name, count if rank == 0 else ""))
            if over:
                names = ", ".join(f"{name} {value:.1f} ps" for _, name, value in over[:5])
                fail(f"{mode} at {corner}: {len(over)} clock pins over {limit:.1f} ps, worst {names}")

    # Largest slew at the slow corner against the design target
    target_rows = []
    for mode in modes:
        if (mode, TARGET_CORNER) not in sessions:
            fail(f"{mode} at {TARGET_CORNER}: no session, so the {args.slew_target:.1f} ps slew target is unchecked")
            continue
        kind, pin, worst = max(sessions[(mode, TARGET_CORNER)][1], key=lambda entry: entry[2])
        result = "PASS"
        if worst > args.slew_target:
            result = miss("slew_target", f"{mode} at {TARGET_CORNER}: largest clock slew {worst:.1f} ps at {pin} "
                          f"({CLASSES[kind]}), over the {args.slew_target:.1f} ps design target")
        else:
            say(f"clock report: {mode} at {TARGET_CORNER}: largest clock slew {worst:.1f} ps, "
                f"within the {args.slew_target:.1f} ps design target")
        target_rows.append((mode, TARGET_CORNER, f"{worst:.1f}", pin, CLASSES[kind], f"{args.slew_target:.1f}",
                            result))

    # Write the tables
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.layout))) \
        if os.path.isfile(args.layout) else "missing"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("Clock report, written by scripts/clock_report.py\n\n")
        handle.write(f"layout     {os.path.abspath(args.layout)} ({stamp})\n")
        handle.write(f"parasitics {os.path.abspath(args.spef)}\n")
        handle.write(f"netlist    {os.path.abspath(args.netlist)}\n")
        handle.write(f"checkout   {commit or 'unknown'}\n")
        handle.write("Latency is the rising edge's, midway between early and late arrival, in ps, "
                     f"{first_mode} mode.\n\n")
        handle.write("Release 1.1 is the layout of run 16, which runs 18 and 21 rebuilt unchanged, as its "
                     "integration notes give it.\n\n")
        write_table(handle, "Insertion delay and skew",
                    ("corner", "clock", "sinks", "count", "min", "mean", "max", "skew", "1.1 mean", "1.1 skew"),
                    latency_rows)
        write_table(handle, "Phase of the sinks (ps)", ("corner", "relation", "mean", "range"), phase_rows)
        write_table(handle, f"Worst slack through the ports, {first_mode} mode (ps)",
                    ("ports", "direction", "count", *[f"setup {corner}" for corner in found],
                     *[f"hold {corner}" for corner in found]), port_rows)
        write_table(handle, "Clock slew against the limit (ps)",
                    ("mode", "corner", "pins", "largest", "pin", "1.1 largest", "limit", "limit from", "over",
                     "result"), slew_rows)
        write_table(handle, f"Worst clock pins by class (ps), {args.worst} a class",
                    ("mode", "corner", "class", "pins", "slew", "pin", "over"), class_rows)
        write_table(handle, "Ten largest clock-pin slews (ps)",
                    ("mode", "corner", "rank", "slew", "pin", "class"), largest_rows)
        write_table(handle, f"Largest clock slew at {TARGET_CORNER} against the design target (ps)",
                    ("mode", "corner", "largest", "pin", "class", "target", "result"), target_rows)
        for message in failures:
            handle.write(f"FAIL  {message}\n")
        for message in opened:
            handle.write(f"OPEN  {message}\n")
        handle.write(f"\n{'FAIL' if failures else 'PASS'}\n")
    say(f"clock report: table written to {args.report}")
    say(f"clock report: {'FAIL' if failures else 'PASS'}, {len(failures)} faults"
        + (f", {len(opened)} missed and listed as pending" if opened else ""))
    return 1 if failures else 0


def write_table(handle, title, header, rows):
    handle.write(f"{title}\n")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        handle.write("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip() + "\n")
    handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
