#!/usr/bin/env bash
# usage: scripts/run_bench.sh ["+test=live" "+test=random +seed=2" ...], default: the runs of design.json
set -u
cd "$(dirname "$0")/.."

: "${FLOW_HOME:=/opt/orfs/flow}"
build=build/bench
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module quarry_mce_tb -Mdir "$build/obj" -o quarry_mce_tb \
  tb/quarry_reference_model.sv tb/quarry_mce_tb.sv rtl/*.sv macros/*.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/quarry_mce_tb" $run "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own summary follows the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    printf "pass  %-32s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-32s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 -e ERROR -e "%Error" -e "BENCH FAIL" "$log")"
    failed=1
  fi
done
exit $failed
