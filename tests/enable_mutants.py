#!/usr/bin/env python3
"""Bank clock enable mutants"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = "tb/stb_clock_gate_checks.sv"
ARBITER = "rtl/stb_bank_arbiter.sv"
LOAD_PIPE = "rtl/stb_load_pipe.sv"
BANK = "rtl/stb_sram_bank.sv"

READ_CLOCK = """(load0_may_request & (load0_bank == 2'(g))) | (load1_may_request & (load1_bank == 2'(g))) |
                                head_need[g] | young_need[g];"""

SCAN_EN_ARGUMENT = (
    "harmless: SE opens the gate only while scan_en is 1, which is scan shift, and every bench run holds "
    "scan_en at 0. The macros hold no scan state, so a gate left shut in shift changes no chain."
)

GRANT_ARGUMENT = (
    "equivalent: a need without its grant comes only with a load request on the bank (or, for the younger "
    "slot, the older slot's need), and a request implies that load's may-request term, so the enable is the "
    "same in every cycle."
)

# Each mutant: name, file, anchor (the change applies to the first match after it), old text, new text, and
# either the assertion that must fire first or the argument why the mutant is harmless
MUTANTS = [
    ("read_stuck_open", ARBITER, "", READ_CLOCK, "1'b1;", "read_idle_shut", None),
    ("read_stuck_shut", ARBITER, "", READ_CLOCK, "1'b0;", "read_clocked", None),
    ("read_no_load0", ARBITER, "", "(load0_may_request & (load0_bank == 2'(g))) | ", "", "read_clocked", None),
    ("read_no_load1", ARBITER, "", "(load1_may_request & (load1_bank == 2'(g))) |\n", "", "read_clocked", None),
    ("read_no_head_need", ARBITER, "", "head_need[g] | young_need[g];", "young_need[g];", "read_clocked", None),
    ("read_no_young_need", ARBITER, "", "head_need[g] | young_need[g];", "head_need[g];", "read_clocked", None),
    ("read_load0_retry", ARBITER, "", "(load0_may_request & (load0_bank", "(load0_request & (load0_bank",
     "read_busy_open", None),
    ("read_load1_retry", ARBITER, "", "(load1_may_request & (load1_bank", "(load1_request & (load1_bank",
     "read_busy_open", None),
    ("read_head_grant", ARBITER, "", "head_need[g] | young_need[g];", "head_grant[g] | young_need[g];", None,
     GRANT_ARGUMENT),
    ("read_young_grant", ARBITER, "", "head_need[g] | young_need[g];", "head_need[g] | young_grant[g];", None,
     GRANT_ARGUMENT),
    ("read_load0_other_bank", ARBITER, "", "(load0_bank == 2'(g))", "(load0_bank != 2'(g))", "read_clocked", None),
    ("read_load1_pipe0_bank", ARBITER, "", "(load1_may_request & (load1_bank", "(load1_may_request & (load0_bank",
     "read_clocked", None),
    ("read_grants_only", ARBITER, "", READ_CLOCK, "bank_read[g];", "read_busy_open", None),
    ("may_request_no_valid", LOAD_PIPE, "", "assign bank_may_request = match_valid & youngest_bytes;",
     "assign bank_may_request = youngest_bytes;", "read_idle_shut", None),
    ("may_request_no_bytes", LOAD_PIPE, "", "assign bank_may_request = match_valid & youngest_bytes;",
     "assign bank_may_request = match_valid;", "read_idle_shut", None),
    ("may_request_retry", LOAD_PIPE, "", "assign bank_may_request = match_valid & youngest_bytes;",
     "assign bank_may_request = match_valid & youngest_bytes & !bound_retry;", "read_busy_open", None),
    ("may_request_older_bytes", LOAD_PIPE, "", "assign bank_may_request = match_valid & youngest_bytes;",
     "assign bank_may_request = match_valid & holds_byte;", "read_idle_shut", None),
    ("may_request_stuck_shut", LOAD_PIPE, "", "assign bank_may_request = match_valid & youngest_bytes;",
     "assign bank_may_request = 1'b0;", "read_clocked", None),
    ("read_gate_read_enable", BANK, "u_read_clock_gate", "(read_clock_enable)", "(read_enable)", "read_busy_open",
     None),
    ("read_gate_write_enable", BANK, "u_read_clock_gate", "(read_clock_enable)", "(write_enable)", "read_idle_shut",
     None),
    ("read_gate_enable_open", BANK, "u_read_clock_gate", "(read_clock_enable)", "(1'b1)", "read_idle_shut", None),
    ("read_gate_enable_shut", BANK, "u_read_clock_gate", "(read_clock_enable)", "(1'b0)", "read_clocked", None),
    ("read_gate_no_force", BANK, "u_read_clock_gate", ".force_open (reset_sync)", ".force_open (1'b0)",
     "forced_open", None),
    ("read_gate_force_on", BANK, "u_read_clock_gate", ".force_open (reset_sync)", ".force_open (1'b1)",
     "read_idle_shut", None),
    ("read_gate_scan_off", BANK, "u_read_clock_gate", ".scan_en    (scan_en)", ".scan_en    (1'b0)", None,
     SCAN_EN_ARGUMENT),
    ("read_gate_scan_on", BANK, "u_read_clock_gate", ".scan_en    (scan_en)", ".scan_en    (1'b1)",
     "read_idle_shut", None),
    ("write_gate_read_enable", BANK, "u_write_clock_gate", "(write_enable)", "(read_clock_enable)", "write_clocked",
     None),
    ("write_gate_enable_open", BANK, "u_write_clock_gate", "(write_enable)", "(1'b1)", "write_idle_shut", None),
    ("write_gate_enable_shut", BANK, "u_write_clock_gate", "(write_enable)", "(1'b0)", "write_clocked", None),
    ("write_gate_no_force", BANK, "u_write_clock_gate", ".force_open (reset_sync)", ".force_open (1'b0)",
     "forced_open", None),
    ("write_gate_scan_off", BANK, "u_write_clock_gate", ".scan_en    (scan_en)", ".scan_en    (1'b0)", None,
     SCAN_EN_ARGUMENT),
    ("write_gate_scan_on", BANK, "u_write_clock_gate", ".scan_en    (scan_en)", ".scan_en    (1'b1)",
     "write_idle_shut", None),
    ("high_write_enable_on", BANK, "u_high", ".wen_in    (write_enable)", ".wen_in    (1'b1)", "write_clocked", None),
    ("low_read_enable_on", BANK, "u_low", ".ren_in    (read_enable)", ".ren_in    (1'b1)", "read_clocked", None),
    ("high_read_clock_ungated", BANK, "u_high", ".rclk      (read_clk)", ".rclk      (clk)", "read_idle_shut", None),
    ("low_write_on_read_clock", BANK, "u_low", ".wclk      (write_clk)", ".wclk      (read_clk)", "write_clocked",
     None),
]


def say(message):
    print(message, flush=True)


def mutate(text, anchor, old, new):
    """Replace the first match of old after anchor, or return None."""
    start = text.find(anchor) if anchor else 0
    if start < 0:
        return None
    place = text.find(old, start)
    if place < 0:
        return None
    return text[:place] + new + text[place + len(old):]


def prepare(work, mutant, with_checks):
    """Copy the RTL and bench support files, apply the mutant and name the copy in a design description."""
    # Start from an empty folder, so that no model is left from an earlier build
    source = os.path.join(work, "src")
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source, "rtl"))
    shutil.copytree(os.path.join(ROOT, "tb"), os.path.join(source, "tb"))

    if mutant:
        name, path, anchor, old, new = mutant[:5]
        target = os.path.join(source, path)
        with open(target) as handle:
            changed = mutate(handle.read(), anchor, old, new)
        if changed is None:
            raise RuntimeError(f"{name}: text to change not found in {path}")
        with open(target, "w") as handle:
            handle.write(changed)

    # Empty the copy's checker to see what the rest of the bench catches
    if not with_checks:
        with open(os.path.join(source, CHECKS), "w") as handle:
            handle.write("// Clock gate checks left out\n")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(source, name) for name in design["files"]]
    with open(os.path.join(source, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    return source


def first_error(log):
    """First error line of a run's log, and the clock gate assertion that it names."""
    if not os.path.isfile(log):
        return "", None
    with open(log, errors="replace") as handle:
        for line in handle:
            if "%Error" in line or line.startswith("ERROR") or "BENCH FAIL" in line:
                label = re.search(r"u_clock_gate_checks\.(?:\w+\.)*(\w+):", line)
                return line.strip(), label.group(1) if label else None
    return "", None


def run(work, source, name):
    """Run the bench on one copy; return (status, runs passed, runs failed, first failing log)."""
    environment = dict(os.environ, BENCH_OPTIMIZE="-O0", BENCH_STOP_AT_FAILURE="1", VERILATOR_JOBS="1")
    command = [os.path.join(ROOT, "tests", "run_bench.sh"), os.path.join(work, "tb"), source]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "bench.log"), "w") as handle:
        handle.write(output)
    if "build failed" in output or "missing " in output:
        return "error", 0, 0, None
    passed = len(re.findall(r"^PASS ", output, re.M))
    failed = re.findall(r"^FAIL \S+.*see (\S+)\)", output, re.M)
    return ("failed" if failed else "passed"), passed, len(failed), (failed[0] if failed else None)


def judge(entry, work_root, with_checks):
    """Apply one mutant, run the bench and judge it against its expectation."""
    name, expected, argument = entry[0], entry[5], entry[6]
    work = os.path.join(work_root, name)
    start = time.time()
    try:
        source = prepare(work, entry, with_checks)
    except (OSError, RuntimeError) as error:
        return dict(name=name, verdict="ERROR", note=str(error), seconds=0)
    status, passed, failed, log = run(work, source, name)
    line, label = first_error(os.path.join(ROOT, log)) if log else ("", None)
    seconds = time.time() - start

    # Killed mutants must fail on their own assertion, harmless ones must pass
    if status == "error":
        verdict, note = "ERROR", f"bench did not build, see {work}/bench.log"
    elif status == "failed":
        if argument:
            verdict, note = "FAIL", "listed as harmless but killed: " + line
        elif with_checks and expected and label != expected:
            verdict, note = "FAIL", f"killed, but not first by {expected}: {line}"
        else:
            verdict, note = "killed", line
    elif argument:
        verdict, note = "harmless", argument
    else:
        verdict, note = "FAIL", f"survived all {passed} runs unexplained"
    return dict(name=name, verdict=verdict, note=note, seconds=seconds, label=label, file=entry[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    parser.add_argument("--jobs", type=int, default=4, help="mutants at a time, one thread each (at most 4)")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--without-checks", action="store_true",
                        help=f"leave {CHECKS} out of the bench, to see which mutants need it")
    parser.add_argument("--report", help="write the table of verdicts here")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    chosen = [entry for entry in MUTANTS if not args.only or entry[0] in args.only]
    unknown = set(args.only or []) - {entry[0] for entry in MUTANTS}
    if unknown or not chosen:
        say(f"enable mutants: FAIL  unknown or no mutants: {' '.join(sorted(unknown))}")
        return 1
    with_checks = not args.without_checks
    os.makedirs(args.work, exist_ok=True)
    say(f"enable mutants: {len(chosen)} mutants, {jobs} at a time, "
        f"bench {'with' if with_checks else 'without'} the clock gate checks, work in {args.work}")

    # Run the unchanged copy first: every run must pass
    say("enable mutants: unchanged RTL")
    base = os.path.join(args.work, "unchanged")
    status, passed, failed, log = run(base, prepare(base, None, with_checks), "unchanged")
    if status != "passed":
        say(f"enable mutants: FAIL  the unchanged RTL does not pass ({status}, {failed} runs failed, see {base})")
        return 1
    say(f"enable mutants: unchanged RTL passed {passed} runs")

    # Run the mutants
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(judge, entry, args.work, with_checks) for entry in chosen]
        for number, future in enumerate(concurrent.futures.as_completed(futures), 1):
            result = future.result()
            results.append(result)
            say(f"[{number}/{len(chosen)}] {result['verdict']:8} {result['name']:26} {result['seconds']:5.0f} s  "
                f"{result['note']}")

    # Report in list order
    order = [entry[0] for entry in chosen]
    results.sort(key=lambda result: order.index(result["name"]))
    lines = [f"{result['name']},{result['verdict']},{result.get('label') or ''},\"{result['note']}\""
             for result in results]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("mutant,verdict,assertion,note\n" + "\n".join(lines) + "\n")
    counts = {verdict: sum(result["verdict"] == verdict for result in results)
              for verdict in ("killed", "harmless", "FAIL", "ERROR")}
    bad = counts["FAIL"] + counts["ERROR"]
    say(f"enable mutants: {counts['killed']} killed, {counts['harmless']} harmless with their argument, "
        f"{counts['FAIL']} failed, {counts['ERROR']} errors")
    for result in results:
        if result["verdict"] in ("FAIL", "ERROR"):
            say(f"  {result['verdict']}  {result['name']}: {result['note']}")
    say(f"{len(results) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
