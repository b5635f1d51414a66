#!/usr/bin/env bash
# Register activity on the workload
#
# Usage: [ALR_DESIGN=DESIGN_JSON] scripts/register_activity.sh [RTL_DIR [OUT_DIR]]
# The design description (design.json unless ALR_DESIGN names another, such as designs/alrescha_c.json) gives the
# RTL files, the bench and its defines, and the macros, whose Verilog and Liberty models are the kit's. Each RTL file
# is taken from RTL_DIR at its path under rtl/.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "register_activity: $*"
  echo "register_activity: FAIL"
  exit 1
}

rtl_dir=${1:-rtl}
out=${2:-build/activity}
work=$out/work
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
for tool in python3 yosys verilator timeout sha256sum; do
  command -v $tool >/dev/null || fail "$tool missing"
done
export ALR_DESIGN=${ALR_DESIGN:-design.json}
[ -s "$ALR_DESIGN" ] || fail "no design description $ALR_DESIGN"
kit=${FLOW_HOME:-}/platforms/ihp-sg13g2
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
macro_models=$(python3 -c "import json, sys; print(' '.join(f'{sys.argv[2]}/verilog/{m}.v' for m in json.load(open(sys.argv[1]))['macros']))" "$ALR_DESIGN" "$kit") \
  || fail "cannot read the macros of $ALR_DESIGN"
[ -n "$macro_models" ] || fail "no macro in $ALR_DESIGN"
for model in "$kit/verilog/sg13g2_stdcell.v" $macro_models "$sram_core"; do
  [ -s "$model" ] || fail "no model $model"
done
rm -rf "$work" "$out/registers.tsv" "$out/gates.tsv" "$out/rtl.sha256"
mkdir -p "$work" || fail "cannot make $work"

# Take the RTL and bench files of the design description, the RTL from the given folder
rtl=$(python3 -c "
import json, os, sys
files = json.load(open(sys.argv[1]))['files']
outside = [f for f in files if not f.startswith('rtl/')]
if outside:
    sys.exit('RTL files outside rtl/: ' + ' '.join(outside))
print(' '.join(os.path.join(sys.argv[2], f[len('rtl/'):]) for f in files))" "$ALR_DESIGN" "$rtl_dir") \
  || fail "cannot read the file list of $ALR_DESIGN"
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$ALR_DESIGN") \
  || fail "cannot read the bench files of $ALR_DESIGN"
defines=$(python3 -c "import json, sys; print(' '.join(f'-D{k}={v}' for k, v in json.load(open(sys.argv[1]))['bench'].get('defines', {}).items()))" "$ALR_DESIGN") \
  || fail "cannot read the bench defines of $ALR_DESIGN"
libs=$(python3 -c "import json, sys; print(' '.join(f'{sys.argv[2]}/lib/{m}_typ_1p20V_25C.lib' for m in json.load(open(sys.argv[1]))['macros']))" "$ALR_DESIGN" "$kit") \
  || fail "cannot read the macros of $ALR_DESIGN"
libs="$libs $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for file in $rtl $bench $libs; do
  [ -s "$file" ] || fail "no file $file"
done
cat $rtl | sha256sum | cut -d' ' -f1 > "$work/rtl.sha256"

# List the flops and clock gates
# The RTL is read as synthesis reads it. The gate is kept as a black box so that each gated clock ends at a gate.
echo "register_activity: reading the RTL of $rtl_dir"
start=$SECONDS
yosys -q -l "$work/yosys.log" -p "read_liberty -lib $libs; read_slang --top alrescha --blackboxed-module alr_clock_gate $rtl; hierarchy -top alrescha; proc; write_json $work/netlist.json" \
  > /dev/null 2>&1 || { grep -i "error" "$work/yosys.log" | head -10; fail "yosys could not read the RTL"; }
python3 scripts/register_activity.py structure "$work/netlist.json" "$work/structure.json" \
  "$work/alr_activity_monitor.sv" || fail "cannot list the registers"

# Build the bench with the monitor bound into it
echo "register_activity: building the bench with the monitor"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module alrescha_tb -o bench --Mdir "$work/obj" $defines \
  $macro_models "$sram_core" "$kit/verilog/sg13g2_stdcell.v" $rtl $bench \
  "$work/alr_activity_monitor.sv" > "$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -10; fail "the bench with the monitor does not build"; }
[ -x "$work/obj/bench" ] || fail "no bench binary"
echo "register_activity: listed and built in $((SECONDS - start)) s"

# Run the bench and check its verdict
run_bench() {
  local log=$1
  shift
  timeout 900 "$work/obj/bench" +verilator+seed+1 +test=workload +seed=1 "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] || fail "bench exit status $status, see $log"
  grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" && fail "the bench reported a failure, see $log"
  local last
  last=$(grep -v "^- \|^$\|^ACTIVITY" "$log" | tail -1)
  [ "$last" = "BENCH PASS" ] || fail "last line of $log is '$last', not BENCH PASS"
}

# Find the window in a first run
# The window is known only when the workload ends, so the run is repeated with the window given to the monitor.
# Both runs have the same seeds, and the second must print the same figures.
echo "register_activity: running the workload for its window"
start=$SECONDS
run_bench "$work/window.log"
grep "^FIGURE workload_" "$work/window.log" | sed 's/^/register_activity: /'
read -r window_start window_end < <(python3 -B -c "
import sys
sys.path.insert(0, 'scripts')
import register_activity
try:
    figures = register_activity.read_figures(sys.argv[1])
except register_activity.Failure as failure:
    print(failure, file=sys.stderr)
    sys.exit(1)
print(f\"{figures['workload_start_ns']:.0f} {figures['workload_end_ns']:.0f}\")" "$work/window.log")
[ -n "${window_start:-}" ] && [ -n "${window_end:-}" ] || fail "no workload window in the bench output"

# Measure in a second run
echo "register_activity: running the workload with the monitor armed"
run_bench "$work/activity.log" +activity_start_ns=$window_start +activity_end_ns=$window_end
diff <(grep "^FIGURE" "$work/window.log") <(grep "^FIGURE" "$work/activity.log") > /dev/null \
  || fail "the two runs printed different figures"
echo "register_activity: both runs took $((SECONDS - start)) s"

# Write and print the tables
python3 scripts/register_activity.py table "$work/structure.json" "$work/activity.log" "$work/activity.log" "$out" \
  | tee "$out/activity.txt"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "cannot make the tables"
cp "$work/rtl.sha256" "$out/rtl.sha256"
echo "register_activity: wrote $out/registers.tsv and $out/gates.tsv"
echo "register_activity: PASS"
