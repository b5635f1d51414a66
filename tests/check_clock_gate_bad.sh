#!/usr/bin/env bash
# Bad-input test of the clock gate check
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: [ALR_DESIGN=DESIGN_JSON] tests/check_clock_gate_bad.sh [RTL_DIR [WORK_DIR [GATE ...]]]
# Each case runs the check with the same design description (design.json unless ALR_DESIGN names another). Besides
# the largest gate other than the window and pipe gates, each named GATE is held open in a case of its own.
rtl_source=${1:-rtl}
work=${2:-build/benchgaps/clock_gate_bad}
named_gates=("${@:3}")
export ALR_DESIGN=${ALR_DESIGN:-design.json}
failures=0
cases=0
mkdir -p "$work"

# The top and line store files of the design description, as paths under the RTL folder
design_file() {
  python3 -c "
import json, os, sys
files = [f[len('rtl/'):] for f in json.load(open(sys.argv[1]))['files'] if f.startswith('rtl/')]
found = [f for f in files if os.path.basename(f).startswith(sys.argv[2])]
if len(found) != 1:
    sys.exit(f'{len(found)} files named {sys.argv[2]}* in {sys.argv[1]}')
print(found[0])" "$ALR_DESIGN" "$1"
}
top_file=$(design_file alrescha.sv) || { echo "test_check_clock_gate: FAIL, no top file in $ALR_DESIGN"; exit 1; }
store_file=$(design_file alr_line_store) || { echo "test_check_clock_gate: FAIL, no line store file in $ALR_DESIGN"; exit 1; }
echo "test_check_clock_gate: $ALR_DESIGN: top $top_file, line store $store_file"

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

# Run the check and the activity measurement with a doctored design description and expect both to fail
run_design_case() {
  local name=$1 change=$2 expect=$3
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
exec(sys.argv[2])
if design is not None:
    json.dump(design, open(sys.argv[3], 'w'), indent=1)" "$ALR_DESIGN" "$change" "$dir/design.json" || {
    echo "test_check_clock_gate: $name: cannot write the design description"
    failures=$((failures + 1))
    cases=$((cases + 1))
    return
  }
  echo "test_check_clock_gate: $name: $change"
  local script output status
  for script in scripts/check_clock_gate.sh scripts/register_activity.sh; do
    cases=$((cases + 1))
    if [ $script = scripts/check_clock_gate.sh ]; then
      output=$(ALR_DESIGN=$dir/design.json $script "$rtl_source" "$dir/sim" "$dir/activity" 2>&1)
    else
      output=$(ALR_DESIGN=$dir/design.json $script "$rtl_source" "$dir/activity" 2>&1)
    fi
    status=$?
    echo "$output" | grep -E "FAIL|PASS|no model|no design|outside|yosys|compile" | tail -3
    if [ $status -ne 0 ] && echo "$output" | tail -1 | grep -q ": FAIL$" && echo "$output" | grep -Eq "$expect"; then
      echo "test_check_clock_gate: $name: $script failed as it should"
    else
      echo "test_check_clock_gate: $name: $script did not fail as expected (status $status)"
      failures=$((failures + 1))
    fi
  done
}

# The design description's macro, file list and presence
other_macro=RM_IHPSG13_1P_1024x64_c2_bm_bist
grep -q "$other_macro" "$ALR_DESIGN" && other_macro=RM_IHPSG13_1P_512x64_c2_bm_bist
run_design_case other_macro "design['macros'] = ['$other_macro']" "yosys could not read the RTL|does not build"
run_design_case no_macro_model "design['macros'] = ['RM_IHPSG13_1P_0x64_missing']" "no model .*RM_IHPSG13_1P_0x64_missing"
run_design_case file_outside_rtl "design['files'][-1] = 'tb/' + design['files'][-1]" "RTL files outside rtl/"
run_design_case no_design "design = None" "no design description"

run_case window_gate_open "$top_file" "\.enable      (column_valid)" ".enable      (1'b1)" \
  "gated edges after the drain: [1-9][0-9]* in line blanking, [1-9][0-9]* in frame blanking"
run_case pipe_gate_open "$top_file" "\.enable      (pipe_enable)" ".enable      (1'b1)" \
  "gated edges after the drain: [1-9][0-9]* in line blanking, [1-9][0-9]* in frame blanking"
run_case early_valid_set "$store_file" "early_valid <= 1'b0;" "early_valid <= 1'b1;" \
  "error at cycle [0-9]+: line store valid 1"

# Add a gate of another name, held open, that the check must find by structure
run_case added_gate_open "$top_file" "^endmodule" \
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
# Hold a gate open: its enable is replaced at the instance's source line, found in the netlist of the passing run.
# With no name given, the gate is the largest besides the window and pipe gates.
hold_open() {
  local name=$1 wanted=$2
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$rtl_source" "$dir/rtl"
  local found status
  found=$(python3 -B - "$work/good/sim/netlist.json" "$rtl_source" "$dir/rtl" "$wanted" <<'EOF'
import json
import os
import re
import sys
sys.path.insert(0, "scripts")
import register_activity

netlist, source_dir, copy_dir, wanted = sys.argv[1:5]
gates = [g for g in register_activity.read_structure(netlist)["gates"]
         if g["name"] not in ("u_clock_gate_window", "u_clock_gate_pipe")]
if wanted:
    gates = [g for g in gates if g["name"] == wanted]
    if not gates:
        print(f"no gate {wanted} in {netlist}", file=sys.stderr)
        sys.exit(1)
if not gates:
    print("none")
    sys.exit(0)
gate = max(gates, key=lambda g: (g["flops"], g["name"]))
cell = json.load(open(netlist))["modules"]["alrescha"]["cells"][gate["name"]]
source, line = re.match(r"(.*):([0-9]+)\.", cell["attributes"]["src"]).groups()
relative = os.path.relpath(source, source_dir)
if relative.startswith(".."):
    print(f"source {source} is outside {source_dir}", file=sys.stderr)
    sys.exit(1)
path = os.path.join(copy_dir, relative)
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
    print(gate["name"], relative, number + 1)
    sys.exit(0)
print("no enable connection found after", source, line, file=sys.stderr)
sys.exit(1)
EOF
)
  status=$?
  if [ $status -ne 0 ]; then
    echo "test_check_clock_gate: $name: cannot patch the gate's enable"
    failures=$((failures + 1))
    cases=$((cases + 1))
  elif [ "$found" = "none" ]; then
    echo "test_check_clock_gate: $name: $rtl_source has no gate besides the window and pipe gates, so added_gate_open stands for it"
  else
    local gate file line
    read -r gate file line <<< "$found"
    echo "test_check_clock_gate: $name: $gate held open at $file line $line"
    expect_failure "$name" "$dir" \
      "${gate//\[/\\[} over the limit in [1-9][0-9]* blanking windows"
  fi
}

hold_open found_gate_open ""
for gate in "${named_gates[@]}"; do
  hold_open "open_$(echo -n "$gate" | tr -c 'A-Za-z0-9_' '_')" "$gate"
done

if [ $failures -eq 0 ]; then
  echo "test_check_clock_gate: PASS, $cases cases as expected"
  exit 0
fi
echo "test_check_clock_gate: FAIL, $failures of $cases cases"
exit 1
