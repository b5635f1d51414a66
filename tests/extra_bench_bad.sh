#!/usr/bin/env bash
# Bad-input test of the reset and idle-cycle testbench
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/extra_bench_bad}

fail() {
  echo "extra_bench_bad: FAIL, $*"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v $tool >/dev/null || fail "$tool missing"
done
kit=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for model in "$kit/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_core"; do
  [ -s "$model" ] || fail "no model $model"
done

# Copy the RTL twice, once with a wrong reset value and once with a lost reset term
# The accumulators reset to 4210688 instead of 4194304, so every gain resets to 0x4040. The shadow clock gate
# loses pix_srst from its enable, so a pixel reset in mid-frame leaves the shadows of that frame in place.
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl_value"
sed -i "s/ACC_RESET = 24'd4194304;/ACC_RESET = 24'd4210688;/" "$work/rtl_value/alr_mismatch.sv"
cmp -s rtl/alr_mismatch.sv "$work/rtl_value/alr_mismatch.sv" && fail "the patch did not apply to alr_mismatch.sv"
echo "extra_bench_bad: alr_mismatch.sv resets every accumulator to 4210688"
cp -r rtl "$work/rtl_enable"
sed -i "s/(pix_srst || (pix_frame_start \&\& staging_valid))/(pix_frame_start \&\& staging_valid)/" "$work/rtl_enable/alr_regs.sv"
cmp -s rtl/alr_regs.sv "$work/rtl_enable/alr_regs.sv" && fail "the patch did not apply to alr_regs.sv"
echo "extra_bench_bad: alr_regs.sv enables the shadow clock gate without pix_srst"

# Build the bench on the given RTL folder as sign-off does
build() {
  local rtl_dir=$1 obj=$2 files
  files=$(python3 -c "
import json, os, sys
design = json.load(open('design.json'))
print(' '.join(os.path.join(sys.argv[1], os.path.basename(f)) for f in design['files']))" "$rtl_dir") \
    || fail "cannot read the file list of design.json"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module alrescha_extra_tb -o bench --Mdir "$obj" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_core" "$kit/sg13g2_stdcell.v" $files \
    model/alr_model_pkg.sv tests/extra/alrescha_extra_tb.sv > "$obj.log" 2>&1 \
    || { grep "%Error" "$obj.log" | head -20; fail "bench build on $rtl_dir"; }
}

run() {
  timeout 120 "$1/bench" +verilator+seed+1 +test=reset_state +seed=23 +period_ns=9.0909 2>&1 | grep -v "^- \|^$"
}

echo "extra_bench_bad: building the bench on rtl/ and on both bad copies"
build rtl "$work/good"
build "$work/rtl_value" "$work/bad_value"
build "$work/rtl_enable" "$work/bad_enable"

# Run the reset run on all three
good=$(run "$work/good")
[ "$(echo "$good" | tail -1)" = "BENCH PASS" ] || { echo "$good" | tail -3; fail "the bench does not pass on rtl/"; }
echo "extra_bench_bad: rtl/ passes the reset_state run"

value=$(run "$work/bad_value")
echo "$value" | grep ": FAIL " | tail -1
[ "$(echo "$value" | tail -1)" = "BENCH FAIL" ] \
  && echo "$value" | grep -Eq "FAIL .*GAIN[0-3]: 0x10[4-7] reads 0x00004040, expected 0x00004000" \
  || fail "the bench did not fail on the gain reset value"
echo "extra_bench_bad: the bench failed on the wrong reset value"

enable=$(run "$work/bad_enable")
echo "$enable" | grep ": FAIL " | tail -1
[ "$(echo "$enable" | tail -1)" = "BENCH FAIL" ] \
  && echo "$enable" | grep -A1000 "rst_pix_n in the middle of a frame" | grep -Eq "FAIL pixel \([0-9]+,[0-9]+\) of frame [0-9]+: hdr_out_data" \
  || fail "the bench did not fail on the shadows kept through the pixel reset"
echo "extra_bench_bad: the bench failed on the first frame after the pixel reset"
echo "extra_bench_bad: PASS"
