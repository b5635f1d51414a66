#!/usr/bin/env bash
# Bad-input test of the clock gate check
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: tests/check_clock_gate_bad.sh [RTL_DIR [WORK_DIR]]
rtl_source=${1:-rtl}
work=${2:-build/benchgaps/clock_gate_bad}
failures=0
cases=0
mkdir -p "$work"

# Run the check on a copy and expect it to fail with the given message
expect_failure() {
  local name=$1 dir=$2 expect=$3
  local output status
  cases=$((cases + 1))
  output=$(scripts/check_clock_gate.sh "$dir/rtl" "$dir/sim" "$dir/activity" 2>&1)
  status=$?
  echo "$output" | grep -E "error at" | head -2
  echo "$output" | grep -E "gated edges after the drain|left the line store|without host access|over the limit|FAIL|PASS"
  if [ $status -ne 0 ] && [ "$(echo "$output" | tail -1)" = "check_clock_gate: FAIL" ] \
     && echo "$output" | grep -Eq "$expect"; then
    echo "test_check_clock_gate: $name: the check failed as it should"
  else
    echo "test_check_clock_gate: $name: the check did not fail as expected (status $status)"
    failures=$((failures + 1))
  fi
}

# Copy the RTL, apply one substitution to one file and run the check on the copy
run_case() {
  local name=$1 file=$2 from=$3 to=$4 expect=$5
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$rtl_source" "$dir/rtl"
  sed -i "s/$from/$to/" "$dir/rtl/$file"
  if cmp -s "$rtl_source/$file" "$dir/rtl/$file"; then
    echo "test_check_clock_gate: $name: the patch did not apply to $file"
    failures=$((failures + 1))
    cases=$((cases + 1))
    return
  fi
  echo "test_check_clock_gate: $name: $(diff "$rtl_source/$file" "$dir/rtl/$file" | grep '^>' | sed 's/^> *//' | head -3 | paste -sd' ')"
  expect_failure "$name" "$dir" "$expect"
}

run_case window_gate_open alrescha.sv "\.enable      (column_valid)" ".enable      (1'b1)" \
  "gated edges after the drain: [1-9][0-9]* in line blanking, [1-9][0-9]* in frame blanking"
run_case pipe_gate_open alrescha.sv "\.enable      (pipe_enable)" ".enable      (1'b1)" \
  "gated edges after the drain: [1-9][0-9]* in line blanking, [1-9][0-9]* in frame blanking"
run_case early_valid_set alr_line_store.sv "early_valid <= 1'b0;" "early_valid <= 1'b1;" \
  "error at cycle [0-9]+: line store valid 1"

# Add a gate of another name, held open, that the check must find by structure
run_case added_gate_open alrescha.sv "^endmodule" \
  "  logic clk_spare;\n  logic [15:0] spare_count;\n\n  alr_clock_gate u_clock_gate_spare (\n    .clk         (clk_pix),\n    .enable      (1'b1),\n    .test_enable (scan_en),\n    .gated_clk   (clk_spare)\n  );\n\n  always_ff @(posedge clk_spare) spare_count <= spare_count + 16'd1;\n\nendmodule" \
  "u_clock_gate_spare over the limit in [1-9][0-9]* blanking windows"

# Hold open the largest gate of the RTL besides the window and pipe gates
# The gate comes from the netlist of a passing run, and its enable is replaced at the instance's source line.
echo "test_check_clock_gate: good_rtl: the check on $rtl_source must pass"
cases=$((cases + 1))
if scripts/check_clock_gate.sh "$rtl_source" "$work/good/sim" > "$work/good.log" 2>&1; then
  grep -E "without host access|^check_clock_gate: PASS" "$work/good.log"
  echo "test_check_clock_gate: good_rtl: the check passed as it should"
else
  tail -3 "$work/good.log"
  echo "test_check_clock_gate: good_rtl: the check failed on $rtl_source"
  failures=$((failures + 1))
fi
dir=$work/found_gate_open
rm -rf "$dir"
mkdir -p "$dir"
cp -r "$rtl_source" "$dir/rtl"
found=$(python3 -B - "$work/good/sim/netlist.json" "$dir/rtl" <<'EOF'
import json
import os
import re
import sys
sys.path.insert(0, "scripts")
import register_activity

netlist = sys.argv[1]
gates = [g for g in register_activity.read_structure(netlist)["gates"]
         if g["name"] not in ("u_clock_gate_window", "u_clock_gate_pipe")]
if not gates:
    print("none")
    sys.exit(0)
gate = max(gates, key=lambda g: (g["flops"], g["name"]))
cell = json.load(open(netlist))["modules"]["alrescha"]["cells"][gate["name"]]
source, line = re.match(r"(.*):([0-9]+)\.", cell["attributes"]["src"]).groups()
path = os.path.join(sys.argv[2], os.path.basename(source))
text = open(path).read().split("\n")
start = int(line) - 1
for number in range(start, min(start + 20, len(text))):
    position = text[number].find(".enable")
    if position < 0:
        continue
    opening = text[number].index("(", position)
    depth = 0
    for end in range(opening, len(text[number])):
        depth += {"(": 1, ")": -1}.get(text[number][end], 0)
        if depth == 0:
            break
    if depth != 0:
        break
    text[number] = text[number][:opening] + "(1'b1" + text[number][end:]
    open(path, "w").write("\n".join(text))
    print(gate["name"], os.path.basename(path), number + 1)
    sys.exit(0)
print("no enable connection found after", source, line, file=sys.stderr)
sys.exit(1)
EOF
)
status=$?
if [ $status -ne 0 ]; then
  echo "test_check_clock_gate: found_gate_open: cannot patch the gate's enable"
  failures=$((failures + 1))
  cases=$((cases + 1))
elif [ "$found" = "none" ]; then
  echo "test_check_clock_gate: found_gate_open: $rtl_source has no gate besides the window and pipe gates, so added_gate_open stands for it"
else
  read -r gate file line <<< "$found"
  echo "test_check_clock_gate: found_gate_open: $gate held open at $file line $line"
  expect_failure found_gate_open "$dir" \
    "${gate//\[/\\[} over the limit in [1-9][0-9]* blanking windows"
fi

if [ $failures -eq 0 ]; then
  echo "test_check_clock_gate: PASS, $cases cases as expected"
  exit 0
fi
echo "test_check_clock_gate: FAIL, $failures of $cases cases"
exit 1
