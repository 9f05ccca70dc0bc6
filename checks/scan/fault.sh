#!/bin/bash
# Scan shift check on damaged tile netlists

set -euo pipefail

netlist=${1:?give the tile netlist}
work=${2:-build/scan_shift/fault}
here=$(dirname "$0")
rm -rf "$work"
mkdir -p "$work"

# Cut the scan input of the hundredth scan flip-flop
line=$(grep -n '\.SI(' "$netlist" | sed -n 100p | cut -d: -f1)
if [ -z "$line" ]; then
  echo "FAIL  $netlist has fewer than 100 scan inputs"
  exit 1
fi
sed "${line}s/\.SI([^)]*)/.SI()/" "$netlist" > "$work/cut.v"
echo "cut the scan input at line $line: $(sed -n "${line}p" "$netlist" | tr -s ' ') -> $(sed -n "${line}p" "$work/cut.v" | tr -s ' ')"

# Tie the test enable of the first clock gate low
awk '/^ *ICGx[0-9]/ && !done { gate = $2 }
     gate != "" && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1; print "tied the test enable of " gate " low" > "/dev/stderr" }
     { print }' "$netlist" > "$work/gate.v"
if cmp -s "$netlist" "$work/gate.v"; then
  echo "FAIL  found no clock gate test enable to tie"
  exit 1
fi

# Run the check on each copy, which must fail for the expected reason
for damage in cut gate; do
  echo "scan shift check on the $damage copy"
  set +e
  ${PYTHON:-python3} "$here/../scan_shift.py" "$work/$damage.v" --simulator icarus --work "$work/$damage" 2>&1 | tee "$work/$damage.log"
  status=${PIPESTATUS[0]}
  set -e
  if [ "$status" -eq 0 ]; then
    echo "scan-shift-fault: FAIL, the check passed on the $damage copy"
    exit 1
  fi
done

# Check the reasons
expect() {
  if ! grep -q "$2" "$work/$1.log"; then
    echo "scan-shift-fault: FAIL, the $1 copy failed without '$2'"
    exit 1
  fi
}
expect cut "^FAIL  trace chain"
expect cut "broken after"
expect cut "^FAIL  coverage"
expect gate "^FAIL  clock gates"
expect gate "^FAIL  shift chain"
if grep -q "^FAIL  trace" "$work/gate.log"; then
  echo "scan-shift-fault: FAIL, the gate copy failed in the trace, not in the shift"
  exit 1
fi
echo "scan-shift-fault: the check failed on the cut link (trace) and on the tied clock gate (clock gates, shift), as it must"
