#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=(
  $models/asap7sc7p5t_AO_RVT_TT_201020.v
  $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $models/asap7sc7p5t_OA_RVT_TT_201020.v
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
dir=build/dft/four_state
mkdir -p $dir
rm -f $dir/sim.vvp $dir/sim.log

missing=0
for file in ${top_netlist:-build/quarry_mce/synth.v} build/quarry_slice/synth.v tests/cases/four_state_tb.sv \
    macros/*.v "${cell_models[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    missing=1
  fi
done
if [[ $missing -ne 0 ]]; then
  echo "four-state: FAIL (missing files)"
  exit 1
fi

# The netlists are copied first, as the flow may be writing them again. The kit models
# exist in one threshold flavour only.
cp ${top_netlist:-build/quarry_mce/synth.v} $dir/quarry_mce.v
cp build/quarry_slice/synth.v $dir/quarry_slice.v
for block in quarry_mce quarry_slice; do
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $dir/$block.v > $dir/${block}_models.v
done

if ! iverilog -g2012 -s four_state_tb -o $dir/sim.vvp tests/cases/four_state_tb.sv $dir/quarry_mce_models.v \
    $dir/quarry_slice_models.v macros/*.v "${cell_models[@]}" > $dir/compile.log 2>&1; then
  grep -v "sorry: ifnone" $dir/compile.log | head -20
  echo "four-state: FAIL (compile error)"
  exit 1
fi

vvp -n $dir/sim.vvp > $dir/sim.log 2>&1
grep -v "^VCD\|finish called" $dir/sim.log
if ! grep -q "^four-state: PASS" $dir/sim.log; then
  grep -q "^four-state: FAIL" $dir/sim.log || echo "four-state: FAIL (simulation ended without a result)"
  exit 1
fi
