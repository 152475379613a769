#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

data_dir=build/targets/flat_timing
slice_spef=""
modes="func shift mbist"
threads=${FLAT_THREADS:-2}
while [ $# -gt 0 ]; do
  case $1 in
    --out) data_dir=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--slice-spef FILE] [--modes \"func shift mbist\"]"; exit 2 ;;
  esac
done
mkdir -p "$data_dir"

# the routed netlists and parasitics of both levels when the flow has written them, else the placed databases
routed=(build/quarry_slice/quarry_slice.v build/quarry_slice/quarry_slice_ss.spef build/quarry_slice/quarry_slice_ff.spef
  build/quarry_mce/quarry_mce.v build/quarry_mce/quarry_mce_ss.spef build/quarry_mce/quarry_mce_ff.spef)
kind=routed
for file in "${routed[@]}"; do
  [ -f "$file" ] || kind=placed
done

if [ $kind = routed ]; then
  cp "${routed[@]}" "$data_dir/"
else
  echo "note: no routed data of both levels yet, so the placed databases are timed with estimated parasitics"
  for input in build/quarry_slice/04_place.odb build/quarry_mce/04_place.odb build/quarry_slice/quarry_slice.lib; do
    if [ ! -f $input ]; then
      echo "FAIL $input not found"
      exit 1
    fi
  done
  cp build/quarry_slice/04_place.odb "$data_dir/quarry_slice.odb"
  cp build/quarry_mce/04_place.odb "$data_dir/quarry_mce.odb"
  cp build/quarry_slice/quarry_slice.lib "$data_dir/"
  for level in quarry_slice quarry_mce; do
    FLAT_STEP=placed LEVEL=$level DATA_DIR="$data_dir" openroad -exit -no_init -threads "$threads" scripts/flat_timing.tcl \
      > "$data_dir/${level}_placed.log" 2>&1 || { grep "ERROR\|Error" "$data_dir/${level}_placed.log"; echo "FAIL $level netlist"; exit 1; }
  done
fi

if [ -n "$slice_spef" ]; then
  for scene in ss ff; do
    cp "$slice_spef" "$data_dir/quarry_slice_$scene.spef" || exit 1
  done
fi

status=0
for mode in $modes; do
  for corner in SS FF; do
    log="$data_dir/timing_${mode}_$corner.log"
    FLAT_STEP=timing MODE=$mode CORNER=$corner DATA_KIND=$kind DATA_DIR="$data_dir" \
      sta -no_init -no_splash -exit -threads "$threads" scripts/flat_timing.tcl > "$log" 2>&1 || status=1
    grep "^data:\|^note:\|^ok\|^FAIL" "$log"
    if ! grep -q "flat hold in $mode at $corner: worst slack" "$log"; then
      echo "FAIL flat timing in $mode at $corner stopped: $(grep -m1 "^Error" "$log")"
      status=1
    fi
  done
done
exit $status
