#!/usr/bin/env python3
"""Clock transition limit in a timing model"""

import argparse
import os
import re
import sys

MAX_TRANSITION = re.compile(r"^\s*set_max_transition\b(.*)$")
SET_UNITS = re.compile(r"^\s*set_units\b.*-time\s+(\S+)")
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"?([^";]+)"?\s*;')
PIN_LIMIT = re.compile(r"^(\s*)max_transition\s*:\s*([^;]+);")
SCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def stop(message):
    print(f"clock limit: FAIL {message}")
    sys.exit(1)


def seconds(unit):
    found = re.fullmatch(r"\s*(\d*\.?\d*)\s*([fpnu]s)\s*", unit)
    if not found:
        stop(f"unknown time unit {unit}")
    return float(found.group(1) or 1) * SCALES[found.group(2)]


def clock_limit(sdc):
    """The smallest set_max_transition -clock_path of an SDC, and the SDC's time unit or None."""
    limits = []
    unit = None
    with open(sdc) as handle:
        for number, line in enumerate(handle, start=1):
            code = line.split("#")[0]
            units = SET_UNITS.match(code)
            if units:
                unit = units.group(1)
            found = MAX_TRANSITION.match(code)
            if found is None or "-clock_path" not in found.group(1):
                continue
            words = [word for word in found.group(1).split() if not word.startswith("-")]
            try:
                limits.append(float(words[0]))
            except (IndexError, ValueError):
                stop(f"{sdc} line {number}: no number in {line.strip()}")
    if not limits:
        stop(f"{sdc} sets no transition limit on clock paths")
    return min(limits), unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints of the model's mode")
    parser.add_argument("--clock", action="append", required=True, help="clock pin of the model")
    parser.add_argument("--output", required=True)
    parser.add_argument("model", help="timing model as the view writer wrote it")
    args = parser.parse_args()

    # Read the limit and the model's time unit
    limit, sdc_unit = clock_limit(args.sdc)
    with open(args.model) as handle:
        lines = handle.read().split("\n")
    units = [found.group(1) for found in map(TIME_UNIT.match, lines) if found]
    if len(units) != 1:
        stop(f"{args.model} gives {len(units)} time units")
    # Without set_units the SDC's times are in the unit of the libraries read with it, which the model keeps
    value = limit * seconds(sdc_unit) / seconds(units[0]) if sdc_unit else limit
    print(f"clock limit: {os.path.relpath(args.sdc)} limits clock paths to {limit:g} "
          f"{'in ' + sdc_unit if sdc_unit else 'in the unit of the libraries'}, {value:g} in the model's {units[0]}")

    # Set max_transition in each clock pin's own group, ahead of its timing groups
    replaced = {}
    for clock in args.clock:
        opening = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{')
        starts = [index for index, line in enumerate(lines) if opening.match(line)]
        if len(starts) != 1:
            stop(f"{args.model} has {len(starts)} pin groups {clock}")
        depth = 0
        index = starts[0]
        while True:
            if depth == 1:
                found = PIN_LIMIT.match(lines[index])
                if found:
                    replaced[clock] = found.group(2).strip()
                    lines[index] = f"{found.group(1)}max_transition : {value:g};"
                    break
            depth += lines[index].count("{") - lines[index].count("}")
            if depth == 0 or index + 1 == len(lines):
                break
            index += 1
        if clock not in replaced:
            indent = re.match(r"\s*", lines[starts[0]]).group(0) + "  "
            lines.insert(starts[0] + 1, f"{indent}max_transition : {value:g};")
            replaced[clock] = "none"
        print(f"clock limit: {clock} max_transition {replaced[clock]} -> {value:g}")

    # Say in the header what was changed, below the view writer's own line
    note = (f"/* {os.path.relpath(os.path.abspath(__file__))} set max_transition of "
            f"{' and '.join(args.clock)} to {value:g} ({units[0]}), the clock-path limit of "
            f"{os.path.relpath(args.sdc)}, in place of {' and '.join(replaced[clock] for clock in args.clock)} */")
    at = 1 if lines and lines[0].lstrip().startswith("/*") and lines[0].rstrip().endswith("*/") else 0
    lines.insert(at, note)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.output + ".new", args.output)
    print(f"clock limit: wrote {args.output}")


if __name__ == "__main__":
    main()
