#!/usr/bin/env bash
# Bad-input test of the placed design constraint check
#
# Adds a constraint on a port that does not exist and one that leaves the pixel outputs without a check, and
# passes only if the check then fails.
set -uo pipefail
cd "$(dirname "$0")/.."
db=${1:?usage: check_constraints_bad.sh PLACED_DB}
mkdir -p build/tests
bad=build/tests/bad_func.sdc

echo "test_check_constraints: writing a functional SDC with a constraint that matches nothing"
cp flow/constraints/alrescha_func.sdc "$bad"
cat >> "$bad" <<'SDC'
set_input_delay 1.0 -clock clk_pix [get_ports pix_in_missing]
set_false_path -to [get_ports hdr_out_valid]
SDC

output=$(FUNC_SDC=$PWD/$bad IN_DB=$db openroad -no_init -no_splash -threads 2 -exit scripts/check_constraints.tcl 2>&1)
echo "$output" | grep "check_constraints: FAIL" | head -3
if echo "$output" | grep -q "match nothing" && ! echo "$output" | grep -q "check_constraints: PASS"; then
  echo "test_check_constraints: PASS, the check failed on the bad input"
  exit 0
fi
echo "test_check_constraints: FAIL, the check did not fail on the bad input"
exit 1
