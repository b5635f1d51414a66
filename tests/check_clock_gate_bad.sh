#!/usr/bin/env bash
# Bad-input test of the clock gate check
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/benchgaps/clock_gate_bad
failures=0

# Copy the RTL, apply one substitution to one file and run the check on the copy
run_case() {
  local name=$1 file=$2 from=$3 to=$4 expect=$5
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i "s/$from/$to/" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "test_check_clock_gate: $name: the patch did not apply to $file"
    failures=$((failures + 1))
    return
  fi
  echo "test_check_clock_gate: $name: $(diff "rtl/$file" "$dir/rtl/$file" | grep '^>' | sed 's/^> *//')"
  local output status
  output=$(scripts/check_clock_gate.sh "$dir/rtl" "$dir/sim" 2>&1)
  status=$?
  echo "$output" | grep -E "error at" | head -2
  echo "$output" | grep -E "after the drain|left the line store|FAIL|PASS"
  if [ $status -ne 0 ] && [ "$(echo "$output" | tail -1)" = "check_clock_gate: FAIL" ] \
     && echo "$output" | grep -Eq "$expect"; then
    echo "test_check_clock_gate: $name: the check failed as it should"
  else
    echo "test_check_clock_gate: $name: the check did not fail as expected (status $status)"
    failures=$((failures + 1))
  fi
}

run_case window_gate_open alrescha.sv "\.enable      (column_valid)" ".enable      (1'b1)" \
  "gated edges after the drain: [1-9][0-9]* in line blanking, [1-9][0-9]* in frame blanking"
run_case pipe_gate_open alrescha.sv "\.enable      (pipe_enable)" ".enable      (1'b1)" \
  "gated edges after the drain: [1-9][0-9]* in line blanking, [1-9][0-9]* in frame blanking"
run_case early_valid_set alr_line_store.sv "early_valid <= 1'b0;" "early_valid <= 1'b1;" \
  "error at cycle [0-9]+: line store valid 1"

if [ $failures -eq 0 ]; then
  echo "test_check_clock_gate: PASS, the check failed on all three bad copies"
  exit 0
fi
echo "test_check_clock_gate: FAIL, $failures cases"
exit 1
