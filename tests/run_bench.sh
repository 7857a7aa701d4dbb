#!/bin/bash
# Build the testbench once and run every run
set -uo pipefail
cd "$(dirname "$0")/.."

out="${1:-build/tb}"
source="${2:-.}"
design="$source/design.json"
jobs="${VERILATOR_JOBS:-2}"
# A quick build (BENCH_OPTIMIZE=-O0) suits many short runs, such as mutants
optimize="${BENCH_OPTIMIZE:-}"
stop_at_failure="${BENCH_STOP_AT_FAILURE:-0}"

# Read the RTL, bench files and runs from the design description
read_design() {
  python3 - "$design" "$@" <<'PYTHON'
import json
import sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key) if isinstance(value, list) else key]
print(*(value if isinstance(value, list) else [value]), sep="\n")
PYTHON
}
if [ ! -f "$design" ]; then
  echo "missing $design"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t rtl < <(read_design files)
mapfile -t bench < <(read_design bench files)
mapfile -t runs < <(read_design bench plusargs)
period_ns=$(read_design clocks 0 period_ns)
echo "== $design: ${#rtl[@]} RTL files, ${#runs[@]} runs"

# Check tools and sources
if ! command -v verilator >/dev/null 2>&1; then
  echo "verilator not found"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
# The invariant and clock gate checkers bind into the RTL, so only this script adds them
sources=("${rtl[@]}" "$source/tb/fakeregfile_64x64.v" "$source/tb/cells/ICGx1_ASAP7_75t_L.v" "${bench[@]}"
         "$source/tb/stb_invariants.sv" "$source/tb/stb_clock_gate_checks.sv")
missing=0
if [ ${#rtl[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "no RTL or no runs in $design"
  missing=1
fi
for f in "${sources[@]}"; do
  if [ ! -f "$f" ]; then
    echo "missing $f"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Size the line entries (BENCH_LINE_ENTRIES, 40 to 64): the build reads a copy of the top-level RTL file
# with the parameter's default changed, since the bench instantiates the block with its default
mkdir -p "$out"
entries="${BENCH_LINE_ENTRIES:-}"
if [ -n "$entries" ]; then
  if ! [[ "$entries" =~ ^[0-9]+$ ]] || [ "$entries" -lt 40 ] || [ "$entries" -gt 64 ]; then
    echo "BENCH_LINE_ENTRIES=$entries is not a size from 40 to 64"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  pattern='parameter int LINE_ENTRIES = [0-9]+'
  sized=()
  for i in "${!rtl[@]}"; do
    count=$(grep -cE "$pattern" "${rtl[$i]}")
    if [ "$count" -ne 0 ]; then
      sized+=("$i:$count")
    fi
  done
  if [ ${#sized[@]} -ne 1 ] || [ "${sized[0]#*:}" -ne 1 ]; then
    echo "the RTL must set the LINE_ENTRIES default in one line of one file, found: ${sized[*]:-none}"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  i="${sized[0]%%:*}"
  mkdir -p "$out/sized"
  copy="$out/sized/$(basename "${rtl[$i]}")"
  sed -E "s/$pattern/parameter int LINE_ENTRIES = $entries/" "${rtl[$i]}" >"$copy"
  echo "== LINE_ENTRIES $entries in $copy"
  rtl[$i]="$copy"
  sources[$i]="$copy"
fi

# Build
make_flags=()
if [ -n "$optimize" ]; then
  make_flags=(-MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=$optimize OPT_GLOBAL=$optimize")
fi
echo "== building the testbench in $out${optimize:+ ($optimize)}"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style "${make_flags[@]}" \
     --top-module vanth_stb_tb -Mdir "$out/obj" "${sources[@]}" >"$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/Vvanth_stb_tb" $plusargs +period_ns=$period_ns >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  # A sized build must run at its size, as the bench reads it from the PARAMS register
  size_read=1
  if [ -n "$entries" ] && ! grep -qx "LINE_ENTRIES $entries" "$log"; then
    size_read=0
    echo "ERROR: the run did not read LINE_ENTRIES $entries from PARAMS" >>"$log"
  fi
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ $size_read -eq 1 ]; then
    passed=$((passed + 1))
    printf "PASS %-24s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-24s %6.1f s (exit %d, see %s)\n" "$name" "$seconds" "$status" "$log"
    grep -m 5 -E "ERROR|%Error" "$log"
  fi
  grep "^FIGURE" "$log" | sed "s/^/     /"
  if [ $failed -ne 0 ] && [ "$stop_at_failure" = 1 ]; then
    echo "stopped at the first failure, $((${#runs[@]} - passed - failed)) runs not run"
    break
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
