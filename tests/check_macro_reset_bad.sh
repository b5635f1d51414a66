#!/usr/bin/env bash
# Bad-input test of the macro fan-in reset check
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:?usage: check_macro_reset_bad.sh NETLIST}
bad=build/tests/macro_reset_bad.v
mkdir -p build/tests

# Tie one register in the fan-in of a macro to the asynchronous reset
echo "test_check_macro_reset: planting an asynchronous reset on a line-store register"
awk 'done == 0 && /u_line_store\.mem_(addr|enable)/ && /_DFF/ { armed = 1 }
     armed == 1 && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(pix_arst_n)"); armed = 0; done = 1 }
     { print }
     END { if (done == 0) exit 3 }' "$netlist" > "$bad" || { echo "test_check_macro_reset: FAIL, no register to plant on"; exit 1; }

# Run the check, which must fail
output=$(NETLIST=$bad sta -no_splash -exit scripts/check_macro_reset.tcl 2>&1)
status=$?
echo "$output" | grep -E "FAIL|PASS" | head -3
if grep -q "^FAIL: .*RESET_B" <<< "$output" && ! grep -q "^PASS" <<< "$output"; then
  echo "test_check_macro_reset: PASS, the check failed on the bad input"
  exit 0
fi
echo "test_check_macro_reset: FAIL, the check did not fail on the bad input (status $status)"
exit 1
