#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
open=0
failed=0
failures=()
cores=${SIGNOFF_CORES:-8}

# a project check whose key stands in signoff/pending counts as open, not failed
step() {
  local name=$1
  local key=$2
  shift 2
  local log="build/signoff_all/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    open=$((open + 1))
    echo "open  $name ($((SECONDS - start)) s), listed in signoff/pending as $key"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log"
  fi
}

mkdir -p build/signoff_all build/signoff

# every level to GDS and views, the slice's ECO included
step layouts "" make signoff-layouts

# the command at each level, slice first, with the release bars where the level has no pending row
level_run() {
  local level=$1
  local bars=()
  if ! grep -q "^$level:" signoff/pending; then
    bars=(--release)
  fi
  echo "signoff run signoff/$level.toml ${bars[*]}"
  signoff run "signoff/$level.toml" "${bars[@]}" -j "$cores" --out "build/signoff/$level"
}
step signoff-slice "" level_run quarry_slice
step signoff-top "" level_run quarry_mce

# the project's own checks, each with its bad input
step floorplan floorplan.utilization make check-floorplan
step floorplan-bad "" make check-floorplan-bad
step scan-sim "" make scan-sim
step scan-sim-bad "" make scan-sim-bad
step four-state "" make four-state
step four-state-bad "" make four-state-bad
step flat-timing flat-timing make flat-timing
step flat-timing-bad "" make flat-timing-bad
step slvt-share "" make slvt-share
step slvt-share-bad "" make slvt-share-bad
step sram-power sram-power make sram-power
step sram-power-bad "" make sram-power-bad
step ir-split ir-split make ir-split
step ir-split-bad "" make ir-split-bad
step bumps "" make bumps-check
step bumps-bad "" make bumps-check-bad
step clock-report "" make clock-report

echo "signoff: $passed passed, $open open, $failed failed"
grep -h "^SIGNOFF" build/signoff_all/signoff-slice.log build/signoff_all/signoff-top.log
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
