#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=""
netlist=""
write_only=0
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --database) database=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --write-only) write_only=1; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
blocks=("$@")
[[ ${#blocks[@]} -gt 0 ]] || blocks=(quarry_slice quarry_mce)

models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=(
  $models/asap7sc7p5t_AO_RVT_TT_201020.v
  $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $models/asap7sc7p5t_OA_RVT_TT_201020.v
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
failed=0

fail() {
  echo "$1: FAIL ($2)"
  failed=1
}

for block in "${blocks[@]}"; do
  dir=build/dft/$block
  mkdir -p $dir
  rm -f $dir/netlist.v $dir/chains.txt $dir/stubs.v $dir/scan_sim.vvp $dir/scan_sim.log

  missing=0
  for file in ${database:-build/$block/04_place.odb} $netlist "${cell_models[@]}" macros/*.v; do
    if [[ ! -f $file ]]; then
      fail $block "missing $file"
      missing=1
    fi
  done
  [[ $missing -eq 0 ]] || continue

  # the placed database is copied first, as the flow may be writing it again
  cp ${database:-build/$block/04_place.odb} $dir/04_place.odb
  BLOCK=$block DATABASE=$dir/04_place.odb NETLIST=$dir/netlist.v CHAINS=$dir/chains.txt STUBS=$dir/stubs.v \
    openroad -exit -no_init -threads 4 scripts/write_netlist.tcl > $dir/write_netlist.log 2>&1
  status=$?
  grep "^chain \|^block chain \|^scan flop\|^traced\|has no number" $dir/write_netlist.log | sed "s/^/$block: /"
  if [[ $status -ne 0 ]]; then
    fail $block "netlist writer exited with $status, see $dir/write_netlist.log"
  fi
  if [[ ! -s $dir/chains.txt || ! -s $dir/netlist.v ]]; then
    fail $block "no netlist or chain list written"
    continue
  fi
  [[ $write_only -eq 0 ]] || continue

  # chain table and testbench connections
  awk '
    $1 == "chain" && $3 == "undetermined" { next }
    $1 == "chain" {
      if ($3 < 1) { next }
      slot = count++
      port[slot] = $2
      flops[slot] = $3
      inverted[slot] = $4
      if ($3 > longest) { longest = $3 }
    }
    END {
      printf "localparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\n", count, longest
      printf "int chain_port [0:CHAINS-1];\nint chain_length [0:CHAINS-1];\nbit chain_inverted [0:CHAINS-1];\n\n"
      printf "task automatic load_chains;\n"
      for (i = 0; i < count; i++) {
        printf "  chain_port[%d] = %d;\n  chain_length[%d] = %d;\n  chain_inverted[%d] = %d;\n", i, port[i], i, flops[i], i, inverted[i]
      }
      printf "endtask\n"
    }' $dir/chains.txt > $dir/scan_chains.svh
  awk '$1 == "chain" && ($3 == "undetermined" || $3 < 1) { print "chain " $2 ": FAIL (length undetermined)" }' \
    $dir/chains.txt | sed "s/^/$block: /" | tee $dir/undetermined.txt
  [[ -s $dir/undetermined.txt ]] && failed=1
  expected=$(awk '$1 == "chain" && $3 ~ /^[0-9]+$/ && $3 > 0' $dir/chains.txt | wc -l)
  if [[ $expected -eq 0 ]]; then
    fail $block "no chain to simulate"
    continue
  fi

  clocks=$(awk '$1 == "chain" && NF >= 5 { print $5 }' $dir/chains.txt | tr ',' '\n' | sort -u | tr '\n' ' ')
  awk -v block=$block -v clocks="$clocks" '
    BEGIN {
      split(clocks, list, " ")
      for (i in list) { clock[list[i]] = 1 }
    }
    $1 == "module" { inside = ($2 == block) }
    inside && ($1 == "input" || $1 == "output") {
      name = $NF
      sub(/;$/, "", name)
      if ($1 == "output") { value = (name == "scan_out") ? "scan_out" : "" }
      else if (name in clock) { value = "shift_clock" }
      else if (name == "scan_en" || name == "test_mode") { value = "1'\''b1" }
      else if (name == "scan_in") { value = "scan_in" }
      else if (name ~ /_n$/) { value = "'\''1" }
      else { value = "'\''0" }
      ports[count++] = "    ." name "(" value ")"
    }
    END {
      printf "  %s dut (\n", block
      for (i = 0; i < count; i++) { printf "%s%s\n", ports[i], (i < count - 1) ? "," : "" }
      printf "  );\n"
    }' $dir/netlist.v > $dir/scan_dut.svh
  width=$(awk '$1 == "input" && $NF == "scan_in;" { split($2, range, /[\[:]/); print range[2] + 1 }' $dir/netlist.v)
  echo "localparam int SCAN_WIDTH = ${width:-0};" >> $dir/scan_chains.svh

  # the kit models exist in one threshold flavour only
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' ${netlist:-$dir/netlist.v} > $dir/netlist_models.v
  if ! iverilog -g2012 -o $dir/scan_sim.vvp -I $dir -s scan_shift_tb scripts/scan_shift_tb.sv $dir/netlist_models.v \
      $dir/stubs.v macros/*.v "${cell_models[@]}" > $dir/compile.log 2>&1; then
    grep -v "sorry: ifnone" $dir/compile.log | head -20
    fail $block "compile error"
    continue
  fi
  vvp -n $dir/scan_sim.vvp > $dir/scan_sim.log 2>&1
  grep "^chain \|^shifted" $dir/scan_sim.log | sed "s/^/$block: /"
  simulated=$(grep -c "^chain " $dir/scan_sim.log)
  passed=$(grep -c "^chain .* PASS$" $dir/scan_sim.log)
  if [[ $passed -ne $expected || $simulated -ne $expected ]]; then
    fail $block "$passed of $expected chains passed"
  fi
done

if [[ $write_only -ne 0 ]]; then
  exit $failed
elif [[ $failed -ne 0 ]]; then
  echo "scan shift simulation: FAIL"
  exit 1
fi
echo "scan shift simulation: PASS"
