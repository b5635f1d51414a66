#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: check_reset_x.sh NETLIST [plusargs]}
shift
[ -s "$netlist" ] || { echo "check_reset_x: FAIL, no netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "check_reset_x: FAIL, iverilog missing"; exit 1; }

kit=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
macro=${ALR_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}
work=${XCHECK_DIR:-build/xcheck}
mkdir -p "$work"

# Compile the netlist with the kit's models
echo "check_reset_x: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.v "$netlist" \
  "$kit/sg13g2_stdcell.v" "$kit/$macro.v" "$sram_core" 2> "$work/compile.log" \
  || { cat "$work/compile.log"; echo "check_reset_x: FAIL, compile"; exit 1; }

# Simulate and read the verdict
echo "check_reset_x: simulating"
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/sim.log"
grep -q "xcheck: PASS" "$work/sim.log" || { echo "check_reset_x: FAIL"; exit 1; }
echo "check_reset_x: PASS"
