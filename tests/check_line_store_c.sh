#!/usr/bin/env bash
# Revision C line store after a reset, and the same on a copy with early_valid's reset value inverted
#
# Usage: tests/check_line_store_c.sh [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/c/line_store_check}
mkdir -p "$work"

fail() {
  echo "check_line_store_c: $*"
  echo "check_line_store_c: FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
kit=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
models="$kit/sg13g2_stdcell.v $kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_core"
for model in $models; do
  [ -s "$model" ] || fail "no model $model"
done

# Simulate one copy of the line store and print its verdict line
run() {
  local name=$1 unit=$2
  iverilog -g2012 -DFUNCTIONAL -o "$work/$name.vvp" -s line_store_c_tb tests/line_store_c/line_store_c_tb.sv \
    rtl/alr_clock_gate.sv rtl/revision_c/alr_sram_1024x64.sv "$unit" $models > "$work/$name.compile.log" 2>&1 \
    || { grep -v "sorry:" "$work/$name.compile.log" | head -10; echo "compile failed"; return; }
  timeout 300 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  grep "^line_store_c: \(PASS\|FAIL\)" "$work/$name.log" | tail -1
}

echo "check_line_store_c: the line store as written"
verdict=$(run rtl rtl/revision_c/alr_line_store_c.sv)
echo "  $verdict"
[ "$verdict" = "line_store_c: PASS" ] || fail "the line store passes a stray column or none at all, see $work/rtl.log"

echo "check_line_store_c: a copy with early_valid set by the reset"
sed "s/early_valid <= 1'b0;/early_valid <= 1'b1;/" rtl/revision_c/alr_line_store_c.sv > "$work/alr_line_store_c.sv"
cmp -s rtl/revision_c/alr_line_store_c.sv "$work/alr_line_store_c.sv" && fail "the fault did not apply"
verdict=$(run fault "$work/alr_line_store_c.sv")
echo "  $verdict"
case $verdict in
  "line_store_c: FAIL"*) ;;
  *) fail "the test did not fail on the faulty copy, see $work/fault.log" ;;
esac
echo "check_line_store_c: PASS"
