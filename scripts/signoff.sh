#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Runs repeat exactly only at one thread count, so the count is pinned here for every stage.
export THREADS=${THREADS:-12}
slice_cores=${SIGNOFF_SLICE_CORES:-3}
top_cores=${SIGNOFF_CORES:-9}
verdicts=build/signoff_all

# a project check whose key stands in signoff/pending counts as open, not failed
step() {
  local name=$1
  local key=$2
  shift 2
  local log="$verdicts/$name.log"
  local start=$SECONDS
  local verdict
  if "$@" > "$log" 2>&1; then
    verdict=pass
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    verdict=open
  else
    verdict=FAIL
  fi
  echo "$verdict" > "$verdicts/$name.verdict"
  case $verdict in
    pass) echo "pass  $name ($((SECONDS - start)) s)" ;;
    open) echo "open  $name ($((SECONDS - start)) s), listed in signoff/pending as $key" ;;
    FAIL) echo "FAIL  $name ($((SECONDS - start)) s)"; tail -25 "$log" ;;
  esac
  [ "$verdict" != FAIL ]
}

# the command at a level, with the release bars where the level has no pending row
level_run() {
  local level=$1
  local cores=$2
  local bars=()
  if ! grep -q "^$level:" signoff/pending; then
    bars=(--release)
  fi
  echo "signoff run signoff/$level.toml ${bars[*]} -j $cores"
  signoff run "signoff/$level.toml" "${bars[@]}" -j "$cores" --out "build/signoff/$level"
}

rm -rf "$verdicts"
mkdir -p "$verdicts" build/signoff
echo "signoff: $THREADS threads a stage, the slice's command at -j $slice_cores, the top's at -j $top_cores"

# slice to GDS and views, then its command beside the top's build
if step layouts-slice "" make final-slice views-slice; then
  step signoff-slice "" level_run quarry_slice "$slice_cores" &
  step floorplan "" make check-floorplan-routed &
  step floorplan-bad "" make check-floorplan-bad &
  step layouts-top "" make final-top views-top
  wait
fi

# the top's command beside the project's own checks, each with its bad input
if [ -f "$verdicts/layouts-top.verdict" ] && [ "$(cat "$verdicts/layouts-top.verdict")" = pass ]; then
  step signoff-top "" level_run quarry_mce "$top_cores" &
  step handoff "" make handoff
  step scan-sim "" make scan-sim
  step scan-sim-bad "" make scan-sim-bad
  step four-state "" make four-state
  step four-state-bad "" make four-state-bad
  step notify-latency "" make notify-latency
  step notify-latency-bad "" make notify-latency-bad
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
  step clock-skew "" make clock-skew
  wait
fi

passed=$(grep -l "^pass" "$verdicts"/*.verdict | wc -l)
open=$(grep -l "^open" "$verdicts"/*.verdict | wc -l)
failures=$(grep -l "^FAIL" "$verdicts"/*.verdict | xargs -r -n1 basename | sed 's/\.verdict$//' | tr '\n' ' ')
echo "signoff: $passed passed, $open open, $(echo $failures | wc -w) failed, $SECONDS s"
grep -h "^SIGNOFF" "$verdicts/signoff-slice.log" "$verdicts/signoff-top.log" 2>/dev/null
if [ -n "$failures" ] || [ ! -f "$verdicts/signoff-top.verdict" ]; then
  echo "failed or not reached: ${failures:-signoff-top}"
  exit 1
fi
