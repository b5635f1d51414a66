#!/usr/bin/env bash
# Scan shift check in Icarus
#
# Usage: scripts/check_scan_shift.sh DATABASE.odb|NETLIST.v
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_scan_shift: $*"
  echo "check_scan_shift: FAIL"
  exit 1
}

design=${1:-}
[ -n "$design" ] || fail "usage: check_scan_shift.sh DATABASE.odb|NETLIST.v"
[ -s "$design" ] || fail "no file $design"
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
kit=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
macro=${ALR_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}
for model in "$kit/sg13g2_stdcell.v" "$kit/$macro.v" "$sram_core"; do
  [ -s "$model" ] || fail "no model $model"
done
name=$(basename "$design")
work=${SCAN_CHECK_DIR:-build/scan_check}/${name%.*}
mkdir -p "$work"
start=$SECONDS

# Write the netlist from the database
case $design in
  *.odb)
    command -v openroad >/dev/null || fail "openroad missing"
    netlist=$work/alrescha.v
    rm -f "$netlist"
    echo "check_scan_shift: writing the netlist of $design"
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$design")" "$(realpath -m "$netlist")" > "$work/write_netlist.tcl"
    openroad -no_init -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
    [ -s "$netlist" ] || fail "openroad wrote no netlist"
    ;;
  *)
    netlist=$design
    ;;
esac

# Trace the chains from scan_in to scan_out
echo "check_scan_shift: tracing the chains of $netlist"
python3 scripts/scan_chains.py "$netlist" "$kit/sg13g2_stdcell.v" "$kit/$macro.v" \
  > "$work/chains.txt" || fail "chain trace"
cat "$work/chains.txt"
chains=$(grep -c "^chain " "$work/chains.txt")
[ "$chains" -eq 8 ] || fail "$chains chains traced, 8 expected"
plusargs=$(awk '/^chain / { printf " +length%d=%d +invert%d=%d", $2, $4, $2, $8 }' "$work/chains.txt")

# Give every flop and latch output 1 ns of delay
# The kit's models have zero delays, so a flop behind more clock buffers than its chain neighbour would take the
# neighbour's new Q in the same time step and lose a bit.
models=$work/sg13g2_stdcell_qdelay.v
sed 's/^\(\s*\)buf (Q/\1buf #1 (Q/' "$kit/sg13g2_stdcell.v" > "$models"
outputs=$(grep -c "^\s*buf (Q" "$kit/sg13g2_stdcell.v")
delayed=$(grep -c "^\s*buf #1 (Q" "$models")
[ "$outputs" -gt 0 ] && [ "$delayed" -eq "$outputs" ] || fail "Q delay set on $delayed of $outputs flop outputs"
awk '/^module sg13g2_sdfrbpq_1 /, /^endmodule/' "$models" | grep -q "buf #1 (Q" || fail "no Q delay in the scan flop model"

# Compile
echo "check_scan_shift: compiling with the kit's models"
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v "$netlist" \
  "$models" "$kit/$macro.v" "$sram_core" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "compile"; }

# Shift every chain
echo "check_scan_shift: simulating$plusargs"
timeout 3600 vvp -n "$work/scan_shift.vvp" $plusargs 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q "^scan_shift_tb: PASS" "$work/simulation.log" || fail "chains did not shift as traced"
echo "check_scan_shift: $chains chains shifted in $((SECONDS - start)) s"
echo "check_scan_shift: PASS"
