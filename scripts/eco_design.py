#!/usr/bin/env python3
"""Design description of a patched copy"""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    source = args.source.rstrip("/")

    # Point the RTL, bench and model at the patched copy
    design["files"] = [f"{source}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{source}/{design['model']}"

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: {args.out} names {len(design['files'])} RTL files under {source}")


if __name__ == "__main__":
    main()
