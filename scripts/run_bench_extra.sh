#!/usr/bin/env bash
# Bench runs outside the sign-off set
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "run_bench_extra: $*"
  echo "run_bench_extra: FAIL"
  exit 1
}

rtl_dir=${1:-rtl}
work=${2:-build/benchgaps/bench_extra}
shift $(( $# < 2 ? $# : 2 ))
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+test=errors +seed=9 +eof_missing)
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
for tool in python3 verilator timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
kit=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for model in "$kit/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_core"; do
  [ -s "$model" ] || fail "no model $model"
done
mkdir -p "$work"

# Take the RTL and bench files of design.json, the RTL from the given folder
files=$(python3 -c "
import json, os, sys
design = json.load(open('design.json'))
rtl = [os.path.join(sys.argv[1], os.path.basename(f)) for f in design['files']]
print(' '.join(rtl + design['bench']['files']))" "$rtl_dir") || fail "cannot read the file lists of design.json"
for file in $files; do
  [ -s "$file" ] || fail "no source file $file"
done

# Build the bench as sign-off does: Verilator binary with timing, warnings not fatal
echo "run_bench_extra: building the bench on the RTL of $rtl_dir"
start=$SECONDS
rm -rf "$work/obj"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module alrescha_tb -o bench --Mdir "$work/obj" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_core" "$kit/sg13g2_stdcell.v" $files > "$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -20; fail "bench build"; }
[ -x "$work/obj/bench" ] || fail "no bench binary"
echo "run_bench_extra: built in $((SECONDS - start)) s"

# Run and read the last line
echo "run_bench_extra: running ${plusargs[*]}"
start=$SECONDS
timeout 900 "$work/obj/bench" +verilator+seed+1 "${plusargs[@]}" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered -v "^$"
status=${PIPESTATUS[0]}
seconds=$((SECONDS - start))
echo "run_bench_extra: run took $seconds s"
[ $status -eq 0 ] || fail "bench exit status $status"
grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/run.log" && fail "the bench reported a failure"
last=$(grep -v "^- \|^$" "$work/run.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "last line is '$last', not BENCH PASS"
echo "run_bench_extra: PASS"
