#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
cores=${CI_CORES:-8}

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log"
  fi
}

mkdir -p build/ci build/signoff

# function at both levels
step function-slice signoff run signoff/quarry_slice.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_function_slice
step function-top signoff run signoff/quarry_mce.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_function_top

# slice flow through global placement, with its entry checks
step gpl-slice make gpl-slice

# floorplan and scan targets, and the check seen to fail on a bad input
# A miss passes here only while signoff/pending lists it as floorplan.ITEM with its figure.
floorplan_check() {
  local log=build/ci/floorplan-check.log
  make check-floorplan > "$log" 2>&1 && return 0
  cat "$log"
  local misses
  misses=$(sed -n 's/^MISS \([^ ]*\).*/\1/p' "$log")
  [ -n "$misses" ] || return 1
  local item
  for item in $misses; do
    grep -q "^floorplan\.$item " signoff/pending || { echo "unlisted miss: $item"; return 1; }
    echo "open: floorplan.$item is listed in signoff/pending"
  done
}
step floorplan-slice floorplan_check
step floorplan-bad make check-floorplan-bad

# notify latency of the dirty tracker, and the bench seen to fail on a late notify
step notify-latency make notify-latency
step notify-latency-bad make notify-latency-bad

# bump table of the top
step bumps make bumps-check
step bumps-bad make bumps-check-bad

# constraints and taps before routing
step early-slice signoff run signoff/quarry_slice.toml --early build/quarry_slice/03_gpl.odb -j "$cores"
step early-top bash -c "make synth-top-early && signoff run signoff/quarry_mce.toml --early build/quarry_mce_early/synth.v -j $cores"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
