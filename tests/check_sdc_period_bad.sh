#!/usr/bin/env bash
# The SDC period check on bad inputs: a level's SDC at another level's period, an SDC that takes its period from the
# environment, and hand-off SDCs with another period, a period that is not a number, or no file
set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:-build/flow/place.odb}
work=build/tests/check_sdc_period
passed=0
failed=0
mkdir -p "$work"

# Run a case that must fail, with the line that it must print
expect_fail() {
    local label=$1 pattern=$2
    shift 2
    local output
    if output=$("$@" 2>&1); then
        echo "FAIL $label: the check passed"
        failed=$((failed + 1))
    elif grep -qF -- "$pattern" <<<"$output"; then
        echo "PASS $label: $(grep -m1 -F -- "$pattern" <<<"$output")"
        passed=$((passed + 1))
    else
        echo "FAIL $label: no line matching '$pattern':"
        tail -5 <<<"$output"
        failed=$((failed + 1))
    fi
}

# The 120 MHz SDC held to the 115 MHz period
expect_fail wrong_period "clk_pix period '8.333300' ns, the level's is 8.6957 ns" \
    scripts/check_sdc_period.sh source "$db" flow/constraints/alrescha_eco120_func.sdc 8.6957

# A base SDC that takes the period from PIX_PERIOD_NS, as release 2.1's did
awk '
    /^if \{\[info exists ::env\(PIX_PERIOD_NS\)\]\} \{$/ && !done { skip = 1 }
    skip && /^\}$/ { skip = 0; done = 1; next }
    skip { next }
    /^set pix_period 9.0909$/ { print; print "if {[info exists ::env(PIX_PERIOD_NS)]} {"; print "    set pix_period $::env(PIX_PERIOD_NS)"; print "}"; next }
    { print }
' flow/constraints/alrescha_func.sdc > "$work/env_period.sdc"
grep -q 'set pix_period $::env(PIX_PERIOD_NS)' "$work/env_period.sdc" || { echo "check_sdc_period_bad: could not write the copy that reads the environment"; exit 1; }
expect_fail env_period "with PIX_PERIOD_NS=1.2345 in the environment, it gave '1.2345" \
    scripts/check_sdc_period.sh source "$db" "$work/env_period.sdc" 9.0909

# Hand-off SDCs
printf 'create_clock -name clk_pix -period 8.6957 [get_ports {clk_pix}]\n' > "$work/handoff_other.sdc"
expect_fail handoff_other "clk_pix period 8.6957 ns, the level's is 8.3333 ns" \
    scripts/check_sdc_period.sh handoff "$work/handoff_other.sdc" 8.3333
printf 'create_clock -name clk_pix -period $::env(PIX_PERIOD_NS) [get_ports {clk_pix}]\n' > "$work/handoff_env.sdc"
expect_fail handoff_env "the clk_pix period is not a number" \
    scripts/check_sdc_period.sh handoff "$work/handoff_env.sdc" 8.3333
expect_fail handoff_missing "no SDC $work/none.sdc" \
    scripts/check_sdc_period.sh handoff "$work/none.sdc" 8.3333

# And the good hand-off form passes
printf 'create_clock -name clk_pix -period 8.3333 [get_ports {clk_pix}]\n' > "$work/handoff_good.sdc"
if scripts/check_sdc_period.sh handoff "$work/handoff_good.sdc" 8.3333 > "$work/handoff_good.log" 2>&1; then
    echo "PASS handoff_good: the check passed"
    passed=$((passed + 1))
else
    echo "FAIL handoff_good: $(tail -2 "$work/handoff_good.log")"
    failed=$((failed + 1))
fi

echo "check_sdc_period_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "check_sdc_period_bad: FAIL"; exit 1; }
echo "check_sdc_period_bad: PASS"
