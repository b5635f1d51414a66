#!/usr/bin/env bash
# Bad-input test of the clock tree power report
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
signoff_dir=${2:-build/signoff/alrescha}
work=${3:-build/clock_tree_power_bad}
failures=0

fail() {
  echo "test_clock_tree_power: $*"
  echo "test_clock_tree_power: FAIL"
  exit 1
}

[ -s "$database" ] || fail "no database $database"
[ -s "$signoff_dir/report.json" ] && [ -s "$signoff_dir/power/instances.tsv" ] || fail "no power run in $signoff_dir"
rm -rf "$work"
mkdir -p "$work"

# Copy the power run's report and instance table for one case
copy_run() {
  local dir=$work/$1/signoff
  mkdir -p "$dir/power"
  cp "$signoff_dir/report.json" "$dir/report.json"
  cp "$signoff_dir/power/instances.tsv" "$dir/power/instances.tsv"
  echo "$dir"
}

# Run the report on one case and expect it to fail with the given message
run_case() {
  local name=$1 case_database=$2 case_signoff=$3 expect=$4
  local output status
  output=$(scripts/clock_tree_power.sh "$case_database" "$case_signoff" "$work/$name/out" 2>&1)
  status=$?
  echo "$output" | grep -m1 "FAIL, " | sed "s/^/test_clock_tree_power: $name: /"
  if [ $status -ne 0 ] && [ "$(echo "$output" | tail -1)" = "clock_tree_power: FAIL" ] \
     && grep -q -- "$expect" <<< "$output"; then
    echo "test_clock_tree_power: $name: the report failed as it should"
  else
    echo "test_clock_tree_power: $name: the report did not fail as expected (status $status)"
    failures=$((failures + 1))
  fi
}

# Run once on the untouched inputs, which must pass
echo "test_clock_tree_power: baseline on $database and $signoff_dir"
good=$(copy_run baseline)
scripts/clock_tree_power.sh "$database" "$good" "$work/baseline/out" > "$work/baseline.log" 2>&1 \
  || fail "the report fails on the untouched inputs, see $work/baseline.log"
grep "tables written" "$work/baseline.log" | sed "s/^/test_clock_tree_power: baseline: /"

# Break the power run's files
dir=$(copy_run missing_table)
rm "$dir/power/instances.tsv"
run_case missing_table "$database" "$dir" "no power table"

dir=$(copy_run truncated_table)
size=$(stat -c %s "$dir/power/instances.tsv")
truncate -s $((size / 2)) "$dir/power/instances.tsv"
run_case truncated_table "$database" "$dir" "unparsed line"

dir=$(copy_run no_leaf_buffers)
grep -v "^clkbuf_leaf_" "$signoff_dir/power/instances.tsv" > "$dir/power/instances.tsv"
run_case no_leaf_buffers "$database" "$dir" "clkbuf_leaf_.* is missing from"

dir=$(copy_run no_breakdown)
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
del report['figures']['clock_power_mw']
json.dump(report, open(sys.argv[1], 'w'), indent=1)
" "$dir/report.json"
run_case no_breakdown "$database" "$dir" "has no figure clock_power_mw"

# Break the database: one copy without a fill cell, one without the clk_reg port's net
echo "test_clock_tree_power: writing two altered copies of $database"
cat > "$work/alter.tcl" <<'TCL'
read_db $::env(ALTER_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        break
    }
}
write_db $::env(ALTER_DIR)/other.odb
[$block findBTerm clk_reg] disconnect
write_db $::env(ALTER_DIR)/no_port.odb
TCL
ALTER_SOURCE=$database ALTER_DIR=$work timeout 300 \
  openroad -no_init -no_splash -threads 4 -exit "$work/alter.tcl" > "$work/alter.log" 2>&1 \
  || fail "cannot alter the database, see $work/alter.log"
[ -s "$work/other.odb" ] && [ -s "$work/no_port.odb" ] || fail "the altered databases are missing"
run_case other_database "$work/other.odb" "$good" "is not the database of the power run"
run_case no_clock_port "$work/no_port.odb" "$good" "no clock port clk_reg"
rm -f "$work/other.odb" "$work/no_port.odb"

if [ $failures -eq 0 ]; then
  echo "test_clock_tree_power: PASS, the report failed on all six bad inputs"
  exit 0
fi
echo "test_clock_tree_power: FAIL, $failures cases"
exit 1
