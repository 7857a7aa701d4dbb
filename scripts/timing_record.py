"""Timing record of a routed layout at one core clock period."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import time

VALUE = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"
NUMBER = rf"({VALUE})"
SESSION = re.compile(rf"^session (\S+) (\S+) {NUMBER} {NUMBER}$")
SETUP = re.compile(rf"^setup {NUMBER} (port|macro|cell) (\S+) (port|macro|cell) (\S+)$")
LATENCY_OR_NONE = rf"(none|{VALUE})"
PATH = re.compile(rf"^path (\d+) {NUMBER} {NUMBER} {LATENCY_OR_NONE} {LATENCY_OR_NONE} (\d+) (\S+) (\S+)$")
PIN = re.compile(rf"^pin (\d+) {NUMBER} (\S+) {NUMBER} {NUMBER}$")
INPUT = re.compile(rf"^input (\S+) {NUMBER} (\d+) (\S+) (\S+)$")
NO_INPUT = re.compile(r"^input (\S+) none$")
HOLD = re.compile(rf"^hold {NUMBER} (\S+) (\S+)$")
LATENCY = re.compile(rf"^latency (\S+) {NUMBER} {NUMBER}$")

MODES = ("func", "shift")
INPUT_GROUPS = ("st_", "ld0_", "ld1_", "dr_ready", "tg_ready", "axi_")
WORST_GROUPS = 30
WORST_PATHS = 10
NEAR_ZERO = 50.0

failures = []


def say(message):
    print(message, flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL  {message}")


def optional(value):
    return None if value == "none" else float(value)


def read_session(path, mode, corner, period):
    """Return the records of one session by kind, or None where the file is bad."""
    if not os.path.isfile(path):
        fail(f"{mode} at {corner}: no session output {path}")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = SESSION.match(lines[0]) if lines else None
    if header is None or header.group(1, 2) != (mode, corner):
        fail(f"{path}: does not begin with 'session {mode} {corner}'")
        return None
    if float(header.group(3)) != period:
        fail(f"{path}: timed at {header.group(3)} ps, not {period:g} ps")
        return None
    if mode == "func" and abs(float(header.group(4)) - period) > 0.01:
        fail(f"{path}: clk_core period {header.group(4)} ps in the constraints, not {period:g} ps")
        return None
    if lines[-1] != "end":
        fail(f"{path}: ends before its last line, so the session stopped early")
        return None

    records = {"setup": [], "path": [], "pin": [], "input": {}, "hold": [], "latency": []}
    for number, line in enumerate(lines[1:-1], start=2):
        if match := SETUP.match(line):
            slack, start_kind, start, end_kind, end = match.groups()
            records["setup"].append((float(slack), start_kind, start, end_kind, end))
        elif match := PATH.match(line):
            rank, slack, arrival, launch, capture, depth, start, end = match.groups()
            records["path"].append((int(rank), float(slack), float(arrival), optional(launch), optional(capture),
                                    int(depth), start, end))
        elif match := PIN.match(line):
            rank, slack, name, x, y = match.groups()
            records["pin"].append((int(rank), float(slack), name, float(x), float(y)))
        elif match := INPUT.match(line):
            prefix, slack, buffers, start, end = match.groups()
            records["input"][prefix] = (float(slack), int(buffers), start, end)
        elif match := NO_INPUT.match(line):
            fail(f"{path}: no timed path from the {match.group(1)} ports")
            return None
        elif match := HOLD.match(line):
            slack, start, end = match.groups()
            records["hold"].append((float(slack), start, end))
        elif match := LATENCY.match(line):
            pin, early, late = match.groups()
            records["latency"].append((pin, float(early), float(late)))
        else:
            fail(f"{path} line {number}: not understood: {line[:80]}")
            return None

    # Check that each section the session owes is there
    expected = ["hold"]
    if corner == "SS":
        expected.append("setup")
    if mode == "func":
        expected.append("latency")
    if mode == "func" and corner == "SS":
        expected += ["path", "pin"]
    missing = [kind for kind in expected if not records[kind]]
    if corner == "SS":
        missing += [f"input {prefix}" for prefix in INPUT_GROUPS if prefix not in records["input"]]
    if missing:
        fail(f"{path}: no {', '.join(missing)} records")
        return None
    if mode == "func" and corner == "SS":
        ranks = sorted(row[0] for row in records["path"])
        if ranks != list(range(1, WORST_PATHS + 1)):
            fail(f"{path}: worst paths ranked {ranks}, not 1 to {WORST_PATHS}")
            return None
        unplaced = [rank for rank in ranks if not any(pin[0] == rank for pin in records["pin"])]
        if unplaced:
            fail(f"{path}: no pins placed for paths {unplaced}")
            return None
    return records


def unit(kind, pin):
    """The path group unit of a start or end pin: a port prefix, a macro array or a register name."""
    name = pin.replace("\\", "")
    if kind == "port":
        return "port " + name.split("_")[0]
    instance = name.rsplit("/", 1)[0]
    if kind == "macro":
        return "macro " + re.sub(r"\[\d+\]", "[*]", instance.split(".")[0])
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


def ps(value):
    return f"{value:+.1f}"


def latency(value):
    return "-" if value is None else f"{value:.1f}"


def write_table(handle, title, header, rows):
    handle.write(f"{title}\n")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        handle.write("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip() + "\n")
    handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the session outputs, MODE_CORNER.txt")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ps")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", required=True, help="pin table of the worst functional paths")
    args = parser.parse_args()

    for path in [args.layout] + [os.path.join(args.spef_dir, f"{corner}.spef") for corner in args.corners]:
        if not os.path.isfile(path):
            fail(f"input {path} not found")
    if "SS" not in args.corners:
        fail("setup is recorded at SS, which is not among the corners")

    # Read every session
    sessions = {}
    for mode in MODES:
        for corner in args.corners:
            path = os.path.join(args.work, f"{mode}_{corner}.txt")
            records = read_session(path, mode, corner, args.period)
            if records is not None:
                sessions[(mode, corner)] = records
                say(f"timing record: {mode} at {corner}: {len(records['setup'])} setup endpoints, "
                    f"{len(records['latency'])} register clock pins")

    # Check that every mode times each register, since a gate condition in the libraries can drop those behind
    # a clock gate without a warning
    registers = len(sessions[("func", "SS")]["latency"]) if ("func", "SS") in sessions else 0
    for mode in MODES:
        if (mode, "SS") in sessions and len(sessions[(mode, "SS")]["setup"]) < registers:
            fail(f"{mode} at SS: {len(sessions[(mode, 'SS')]['setup'])} setup endpoints, fewer than the "
                 f"{registers} clk_core registers")

    # Worst setup slack by start and end unit
    group_tables = {}
    for mode in MODES:
        records = sessions.get((mode, "SS"))
        if records is None:
            continue
        groups = {}
        for slack, start_kind, start, end_kind, end in records["setup"]:
            key = (unit(start_kind, start), unit(end_kind, end))
            count, worst = groups.get(key, (0, None))
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
            groups[key] = (count + 1, worst)
        ranked = sorted(groups.items(), key=lambda item: item[1][1][0])
        group_tables[mode] = [(rank, start, end, count, ps(worst[0]), worst[2])
                              for rank, ((start, end), (count, worst)) in enumerate(ranked[:WORST_GROUPS], 1)]
        say(f"timing record: {mode} at SS: {len(groups)} path groups, worst {ranked[0][0][0]} -> "
            f"{ranked[0][0][1]} {ps(ranked[0][1][1][0])} ps")

    # Worst functional paths and the endpoints near zero slack
    path_rows, count_rows, pin_rows = [], [], []
    records = sessions.get(("func", "SS"))
    if records is not None:
        for rank, slack, arrival, launch, capture, depth, start, end in sorted(records["path"]):
            path_rows.append((rank, ps(slack), f"{arrival:.1f}", latency(launch), latency(capture), depth, start,
                              end))
        slacks = [row[0] for row in records["setup"]]
        near = sum(1 for slack in slacks if 0 <= slack < NEAR_ZERO)
        below = sum(1 for slack in slacks if slack < 0)
        count_rows.append(("func", "SS", len(slacks), near, below, ps(min(slacks))))
        pin_rows = [(rank, f"{slack:.1f}", name, f"{x:.3f}", f"{y:.3f}")
                    for rank, slack, name, x, y in records["pin"]]
        worst = min(records["path"], key=lambda row: row[1])
        say(f"timing record: func at SS: worst setup {ps(worst[1])} ps from {worst[6]} to {worst[7]}, "
            f"{near} endpoints within {NEAR_ZERO:.0f} ps of zero, {below} below zero")

    # Write the pins of the worst paths for the layout picture
    if pin_rows:
        os.makedirs(os.path.dirname(os.path.abspath(args.paths)), exist_ok=True)
        with open(args.paths, "w") as handle:
            handle.write("rank\tslack_ps\tpin\tx_um\ty_um\n")
            for row in pin_rows:
                handle.write("\t".join(str(cell) for cell in row) + "\n")
        say(f"timing record: {len(pin_rows)} pins of {WORST_PATHS} paths written to {args.paths}")
    else:
        if os.path.exists(args.paths):
            os.remove(args.paths)
        fail(f"no worst path pins, so {args.paths} is not written")

    # Input groups after hold repair
    input_rows = []
    for mode in MODES:
        records = sessions.get((mode, "SS"))
        if records is None:
            continue
        for prefix in INPUT_GROUPS:
            slack, buffers, start, end = records["input"][prefix]
            input_rows.append((mode, prefix + "*" if prefix.endswith("_") else prefix, ps(slack), buffers, start,
                               end))

    # Worst hold slack in both modes
    hold_rows = []
    for mode in MODES:
        for corner in args.corners:
            records = sessions.get((mode, corner))
            if records is None:
                continue
            slack, start, end = min(records["hold"])
            hold_rows.append((mode, corner, ps(slack), start, end))
            say(f"timing record: {mode} at {corner}: worst hold {ps(slack)} ps at {end}")

    # Register skew of clk_core
    skew_rows = []
    for corner in args.corners:
        records = sessions.get(("func", corner))
        if records is None:
            continue
        early = [row[1] for row in records["latency"]]
        late = [row[2] for row in records["latency"]]
        middle = statistics.mean((row[1] + row[2]) / 2 for row in records["latency"])
        skew_rows.append((corner, len(late), f"{min(early):.1f}", f"{max(late):.1f}",
                          f"{max(late) - min(early):.1f}", f"{max(late) - min(late):.1f}", f"{middle:.1f}"))
        say(f"timing record: clk_core at {corner}: skew {max(late) - min(early):.1f} ps, "
            f"mean latency {middle:.1f} ps over {len(late)} registers")

    # Write the report
    period = f"{args.period:g}"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.layout))) \
        if os.path.isfile(args.layout) else "missing"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("Timing record, written by scripts/timing_record.py\n\n")
        handle.write(f"layout     {os.path.abspath(args.layout)} ({stamp})\n")
        handle.write(f"parasitics {os.path.abspath(args.spef_dir)}/{{{','.join(args.corners)}}}.spef\n")
        handle.write(f"period     {period} ps (clk_core), {2 * args.period:g} ps (clk_cfg)\n")
        handle.write(f"checkout   {commit or 'unknown'}\n\n")
        handle.write("Figures are in ps. Setup is timed at SS and hold at every corner. A unit is a register's "
                     "name without\nindices, a macro array, or a port prefix.\n\n")
        for mode, rows in group_tables.items():
            write_table(handle, f"Worst setup slack by path group, {mode} at SS, {WORST_GROUPS} worst groups",
                        ("rank", "start unit", "end unit", "endpoints", "slack", "worst endpoint"), rows)
        write_table(handle, f"Worst setup paths, func at SS (latency is the clock arrival at the launch and "
                    "capture clock pins, depth the cells on the data path)",
                    ("rank", "slack", "arrival", "launch", "capture", "depth", "startpoint", "endpoint"),
                    path_rows)
        write_table(handle, f"Setup endpoints near zero slack, within {NEAR_ZERO:.0f} ps (0 <= slack < "
                    f"{NEAR_ZERO:.0f}) and below zero",
                    ("mode", "corner", "endpoints", "near zero", "below zero", "worst"), count_rows)
        write_table(handle, "Worst setup slack from each input group at SS, with the hold buffers on that path",
                    ("mode", "ports", "slack", "hold buffers", "startpoint", "endpoint"), input_rows)
        write_table(handle, "Worst hold slack", ("mode", "corner", "slack", "startpoint", "endpoint"), hold_rows)
        write_table(handle, "Register skew of clk_core, rising edge at the register clock pins, func mode (skew "
                    "is the latest\nlate arrival less the earliest early arrival, mean latency midway between "
                    "early and late)",
                    ("corner", "registers", "min early", "max late", "skew", "late spread", "mean latency"),
                    skew_rows)
        for message in failures:
            handle.write(f"FAIL  {message}\n")
        handle.write(f"\n{'FAIL' if failures else 'PASS'}\n")
    say(f"timing record: report written to {args.report}")

    say(f"timing record: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
