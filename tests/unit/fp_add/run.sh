#!/usr/bin/env bash
# FP64 adder unit test

set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repository="$(cd "$here/../../.." && pwd)"
build="$repository/build/fp_add"
pairs="${1:-$build/pairs.txt}"
kit_models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# Write the pairs from the reference model unless a file is given
if [ $# -eq 0 ]; then
  python3 "$here/gen_pairs.py" --output "$pairs"
fi
if [ ! -s "$pairs" ]; then
  echo "run.sh: no pairs in $pairs"
  exit 1
fi

# Build
echo "run.sh: building the testbench in $build/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  --top-module fp_add_tb \
  --Mdir "$build/obj" \
  "$here/fp_add_tb.sv" \
  "$here/../common/asap7_lvt_clock_gate.sv" \
  "$repository"/rtl/vru_fp_add*.sv \
  "$repository/rtl/vru_clock_gate.sv" \
  "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$build/verilator.log" 2>&1 || { tail -n 30 "$build/verilator.log"; echo "run.sh: build failed"; exit 1; }

# Simulate
echo "run.sh: simulating $pairs"
status=0
"$build/obj/Vfp_add_tb" "+pairs=$pairs" | tee "$build/sim.log" || status=$?
if ! grep -q "passed, .* failed" "$build/sim.log"; then
  echo "run.sh: the simulation ended without a result"
  exit 1
fi
exit "$status"
