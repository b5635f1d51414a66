#!/usr/bin/env bash
# The model check on bad models of the base level at the slow corner: one written with the flow SDC's driving cell on
# every input (the clock port's driver then counts into every arc), and write_timing_model's own model, whose setup
# and hold values carry no on-chip variation. Each must fail the check, as must a level without views; the views'
# own model must pass it.
#   tests/model_views_bad.sh [VIEWS]
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/views/base}
work=build/tests/model_views_bad
macro=RM_IHPSG13_1P_512x64_c2_bm_bist
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
[ -s "$views/alrescha_slow.lib" ] || { echo "model_views_bad: no views in $views"; echo "model_views_bad: FAIL"; exit 1; }
[ -s "${views}_work/alrescha_slow.lib" ] || { echo "model_views_bad: no model of write_timing_model in ${views}_work"; echo "model_views_bad: FAIL"; exit 1; }

# Run a case that must fail, with the line that it must print
expect_fail() {
    local label=$1 pattern=$2
    shift 2
    local output
    if output=$("$@" 2>&1); then
        echo "FAIL $label: the check passed"
        failed=$((failed + 1))
    elif grep -qE -- "$pattern" <<<"$output"; then
        echo "PASS $label: $(grep -m1 -E -- "$pattern" <<<"$output")"
        echo "$output" > "$work/$label.txt"
        passed=$((passed + 1))
    else
        echo "FAIL $label: no line matching '$pattern':"
        tail -5 <<<"$output"
        failed=$((failed + 1))
    fi
}

# A model written with the driving cells left in, and given on-chip variation as the views' are
scripts/model_views.py write --views "$views" --cell alrescha --macro $macro --corners slow --keep-driving-cell \
    --work "$work/nominal" --out "$work/model" > "$work/write.log" 2>&1 \
    || { echo "model_views_bad: the model with driving cells was not written"; tail -5 "$work/write.log"; exit 1; }
expect_fail driving_cell "difference .* over .*: FAIL" \
    scripts/model_views.py check --views "$views" --cell alrescha --macro $macro --level alrescha --corners slow \
    --model "$work/model/alrescha_slow.lib" --work "$work/check"

# write_timing_model's own model, without on-chip variation in its setup and hold values
expect_fail no_variation "(setup|hold) (rise|fall): model .* over .*: FAIL" \
    scripts/model_views.py check --views "$views" --cell alrescha --macro $macro --level alrescha --corners slow \
    --model "${views}_work/alrescha_slow.lib" --work "$work/check"

# A level without views
expect_fail no_views "no view" \
    scripts/model_views.py check --views "$work/none" --cell alrescha --macro $macro --level none --corners slow \
    --work "$work/check"

# The views' own model
if scripts/model_views.py check --views "$views" --cell alrescha --macro $macro --level alrescha --corners slow \
    --work "$work/check" > "$work/good.txt" 2>&1; then
    echo "PASS good: $(tail -1 "$work/good.txt")"
    passed=$((passed + 1))
else
    echo "FAIL good: the views' own model failed"
    tail -5 "$work/good.txt"
    failed=$((failed + 1))
fi
echo "model_views_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]
