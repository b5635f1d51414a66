#!/usr/bin/env bash
# Bad-input test of the placed design constraint check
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
sdc_failed=0
if grep -q "match nothing" <<< "$output" && ! grep -q "check_constraints: PASS" <<< "$output"; then
  sdc_failed=1
fi

echo "test_check_constraints: writing a copy of the database with one spare cell's VDD pin on no net"
cat > build/tests/cut_supply.tcl <<'TCL'
read_db $::env(IN_DB)
set inst [[ord::get_db_block] findInst spare_c00_inv_2_0]
$inst setDoNotTouch 0
[$inst findITerm VDD] disconnect
write_db $::env(OUT_DB)
TCL
IN_DB=$db OUT_DB=build/tests/cut_supply.odb openroad -no_init -no_splash -exit build/tests/cut_supply.tcl \
  > build/tests/cut_supply.log 2>&1 || { echo "test_check_constraints: FAIL, could not write the bad database"; exit 1; }
output=$(IN_DB=build/tests/cut_supply.odb openroad -no_init -no_splash -threads 2 -exit scripts/check_constraints.tcl 2>&1)
echo "$output" | grep "check_constraints: FAIL" | head -3
supply_failed=0
if grep -q "1 supply pins not on VDD or VSS, first spare_c00_inv_2_0/VDD" <<< "$output" \
   && ! grep -q "check_constraints: PASS" <<< "$output"; then
  supply_failed=1
fi

if [ $sdc_failed -eq 1 ] && [ $supply_failed -eq 1 ]; then
  echo "test_check_constraints: PASS, the check failed on both bad inputs"
  exit 0
fi
echo "test_check_constraints: FAIL, the check did not fail on both bad inputs ($sdc_failed, $supply_failed)"
exit 1
