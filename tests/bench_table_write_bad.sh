#!/usr/bin/env bash
# Bad-input test of the bench's check of table writes during a frame
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/benchgaps/table_write_bad

fail() {
  echo "test_bench_table_write: FAIL, $*"
  exit 1
}

# Copy the RTL and drop the table writes during video
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i 's/mem_write    <= host_due \&\& tab_we;/mem_write    <= host_due \&\& tab_we \&\& !lead_valid;/' \
  "$work/rtl/alr_calib.sv"
cmp -s rtl/alr_calib.sv "$work/rtl/alr_calib.sv" && fail "the patch did not apply to alr_calib.sv"
echo "test_bench_table_write: alr_calib.sv writes only while lead_valid is low"

# Run the table run on the bad copy
output=$(scripts/run_bench_extra.sh "$work/rtl" "$work/bench" +test=table +seed=3 2>&1)
status=$?
echo "$output" | grep -E "written at pixel cycles|FAIL|run took" | tail -4

if [ $status -ne 0 ] && [ "$(echo "$output" | tail -1)" = "run_bench_extra: FAIL" ] \
   && echo "$output" | grep -Eq "FAIL frame [0-9]+ (pixel|row) .*table word 0x[0-9a-f]{3},? written at pixel cycles"; then
  echo "test_bench_table_write: PASS, the bench failed on the dropped write"
  exit 0
fi
fail "the bench did not fail at the table write (status $status)"
