#!/bin/bash
# Plant a top-level line counter one bit short (COUNT_BITS from ENTRIES - 1) in a copy of the RTL, and see the
# bench at LINE_ENTRIES=64 fail on it. The counter then has 6 bits, so 64 held entries read as 0 in STATUS.
# At 40 to 63 entries the short width still holds every count, so only the 64-entry build can show it.
set -uo pipefail
cd "$(dirname "$0")/.."

work="${1:-build/sized_bench_probe}"
top=rtl/vanth_stb.sv
old='localparam int COUNT_BITS = $clog2(ENTRIES + 1);'
new='localparam int COUNT_BITS = $clog2(ENTRIES - 1);'
expected='with every line entry held'

fail() {
  echo "sized bench probe: FAIL  $1"
  exit 1
}

# Copy the RTL and bench, plant the fault and name the copy in a design description
rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl tb "$work/src/" || fail "could not copy the RTL and bench"
python3 - "$work/src" "$top" "$old" "$new" <<'PYTHON' || fail "could not plant the fault"
import json
import os
import sys
source, top, old, new = sys.argv[1:]
path = os.path.join(source, top)
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{top} holds {text.count(old)} copies of the line to change, not 1")
open(path, "w").write(text.replace(old, new))
design = json.load(open("design.json"))
design["files"] = [os.path.join(source, name) for name in design["files"]]
json.dump(design, open(os.path.join(source, "design.json"), "w"), indent=2)
PYTHON
echo "sized bench probe: planted in $work/src/$top: $new"

# Run the bench at 64 entries on the copy; it must build, run at 64 and fail on the STATUS count
BENCH_LINE_ENTRIES=64 BENCH_OPTIMIZE=-O0 tests/run_bench.sh "$work/tb" "$work/src" >"$work/bench.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^ERROR|passed, " "$work/bench.log"
if grep -q "build failed" "$work/bench.log" || ! grep -q "^== LINE_ENTRIES 64 " "$work/bench.log"; then
  fail "the bench did not build at 64 entries, see $work/bench.log"
fi
if [ $status -eq 0 ] || ! grep -q "^FAIL " "$work/bench.log"; then
  fail "the bench at 64 entries passed the planted counter"
fi
if ! grep -q "$expected" "$work/bench.log"; then
  fail "the bench failed, but not on the STATUS count with every line entry held"
fi
echo "sized bench probe: PASS  the bench at 64 entries failed on the planted counter"
