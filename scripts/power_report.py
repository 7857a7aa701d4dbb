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
INSTANCE = re.compile(rf"^instance (macro|gate) (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
ACTIVITY = r"(\S+) (\S+) (\w+)"
CLOCK_PIN = re.compile(rf"^clock_pin (\S+) (\S+) {ACTIVITY} (\S+) (\S+)$")
GATE_PINS = re.compile(rf"^gate_pins (\S+) {ACTIVITY} {ACTIVITY}$")
SPARE = re.compile(r"^spare_")
# Figures of the typical-only macro view are estimates at every corner
MARK = "*"

failures = []


def say(message):
    print(message, flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL  {message}")


def to_float(text):
    try:
        return float(text)
    except ValueError:
        return None


def group_body(text, start):
    """Text between the brace that opens at or after start and the brace that closes it."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    raise ValueError("a group never closes")


def clock_pin_energy(path):
    """Energy of a macro's clock pins for each transition, pJ by pin: the largest entry of the rise and fall tables."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    energy = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = group_body(text, pin.end())
        if not re.search(r"\bclock\s*:\s*true\b", body):
            continue
        tables = {}
        for edge in re.finditer(r"\b(rise|fall)_power\s*\(", body):
            values = re.search(r"\bvalues\s*\(([^)]*)\)", group_body(body, edge.end()))
            if values:
                tables[edge.group(1)] = max(float(value) for value in re.findall(NUMBER, values.group(1)))
        if set(tables) == {"rise", "fall"}:
            energy[pin.group(1)] = tables
    return energy


def read_session(path, corner):
    if not os.path.isfile(path):
        fail(f"{corner}: no session output {path}")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"session {corner}" or lines[-1] != "end":
        fail(f"{path}: not a whole session of corner {corner}")
        return None
    result = {"groups": {}, "macros": {}, "instances": {}, "clock_pins": [], "gate_pins": {}}
    for number, line in enumerate(lines[1:-1], start=2):
        if match := ANNOTATED.match(line):
            result["annotated"] = (int(match.group(1)), int(match.group(2)))
        elif match := GROUP.match(line):
            result["groups"][match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
        elif match := MACRO.match(line):
            result["macros"][match.group(1)] = int(match.group(2))
        elif match := INSTANCE.match(line):
            kind, name, master = match.groups()[:3]
            result["instances"][name] = (kind, master, [float(value) * 1e3 for value in match.groups()[3:]])
        elif match := CLOCK_PIN.match(line):
            macro, pin, rate, duty, origin, kind, source = match.groups()
            result["clock_pins"].append({"macro": macro, "pin": pin, "rate": to_float(rate), "duty": to_float(duty),
                                         "origin": origin, "kind": kind, "source": source})
        elif match := GATE_PINS.match(line):
            name, *fields = match.groups()
            result["gate_pins"][name] = {"enable": (to_float(fields[0]), to_float(fields[1]), fields[2]),
                                         "clock": (to_float(fields[3]), to_float(fields[4]), fields[5])}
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
    if not result["clock_pins"]:
        fail(f"{path}: no macro clock pins")
        return None
    annotated, pins = result["annotated"]
    if annotated == 0:
        fail(f"{corner}: the activity annotates none of {pins} pins, so it is not this layout's")
        return None
    return result


def write_table(handle, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + list(rows)) for i in range(len(header))]
    for row in [header] + list(rows):
        handle.write("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip() + "\n")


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
    parser.add_argument("--macro-liberty", required=True, help="the macro's Liberty, for its clock pins' energy")
    parser.add_argument("--report", default="build/reports/power_report.txt")
    args = parser.parse_args()

    corners = dict(entry.split("=", 1) for entry in args.corners)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    rows = []
    totals = {}
    results = {}
    for corner, conditions in corners.items():
        result = read_session(os.path.join(args.work, f"power_{corner}.txt"), corner)
        if result is None:
            continue
        results[corner] = result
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

    # Macro clock pins at the typical corner: the workload's activity on each pin and the macro view's energy
    energy = {}
    if not os.path.isfile(args.macro_liberty):
        fail(f"macro Liberty {args.macro_liberty} not found")
    else:
        energy = clock_pin_energy(args.macro_liberty)
        if not energy:
            fail(f"{args.macro_liberty} gives no clock pin with rise and fall energy")
    typical = results.get(args.typical)
    pin_rows = []
    pin_total = 0.0
    macro_gates = set()
    if typical and energy:
        for entry in typical["clock_pins"]:
            table = energy.get(entry["pin"])
            if table is None or entry["rate"] is None:
                fail(f"{entry['macro']}/{entry['pin']}: no energy in {args.macro_liberty} or no activity")
                continue
            # The activity counts transitions a second, so each edge gets half of them
            power = entry["rate"] / 2 * (table["rise"] + table["fall"]) * 1e-9
            pin_total += power
            gated = entry["kind"].startswith("ICG")
            enable = typical["gate_pins"].get(entry["source"], {}).get("enable") if gated else None
            if gated:
                macro_gates.add(entry["source"])
            pin_rows.append((entry["macro"], entry["pin"], entry["source"] if gated else f"{entry['source']} (ungated)",
                             f"{enable[1]:.3f}" if enable and enable[1] is not None else "-",
                             f"{entry['rate'] / 2e6:.1f}", entry["origin"], f"{power:.3f}{MARK}"))
        macro_internal = sum(values[0] for kind, master, values in typical["instances"].values() if kind == "macro")
        say(f"power report: {len(pin_rows)} macro clock pins take {pin_total:.2f} mW at {args.typical}, "
            f"{len(macro_gates)} gates among their sources; the macros' internal power is {macro_internal:.2f} mW")
        if pin_total > macro_internal * 1.001:
            fail(f"the macro clock pins' {pin_total:.2f} mW exceed the macros' internal {macro_internal:.2f} mW, so "
                 "the energy or the activity is misread")

    # Clock gates' own power at each corner: the macro gates, the other gates of the logic and the spares
    gate_rows = []
    for corner, result in results.items():
        sums = {"macro clock gates": [0, 0.0, 0.0], "other clock gates": [0, 0.0, 0.0], "spare clock gates": [0, 0.0, 0.0]}
        for name, (kind, master, values) in result["instances"].items():
            if kind != "gate":
                continue
            share = "macro" if name in macro_gates else "spare" if SPARE.match(name) else "other"
            sums[f"{share} clock gates"][0] += 1
            sums[f"{share} clock gates"][1] += values[3]
            sums[f"{share} clock gates"][2] += values[2]
        for share, (count, power, leakage) in sums.items():
            gate_rows.append((corner, share, count, f"{power:.3f}", f"{leakage:.4f}"))
    macro_gate_rows = []
    if typical:
        for name in sorted(macro_gates):
            kind, master, values = typical["instances"].get(name, ("gate", "-", [0.0] * 4))
            enable, clock = typical["gate_pins"].get(name, {}).get("enable"), typical["gate_pins"].get(name, {}).get("clock")
            macro_gate_rows.append((name, master, f"{enable[1]:.3f}" if enable else "-",
                                    f"{clock[0] / 2e6:.1f}" if clock and clock[0] is not None else "-",
                                    f"{values[3] * 1e3:.2f}", f"{values[0] * 1e3:.2f}", f"{values[1] * 1e3:.2f}"))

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
        write_table(handle, header, rows)
        handle.write(f"\nMacro clock pins at {args.typical}. Each pin's power is its toggle rate in the activity times the "
                     f"energy of {os.path.basename(args.macro_liberty)} for each edge:\n"
                     + ", ".join(f"{pin} {table['rise']:g} pJ rising and {table['fall']:g} pJ falling"
                                 for pin, table in sorted(energy.items()))
                     + ". The enable duty is the share of the workload in which the gate's enable is high.\n\n")
        write_table(handle, ("macro", "pin", "clocked by", "enable duty", "clock MHz", "activity", "power mW"), pin_rows)
        handle.write(f"\n{len(pin_rows)} clock pins: {pin_total:.2f}{MARK} mW\n")
        handle.write(f"\nClock gates, each cell's own power (its clock and enable pins, its gated clock net and leakage):\n\n")
        write_table(handle, ("corner", "gates", "count", "power mW", "leakage mW"), gate_rows)
        if macro_gate_rows:
            handle.write(f"\nMacro clock gates at {args.typical}:\n\n")
            write_table(handle, ("gate", "cell", "enable duty", "clock MHz", "power uW", "internal uW", "switching uW"),
                        macro_gate_rows)
        for message in failures:
            handle.write(f"FAIL  {message}\n")
        handle.write(f"\n{'FAIL' if failures else 'PASS'}\n")
    say(f"power report: table written to {args.report}")
    say(f"power report: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
