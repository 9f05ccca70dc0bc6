#!/bin/sh
# Tile unit bench

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/tile
build=$root/build/tile_unit
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
passed=0
failed=0

fail_setup() {
  echo "FAIL $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Check the tools and sources
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail_setup "$tool not found"
done
[ -f "$kit_cells" ] || fail_setup "cell models not found: $kit_cells"
for source in vru_clock_gate vru_fp_add vru_lane vru_node vru_tile; do
  [ -f "$root/rtl/$source.sv" ] || fail_setup "rtl/$source.sv not found"
done
mkdir -p "$build"

# Write the cases from the reference model
echo "tile unit: writing cases"
timeout 600 python3 "$bench/gen_lane.py" --output "$build/tile_cases.txt" || fail_setup "gen_lane.py failed"

# Build the bench
echo "tile unit: building with verilator"
timeout 1200 verilator --cc --exe --build -j 2 -O2 \
  -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  --top-module vru_tile -Mdir "$build/obj" \
  "$root"/rtl/vru_clock_gate.sv "$root"/rtl/vru_fp_add*.sv \
  "$root/rtl/vru_lane.sv" "$root/rtl/vru_node.sv" "$root/rtl/vru_tile.sv" \
  "$bench/../common/asap7_lvt_clock_gate.sv" "$kit_cells" "$bench/tile_bench.cpp" \
  -o tile_bench > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail_setup "verilator build failed (see $build/build.log)"
}

# Run the cases with three bubble and reset patterns
for seed in 1 2 3; do
  echo "tile unit: seed $seed"
  log=$build/run_seed$seed.log
  timeout 900 "$build/obj/tile_bench" --cases="$build/tile_cases.txt" --seed="$seed" > "$log" 2>&1
  status=$?
  grep -v "^  edge" "$log"
  tally=$(tail -1 "$log")
  run_passed=$(echo "$tally" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
  run_failed=$(echo "$tally" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
  if [ -z "$run_passed" ] || [ -z "$run_failed" ]; then
    echo "FAIL seed $seed ended without a tally (status $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    echo "FAIL seed $seed exited with status $status"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
