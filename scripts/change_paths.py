#!/usr/bin/env python3
"""Table of the worst paths through a metal-only change, by mode and corner."""

import argparse
import glob
import os
import re
import sys


def say(message):
    print(f"change paths: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the sessions' files")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sessions = sorted(glob.glob(os.path.join(args.work, "*.txt")))
    if not sessions:
        say(f"FAIL no session files in {args.work}")
        return 1
    rows = []
    for path in sessions:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("session "):
            say(f"FAIL {path} has no session line")
            return 1
        _, mode, corner = lines[0].split()
        for line in lines[1:]:
            found = re.match(r"path (\S+) (input|output) (setup|hold) (none|-?[\d.]+)(?: (\S+) (\S+))?$", line)
            if not found:
                say(f"FAIL unread line in {path}: {line}")
                return 1
            pin, direction, kind, slack, start, end = found.groups()
            if slack == "none":
                continue
            rows.append((mode, corner, kind, float(slack), pin, start, end))

    lines = ["Worst paths through the used spares, by mode and corner (ps, 5% derate each way)", ""]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                chosen = [row for row in rows if row[:3] == (mode, corner, kind)]
                if not chosen:
                    continue
                worst = min(chosen, key=lambda row: row[3])
                lines.append(f"{mode:5} {corner} {kind:5} {worst[3]:8.1f}  through {worst[4]}  "
                             f"from {worst[5]} to {worst[6]}")
    lines.append("")
    lines.append("Each used spare pin, worst setup at SS and hold at FF in func mode")
    pins = sorted({row[4] for row in rows})
    for pin in pins:
        setup = [row for row in rows if row[4] == pin and row[:3] == ("func", "SS", "setup")]
        hold = [row for row in rows if row[4] == pin and row[:3] == ("func", "FF", "hold")]
        text_setup = f"{min(row[3] for row in setup):8.1f}" if setup else "       -"
        text_hold = f"{min(row[3] for row in hold):8.1f}" if hold else "       -"
        lines.append(f"  {pin:40} setup {text_setup}  hold {text_hold}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
