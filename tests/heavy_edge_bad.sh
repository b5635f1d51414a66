#!/usr/bin/env bash
# Bad-input test of the heaviest-edge decap check
set -uo pipefail
cd "$(dirname "$0")/.."

database=$(realpath -ms "${1:-build/flow/6_final.odb}")
signoff_dir=$(realpath -ms "${2:-build/signoff/alrescha}")
work=$(realpath -ms "${3:-build/heavy_edge_bad}")
failures=0
cases=0

fail() {
  echo "test_heavy_edge: $*"
  echo "test_heavy_edge: FAIL"
  exit 1
}

[ -s "$database" ] || fail "no database $database"
[ -s "$signoff_dir/report.json" ] || fail "no power run in $signoff_dir"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Link the power run's files into a case folder, with a copy of the report
# A case replaces a link by an altered copy of the file that it breaks.
copy_run() {
  local dir=$work/$1/signoff
  mkdir -p "$dir/parasitics" "$dir/activity" "$dir/power"
  cp "$signoff_dir/report.json" "$dir/report.json"
  for file in parasitics/typ_1p20V_25C.spef activity/activity.tcl power/ports.sdc power/mode.sdc power/macro0.lib; do
    ln -s "$signoff_dir/$file" "$dir/$file"
  done
  echo "$dir"
}

# Run the check on one case and expect it to fail with the given message
run_case() {
  local name=$1 case_database=$2 case_signoff=$3 expect=$4
  local output status
  cases=$((cases + 1))
  echo "test_heavy_edge: $name"
  output=$(scripts/heavy_edge.sh "$case_database" "$case_signoff" 2>&1)
  status=$?
  echo "$output" | grep -m1 "FAIL, " | sed "s/^/test_heavy_edge: $name: /"
  if [ $status -ne 0 ] && grep -q -- "FAIL, .*$expect" <<< "$output"; then
    echo "test_heavy_edge: $name: the check failed as it should"
  else
    echo "test_heavy_edge: $name: the check did not fail as expected (status $status)"
    failures=$((failures + 1))
  fi
}

# Run once on the untouched inputs, which must reach a verdict
# The verdict itself may be either, since it is the design's and not the check's.
echo "test_heavy_edge: baseline on $database and $signoff_dir"
good=$(copy_run baseline)
scripts/heavy_edge.sh "$database" "$good" > "$work/baseline.log" 2>&1
grep -q "^heavy_edge: \(PASS\|FAIL\), [0-9.]* nF of decap inserted" "$work/baseline.log" \
  || fail "the check reaches no verdict on the untouched inputs, see $work/baseline.log"
grep "^Charge at each rising edge\|^Decap needed\|^heavy_edge: \(PASS\|FAIL\), " "$work/baseline.log" \
  | sed "s/^/test_heavy_edge: baseline: /"

# Break the power run's files
dir=$(copy_run missing_spef)
rm "$dir/parasitics/typ_1p20V_25C.spef"
run_case missing_spef "$database" "$dir" "no file .*typ_1p20V_25C.spef"

dir=$(copy_run no_power_figure)
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
del report['figures']['power_mw']
json.dump(report, open(sys.argv[1], 'w'), indent=1)
" "$dir/report.json"
run_case no_power_figure "$database" "$dir" "has no figure power_mw"

dir=$(copy_run truncated_activity)
rm "$dir/activity/activity.tcl"
size=$(stat -c %s "$signoff_dir/activity/activity.tcl")
head -c $((size / 2)) "$signoff_dir/activity/activity.tcl" > "$dir/activity/activity.tcl"
run_case truncated_activity "$database" "$dir" "unparsed line"

dir=$(copy_run no_clock_activity)
rm "$dir/activity/activity.tcl"
grep -v '^set "::so::activity(clk_reg)"' "$signoff_dir/activity/activity.tcl" > "$dir/activity/activity.tcl"
run_case no_clock_activity "$database" "$dir" "no activity for the port clk_reg"

# Drop the activity of one clock tree buffer's pins
dir=$(copy_run tree_buffer_unannotated)
rm "$dir/activity/activity.tcl"
buffer=$(grep -m1 -o '^set "::so::activity(clkbuf_[^.]*\.' "$signoff_dir/activity/activity.tcl" | sed 's/^set "::so::activity(//')
[ -n "$buffer" ] || fail "no clkbuf_ tree buffer in $signoff_dir/activity/activity.tcl"
grep -vF "\"::so::activity($buffer" "$signoff_dir/activity/activity.tcl" > "$dir/activity/activity.tcl"
run_case tree_buffer_unannotated "$database" "$dir" "have no activity from the power run"

# Break the database: remove every decap cell
echo "test_heavy_edge: writing a copy of $database without decap"
cat > "$work/alter.tcl" <<'TCL'
read_db $::env(ALTER_SOURCE)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "alter: removed $removed decap cells"
write_db $::env(ALTER_DIR)/no_decap.odb
TCL
ALTER_SOURCE=$database ALTER_DIR=$work timeout 300 \
  openroad -no_init -no_splash -threads 4 -exit "$work/alter.tcl" > "$work/alter.log" 2>&1 \
  || fail "cannot alter the database, see $work/alter.log"
[ -s "$work/no_decap.odb" ] || fail "the altered database is missing"
grep "^alter: " "$work/alter.log" | sed "s/^alter: /test_heavy_edge: /"
run_case other_database "$work/no_decap.odb" "$good" "is not the database of the power run"

# Let the power run name the altered database, which has the same cells on every signal net
dir=$(copy_run no_decap)
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
for name in [name for name in report['inputs'] if name.endswith('.odb')]:
    report['inputs'][name] = sys.argv[2]
json.dump(report, open(sys.argv[1], 'w'), indent=1)
" "$dir/report.json" "$(sha256sum "$work/no_decap.odb" | cut -d' ' -f1)"
run_case no_decap "$work/no_decap.odb" "$dir" "0.000 nF of decap inserted"
rm -f "$work/no_decap.odb"

if [ $failures -eq 0 ]; then
  echo "test_heavy_edge: PASS, the check failed on all $cases bad inputs"
  exit 0
fi
echo "test_heavy_edge: FAIL, $failures of $cases cases"
exit 1
