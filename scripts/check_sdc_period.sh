#!/usr/bin/env bash
# The pixel period of a level's SDC is the level's own, and the environment cannot change it
#
#   scripts/check_sdc_period.sh source DATABASE SDC PERIOD_NS
#       the SDC, read on DATABASE, gives clk_pix PERIOD_NS; read again with PIX_PERIOD_NS in the environment, it
#       stops with an error that names PIX_PERIOD_NS
#   scripts/check_sdc_period.sh handoff SDC PERIOD_NS
#       a hand-off SDC (written by write_sdc) creates clk_pix once, with PERIOD_NS as a number, and reads nothing
#       from the environment
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "check_sdc_period: $*"
    echo "check_sdc_period: FAIL"
    exit 1
}

# Periods agree to 0.1 ps
same_period() {
    awk -v a="$1" -v b="$2" 'BEGIN { d = a - b; if (d < 0) d = -d; exit !(a != "" && d < 1e-4) }'
}

mode=${1:-}
case $mode in
source)
    [ $# -eq 4 ] || fail "usage: $0 source DATABASE SDC PERIOD_NS"
    db=$2 sdc=$3 period=$4
    [ -s "$db" ] || fail "no database $db"
    [ -s "$sdc" ] || fail "no SDC $sdc"
    command -v openroad >/dev/null || fail "openroad missing"
    log=$(env -u PIX_PERIOD_NS SDC_DB=$db SDC_FILE=$sdc openroad -no_init -no_splash -threads 1 -exit \
        scripts/check_sdc_period.tcl 2>&1)
    rc=$?
    [ $rc -eq 0 ] || { grep "^check_sdc_period:" <<<"$log"; fail "$sdc: reading it failed (exit $rc)"; }
    read_period=$(sed -n 's/^check_sdc_period: clk_pix period //p' <<<"$log")
    same_period "$read_period" "$period" || fail "$sdc: clk_pix period '$read_period' ns, the level's is $period ns"
    echo "check_sdc_period: $sdc: clk_pix period $read_period ns, as the level's"
    # A stray period in the environment must stop the read
    stray=1.2345
    log=$(PIX_PERIOD_NS=$stray SDC_DB=$db SDC_FILE=$sdc openroad -no_init -no_splash -threads 1 -exit \
        scripts/check_sdc_period.tcl 2>&1)
    rc=$?
    if [ $rc -eq 0 ]; then
        fail "$sdc: read with PIX_PERIOD_NS=$stray in the environment, it gave '$(sed -n 's/^check_sdc_period: clk_pix period //p' <<<"$log")' ns without an error"
    fi
    grep -q "read stopped: .*PIX_PERIOD_NS=$stray" <<<"$log" \
        || { grep "^check_sdc_period:" <<<"$log"; fail "$sdc: with PIX_PERIOD_NS=$stray the read failed, but not on PIX_PERIOD_NS (exit $rc)"; }
    echo "check_sdc_period: $sdc: with PIX_PERIOD_NS=$stray in the environment the read stops with an error"
    ;;
handoff)
    [ $# -eq 3 ] || fail "usage: $0 handoff SDC PERIOD_NS"
    sdc=$2 period=$3
    [ -s "$sdc" ] || fail "no SDC $sdc"
    clocks=$(grep -c -- '^create_clock -name clk_pix ' "$sdc")
    [ "$clocks" -eq 1 ] || fail "$sdc: $clocks create_clock lines for clk_pix, expected 1"
    read_period=$(sed -n 's/^create_clock -name clk_pix -period \([0-9.][0-9.]*\) .*/\1/p' "$sdc")
    [ -n "$read_period" ] || fail "$sdc: the clk_pix period is not a number: $(grep -- '^create_clock -name clk_pix ' "$sdc")"
    same_period "$read_period" "$period" || fail "$sdc: clk_pix period $read_period ns, the level's is $period ns"
    if grep -n 'env(' "$sdc"; then
        fail "$sdc: reads the environment"
    fi
    echo "check_sdc_period: $sdc: clk_pix period $read_period ns as a number, as the level's"
    ;;
*)
    fail "usage: $0 source DATABASE SDC PERIOD_NS | handoff SDC PERIOD_NS"
    ;;
esac
echo "check_sdc_period: PASS"
