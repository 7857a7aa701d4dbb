#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import re
import shutil
from pathlib import Path

TOP = "vanth_stb"
CLOCKS = ["clk_core", "clk_cfg"]
SCAN_OUTPUTS = "scan_out"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages")
parser.add_argument("--findings")
parser.add_argument("--work", required=True)
parser.add_argument("--budget", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--ignore", nargs="*", default=[])
parser.add_argument("--libs", nargs="+", required=True)
args = parser.parse_args()

# Work in the real folder, with every input one folder below it
work = Path(args.work).resolve()
inputs = work / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Take the scan outputs off a copy of the netlist; the chains drive them only after stitching
text = Path(args.netlist).read_text()
header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
if header is None:
    raise SystemExit(f"eqcheck_job: no module {TOP} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != SCAN_OUTPUTS]
if len(kept) != len(ports) - 1:
    raise SystemExit(f"eqcheck_job: {args.netlist} has no port {SCAN_OUTPUTS}")
text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1) :]
text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{SCAN_OUTPUTS}\s*;", rf"wire\1 {SCAN_OUTPUTS};", text)
if count != 1:
    raise SystemExit(f"eqcheck_job: {args.netlist} declares {SCAN_OUTPUTS} {count} times")
(inputs / "netlist.v").write_text(text)
print(f"eqcheck_job: netlist copy without {SCAN_OUTPUTS} in {inputs / 'netlist.v'}")

# Copy the synthesis stages as hints
hints = []
if args.stages:
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages, inputs / "stages")
    hints = ["in/stages"]


# Let an x of the RTL match any value where the reference holds one
golden_x = "free"
if args.findings:
    open_values = [line.strip() for line in Path(args.findings).read_text().splitlines()
                   if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in open_values:
        print(f"eqcheck_job: reference finding '{line}'")
    if open_values:
        golden_x = "dont_care"


def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Write the job
job = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{TOP}'",
    f"verilog_design2_top: '{TOP}'",
    f"liberty_files: {listed(args.libs)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {listed(CLOCKS)}",
    "constants: {scan_en: 0}",
    "control_rule: off",
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if hints:
    job.append(f"hints: {listed(hints)}")
if args.ignore:
    job.append(f"ignored_cells: {listed(args.ignore)}")
(work / "job.yaml").write_text("\n".join(job) + "\n")
print(f"eqcheck_job: job in {work / 'job.yaml'}")
