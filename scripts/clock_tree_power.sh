#!/usr/bin/env bash
# Clock tree and register power report
set -uo pipefail

fail() {
  echo "clock_tree_power: FAIL, $*"
  echo "clock_tree_power: FAIL"
  exit 1
}

if [ $# -ne 3 ]; then
  echo "usage: scripts/clock_tree_power.sh ODB SIGNOFF_OUT_DIR OUT_DIR"
  exit 2
fi
database=$(realpath -ms "$1")
signoff_dir=$(realpath -ms "$2")
out_dir=$(realpath -ms "$3")
start=$(date +%s)
cd "$(dirname "$0")/.."

# Check the inputs and tools
[ -s "$database" ] || fail "no database $database"
[ -s "$signoff_dir/report.json" ] || fail "no report $signoff_dir/report.json"
[ -s "$signoff_dir/power/instances.tsv" ] || fail "no power table $signoff_dir/power/instances.tsv"
for tool in openroad python3 timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rm -rf "$out_dir/trace"
mkdir -p "$out_dir/trace" || fail "cannot make $out_dir"
rm -f "$out_dir"/report.rst "$out_dir"/breakdown.tsv "$out_dir"/registers.tsv "$out_dir"/clk_*_*.tsv

# Trace the clock trees in OpenROAD
echo "clock_tree_power: tracing $database"
TRACE_DB=$database TRACE_DIR=$out_dir/trace timeout 600 \
  openroad -no_init -no_splash -threads 4 -exit scripts/clock_tree_power.tcl > "$out_dir/trace/trace.log" 2>&1
status=$?
grep "^clock_tree_power:" "$out_dir/trace/trace.log"
[ $status -eq 0 ] || fail "OpenROAD exit status $status, see $out_dir/trace/trace.log"
grep -q "^clock_tree_power: trace written" "$out_dir/trace/trace.log" || fail "the trace did not finish"

# Join the power table and write the report
# The report prints its own reason on a failure.
python3 scripts/clock_tree_power.py "$database" "$signoff_dir" "$out_dir" || { echo "clock_tree_power: FAIL"; exit 1; }
echo "clock_tree_power: done in $(($(date +%s) - start)) s"
