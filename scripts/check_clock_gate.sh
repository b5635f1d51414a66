#!/usr/bin/env bash
# Clock gate check in Icarus
#
# Usage: [ALR_DESIGN=DESIGN_JSON] scripts/check_clock_gate.sh [RTL_DIR [WORK_DIR [ACTIVITY_DIR]]]
# The design description (design.json unless ALR_DESIGN names another, such as designs/alrescha_c.json) gives the
# RTL files and the macros, whose Verilog and Liberty models are the kit's; each RTL file is taken from RTL_DIR at
# its path under rtl/. The workload activity is measured by scripts/register_activity.sh with the same description.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_clock_gate: $*"
  echo "check_clock_gate: FAIL"
  exit 1
}

rtl_dir=${1:-rtl}
work=${2:-build/benchgaps/clock_gate}
activity=${3:-build/activity}
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
for tool in python3 yosys iverilog vvp timeout sha256sum; do
  command -v $tool >/dev/null || fail "$tool missing"
done
export ALR_DESIGN=${ALR_DESIGN:-design.json}
[ -s "$ALR_DESIGN" ] || fail "no design description $ALR_DESIGN"
kit=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$ALR_DESIGN") \
  || fail "cannot read the macros of $ALR_DESIGN"
[ -n "$macros" ] || fail "no macro in $ALR_DESIGN"
libs="${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
macro_models=""
for macro in $macros; do
  libs="${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/${macro}_typ_1p20V_25C.lib $libs"
  macro_models="$macro_models $kit/$macro.v"
done
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for model in "$kit/sg13g2_stdcell.v" $macro_models "$sram_core" $libs; do
  [ -s "$model" ] || fail "no model $model"
done
mkdir -p "$work"

# Take the RTL files in the order of the design description from the given folder
files=$(python3 -c "
import json, os, sys
files = json.load(open(sys.argv[1]))['files']
outside = [f for f in files if not f.startswith('rtl/')]
if outside:
    sys.exit('RTL files outside rtl/: ' + ' '.join(outside))
print(' '.join(os.path.join(sys.argv[2], f[len('rtl/'):]) for f in files))" "$ALR_DESIGN" "$rtl_dir") \
  || fail "cannot read the file list of $ALR_DESIGN"
for file in $files; do
  [ -s "$file" ] || fail "no RTL file $file"
done

# Find every clock gate of the RTL
echo "check_clock_gate: reading the RTL of $rtl_dir as listed in $ALR_DESIGN"
rm -f "$work/netlist.json" "$work/gate_list.svh" "$work/gate_edges.svh"
yosys -q -l "$work/yosys.log" -p "read_liberty -lib $libs; read_slang --top alrescha --blackboxed-module alr_clock_gate $files; hierarchy -top alrescha; proc; write_json $work/netlist.json" \
  > /dev/null 2>&1 || { grep -i "error" "$work/yosys.log" | head -10; fail "yosys could not read the RTL"; }
python3 scripts/register_activity.py gates "$work/netlist.json" "$work" || fail "cannot list the clock gates"

# Compile the testbench with the kit's models
echo "check_clock_gate: compiling the RTL of $rtl_dir"
rm -f "$work/clock_gate.vvp"
iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/clock_gate.vvp" -s clock_gate_tb tests/clock_gate/clock_gate_tb.sv $files \
  "$kit/sg13g2_stdcell.v" $macro_models "$sram_core" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry:" "$work/compile.log" | head -20; fail "compile"; }

# Simulate and read the verdict
echo "check_clock_gate: simulating"
timeout 600 vvp -n "$work/clock_gate.vvp" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^clock_gate:"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q "^clock_gate: .*FAIL" "$work/sim.log" && fail "the testbench found errors"
[ "$(grep "^clock_gate:" "$work/sim.log" | tail -1)" = "clock_gate: PASS" ] || fail "no verdict from the testbench"

# Take the workload's enabled fractions, measured again unless they are from this RTL
rtl_hash=$(cat $files | sha256sum | cut -d' ' -f1)
if [ "$(cat "$activity/rtl.sha256" 2>/dev/null)" != "$rtl_hash" ] || [ ! -s "$activity/gates.tsv" ]; then
  echo "check_clock_gate: no workload activity of this RTL in $activity, measuring it in $work/activity"
  activity=$work/activity
  scripts/register_activity.sh "$rtl_dir" "$activity" > "$work/activity.log" 2>&1 \
    || { tail -3 "$work/activity.log"; fail "cannot measure the workload activity"; }
fi
echo "check_clock_gate: workload activity from $activity/gates.tsv"
python3 scripts/register_activity.py gate-table "$work/sim.log" "$activity/gates.tsv" \
  || fail "cannot match the gates with the workload activity"
echo "check_clock_gate: PASS"
