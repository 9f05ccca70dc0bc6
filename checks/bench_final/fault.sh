#!/bin/bash
# Final-netlist bench on bad inputs

set -euo pipefail

top=${1:?give the top netlist}
tile=${2:?give the tile netlist}
root=${3:-build/bench_final}
here=$(dirname "$0")
work=$root/fault
rm -rf "$work"
mkdir -p "$work/expected/cases" "$work/missing/cases" "$work/inverted"

# Run the check on one bad input, which must fail with the given line
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "final-netlist bench on the $name input"
  set +e
  ${PYTHON:-python3} "$here/run.py" "$@" 2>&1 | tee "$work/$name.log"
  status=${PIPESTATUS[0]}
  set -e
  if [ "$status" -eq 0 ]; then
    echo "bench-final-fault: FAIL, the check passed on the $name input"
    exit 1
  fi
  if ! grep -q "$pattern" "$work/$name.log"; then
    echo "bench-final-fault: FAIL, the $name input failed without '$pattern'"
    exit 1
  fi
}

# Find the reason in a run's log
expect_line() {
  if ! grep -q "$2" "$1"; then
    echo "bench-final-fault: FAIL, $1 has no line '$2'"
    exit 1
  fi
}

# Change the last digit of the third expected workload result
cp tests/cases/workload_*.hex "$work/expected/cases/"
awk '!/^\/\// && ++line == 3 { last = substr($0, length($0)); $0 = substr($0, 1, length($0) - 1) (last == "0" ? "1" : "0") } { print }' \
  tests/cases/workload_exp.hex > "$work/expected/cases/workload_exp.hex"
diff tests/cases/workload_exp.hex "$work/expected/cases/workload_exp.hex" || true
expect_failure expected "^FAIL  test=workload start 1: BENCH FAIL" "$top" "$tile" --cases "$work/expected/cases" \
  --test workload --start 1 --build "$root/build" --work "$work/expected/run"
expect_line "$work/expected/run/test=workload.1/run.log" "^ERROR \[workload, edge [0-9]*\] result 2 "

# Leave out the expected results of the lengths set
cp tests/cases/lengths_cmd.hex tests/cases/lengths_beats.hex "$work/missing/cases/"
expect_failure missing "^FAIL  missing input: .*lengths_exp.hex" "$top" "$tile" --cases "$work/missing/cases" \
  --test lengths --start 1 --build "$root/build" --work "$work/missing/run"

# Invert the sign bit of lane 5's sum between u_tile_5 and the spine
awk '$1 == "wire" && !declared { print " wire bench_final_fault_net;"; declared = 1 }
     $1 == "vru_tile" && $2 == "u_tile_5" { inside = 1 }
     inside && !done && /\.lane_sum\(\{/ {
       match($0, /\{[^,]*/)
       net = substr($0, RSTART + 1, RLENGTH - 1)
       $0 = substr($0, 1, RSTART) "bench_final_fault_net" substr($0, RSTART + RLENGTH)
       done = 1
     }
     inside && /\);$/ { inside = 0 }
     /^endmodule/ && done && !placed {
       print " INVx1_ASAP7_75t_L bench_final_fault_inverter (.A(bench_final_fault_net),"
       print "    .Y(" net "));"
       placed = 1
     }
     { print }
     END { if (!placed) exit 1 }' "$top" > "$work/inverted/vru_top.v" || {
  echo "bench-final-fault: FAIL, found no lane_sum connection of u_tile_5 in $top"
  exit 1
}
diff "$top" "$work/inverted/vru_top.v" || true
expect_failure inverted "^FAIL  test=workload start 1: BENCH FAIL" "$work/inverted/vru_top.v" "$tile" \
  --test workload --start 1 --build "$work/inverted/build" --work "$work/inverted/run"
expect_line "$work/inverted/run/test=workload.1/run.log" "^ERROR \[workload, edge [0-9]*\] result [0-9]* .*: value "

echo "bench-final-fault: the check failed on a changed expected result, a missing vector file and an inverted tile output, as it must"
