#!/usr/bin/env python3
"""Vanth-STB hand-off port timing against sign-off"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

from handoff_liberty import open_gates

SETUP_KINDS = ("setup", "output_setup", "recovery")
HOLD_KINDS = ("hold", "output_hold", "removal")
GROUPS = (("store", ("st_",)), ("load", ("ld0_", "ld1_")), ("forward", ("fw0_", "fw1_")), ("drain", ("dr_",)),
          ("tag", ("tg_",)), ("config", ("axi_",)), ("scan", ("scan_",)), ("reset", ("rst_",)), ("clock", ("clk_",)))
ITEM = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns \([^)]*\), (\S+) to (\S+?)(?:;|$)")
TOLERANCE_PS = 1.0

failures = []


def fail(message):
    failures.append(message)
    print(f"ports: FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def timed_layouts(report):
    return {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}


def same_layout(run, layout):
    report = load_report(run)
    return report is not None and os.path.isfile(layout) and sha256(layout) in timed_layouts(report).values()


def read_run(run, layout):
    """Sign-off's slack items, after checking that the run timed this layout"""
    report = load_report(run)
    if report is None:
        fail(f"sign-off run {run} has no report.json")
        return None
    timed = timed_layouts(report)
    if sha256(layout) not in timed.values():
        fail(f"sign-off run {run} timed {' '.join(timed) or 'no DEF'}, which is not the layout {layout}")
        return None
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        fail(f"sign-off run {run} has no slack check")
        return None
    print(f"ports: sign-off run {run} ({report.get('version')}, verdict {report.get('verdict')}) timed {layout}")
    return slack["items"]


def run_session(timer, script, mode, corner, libraries, netlist, spef, sdc, work):
    output = os.path.join(work, f"ports_{mode}_{corner}.tsv")
    log = os.path.join(work, f"ports_{mode}_{corner}.log")
    environment = dict(os.environ, PORTS_MODE=mode, PORTS_CORNER=corner, PORTS_LIBS=" ".join(libraries),
                       PORTS_NETLIST=netlist, PORTS_SPEF=spef, PORTS_SDC=sdc, PORTS_OUTPUT=output)
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        finished = subprocess.run(timer + [script], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=1800)
    return mode, corner, finished.returncode, output, log


def read_session(mode, corner, returncode, output, log):
    label = f"{mode} at {corner.upper()}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if returncode != 0 or not os.path.isfile(output):
        fail(f"{label}: the timer session ended with {returncode} and no slack table, see {log}")
        return None
    reading = False
    for line in lines:
        if line == "ports: reading constraints":
            reading = True
        elif line == "ports: constraints read":
            reading = False
        elif reading and re.match(r"(Warning|Error)", line):
            fail(f"{label}: the hand-off constraints gave: {line}")
    slacks = {}
    with open(output) as handle:
        rows = handle.read().splitlines()
    if not rows or rows[-1] != "done":
        fail(f"{label}: slack table {output} is cut short")
        return None
    for row in rows[:-1]:
        name, direction, setup, hold = row.split("\t")
        slacks[name] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return slacks


def group_of(name):
    for group, prefixes in GROUPS:
        if name.startswith(prefixes):
            return group
    return "other"


def on_bus(name, buses):
    return any(name == bus or name.startswith(bus + "[") for bus in buses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("compare", "same-layout"),
                        help="compare the port slack, or only tell whether the sign-off run timed the layout")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="hand-off constraints of a mode and corner, as sign-off reads them one corner at a time")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--setup-corner", default="ss")
    parser.add_argument("--hold-corner", default="ff")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the hand-off was written from")
    parser.add_argument("--signoff-run", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--signoff", help="sign-off configuration whose unread inputs and constant outputs have no path")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT")
    parser.add_argument("--no-hold", action="append", default=[], metavar="PORT", help="port whose hold check is cut")
    parser.add_argument("--scan", action="append", default=[], metavar="BUS", help="port timed in shift mode")
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work")
    args = parser.parse_args()

    if args.action == "same-layout":
        return 0 if same_layout(args.signoff_run, args.layout) else 1
    if not (args.netlist and args.spef and args.work):
        parser.error("compare needs --netlist, --spef and --work")

    untimed = set(args.untimed) | set(args.clock)
    if args.signoff:
        import tomllib
        with open(args.signoff, "rb") as handle:
            for allowed in tomllib.load(handle).get("allow", []):
                if allowed.get("what") in ("unread_input", "constant_output"):
                    untimed.update(allowed.get("names", []))

    libraries = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        libraries.setdefault(corner, []).append(path)
    constraints = {}
    for entry in args.sdc:
        label, _, path = entry.partition("=")
        mode, _, corner = label.partition(":")
        if not corner:
            fail(f"constraints {path} are given for no corner ({entry}); give MODE:CORNER=FILE")
            continue
        constraints[(mode, corner)] = path
    modes = list(dict.fromkeys(mode for mode, _ in constraints))
    for path in [args.netlist, args.spef, args.layout, *constraints.values(),
                 *(p for ps in libraries.values() for p in ps)]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"input {path} is missing or empty")
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in libraries:
            fail(f"no libraries for corner {corner}")
        for mode in modes:
            if (mode, corner) not in constraints:
                fail(f"no {mode} constraints for corner {corner}")
    if not modes:
        fail("no mode constraints were given")
    if failures:
        print(f"ports: FAIL, {len(failures)} findings")
        return 1

    views = f"hand-off views of {args.layout}"
    items = read_run(args.signoff_run, args.layout)

    # Time every mode at the setup and the hold corner, one session each, with that corner's constraints
    os.makedirs(args.work, exist_ok=True)
    libraries = {corner: open_gates(paths, os.path.join(args.work, "liberty")) for corner, paths in libraries.items()}
    print(f"ports: clock-gate enable conditions dropped from copies in {args.work}/liberty, as sign-off drops them")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_ports.tcl")
    sessions = [(mode, corner) for mode in modes for corner in dict.fromkeys((args.setup_corner, args.hold_corner))]
    print(f"ports: {len(sessions)} timer sessions of the {views}, {args.jobs} at a time")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args.timer.split(), script, mode, corner, libraries[corner], args.netlist,
                               args.spef, constraints[(mode, corner)], args.work) for mode, corner in sessions]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, returncode, output, log = future.result()
            print(f"ports: {mode} at {corner.upper()} finished with {returncode}, log {log}")
            results[(mode, corner)] = read_session(mode, corner, returncode, output, log)

    # Every port that the mode times must have a setup and a hold slack
    for mode in modes:
        setup = results.get((mode, args.setup_corner))
        hold = results.get((mode, args.hold_corner))
        if setup is None or hold is None:
            continue
        required = [name for name in setup if name not in untimed]
        if mode == "shift":
            required = [name for name in required if on_bus(name, args.scan)]
        fail_setup = sorted(name for name in required if setup[name][1] is None)
        fail_hold = sorted(name for name in required if hold.get(name, (0, 0, None))[2] is None
                           and name not in args.no_hold)
        for what, names in (("setup", fail_setup), ("hold", fail_hold)):
            if names:
                fail(f"{mode}: {len(names)} ports have no {what} path in the {views}: {' '.join(names[:12])}")
        print(f"ports: {mode}: {len(required)} ports timed for setup at {args.setup_corner.upper()} and hold at "
              f"{args.hold_corner.upper()}")

        # Worst slack of each port group
        print(f"ports: {mode}: worst slack by port group in the {views} (ps)")
        print(f"ports:   {'group':8} {'ports':>5} {'setup ' + args.setup_corner.upper():>10} "
              f"{'hold ' + args.hold_corner.upper():>10}")
        for group in dict.fromkeys(group_of(name) for name in required):
            names = [name for name in required if group_of(name) == group]
            worst_setup = min((setup[name][1] for name in names if setup[name][1] is not None), default=None)
            worst_hold = min((hold[name][2] for name in names if name in hold and hold[name][2] is not None),
                             default=None)
            shown = ["none" if value is None else f"{value:.2f}" for value in (worst_setup, worst_hold)]
            print(f"ports:   {group:8} {len(names):5} {shown[0]:>10} {shown[1]:>10}")
        with open(os.path.join(args.work, f"ports_{mode}.tsv"), "w") as handle:
            handle.write(f"# worst port slack (ps) in the {views}: setup at {args.setup_corner.upper()}, "
                         f"hold at {args.hold_corner.upper()}\n")
            for name in setup:
                values = ["none" if value is None else f"{value:.3f}" for value in (setup[name][1], hold[name][2])]
                handle.write(f"{name}\t{setup[name][0]}\t{values[0]}\t{values[1]}\n")

    # Sign-off's items that start or end at a port, against the same port here
    compared = 0
    if items is not None:
        print(f"ports: port items of sign-off run {args.signoff_run} against the {views} (ps)")
        for item in items:
            kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
            side = 1 if kind in SETUP_KINDS else 2 if kind in HOLD_KINDS else None
            wanted = args.setup_corner if side == 1 else args.hold_corner
            if side is None or mode not in modes or corner.lower() != wanted:
                continue
            found = ITEM.match(item.get("text", ""))
            here = results.get((mode, wanted))
            if not found or here is None:
                if not found:
                    fail(f"sign-off item {item['name']} does not read: {item.get('text')}")
                continue
            start, end = found.group(2), found.group(3)
            port = end if end in here else start if start in here else None
            if port is None:
                print(f"ports:   {item['name']:24} no port ({start} to {end})")
                continue
            signed = float(found.group(1)) * 1000
            measured = here[port][side]
            compared += 1
            if measured is None:
                fail(f"{item['name']} at {port}: sign-off {signed:.2f} ps, no path in the {views}")
                continue
            difference = measured - signed
            print(f"ports:   {item['name']:24} {port:16} sign-off {signed:9.2f}  hand-off {measured:9.2f}  "
                  f"difference {difference:+.2f}")
            if abs(difference) > TOLERANCE_PS:
                fail(f"{item['name']} at {port} differs from sign-off by {difference:+.2f} ps "
                     f"(sign-off run {args.signoff_run} {signed:.2f} ps, {views} {measured:.2f} ps, "
                     f"at most {TOLERANCE_PS} ps)")
        if not compared:
            fail(f"sign-off run {args.signoff_run} has no port item to compare")

    if failures:
        print(f"ports: FAIL, {len(failures)} findings")
        return 1
    print(f"ports: PASS, {compared} port items within {TOLERANCE_PS} ps of sign-off run {args.signoff_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
