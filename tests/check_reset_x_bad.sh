#!/usr/bin/env bash
# Bad-input test of the four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:?usage: check_reset_x_bad.sh NETLIST}

echo "test_check_reset_x: running the check without reset, which must fail"
output=$(scripts/check_reset_x.sh "$netlist" +no_reset 2>&1)
status=$?
echo "$output" | tail -3
if [ $status -ne 0 ] && grep -q "unknown" <<< "$output"; then
  echo "test_check_reset_x: PASS, the check failed on the bad input"
  exit 0
fi
echo "test_check_reset_x: FAIL, the check did not fail on the bad input"
exit 1
