#!/usr/bin/env python3
"""Port table of a release's hand-off views"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_views

COLUMNS = ["mode", "corner", "pin", "direction", "item", "related_pin", "rise", "fall"]
# Delays and constraints that the comparison reads, as rise and fall tables
TABLES = {"cell_rise": 0, "cell_fall": 1, "rise_constraint": 0, "fall_constraint": 1}
MARKER = "# port table"


def say(message):
    print(message, flush=True)


def operating_point(slew, load):
    return {"input_net_transition": slew, "related_pin_transition": slew, "constrained_pin_transition": slew,
            "total_output_net_capacitance": load}


def model_rows(path, mode, corner, point):
    """Rows of a model read at the point: each pin's capacitance, a clock pin's transition limit, and the rise
    and fall values of each timing arc. A single figure stands in both columns."""
    templates, pins = compare_views.read_liberty(path)
    rows = []
    for name, pin in sorted(pins.items()):
        direction = "clock" if pin["clock"] else pin["direction"]
        for attribute in ("capacitance", "max_transition") if pin["clock"] else ("capacitance",):
            value = compare_views.number(pin["attributes"].get(attribute))
            if value is not None:
                rows.append([mode, corner, name, direction, attribute, "", value, value])
        for arc in pin["arcs"]:
            values = [None, None]
            for table, index in TABLES.items():
                if "values" in arc["tables"].get(table, {}):
                    values[index] = compare_views.lookup(arc["tables"][table], templates, point)
            if values != [None, None]:
                rows.append([mode, corner, name, direction, arc["timing_type"] + (" early" if arc["early"] else ""),
                             arc["related_pin"]] + values)
    return rows


def views_rows(folder, modes, corners, clocks, point):
    """Rows of every model in a hand-off folder, with the mean register latency of its constraints' header."""
    rows = []
    for mode in modes:
        for corner in corners:
            latencies = compare_views.sdc_latencies(compare_views.handoff_sdc(folder, mode, corner))
            path = os.path.join(folder, f"vanth_stb_{mode}_{corner}.lib")
            found = model_rows(path, mode, corner, point)
            say(f"port table: {path}, {len(found)} rows")
            rows += found
            for clock in clocks:
                if (clock, corner) in latencies:
                    value = latencies[(clock, corner)]
                    rows.append([mode, corner, clock, "clock", "mean register latency", "", value, value])
    return rows


def write_table(rows, path, header):
    os.makedirs(os.path.dirname(os.path.abspath(path)) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(row[:6] + ["" if value is None else f"{value:.3f}" for value in row[6:]])


def read_table(path):
    """Rows and header lines of a port table, which must be whole."""
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    header = [line[2:] for line in lines if line.startswith("# ")]
    body = [line for line in lines if not line.startswith("#")]
    if not header or not header[0].lower().startswith(MARKER[2:]):
        raise ValueError(f"{path} does not open with a '{MARKER}' line")
    reader = csv.reader(body)
    if next(reader, None) != COLUMNS:
        raise ValueError(f"{path}: the columns are not {','.join(COLUMNS)}")
    rows = []
    for number, row in enumerate(reader, 2):
        if len(row) != len(COLUMNS):
            raise ValueError(f"{path}: row {number} has {len(row)} fields, not {len(COLUMNS)}")
        try:
            values = [float(value) if value else None for value in row[6:]]
        except ValueError:
            raise ValueError(f"{path}: row {number} holds no number: {row[6:]}") from None
        if values == [None, None]:
            raise ValueError(f"{path}: row {number} holds no value")
        rows.append(row[:6] + values)
    counts = [int(match.group(1)) for line in header if (match := re.fullmatch(r"(\d+) rows", line))]
    if counts != [len(rows)]:
        raise ValueError(f"{path} holds {len(rows)} rows, but its header gives {counts or 'no count'}")
    return rows, header


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the release's hand-off folder")
    parser.add_argument("--release", required=True, help="the release's name, such as 2.1")
    parser.add_argument("--source", required=True, help="the run and folder that the views come from, for the header")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--slew", type=float, default=20.0, help="transition at every input pin, ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on every output pin, fF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    clocks = args.clock or ["clk_core", "clk_cfg"]
    try:
        rows = views_rows(args.views, args.modes, args.corners, clocks, operating_point(args.slew, args.load))
    except (OSError, ValueError, IndexError, KeyError) as error:
        say(f"port table: FAIL  {type(error).__name__}: {error}")
        return 1
    missing = [(mode, corner) for mode in args.modes for corner in args.corners
               if not any(row[0] == mode and row[1] == corner for row in rows)]
    if missing:
        say(f"port table: FAIL  no rows for {missing}")
        return 1

    # Give the row count, so that a cut copy is refused
    header = [f"Port table of release {args.release}, generated by scripts/port_table.py from {args.source}. "
              "Do not edit: generate it again.",
              f"Tables read at {args.slew:g} ps on every input pin and {args.load:g} fF on every output pin; "
              "times in ps, capacitance in fF. A single figure stands in both the rise and the fall column.",
              f"modes {' '.join(args.modes)}, corners {' '.join(args.corners)}, clocks {' '.join(clocks)}",
              f"{len(rows)} rows"]
    write_table(rows, args.output, header)
    say(f"port table: {len(rows)} rows written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
