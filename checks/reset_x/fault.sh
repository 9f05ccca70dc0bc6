#!/bin/bash
# Reset check on RTL without the res_valid reset

set -euo pipefail

work=${1:-build/reset_x/fault}
here=$(dirname "$0")
rtl=$here/../../rtl
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/"

# Drop the reset term from the D input of the res_valid flip-flop
sed -i 's/out_valid <= port_enable & (load_out | (out_valid & !out_ready));/out_valid <= load_out | (out_valid \& !out_ready);/' \
  "$work/rtl/vru_result_fifo.sv"
if cmp -s "$rtl/vru_result_fifo.sv" "$work/rtl/vru_result_fifo.sv"; then
  echo "reset-x-fault: FAIL, the res_valid flip-flop was not found in rtl/vru_result_fifo.sv"
  exit 1
fi
diff "$rtl/vru_result_fifo.sv" "$work/rtl/vru_result_fifo.sv" || true

# Run the check, which must fail on res_valid
set +e
${PYTHON:-python3} "$here/run.py" --rtl "$work/rtl" --work "$work/run" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ]; then
  echo "reset-x-fault: FAIL, the check passed on the RTL without the res_valid reset"
  exit 1
fi
if ! grep -q "FAIL cycle .*: res_valid is x" "$work/check.log"; then
  echo "reset-x-fault: FAIL, the check failed without naming res_valid"
  exit 1
fi
echo "reset-x-fault: the check failed on the RTL without the res_valid reset, as it must"
