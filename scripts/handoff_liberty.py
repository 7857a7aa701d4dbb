#!/usr/bin/env python3
"""Cell libraries with open clock gates"""

import argparse
import gzip
import os

# Sign-off times the clock gates without this condition. With it, scan_en held at 1 leaves the gate's
# clock arc undecided, and the timer drops every register behind a gate in shift mode.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def open_gates(libraries, folder):
    copies = []
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
        kept = [line for line in lines if line.strip() != GATE_CONDITION]
        if len(kept) == len(lines):
            copies.append(path)
            continue
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        os.makedirs(folder, exist_ok=True)
        with open(copy + ".new", "w") as handle:
            handle.write("\n".join(kept))
        os.replace(copy + ".new", copy)
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    print(" ".join(open_gates(args.libraries, args.folder)))


if __name__ == "__main__":
    main()
