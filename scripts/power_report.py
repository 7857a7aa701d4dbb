"""Workload power and leakage of the routed layout at each corner."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

SESSION = re.compile(r"^session (\S+)$")
ANNOTATED = re.compile(r"^annotated (\d+) (\d+)$")
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
GROUP = re.compile(rf"^group (\w+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
MACRO = re.compile(r"^macro (\S+) (\d+)$")
# Figures of the typical-only macro view are estimates at every corner
MARK = "*"

failures = []


def say(message):
    print(message, flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL  {message}")


def read_session(path, corner):
    if not os.path.isfile(path):
        fail(f"{corner}: no session output {path}")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"session {corner}" or lines[-1] != "end":
        fail(f"{path}: not a whole session of corner {corner}")
        return None
    result = {"groups": {}, "macros": {}}
    for number, line in enumerate(lines[1:-1], start=2):
        if match := ANNOTATED.match(line):
            result["annotated"] = (int(match.group(1)), int(match.group(2)))
        elif match := GROUP.match(line):
            result["groups"][match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
        elif match := MACRO.match(line):
            result["macros"][match.group(1)] = int(match.group(2))
        else:
            fail(f"{path} line {number}: not understood: {line[:80]}")
            return None
    if "annotated" not in result:
        fail(f"{path}: no 'annotated' line")
        return None
    for group in ("Total", "Macro"):
        if group not in result["groups"]:
            fail(f"{path}: report_power gave no {group} row")
            return None
    annotated, pins = result["annotated"]
    if annotated == 0:
        fail(f"{corner}: the activity annotates none of {pins} pins, so it is not this layout's")
        return None
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the session outputs, power_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True, metavar="CORNER=CONDITIONS")
    parser.add_argument("--limits", required=True, help="the sign-off limits, whose [power] table adds power per macro")
    parser.add_argument("--typical", required=True, help="the corner that sign-off reports")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run that gave the activity")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent by which the typical may differ")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", default="build/reports/power_report.txt")
    args = parser.parse_args()

    corners = dict(entry.split("=", 1) for entry in args.corners)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    rows = []
    totals = {}
    for corner, conditions in corners.items():
        result = read_session(os.path.join(args.work, f"power_{corner}.txt"), corner)
        if result is None:
            continue
        total = result["groups"]["Total"]
        macro = result["groups"]["Macro"]
        unlisted = sorted(set(result["macros"]) - set(macro_mw))
        if unlisted:
            fail(f"{corner}: no added power in {args.limits} for the macros {unlisted}")
        added = sum(macro_mw.get(name, 0.0) * count for name, count in result["macros"].items())
        cells = [whole - part for whole, part in zip(total, macro)]
        annotated, pins = result["annotated"]
        totals[corner] = total[3] + added
        rows.append((corner, conditions, f"{totals[corner]:.2f}{MARK}", f"{cells[3]:.2f}", f"{macro[3]:.2f}{MARK}",
                     f"{added:.1f}", f"{total[2]:.3f}{MARK}", f"{cells[2]:.3f}", f"{macro[2]:.3f}{MARK}",
                     f"{100.0 * annotated / pins:.1f}%"))
        say(f"power report: {corner}: {totals[corner]:.2f} mW in all, cells {cells[3]:.2f} mW, "
            f"leakage {total[2]:.3f} mW")

    # Hold the typical corner to sign-off's own figure from the same activity
    signoff_mw = None
    if not os.path.isfile(args.signoff):
        fail(f"sign-off report {args.signoff} not found")
    else:
        with open(args.signoff) as handle:
            signoff_mw = json.load(handle).get("figures", {}).get("power_mw")
        if signoff_mw is None:
            fail(f"{args.signoff} has no power_mw figure")
        elif args.typical in totals:
            gap = 100.0 * (totals[args.typical] - signoff_mw) / signoff_mw
            say(f"power report: {args.typical} {totals[args.typical]:.2f} mW against sign-off's {signoff_mw:.2f} mW "
                f"({gap:+.2f}%)")
            if abs(gap) > args.tolerance:
                fail(f"{args.typical} power {totals[args.typical]:.2f} mW is {gap:+.2f}% from sign-off's "
                     f"{signoff_mw:.2f} mW, so the activity or the layout differ")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    header = ("corner", "conditions", "total mW", "cells mW", "macros mW", "added mW", "leakage mW",
              "cell leakage mW", "macro leakage mW", "annotated")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("Workload power, written by scripts/power_report.py\n\n")
        handle.write(f"layout    {os.path.abspath(args.layout)}\n")
        handle.write(f"activity  {os.path.abspath(args.activity)}\n")
        handle.write(f"checkout  {commit or 'unknown'}\n")
        if signoff_mw is not None:
            handle.write(f"sign-off  {os.path.abspath(args.signoff)}: {signoff_mw:.2f} mW at {args.typical}\n")
        added = ", ".join(f"{name} {value} mW" for name, value in macro_mw.items())
        handle.write(f"\nAdded to each macro's Liberty power ({args.limits}): {added}.\n"
                     f"{MARK} rests on the macro's typical-only view at every corner: an estimate.\n\n")
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            handle.write("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip() + "\n")
        for message in failures:
            handle.write(f"FAIL  {message}\n")
        handle.write(f"\n{'FAIL' if failures else 'PASS'}\n")
    say(f"power report: table written to {args.report}")
    say(f"power report: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
