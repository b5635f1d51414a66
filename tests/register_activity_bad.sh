#!/usr/bin/env bash
# Bad-input test of the register activity measurement
#
# Usage: tests/register_activity_bad.sh [RTL_DIR [WORK_DIR]]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_source=${1:-rtl}
work=${2:-build/activity/bad}
failures=0
cases=0
rm -rf "$work"
mkdir -p "$work"

# Compare a run's status and output with the expectation
judge() {
  local name=$1 status=$2 output=$3 expect=$4
  cases=$((cases + 1))
  echo "$output" | grep -E "^%Error: .*Can't find|^register_activity: " \
    | grep -v "^register_activity: \(reading\|building\|running\|listed\|both\)" | sed 's/^%Error: [^ ]*: /%Error: /' | tail -3
  if [ $status -ne 0 ] && echo "$output" | grep -Eq "$expect"; then
    echo "test_register_activity: $name: failed as it should"
  else
    echo "test_register_activity: $name: did not fail as expected (status $status)"
    failures=$((failures + 1))
  fi
}

# Run the script on a copy of the RTL with one substitution in one file
run_case() {
  local name=$1 file=$2 from=$3 to=$4 expect=$5
  local dir=$work/$name
  mkdir -p "$dir"
  cp -r "$rtl_source" "$dir/rtl"
  sed -i "s/$from/$to/" "$dir/rtl/$file"
  if cmp -s "$rtl_source/$file" "$dir/rtl/$file"; then
    echo "test_register_activity: $name: the patch did not apply to $file"
    failures=$((failures + 1))
    cases=$((cases + 1))
    return
  fi
  echo "test_register_activity: $name: $(diff "$rtl_source/$file" "$dir/rtl/$file" | grep '^>' | sed 's/^> *//' | head -3 | paste -sd' ')"
  local output status
  output=$(scripts/register_activity.sh "$dir/rtl" "$dir/out" 2>&1)
  status=$?
  judge "$name" $status "$output" "$expect"
}

# Feed the table step a doctored bench or monitor output
run_table() {
  local name=$1 figures=$2 monitor=$3 expect=$4
  local output status
  echo "test_register_activity: $name"
  mkdir -p "$work/$name"
  output=$(python3 scripts/register_activity.py table "$good/work/structure.json" "$figures" "$monitor" "$work/$name" 2>&1)
  status=$?
  judge "$name" $status "$output" "$expect"
}

# Measure the unchanged RTL, whose logs the doctored cases start from
good=$work/good
echo "test_register_activity: good_rtl: the measurement of $rtl_source must pass"
cases=$((cases + 1))
if scripts/register_activity.sh "$rtl_source" "$good" > "$work/good.log" 2>&1; then
  grep -E "^register_activity: .*(registers of| ns to |PASS)" "$work/good.log"
  echo "test_register_activity: good_rtl: passed as it should"
else
  tail -3 "$work/good.log"
  echo "test_register_activity: good_rtl: failed"
  failures=$((failures + 1))
fi

# Missing tool and missing file
echo "test_register_activity: missing_tool: yosys not on the path"
output=$(PATH=$(dirname "$(command -v python3)"):/usr/bin:/bin scripts/register_activity.sh "$rtl_source" "$work/missing_tool" 2>&1)
judge missing_tool $? "$output" "yosys missing"
echo "test_register_activity: missing_file: alr_blend.sv removed"
mkdir -p "$work/missing_file"
cp -r "$rtl_source" "$work/missing_file/rtl"
rm "$work/missing_file/rtl/alr_blend.sv"
output=$(scripts/register_activity.sh "$work/missing_file/rtl" "$work/missing_file/out" 2>&1)
judge missing_file $? "$output" "no file .*alr_blend.sv"

# A register that synthesis sees and the bench does not, so the monitor cannot find it
run_case synthesis_only_register alrescha.sv "^endmodule" \
  "\`ifndef FUNCTIONAL\n  logic [3:0] synthesis_only;\n\n  always_ff @(posedge clk_pix) synthesis_only <= pix_in_data[3:0];\n\`endif\n\nendmodule" \
  "Can't find definition of 'synthesis_only'"

# A bench run that fails
run_case bench_fails alr_pixel_out.sv "in_valid ? in_hdr : 20'd0" "in_valid ? ~in_hdr : 20'd0" \
  "the bench reported a failure"

# Doctored outputs: no figures, an unparsed line, a register left out, no cycle in the window
grep -v "^FIGURE workload_" "$good/work/activity.log" > "$work/no_figures.log"
run_table no_figures "$work/no_figures.log" "$good/work/activity.log" "no FIGURE workload_start_ns"
sed 's/^ACTIVITY register 3 .*/ACTIVITY register 3 many/' "$good/work/activity.log" > "$work/unparsed.log"
run_table unparsed_line "$good/work/activity.log" "$work/unparsed.log" "unparsed monitor line"
grep -v "^ACTIVITY register 0 " "$good/work/activity.log" > "$work/left_out.log"
run_table register_not_measured "$good/work/activity.log" "$work/left_out.log" \
  "1 registers found in the netlist but not measured"
sed 's/^ACTIVITY cycles clk_pix .*/ACTIVITY cycles clk_pix 0/' "$good/work/activity.log" > "$work/zero_cycles.log"
run_table zero_cycles "$good/work/activity.log" "$work/zero_cycles.log" "no clk_pix cycle in the window"

if [ $failures -eq 0 ]; then
  echo "test_register_activity: PASS, $cases cases as expected"
  exit 0
fi
echo "test_register_activity: FAIL, $failures of $cases cases"
exit 1
