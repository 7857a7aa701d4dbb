#!/usr/bin/env python3
"""Hand-off views of two releases side by side"""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views

OPEN_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
DELAY_TYPES = {"rising_edge", "combinational"}
PIN_FIGURES = ("capacitance", "max_transition", "mean register latency")
GROUPS = ("st_", "ld0_", "ld1_", "fw0_", "fw1_", "dr_", "tg_", "axi_", "scan_", "rst_")


def say(message):
    print(message, flush=True)


# Liberty

def read_liberty(path):
    """Return the templates and pins of a one-cell timing model."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    templates = {}
    pins = {}
    stack = []
    template = pin = arc = table = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        opened = OPEN_GROUP.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "lu_table_template":
                template = templates.setdefault(name, {})
            elif kind == "pin" and "cell" in stack[:-1]:
                pin = pins.setdefault(name, {"direction": "", "clock": False, "attributes": {}, "arcs": []})
            elif kind == "timing" and pin is not None:
                arc = {"related_pin": "", "timing_type": "combinational", "early": False, "tables": {}}
                pin["arcs"].append(arc)
            elif arc is not None:
                table = arc["tables"].setdefault(kind, {"template": name})
            if line.endswith("}"):
                stack.pop()
                table = None
            continue
        if line.startswith("}"):
            if not stack:
                raise ValueError(f"{path}:{number}: a group closes that never opened")
            kind = stack.pop()
            if kind == "lu_table_template":
                template = None
            elif kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            else:
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.groups()
            value = value.strip()
            if template is not None:
                template[key] = value
            elif arc is not None:
                if key == "sdf_cond":
                    arc["early"] = True
                elif table is None:
                    arc[key] = value
            elif pin is not None:
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
                else:
                    pin["attributes"][key] = value
            continue
        complex_attribute = COMPLEX.match(line)
        if complex_attribute:
            key, body = complex_attribute.groups()
            if key == "values":
                rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', body)]
                target = table
            else:
                rows = [float(value) for value in NUMBER.findall(body)]
                target = template if template is not None else table
            if target is not None and key in ("values", "index_1", "index_2"):
                target[key] = rows
            continue
        if stack and stack[-1] in ("library", "cell", "pin", "timing", "lu_table_template") \
                and not line.startswith(("define", "library_features", "voltage_map", "capacitive_load_unit")):
            raise ValueError(f"{path}:{number}: unread line '{line[:60]}'")
    if stack:
        raise ValueError(f"{path}: groups {' '.join(stack)} never close")
    return templates, pins


def interpolate(axis, point):
    """Return the two indices and the weight of the second for a point on an axis, extrapolating at its ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, point):
    """Value of a table at the operating point, by bilinear interpolation over the template's axes."""
    template = templates.get(table["template"], {})
    values = table.get("values")
    if not values:
        raise ValueError(f"table of template {table['template']} has no values")
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        if variable is None:
            break
        if variable not in point:
            raise ValueError(f"template {table['template']} has variable {variable}, which has no operating point")
        axes.append((table.get(f"index_{index}") or template.get(f"index_{index}"), point[variable]))
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        low, high, weight = interpolate(axes[0][0], axes[0][1])
        return row[low] + weight * (row[high] - row[low])
    low1, high1, weight1 = interpolate(*axes[0])
    low2, high2, weight2 = interpolate(*axes[1])

    def along(row):
        return values[row][low2] + weight2 * (values[row][high2] - values[row][low2])
    return along(low1) + weight1 * (along(high1) - along(low1))


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def values_of(entries, types, early=None):
    """Rise and fall values of the arcs of one pin whose type is among those given."""
    found = []
    for item, rise, fall in entries:
        timing_type, _, when = item.partition(" ")
        if timing_type in types and (early is None or (when == "early") == early):
            found += [value for value in (rise, fall) if value is not None]
    return found


def table_figures(rows, clocks, groups):
    """Clock pin and port group figures of one mode and corner of a port table, as {(item, figure): value}."""
    pins = {}
    for mode, corner, name, direction, item, related, rise, fall in rows:
        pin = pins.setdefault(name, {"direction": direction, "attributes": {}, "arcs": []})
        if item in PIN_FIGURES:
            pin["attributes"][item] = rise
        else:
            pin["arcs"].append((item, rise, fall))
    figures = {}
    for clock in clocks:
        pin = pins.get(clock)
        if pin is None or pin["direction"] != "clock":
            raise ValueError(f"no clock pin {clock}")
        latency_min = values_of(pin["arcs"], {"min_clock_tree_path"})
        latency_max = values_of(pin["arcs"], {"max_clock_tree_path"})
        period = values_of(pin["arcs"], {"minimum_period"})
        figures[(clock, "capacitance (fF)")] = pin["attributes"].get("capacitance")
        figures[(clock, "max_transition (ps)")] = pin["attributes"].get("max_transition")
        figures[(clock, "latency min (ps)")] = min(latency_min) if latency_min else None
        figures[(clock, "latency max (ps)")] = max(latency_max) if latency_max else None
        figures[(clock, "minimum period (ps)")] = max(period) if period else None
        figures[(clock, "mean register latency (ps)")] = pin["attributes"].get("mean register latency")
    for group in groups:
        members = [pin for name, pin in pins.items() if name.startswith(group) and name not in clocks]
        inputs = [pin for pin in members if pin["direction"] == "input"]
        outputs = [pin for pin in members if pin["direction"] == "output"]
        capacitance = [pin["attributes"].get("capacitance") for pin in inputs]
        setup = [value for pin in inputs for value in values_of(pin["arcs"], SETUP_TYPES)]
        hold = [value for pin in inputs for value in values_of(pin["arcs"], HOLD_TYPES)]
        early = [value for pin in outputs for value in values_of(pin["arcs"], DELAY_TYPES, early=True)]
        late = [value for pin in outputs for value in values_of(pin["arcs"], DELAY_TYPES, early=False)]
        figures[(group, "pins in, out")] = f"{len(inputs)}, {len(outputs)}"
        figures[(group, "input capacitance max (fF)")] = max(capacitance) if None not in capacitance and capacitance else None
        figures[(group, "setup worst (ps)")] = max(setup) if setup else None
        figures[(group, "hold worst (ps)")] = max(hold) if hold else None
        figures[(group, "clock to output min (ps)")] = min(early) if early else None
        figures[(group, "clock to output max (ps)")] = max(late) if late else None
    return figures


def shown(value):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return f"{value:.2f}"


def change(other, this):
    if isinstance(other, float) and isinstance(this, float):
        return f"{this - other:+.2f}"
    if other == this:
        return "0" if other is not None else ""
    return "differs"


# Abstracts

def compare_lefs(other_path, this_path, lines):
    other = check_views.read_lef(other_path)
    this = check_views.read_lef(this_path)
    if check_views.failures:
        raise ValueError("; ".join(check_views.failures))
    (other_macro, other_closed, other_size, _, other_pins, other_obstructions) = other
    (this_macro, this_closed, this_size, _, this_pins, this_obstructions) = this
    if not (other_closed and this_closed):
        raise ValueError("a LEF holds no complete macro")
    lines.append(f"abstract: macro {other_macro} against {this_macro}, size {other_size} against {this_size} um"
                 + (", equal" if other_size == this_size else ", DIFFERENT"))
    only_other = sorted(set(other_pins) - set(this_pins))
    only_this = sorted(set(this_pins) - set(other_pins))
    common = sorted(set(other_pins) & set(this_pins))
    moved = [name for name in common if sorted(other_pins[name]["shapes"]) != sorted(this_pins[name]["shapes"])]
    turned = [name for name in common if (other_pins[name]["direction"], other_pins[name]["use"])
              != (this_pins[name]["direction"], this_pins[name]["use"])]
    lines.append(f"abstract: {len(other_pins)} pins against {len(this_pins)}, {len(common)} in both, "
                 f"{len(only_other)} only in the other release, {len(only_this)} only in this one")
    lines.append(f"abstract: {len(common) - len(moved)} of {len(common)} common pins have equal shapes and layers, "
                 f"{len(moved)} differ{': ' + ' '.join(moved[:12]) if moved else ''}")
    lines.append(f"abstract: {len(turned)} pins changed direction or use{': ' + ' '.join(turned[:12]) if turned else ''}")
    for name in only_other[:12] + only_this[:12]:
        lines.append(f"abstract: pin {name} is in one release only")
    for supply in ("VDD", "VSS"):
        if supply in common:
            count = len(this_pins[supply]["shapes"])
            lines.append(f"abstract: {supply} {count} shapes on "
                         f"{', '.join(sorted({shape[0] for shape in this_pins[supply]['shapes']}))}, "
                         + ("equal" if supply not in moved else "DIFFERENT"))
    layers = sorted(set(other_obstructions) | set(this_obstructions))
    counts = ", ".join(f"{layer} {len(other_obstructions.get(layer, []))}/{len(this_obstructions.get(layer, []))}"
                       for layer in layers)
    lines.append(f"abstract: obstruction rectangles by layer, other/this: {counts}")


# Clock transition limit

def sdc_clock_limit(path):
    with open(path) as handle:
        found = re.findall(r"^\s*set_max_transition\s+(\S+)\s+-clock_path", handle.read(), flags=re.M)
    return [float(value) for value in found]


def handoff_sdc(folder, mode, corner):
    """Hand-off constraints of a mode at a corner: one file a corner from release 3.0 on, one a mode before."""
    path = os.path.join(folder, f"vanth_stb_{mode}_{corner}.sdc")
    return path if os.path.isfile(path) else os.path.join(folder, f"vanth_stb_{mode}.sdc")


def sdc_latencies(path):
    """Mean register latency of each clock and corner, from the header of a hand-off SDC."""
    found = {}
    if not os.path.isfile(path):
        return found
    with open(path) as handle:
        for clock, figures in re.findall(r"^# Mean (\w+) register latency (.*)$", handle.read(), flags=re.M):
            for corner, value in re.findall(r"(\w+) (-?[\d.]+) ps", figures):
                found[(clock, corner.lower())] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="this release's hand-off folder")
    parser.add_argument("--other", help="the other release's hand-off folder, or its port table (.csv)")
    parser.add_argument("--this-name", default="this")
    parser.add_argument("--other-name", default="other")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--group", action="append", default=[], help="port prefix, one per group")
    parser.add_argument("--slew", type=float, default=20.0, help="transition at every input pin, ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on every output pin, fF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not args.other:
        say("compare: FAIL  no other release's view folder or port table was given")
        return 1
    import port_table
    clocks = args.clock or ["clk_core", "clk_cfg"]
    groups = args.group or list(GROUPS)
    point = port_table.operating_point(args.slew, args.load)
    folders = {"other": args.other, "this": args.views}
    names = {"other": args.other_name, "this": args.this_name}
    table = None if os.path.isdir(args.other) else args.other
    for key, folder in folders.items():
        say(f"compare: {names[key]} {'port table' if key == 'other' and table else 'views in'} "
            f"{os.path.abspath(folder)}")

    lines = [f"Hand-off views of {names['this']} ({os.path.abspath(args.views)}) against {names['other']} "
             f"({os.path.abspath(args.other)})", "",
             "No tolerance is stated for a change between releases, so this report judges nothing.",
             f"Every table is read at {args.slew:g} ps on every input pin, clock pins included, and at {args.load:g} fF "
             "on every output pin.",
             "Setup and hold are the largest constraint in the group, clock to output the smallest early arc and the "
             "largest late arc,",
             "and input capacitance the largest of the group's input pins. Latency is the clock pin's clock tree "
             "path, early and late,", "and the mean register latency that of the hand-off constraints' header.", ""]
    problems = []

    # Port table of the other release, read whole or not at all
    other_rows = None
    if table:
        try:
            other_rows, table_header = port_table.read_table(table)
        except (OSError, ValueError) as error:
            problems.append(f"port table {table} could not be read: {error}")
            other_rows = []
        else:
            lines += [f"{names['other']}: {line}" for line in table_header[:2]]
            header_point = f"Tables read at {args.slew:g} ps on every input pin and {args.load:g} fF"
            if not any(line.startswith(header_point) for line in table_header):
                problems.append(f"port table {table} was not read at {args.slew:g} ps and {args.load:g} fF")
            lines.append("")

    # Abstracts
    lefs = {key: os.path.join(folder, "vanth_stb.lef") for key, folder in folders.items()}
    if table:
        lines.append(f"abstract: not compared, because {names['other']} is given by its port table")
    elif all(os.path.isfile(path) for path in lefs.values()):
        try:
            compare_lefs(lefs["other"], lefs["this"], lines)
        except (OSError, ValueError) as error:
            problems.append(f"abstracts could not be read: {error}")
    else:
        problems.append(f"abstract missing: {' '.join(path for path in lefs.values() if not os.path.isfile(path))}")
    lines.append("")

    # Timing models, mode by mode and corner by corner
    header = ("mode", "corner", "item", "figure", names["other"], names["this"], "change")
    rows = []
    arcs = {"other": {}, "this": {}}
    limits = {}
    for mode in args.modes:
        found = [sdc_clock_limit(sdc) for sdc in dict.fromkeys(handoff_sdc(args.views, mode, corner)
                                                              for corner in args.corners) if os.path.isfile(sdc)]
        limits[mode] = sorted(set(value for values in found for value in values)) if found else None
        for corner in args.corners:
            figures = {}
            for key, folder in folders.items():
                if key == "other" and table:
                    found = [row for row in other_rows if row[0] == mode and row[1] == corner]
                    source = f"{table}, {mode} {corner}"
                else:
                    source = os.path.join(folder, f"vanth_stb_{mode}_{corner}.lib")
                try:
                    if source.endswith(".lib"):
                        found = port_table.model_rows(source, mode, corner, point)
                        means = sdc_latencies(handoff_sdc(folder, mode, corner))
                        found += [[mode, corner, clock, "clock", "mean register latency", "", means[(clock, corner)],
                                   means[(clock, corner)]] for clock in clocks if (clock, corner) in means]
                    if not found:
                        raise ValueError("no rows")
                    figures[key] = table_figures(found, clocks, groups)
                except (OSError, ValueError, IndexError, KeyError) as error:
                    problems.append(f"{mode} {corner}: {source} could not be read: {type(error).__name__}: {error}")
                    continue
                for row in found:
                    if row[4] in PIN_FIGURES:
                        arcs[key][(mode, corner, row[2], row[4], row[5])] = row[6]
                        continue
                    for edge, value in zip(("rise", "fall"), row[6:]):
                        if value is not None:
                            arcs[key][(mode, corner, row[2], f"{row[4]} {edge}", row[5])] = value
                say(f"compare: read {source}, {len({row[2] for row in found})} pins")
            if len(figures) < 2:
                continue
            for item, figure in figures["this"]:
                other = figures["other"].get((item, figure))
                this = figures["this"][(item, figure)]
                rows.append((mode, corner, item, figure, shown(other), shown(this), change(other, this)))
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(widths[index]) for index, cell in enumerate(row)).rstrip())
    lines.append("")

    # Range of each figure's change over every mode, corner and item
    lines.append(f"Change from {names['other']} to {names['this']}, smallest and largest over every mode, corner and "
                 "item:")
    for figure in dict.fromkeys(row[3] for row in rows):
        changes = [(float(row[6]), f"{row[0]} {row[1]} {row[2]}") for row in rows
                   if row[3] == figure and re.fullmatch(r"[-+]\d+\.\d+", row[6])]
        if changes:
            low, high = min(changes), max(changes)
            lines.append(f"  {figure}: {low[0]:+.2f} ({low[1]}) to {high[0]:+.2f} ({high[1]})")
    lines.append("")

    # Port by port: each arc, capacitance and limit present in both releases
    common = sorted(set(arcs["other"]) & set(arcs["this"]))
    only_other = sorted(set(arcs["other"]) - set(arcs["this"]))
    only_this = sorted(set(arcs["this"]) - set(arcs["other"]))
    lines.append(f"Port by port: {len(common)} values in both releases, {len(only_other)} only in {names['other']}, "
                 f"{len(only_this)} only in {names['this']}")
    for key in only_other[:5] + only_this[:5]:
        lines.append(f"  only in {names['other'] if key in arcs['other'] else names['this']}: "
                     f"{' '.join(key[:3])} {key[3]}" + (f" from {key[4]}" if key[4] else ""))
    moved = sorted(((arcs["this"][key] - arcs["other"][key], key) for key in common),
                   key=lambda entry: -abs(entry[0]))
    lines.append(f"  changed by more than 1 ps: {sum(1 for delta, key in moved if abs(delta) > 1.0)}; largest:")
    for delta, key in moved[:10]:
        lines.append(f"  {delta:+9.2f}  {' '.join(key[:3])} {key[3]}" + (f" from {key[4]}" if key[4] else ""))
    lines.append("")

    # Clock transition limit of the constraints against the models' clock pins
    for mode in args.modes:
        limit = limits.get(mode)
        if limit is None:
            problems.append(f"{mode}: no hand-off constraints to read the clock transition limit from")
            continue
        if not limit:
            lines.append(f"clock transition limit: {names['this']} {mode} constraints set none")
            continue
        carried = [(row[1], row[2], row[5]) for row in rows if row[0] == mode and row[3] == "max_transition (ps)"]
        above = [entry for entry in carried if entry[2] == "-" or float(entry[2]) > min(limit)]
        lines.append(f"clock transition limit: {names['this']} {mode} constraints set {min(limit):g} ps on the clock "
                     f"paths; the models' clock pins carry it at {len(carried) - len(above)} of {len(carried)} "
                     "corner and clock pairs"
                     + (f", and give max_transition {', '.join(sorted({entry[2] for entry in above}))} ps instead"
                        if above else ""))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say(f"compare: report written to {args.report}")
    for problem in problems:
        say(f"compare: FAIL  {problem}")
    if problems:
        return 1
    say(f"compare: {len(rows)} figures compared, {len(args.modes) * len(args.corners)} models a release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
